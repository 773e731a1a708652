#!/usr/bin/env python3
#------------------------------------------------------------------------------
# scan_sim.py
# Scan shift simulation of a stitched netlist
#------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHAINS = 8
STITCH_LINE = re.compile(r"^scan chain\s+(\d+)\s+on\s+(\S+)\s+(\d+)\s+flops(,.*)?\s*$")


def fail(message):
    print(f"scan-sim: {message}")
    print("SCAN FAIL")
    sys.exit(1)


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} exited with {status}, see {log}")


# ---- Chain lengths ----------------------------------------------------------

def stitch_report(path):
    if not Path(path).is_file():
        fail(f"no stitch report {path}")
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = STITCH_LINE.match(line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"the stitch report in {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# ---- Cell models ------------------------------------------------------------

def library_files():
    script = "source flow/settings/common.tcl; "
    # A variant's own settings (GRADE_DIR) name its macros.
    own = Path(os.environ.get("GRADE_DIR", "")) / "settings/common.tcl"
    if os.environ.get("GRADE_DIR") and (ROOT / own).is_file():
        script += f"source {own}; "
    script += "puts $slow_lib; puts [join $sram_slow_lib \\n]"
    result = subprocess.run(["tclsh"], input=script, text=True, cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        fail(f"the library settings could not be read: {result.stderr.strip()}")
    files = result.stdout.split()
    for file in files:
        if not Path(file).is_file():
            fail(f"library {file} is missing")
    return files[0], files[1:]


def cell_models(work):
    cell_lib, sram_libs = library_files()
    cells = work / "cells.v"
    stubs = work / "sram_stubs.v"

    # Standard cells from their Liberty functions, without delays
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {cell_lib}; write_verilog -noattr {cells}"],
        work / "cells.log")

    # The SRAMs are empty boxes here. The chains never pass through them, and
    # this simulation only shifts.
    reads = "; ".join(f"read_liberty -lib {lib}" for lib in sram_libs)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr -blackboxes {stubs}"],
        work / "stubs.log")

    return [cells, ROOT / "scripts/clock_gate_cell.v", stubs]


# ---- Simulation -------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")

    chains = stitch_report(args.stitch_report)
    models = cell_models(work)
    print("scan-sim: SRAM macros are stubbed as empty boxes in this simulation")

    binary = work / "obj" / "scan_shift_tb"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "unique", "--x-initial", "unique",
         "-j", str(args.threads), "--top", "scan_shift_tb",
         "--Mdir", str(work / "obj"), "-o", "scan_shift_tb",
         str(ROOT / "scripts/scan_shift_tb.sv"), str(netlist), *map(str, models)],
        work / "build.log")

    plusargs = [f"+length{index}={length}" for index, (_, length) in sorted(chains.items())]
    log = work / "sim.log"
    with open(log, "w") as handle:
        status = subprocess.run(
            [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", *plusargs],
            stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode

    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("chain "):
            index = int(line.split()[1].rstrip(":"))
            print(f"{line}  [{chains[index][0]}]")
    if status != 0 or "SCAN PASS" not in text:
        fail(f"the shift failed (exit {status}), see {log}")
    print("SCAN PASS")


if __name__ == "__main__":
    main()
