#!/usr/bin/env bash
# rsi_top timing ECO
set -euo pipefail
work=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$work/results/asap7/rsi_top/base
margin=${RSI_ECO_HOLD_MARGIN:-5}

# Start from the database as it came from the router
# This script writes its result back to 5_route.odb, which the final stage
# reads. In route 04 a second run of the stage therefore started from the
# first run's result. The router's database is now kept aside, and taken
# again whenever 5_route.odb is still this script's own last result.
routed=$results/5_route_as_routed.odb
if [[ -f $results/5_4_eco_output.sha256 && -f $routed ]] &&
    (cd "$results" && sha256sum --status -c 5_4_eco_output.sha256); then
  echo "ECO rsi_top: 5_route.odb is the last ECO's result; starting from the router's database"
else
  cp "$results/5_route.odb" "$routed"
fi
cp "$routed" "$results/5_3_routed.odb"
cp "$results/5_route.sdc" "$results/5_3_routed.sdc"

# Run one step of flow/rsi_top/eco.tcl with the flow's settings
run_step() {
  local step=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/rsi_top/config.mk" WORK_HOME="$work" \
    RSI_ROOT="$root" NUM_CORES="${RSI_THREADS:-8}" DONT_USE_CELLS="$RSI_DONT_USE" \
    RSI_PARTITION=views RSI_PARTITION_STUB="$work/rsi_line_group_stub.v" \
    RUN_SCRIPT="$root/flow/rsi_top/eco.tcl" RUN_LOG_NAME_STEM="5_4_eco_$step" \
    RSI_ECO_STEP="$step" RSI_ECO_HOLD_MARGIN="$margin" "$@" run
}

# Read the slack of one corner from a report step's log
slack() {
  grep -h "^ECO $1 $2:" "$work/logs/asap7/rsi_top/base/5_4_eco_report_$1.log" | tail -n 1
}

report() {
  run_step report_fast CORNERS=fast
  run_step report_slow CORNERS=slow
  echo "ECO rsi_top $1: $(slack fast hold) $(slack slow setup)"
}

echo "ECO rsi_top: extracting the routed top"
run_step extract
report "as routed"

# Run one repair step; if it fails, keep the database from before it
# The failure is printed and written to 5_4_eco_status, which the run
# record quotes.
repair() {
  local step=$1
  shift
  cp "$results/5_3_routed.odb" "$results/5_3_routed_before_$step.odb"
  if ! run_step "$step" "$@"; then
    cp "$results/5_3_routed_before_$step.odb" "$results/5_3_routed.odb"
    echo "ECO rsi_top: the $step step failed (see 5_4_eco_$step.log); the database from before it is kept" |
      tee -a "$results/5_4_eco_status"
    run_step extract
    return
  fi
  echo "ECO rsi_top: the $step step ended" >>"$results/5_4_eco_status"
  if [[ $(cat "$results/5_4_eco_changed") == 1 ]]; then
    run_step extract
    report "after $step repair"
  fi
}
: >"$results/5_4_eco_status"

echo "ECO rsi_top: hold at the fast corner"
repair hold CORNERS=fast

echo "ECO rsi_top: slew, capacitance and setup at the slow corner"
repair setup CORNERS=slow
report "at the end"
cp "$results/5_3_routed.odb" "$results/5_4_eco.odb"
cp "$results/5_3_routed.odb" "$results/5_route.odb"
(cd "$results" && sha256sum 5_route.odb > 5_4_eco_output.sha256)
