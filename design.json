{
  "top": "partition_engine",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_1p.v",
    "rtl/sram_2p.v",
    "rtl/async_fifo.v",
    "rtl/stream_framer.v",
    "rtl/command_decoder.v",
    "rtl/mvd_rate.v",
    "rtl/candidate_table.v",
    "rtl/grid_writer.v",
    "rtl/front_end.v",
    "rtl/sequencer.v",
    "rtl/sad_lane.v",
    "rtl/sad_tree.v",
    "rtl/pu_best.v",
    "rtl/amvp_select.v",
    "rtl/pu_compare.v",
    "rtl/collocated_buffer.v",
    "rtl/neighbour_motion.v",
    "rtl/candidate_matcher.v",
    "rtl/merge_neighbours.v",
    "rtl/temporal_candidate.v",
    "rtl/merge_list.v",
    "rtl/merge_cost.v",
    "rtl/motion_map.v",
    "rtl/merge_unit.v",
    "rtl/tree_select.v",
    "rtl/decision_writer.v",
    "rtl/output_stage.v",
    "rtl/cu_tree.v",
    "rtl/partition_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ms_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ms_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "partition_engine_tb",
    "files": [
      "tb/partition_engine_tb_pkg.sv",
      "tb/merge_list_checker.sv",
      "tb/partition_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=workload +seed=2",
      "+test=configs +case=configs +seed=3",
      "+test=edges +case=edges +seed=4",
      "+test=long +case=long +seed=5",
      "+test=core_reset +case=configs +seed=6",
      "+test=ms_reset +case=workload +seed=7",
      "+test=both_resets +case=edges +seed=8",
      "+test=backpressure +case=long +seed=9",
      "+test=directed +case=directed +seed=10",
      "+test=stalls +case=edges +seed=11",
      "+test=directed +case=chain_break +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/partition_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ctu",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
