#!/usr/bin/env bash
# Full sign-off of both levels
# Usage: scripts/signoff.sh [--record]
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
record=()
if [[ ${1:-} == "--record" ]]; then
  record=(--record)
fi
mkdir -p build/signoff
status=0

# Build both levels to GDS, the partition's views included
echo "=== flow: rsi_line_group and rsi_top to GDS"
if ! make --no-print-directory rsi_line_group-views rsi_top-gds RSI_THREADS="$threads"; then
  echo "FAIL flow: a stage stopped, see the log above"
  exit 1
fi

# Run signoff on the partition, then on the top, which reads the
# partition's verdict
for level in rsi_line_group rsi_top; do
  echo "=== signoff: $level"
  signoff run "signoff/$level.toml" -j "$threads" "${record[@]}" | tee "build/signoff/$level.verdict"
  verdict=$(tail -n 1 "build/signoff/$level.verdict")
  echo "$level: $verdict"
  if [[ $verdict != "SIGNOFF PASS" ]]; then
    status=1
  fi
done

# Run the project's own checks
echo "=== own checks"
if ! scripts/own_checks.sh; then
  status=1
fi

if [[ $status -ne 0 ]]; then
  echo "make signoff: not signed off, see the verdicts above and signoff/pending"
fi
exit $status
