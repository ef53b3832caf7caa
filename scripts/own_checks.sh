#!/usr/bin/env bash
# Own sign-off checks of the routed levels
set -u
cd "$(dirname "$0")/.."
out=build/own_checks
mkdir -p "$out"
lg=build/rsi_line_group/results/asap7/rsi_line_group/base
top=build/rsi_top/results/asap7/rsi_top/base
passed=0
failed=0
failures=()

# Run one check into its own log and keep its verdict
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "--- $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  grep -E '^(PASS|FAIL|NOTE)' "$out/$name.log" | sed 's/^/    /'
}

openroad_script=(openroad -exit -no_init -no_splash -threads 1)

# SLVT share of each level and of the whole block
check vt-share-rsi_line_group env ODB=$lg/6_final.odb "${openroad_script[@]}" scripts/check_vt_share.tcl
check vt-share-rsi_top env ODB=$top/6_final.odb "${openroad_script[@]}" scripts/check_vt_share.tcl
check vt-share-overall scripts/vt_share_overall.sh "$out/vt-share-rsi_line_group.log" \
  "$out/vt-share-rsi_top.log"

# Utilization, outlines, channels, pins and scan chains as placed
# Utilization is defined on the placed database, before the clock trees and
# hold buffers; the chains of the final netlists are traced by scan-shift.
check floorplan-rsi_line_group env BLOCK=rsi_line_group ODB=$lg/3_place.odb \
  "${openroad_script[@]}" scripts/check_floorplan.tcl
check floorplan-rsi_top env BLOCK=rsi_top ODB=$top/3_place.odb \
  "${openroad_script[@]}" scripts/check_floorplan.tcl

# Routing layers
check layers-rsi_line_group scripts/check_layers.py $lg/6_final.def M6
check layers-rsi_top scripts/check_layers.py $top/6_final.def M7

# Supply feed points of the top
check feed-points env ODB=$top/6_final.odb "${openroad_script[@]}" scripts/feed_points.tcl

# Simulations
check phase scripts/run_phase.sh
check xprop scripts/run_xprop.sh
check scan-shift scripts/scan_shift.sh

# Flat timing and clock trees across the hierarchy
check flat-timing scripts/flat_timing.sh
check clock-report scripts/clock_report.sh

echo
echo "own checks: $passed passed, $failed failed${failures[*]:+ (${failures[*]})}"
[[ $failed -eq 0 ]]
