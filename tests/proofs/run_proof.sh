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
# Each proof's bound is the "# bound: N s" line of its .sby, at least twice
# its longest time under the release build's own load (testbench notes,
# section 10.2). PROOF_LIMIT replaces it for a trial; a time-out fails.
limit=${PROOF_LIMIT:-$(sed -n 's/^# bound: *\([0-9][0-9]*\) s.*/\1/p' "tests/proofs/$name.sby")}
if [ -z "$limit" ]; then
    echo "FAIL $name: tests/proofs/$name.sby gives no bound, after 0 s"
    exit 1
fi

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

# The course of the proof is the prover's log with times taken out: its
# digest must be the same on every run of one model.
course=$(sed -n 's/^SBY *[0-9:]* \[[^]]*\] engine_0: //p' "$work/sby.log" \
    | sed -e 's/ *[0-9.]* sec.*$//' -e 's/Time = .*$//' -e 's/^## *[0-9]*:[0-9]*:[0-9]* *//' \
    | sha256sum | cut -c1-12)
frames=$(sed -n 's/.*engine_0: Invariant F\[\([0-9]*\)\] : \([0-9]*\) clauses.*/invariant F[\1], \2 clauses/p' "$work/sby.log" | tail -n 1)
frames=${frames:-$(sed -n 's/.*engine_0: Output [0-9]* of miter .* was asserted in frame \([0-9]*\).*/violation in frame \1/p' "$work/sby.log" | tail -n 1)}

# The file set in the verdict line: rtl/, or PROOF_DESIGN's list
set_name="[${PROOF_DESIGN:-rtl/}${PROOF_CANDIDATES:+, $PROOF_CANDIDATES candidates}]"

# sby exits 0 on PASS and 2 on FAIL; anything else, a time-out included,
# leaves the proof undecided.
case "$expect:$status" in
    proved:0)  echo "PASS $name $set_name: proved (${frames:-no invariant line}; course $course; bound $limit s) in $seconds s" ;;
    differs:2) echo "PASS $name $set_name: the prover found a violation, as it must (${frames:-no frame line}; course $course; bound $limit s), in $seconds s" ;;
    *)         tail -n 5 "$work/sby.log"
               echo "FAIL $name $set_name: exit $status after $seconds s, expected $expect"
               exit 1 ;;
esac
