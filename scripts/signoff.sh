#!/usr/bin/env bash
# Full sign-off of both levels
# Usage: scripts/signoff.sh [--record] [LEVEL...]
# Builds both levels to GDS, runs `signoff run` in full on each level
# named (rsi_line_group, then rsi_top, by default) and then the project's
# own checks. A level's verdict is kept when nothing that its run reads
# has changed in content since that run: the RTL, benches, planted faults,
# constraints, design files, sign-off configurations and the level's
# pending rows, the signoff version, and the level's final database, GDS
# and netlists (for the top, the partition's views too).
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
record=()
if [[ ${1:-} == "--record" ]]; then
  record=(--record)
  shift
fi
levels=("$@")
if [[ ${#levels[@]} -eq 0 ]]; then
  levels=(rsi_line_group rsi_top)
fi
mkdir -p build/signoff
status=0

# Build the levels to GDS, the partition's views included
targets=(rsi_line_group-views)
if [[ " ${levels[*]} " == *" rsi_top "* ]]; then
  targets+=(rsi_top-gds)
fi
echo "=== flow: ${targets[*]}"
if ! make --no-print-directory "${targets[@]}" RSI_THREADS="$threads"; then
  echo "FAIL flow: a stage stopped, see the log above"
  exit 1
fi

# Content stamp of what a level's sign-off run reads
stamp_of() {
  local level=$1
  local results=build/$level/results/asap7/$level/base
  local files=("$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v" "$results/1_2_yosys.v")
  if [[ $level == rsi_top ]]; then
    files+=(build/rsi_line_group/views/*)
  fi
  for file in "${files[@]}"; do
    if [[ ! -f $file ]]; then
      echo "missing $file"
      return
    fi
  done
  {
    echo "$level ${record[*]}"
    signoff --version
    git ls-files -z -- rtl tb tests constraints designs 'signoff/*.toml' | xargs -0 sha256sum
    grep "^$level:" signoff/pending || true
    sha256sum "${files[@]}"
  } | sha256sum | cut -d' ' -f1
}

# Run the project's own checks, which read both levels, beside the
# sign-off runs
own_pid=
if [[ $# -eq 0 ]]; then
  echo "=== own checks started, log in build/signoff/own_checks.log"
  scripts/own_checks.sh > build/signoff/own_checks.log 2>&1 &
  own_pid=$!
fi

# Run signoff on the partition, then on the top, which reads the
# partition's verdict
for level in "${levels[@]}"; do
  stamp=$(stamp_of "$level")
  verdict_file=build/signoff/$level.verdict
  if [[ -f build/signoff/$level.stamp && $(cat "build/signoff/$level.stamp") == "$stamp" \
        && -f $verdict_file ]]; then
    echo "=== signoff: $level unchanged since its last run, verdict kept"
  else
    echo "=== signoff: $level"
    rm -f "build/signoff/$level.stamp"
    signoff run "signoff/$level.toml" -j "$threads" "${record[@]}" | tee "$verdict_file"
    if [[ $(tail -n 1 "$verdict_file") == "SIGNOFF "* ]]; then
      echo "$stamp" > "build/signoff/$level.stamp"
    fi
  fi
  verdict=$(tail -n 1 "$verdict_file")
  echo "$level: $verdict"
  if [[ $verdict != "SIGNOFF PASS"* ]]; then
    status=1
  fi
done

if [[ -n $own_pid ]]; then
  echo "=== own checks"
  if ! wait "$own_pid"; then
    status=1
  fi
  cat build/signoff/own_checks.log
else
  echo "=== own checks not run: only ${levels[*]} named"
fi

if [[ $status -ne 0 ]]; then
  echo "make signoff: not signed off, see the verdicts above and signoff/pending"
fi
exit $status
