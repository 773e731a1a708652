#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh
# Builds the testbench in Verilator and runs a design's runs
# ==============================================================================
# run_bench.sh [PATTERN]
set -u

cd "$(dirname "$0")/.."

DESIGN=${DESIGN:-design.json}
BUILD_DIR=${BUILD_DIR:-build/bench}
THREADS=${THREADS:-4}
PATCH=${PATCH:-}
pattern=${1:-}

# ------------------------------------------------------------------------------
# Runs, period and files of the design
# ------------------------------------------------------------------------------
design_field() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "runs":
    print("\n".join(design["bench"]["plusargs"]))
elif sys.argv[2] == "period":
    print(design["clocks"][0]["period_ns"])
elif sys.argv[2] == "bench":
    print("\n".join(design["bench"]["files"]))
else:
    print("\n".join(design["files"]))' "$DESIGN" "$1"
}

if ! runs_text=$(design_field runs) || ! period=$(design_field period) \
   || ! bench_files=$(design_field bench) || ! rtl_files=$(design_field rtl); then
  echo "bench: $DESIGN cannot be read"
  echo "0 passed, 1 failed"
  exit 1
fi
PERIOD_NS=${PERIOD_NS:-$period}

RUNS=()
while read -r plusargs; do
  if [ -n "$plusargs" ] && [[ "$plusargs" == *"$pattern"* ]]; then
    RUNS+=("$plusargs")
  fi
done <<< "$runs_text"
if [ ${#RUNS[@]} -eq 0 ]; then
  echo "bench: no run of $DESIGN matches '$pattern'"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$BUILD_DIR"

# A patch is applied to a copy of the design's RTL, never to the sources.
if [ -n "$PATCH" ]; then
  rm -rf "$BUILD_DIR/copy"
  mkdir -p "$BUILD_DIR/copy"
  # shellcheck disable=SC2086
  cp --parents $rtl_files "$BUILD_DIR/copy"
  if ! patch -s -p1 --no-backup-if-mismatch -d "$BUILD_DIR/copy" < "$PATCH"; then
    echo "bench: $PATCH does not apply"
    echo "0 passed, ${#RUNS[@]} failed"
    exit 1
  fi
  rtl_files=$(for file in $rtl_files; do echo "$BUILD_DIR/copy/$file"; done)
fi

# The kit's SRAM and cell models are those of the A0 file list.
{
  printf '%s\n' $bench_files $rtl_files
  grep '^\$PDK_ROOT' tb/bench.f
} > "$BUILD_DIR/files.f"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
if ! verilator --binary --timing -Wno-fatal -j "$THREADS" \
      -f "$BUILD_DIR/files.f" --top partition_engine_tb \
      --Mdir "$BUILD_DIR/obj" -o partition_engine_tb \
      > "$BUILD_DIR/build.log" 2>&1; then
  tail -30 "$BUILD_DIR/build.log"
  echo "bench: build failed, see $BUILD_DIR/build.log"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
passed=0
failed=0
start_all=$(date +%s%N)
for plusargs in "${RUNS[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s#/#_#g')
  log="$BUILD_DIR/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 120 "$BUILD_DIR/obj/partition_engine_tb" $plusargs "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figure=$(grep '^FIGURE' "$log" | head -1)
  printf '%-4s %4d.%01d s  %-45s %s\n' "$verdict" $((elapsed_ms / 1000)) $((elapsed_ms % 1000 / 100)) "$name" "$figure"
  if [ $verdict = FAIL ]; then
    grep -m 5 'ERROR\|MISMATCH\|BENCH FAIL\|%Error\|%Fatal' "$log" | sed 's/^/      /'
  fi
done
elapsed_ms=$(( ($(date +%s%N) - start_all) / 1000000 ))
printf 'bench: %d runs of %s at %s ns in %d.%01d s\n' "${#RUNS[@]}" "$DESIGN" "$PERIOD_NS" \
  $((elapsed_ms / 1000)) $((elapsed_ms % 1000 / 100))

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
