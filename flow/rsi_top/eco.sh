#!/usr/bin/env bash
# rsi_top timing ECO
set -euo pipefail
work=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$work/results/asap7/rsi_top/base
margin=${RSI_ECO_HOLD_MARGIN:-5}

# Start from the database as it came from the router
# This script writes its result back to 5_route.odb, which the final stage
# reads, so a second run of the stage would start from the first run's
# result (route 04). It starts instead from 5_3_fillcell.odb, the router's
# database after filling, of which the flow's 5_route.odb is a copy.
cp "$results/5_3_fillcell.odb" "$results/5_3_routed.odb"
cp "$results/5_route.sdc" "$results/5_3_routed.sdc"
cp "$root/constraints/rsi_top.shift.sdc" "$results/5_3_routed_shift.sdc"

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
  run_step report_shift CORNERS=fast
  run_step report_slow CORNERS=slow
  echo "ECO rsi_top $1: $(slack fast hold) $(slack shift hold) $(slack slow setup)"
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

echo "ECO rsi_top: hold in shift mode at the fast corner"
repair shift_hold CORNERS=fast

echo "ECO rsi_top: slew, capacitance and setup at the slow corner"
repair setup CORNERS=slow

# Hold again in both modes after the slew step
# repair_design's buffers on the input nets speed up the very paths that
# the hold steps slowed down: in route 04 the RRC's input paths met shift
# hold as routed and missed it by 17.5 ps after the ECO. The hold steps
# end at once where nothing misses their margin.
echo "ECO rsi_top: hold in both modes at the fast corner, after the slew step"
repair hold_again CORNERS=fast
repair shift_hold_again CORNERS=fast
report "at the end"
cp "$results/5_3_routed.odb" "$results/5_4_eco.odb"
cp "$results/5_3_routed.odb" "$results/5_route.odb"
