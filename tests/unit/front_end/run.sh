#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh -- build and run the front-end unit testbench
# ----------------------------------------------------------------------------
set -eu

here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../rtl
build=${BUILD_DIR:-$here/../../../build/unit-front_end}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module tb_front_end --Mdir "$build/obj" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$rtl/clock_gate.v" "$rtl/sync_bit.v" "$rtl/reset_sync.v" \
    "$rtl/async_fifo.v" "$rtl/stream_framer.v" "$rtl/grid_writer.v" \
    "$rtl/command_decoder.v" "$rtl/mvd_rate.v" "$rtl/candidate_table.v" \
    "$rtl/front_end.v" "$here/tb_front_end.sv" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/Vtb_front_end" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q '^PASS$' "$build/run.log"
