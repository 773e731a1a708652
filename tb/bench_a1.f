// =============================================================================
// bench_a1.f
// Files of the A1 testbench, RTL and kit models
// =============================================================================

// Testbench
tb/partition_engine_tb_pkg.sv
tb/merge_list_checker.sv
tb/partition_engine_tb.sv

// RTL, A1 files from rtl_a1
rtl/amvp_select.v
rtl/async_fifo.v
rtl/candidate_matcher.v
rtl/candidate_table.v
rtl/clock_gate.v
rtl/collocated_buffer.v
rtl/command_decoder.v
rtl_a1/cu_tree.v
rtl_a1/decision_writer.v
rtl/front_end.v
rtl/grid_writer.v
rtl/merge_cost.v
rtl/merge_list.v
rtl/merge_neighbours.v
rtl_a1/merge_unit.v
rtl/motion_map.v
rtl/mvd_rate.v
rtl/neighbour_motion.v
rtl/output_stage.v
rtl_a1/partition_engine.v
rtl/pu_best.v
rtl/pu_compare.v
rtl/reset_sync.v
rtl/sad_lane.v
rtl/sad_tree.v
rtl/sequencer.v
rtl/sram_1p.v
rtl/sram_2p.v
rtl/stream_framer.v
rtl/sync_bit.v
rtl/temporal_candidate.v
rtl/tree_select.v

// SRAM models
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

// Standard cells
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
