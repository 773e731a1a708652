#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh
# Builds the testbench in Verilator and runs every run
# ==============================================================================
set -u

cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/bench}
THREADS=${THREADS:-4}
PERIOD_NS=${PERIOD_NS:-8.333}

RUNS=(
  "+test=workload +case=workload"
  "+test=stalls +case=workload +seed=2"
  "+test=configs +case=configs +seed=3"
  "+test=edges +case=edges +seed=4"
  "+test=long +case=long +seed=5"
  "+test=core_reset +case=configs +seed=6"
  "+test=ms_reset +case=workload +seed=7"
  "+test=both_resets +case=edges +seed=8"
  "+test=backpressure +case=long +seed=9"
  "+test=directed +case=directed +seed=10"
  "+test=stalls +case=edges +seed=11"
)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
mkdir -p "$BUILD_DIR"
if ! verilator --binary --timing -Wno-fatal -j "$THREADS" \
      -f tb/bench.f --top partition_engine_tb \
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
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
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
printf 'bench: %d runs in %d.%01d s\n' "${#RUNS[@]}" $((elapsed_ms / 1000)) $((elapsed_ms % 1000 / 100))

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
