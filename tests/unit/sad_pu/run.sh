#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh -- build and run the SAD tree and PU compare testbench
# ----------------------------------------------------------------------------
set -eu

here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../rtl
build=${BUILD_DIR:-$here/../../../build/unit-sad_pu}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
candidates=${CANDIDATES:-16}
ctus=${CTUS:-40}

mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module tb_sad_pu --Mdir "$build/obj$candidates" \
    -GN="$candidates" -GCTUS="$ctus" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$rtl/clock_gate.v" "$rtl/sad_lane.v" "$rtl/sad_tree.v" \
    "$rtl/pu_best.v" "$rtl/amvp_select.v" "$rtl/pu_compare.v" \
    "$here/tb_sad_pu.sv" > "$build/build$candidates.log" 2>&1 \
    || { tail -40 "$build/build$candidates.log"; exit 1; }

"$build/obj$candidates/Vtb_sad_pu" +verilator+seed+${SEED:-1} | tee "$build/run$candidates.log"
grep -q '^PASS$' "$build/run$candidates.log"
