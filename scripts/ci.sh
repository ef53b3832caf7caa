#!/usr/bin/env bash
# CI steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one named step into its own log
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== step $name started: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >"build/ci/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" >"build/ci/$name.result"
  fi
}

# Accept PASS, OPEN and PARTIAL from a signoff run
signoff_run() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" "$@" | tee "$out.verdict"
  [ "${PIPESTATUS[0]}" -eq 0 ] || return 1
  tail -n 1 "$out.verdict" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Start the function checks of both levels in the background
for level in rsi_line_group rsi_top; do
  run_step "function-$level" signoff_run "signoff/$level.toml" "build/ci/$level-function" \
    -j 3 --only lock,design,bench,mutants,coverage &
done

run_step phase scripts/run_phase.sh &
run_step xprop scripts/run_xprop.sh &
run_step window-read scripts/prove_window_read.sh &

# Run the flow steps meanwhile, one after another
run_step place-rsi_line_group make ci-place-rsi_line_group RSI_THREADS=6
run_step floorplan-rsi_line_group make ci-check-floorplan-rsi_line_group
run_step early-rsi_line_group signoff_run signoff/rsi_line_group.toml build/ci/rsi_line_group-early \
  -j 3 --early build/rsi_line_group/ci/3_3_place_gp.odb
run_step synth-rsi_top make ci-synth-rsi_top RSI_THREADS=6

# The top's views come from a placed partition, which CI does not build
run_step early-rsi_top signoff_run signoff/rsi_top.toml build/ci/rsi_top-early \
  -j 3 --early build/rsi_top/ci/1_synth.v -D views=build/rsi_line_group/no-views
wait

# Print every step's log and verdict
for result in build/ci/*.result; do
  name=$(basename "$result" .result)
  echo
  echo "=== $name"
  tail -n 40 "build/ci/$name.log"
  cat "$result"
  if grep -q '^PASS' "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
