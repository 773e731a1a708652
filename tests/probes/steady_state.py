#!/usr/bin/env python3
# ==============================================================================
# steady_state.py
# Cases for the steady-state interval between decision headers
# ==============================================================================
# steady_state.py OUT N
#
# Writes two cases under OUT for the workload run of the bench: full_picture,
# two pictures of 256x128 pixels whose CUs all lie inside, and full_records,
# 16 CTUs whose every CU8 is coded as two AMVP PUs (33 decision words each).
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import gen_cases as cases
from partition_model import Config


def full_picture(n):
    rng = random.Random(0x57EA)
    stream = cases.CaseStream(rng, n)
    cases.add_picture(stream, rng, Config(36, 32, 16, 2), 0)
    cases.add_picture(stream, rng, Config(52, 32, 16, 4), 1)
    return stream


def full_records(n):
    rng = random.Random(0x5733)
    stream = cases.CaseStream(rng, n)
    checks = [("every CU8 coded as two PUs", cases.shows_full_record)]
    last = None
    for picture in range(16):
        ctu = cases.search(cases.words_trials(n, picture), cases.build_words, checks)[0]
        if ctu.config != last:
            stream.config(ctu.config)
            last = ctu.config
        stream.add(ctu)
    return stream


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: steady_state.py OUT N")
    out, n = Path(sys.argv[1]), int(sys.argv[2])
    for name, build in (("full_picture", full_picture), ("full_records", full_records)):
        results, _ = cases.finish(build(n), out / name)
        words = sum(len(result.words) for result in results)
        print("%-12s %3d CTUs %5d decision words" % (name, len(results), words))


if __name__ == "__main__":
    main()
