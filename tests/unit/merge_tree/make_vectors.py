#!/usr/bin/env python3
# ==============================================================================
# make_vectors.py -- merge and tree unit vectors from a case folder
# ==============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import partition_model as model


def ctu_records(ctu, n):
    config = ctu.config
    lines = [config.lambda_ | (config.width8 << 8) | (config.height8 << 17)
             | ((config.refs - 1) << 26) | (ctu.ctu_x << 32) | (ctu.ctu_y << 40)
             | (ctu.picture << 48)]

    canonical = model.canonical_indices(ctu)
    for motion in ctu.candidates:
        lines.append(model.motion_bits(motion) | (canonical[motion] << 32))

    # AMVP choices as the PU pass leaves them, raw candidate indices
    cus = model.CU8S + model.CU16S + [model.CU32]
    rates = model.candidate_rates(ctu)
    for cu in cus:
        amvp = model.amvp_choice(ctu, cu, rates)
        first = amvp["indices"][0]
        second = amvp["indices"][-1]
        lines.append((amvp["cost"] & 0xFFFFF) | (amvp["part"] << 20) | (first << 23) | (second << 28))

    # Merge-cost table, one 2Nx2N SAD per CU and candidate
    for cu in cus:
        whole = model.part_pus(0, cu.span)[0]
        for k in range(n):
            lines.append(model.pu_sad(ctu, k, cu, whole))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write unit vectors of the merge unit and CU tree.")
    parser.add_argument("case", help="case folder of tests/cases")
    parser.add_argument("out", help="folder for the vectors")
    arguments = parser.parse_args()

    case = Path(arguments.case)
    out = Path(arguments.out)
    ctus, n = model.read_case(case)

    records = []
    for ctu in ctus:
        records.extend(ctu_records(ctu, n))

    engine = model.Engine()
    words = [word for ctu in ctus for word in engine.decide(ctu).words]
    col = model.read_hex(case / "col.hex")

    out.mkdir(parents=True, exist_ok=True)
    (out / "ctu.hex").write_text("".join("%016x\n" % value for value in records))
    (out / "dec.hex").write_text("".join("%016x\n" % value for value in words))
    (out / "col.hex").write_text("".join("%08x\n" % value for value in col))
    (out / "len.hex").write_text("".join("%08x\n" % value for value in
                                         (len(ctus), n, len(words), len(col))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
