#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh -- build and run the merge and CU tree unit testbenches
# ----------------------------------------------------------------------------
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
build=${BUILD_DIR:-$root/build/unit-merge_tree}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
python=${PYTHON:-python3}

mkdir -p "$build"
passed=0
failed=0

record() {
    if grep -q '^PASS$' "$2"; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1"
        tail -5 "$2"
        failed=$((failed + 1))
    fi
}

# ----------------------------------------------------------------------------
# List entries, pruning and temporal position
# ----------------------------------------------------------------------------
for n in 16 20; do
    obj=$build/list$n
    if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -GN=$n --top-module tb_merge_list --Mdir "$obj" \
        "$rtl/merge_neighbours.v" "$rtl/temporal_candidate.v" "$rtl/merge_list.v" \
        "$here/tb_merge_list.sv" > "$obj.build.log" 2>&1; then
        "$obj/Vtb_merge_list" +verilator+seed+${SEED:-1} > "$obj.run.log" 2>&1 || true
    else
        echo "build failed" > "$obj.run.log"
    fi
    record "list N=$n" "$obj.run.log"
done

# ----------------------------------------------------------------------------
# Merge unit and CU tree against the reference model
# ----------------------------------------------------------------------------
sources="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$rtl/clock_gate.v $rtl/sram_1p.v $rtl/sram_2p.v $rtl/sequencer.v
$rtl/merge_unit.v $rtl/collocated_buffer.v $rtl/neighbour_motion.v
$rtl/candidate_matcher.v $rtl/merge_neighbours.v $rtl/temporal_candidate.v
$rtl/merge_list.v $rtl/merge_cost.v $rtl/motion_map.v
$rtl/cu_tree.v $rtl/tree_select.v $rtl/decision_writer.v $rtl/output_stage.v
$here/tb_merge_tree.sv"

cases=$(find "$root/tests/cases" -mindepth 2 -maxdepth 2 -name len.hex 2>/dev/null | sort)
if [ -z "$cases" ]; then
    echo "FAIL no case folders under tests/cases"
    failed=$((failed + 1))
fi

for len in $cases; do
    case_dir=$(dirname "$len")
    name=$(basename "$case_dir")
    n=$(printf '%d' "0x$(sed -n 7p "$len")")
    obj=$build/tree$n
    if [ ! -x "$obj/Vtb_merge_tree" ]; then
        # shellcheck disable=SC2086
        verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint \
            -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -GN=$n --top-module tb_merge_tree \
            --Mdir "$obj" $sources > "$obj.build.log" 2>&1 || true
    fi
    vectors=$build/vectors/$name
    "$python" "$here/make_vectors.py" "$case_dir" "$vectors"

    # Receiver styles: random ready, ready only after valid with a 300-cycle
    # stall, always ready with slow input, a stall that fills the queue, and
    # CU16 choices that come late.
    for style in "+ready=0" "+ready=1 +stall_at=3" "+ready=2 +ctu_gap=490" \
                 "+ready=0 +stall_at=10 +stall_cycles=9000" "+ready=2 +p2_extra=150"; do
        log=$build/$name.$(echo "$style" | tr -c 'a-z0-9' '_').log
        if [ -x "$obj/Vtb_merge_tree" ]; then
            # shellcheck disable=SC2086
            "$obj/Vtb_merge_tree" +vectors="$vectors" $style +verilator+seed+${SEED:-1} \
                > "$log" 2>&1 || true
        else
            echo "build failed" > "$log"
        fi
        record "$name $style" "$log"
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
