#!/bin/bash
#------------------------------------------------------------------------------
# run_proof.sh
# One unit miter of the RTL against a mutated copy
#------------------------------------------------------------------------------
# run_proof.sh NAME PATCH WORK EXPECT, where EXPECT is "proved" when the
# mutant must show nothing at the unit's compared nets, or "differs" when
# the prover must find a trace that shows it. PATCH "none" leaves the gate
# copy as the RTL, for a property of the design itself.
set -euo pipefail

name=$1
patch=$2
work=$3/$name
expect=$4
# The use proof of survivor 19 took 386 s alone and 350 to over 900 s under
# the release build's own load, so each proof has 2,400 s.
limit=${PROOF_LIMIT:-2400}

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
cp -r rtl "$work/gold/"
cp -r rtl "$work/gate/"

# Another design's file set (PROOF_DESIGN) takes the place of rtl/, flat, so
# that its own copies of a file stand in for the block's.
if [ -n "${PROOF_DESIGN:-}" ]; then
    files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$PROOF_DESIGN")
    for side in gold gate; do
        rm -rf "$work/$side/rtl"
        mkdir -p "$work/$side/rtl"
        # shellcheck disable=SC2086
        cp $files "$work/$side/rtl/"
    done
fi
if [ "$patch" != none ]; then
    patch -s -p1 -d "$work/gate" < "$patch"
fi
cp -r tests/proofs/models tests/proofs/*.tcl "tests/proofs/$name.sby" "$work/"

# A unit proof at another candidate count (PROOF_CANDIDATES)
if [ -n "${PROOF_CANDIDATES:-}" ]; then
    sed -i "s/CANDIDATES 12}/CANDIDATES $PROOF_CANDIDATES}/" "$work/$name.sby"
fi
for property in $(sed -n 's/^set unit_property *//p' "tests/proofs/$name.sby"); do
    cp "tests/proofs/$property" "$work/"
done

start=$(date +%s)
status=0
(cd "$work" && TMPDIR=/tmp timeout "$limit" sby -f "$name.sby" > sby.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))

# sby exits 0 on PASS and 2 on FAIL; anything else, a time-out included,
# leaves the proof undecided.
case "$expect:$status" in
    proved:0)  echo "PASS $name: proved in $seconds s" ;;
    differs:2) echo "PASS $name: the prover found a violation, as it must, in $seconds s" ;;
    *)         tail -n 5 "$work/sby.log"
               echo "FAIL $name: exit $status after $seconds s, expected $expect"
               exit 1 ;;
esac
