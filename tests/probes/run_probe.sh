#!/usr/bin/env bash
# ==============================================================================
# run_probe.sh
# Simulation miter of the engine against a mutated copy
# ==============================================================================
# run_probe.sh [m19|m24|m24c|fault|all] [SEEDS] [CYCLES]
set -u

cd "$(dirname "$0")/../.."
root=$(pwd)

target=${1:-all}
seeds=${2:-10}
cycles=${3:-200000}
threads=${THREADS:-4}
build=${PROBE_DIR:-build/probes}
cases=(workload edges configs directed long)

case $target in
  all)   targets=(m19 m24 m24c fault) ;;
  m19|m24|m24c|fault) targets=("$target") ;;
  *)     echo "usage: run_probe.sh [m19|m24|m24c|fault|all] [SEEDS] [CYCLES]"; exit 2 ;;
esac

patch_of() {
  case $1 in
    m19)      echo tests/mutants/m19_cost_a_hold_bit10.patch ;;
    m24|m24c) echo tests/mutants/m24_cost_b_enable.patch ;;
    fault)    echo tests/probes/fault_cost_a_bit10.patch ;;
  esac
}

# m24c steers port B onto the port-A address in both copies, which leaves
# the original unchanged because its port B is then disabled.
aid_of() {
  case $1 in
    m24c) echo tests/probes/steer_b_to_a.patch ;;
  esac
}

kit_models=$(grep '^\$PDK_ROOT' tb/bench.f | sed "s|^\\\$PDK_ROOT|${PDK_ROOT:?PDK_ROOT is not set}|")
modules=$(ls rtl/*.v | xargs -n1 basename | sed 's/\.v$//')

# ------------------------------------------------------------------------------
# Build one miter
# ------------------------------------------------------------------------------
build_target() {
  local name=$1 work=$build/$1
  rm -rf "$work"
  mkdir -p "$work/gold" "$work/gate"
  cp -r rtl "$work/gold/"
  cp -r rtl "$work/gate/"
  local aid
  aid=$(aid_of "$name")
  if [ -n "$aid" ]; then
    if ! patch -s -p1 -d "$work/gold" < "$aid" || ! patch -s -p1 -d "$work/gate" < "$aid"; then
      echo "probe $name: $aid does not apply"
      return 1
    fi
  fi
  if ! patch -s -p1 -d "$work/gate" < "$(patch_of "$name")"; then
    echo "probe $name: patch does not apply"
    return 1
  fi

  # The mutated copy gets its own module names so both tops elaborate.
  local expression=""
  for module in $modules; do
    expression="$expression -e s/\\b$module\\b/mutant_$module/g"
  done
  # shellcheck disable=SC2086
  sed -i $expression "$work"/gate/rtl/*.v

  # shellcheck disable=SC2086
  if ! verilator --binary --timing -Wno-fatal -j "$threads" \
        --top mutant_miter_tb --Mdir "$work/obj" -o miter \
        tests/probes/mutant_miter_tb.sv "$work"/gold/rtl/*.v "$work"/gate/rtl/*.v $kit_models \
        > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "probe $name: build failed, see $work/build.log"
    return 1
  fi
}

# ------------------------------------------------------------------------------
# Seeds
# ------------------------------------------------------------------------------
failed=0
passed=0
for name in "${targets[@]}"; do
  start=$(date +%s)
  if ! build_target "$name"; then
    failed=$((failed + 1))
    continue
  fi
  built=$(date +%s)

  detected=""
  total_cycles=0
  broken=0
  for seed in $(seq 1 "$seeds"); do
    case_name=${cases[$(( (seed - 1) % ${#cases[@]} ))]}
    log=$build/$name/seed$seed.log
    timeout 900 "$build/$name/obj/miter" +case="$case_name" +seed="$seed" +cycles="$cycles" > "$log" 2>&1
    status=$?
    result=$(grep '^RESULT' "$log")
    reference=$(grep '^REFERENCE' "$log")
    if [ $status -ne 0 ] || [ -z "$result" ] || grep -q '%Error\|%Fatal' "$log"; then
      echo "probe $name seed $seed: run failed (exit $status), see $log"
      broken=1
      continue
    fi
    # The original must decide as the reference model, or the stimulus is wrong.
    if ! echo "$reference" | grep -q 'other 0$'; then
      echo "probe $name seed $seed: original engine differs from dec.hex ($reference)"
      broken=1
    fi
    run_cycles=$(grep '^STIMULUS' "$log" | sed 's/.* cycles \([0-9]*\) .*/\1/')
    total_cycles=$((total_cycles + run_cycles))
    printf '  %-6s seed %-3s %-9s %s\n' "$name" "$seed" "$case_name" "${result#RESULT }"
    if [ -z "$detected" ] && echo "$result" | grep -q 'DETECTED at'; then
      detected="$(echo "$result" | sed 's/^RESULT //') (seed $seed, case $case_name)"
    fi
  done
  seconds=$(( $(date +%s) - start ))

  if [ -n "$detected" ]; then
    echo "$name: $detected"
  else
    echo "$name: NOT DETECTED in $total_cycles cycles over $seeds seeds"
  fi
  echo "$name: build $((built - start)) s, total $seconds s, logs in $build/$name"

  # The fault must be found, a mutant only reported.
  if [ $broken -ne 0 ] || { [ "$name" = fault ] && [ -z "$detected" ]; }; then
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
