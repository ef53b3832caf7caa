#!/usr/bin/env bash
# Timing ECO stage: eco.sh BLOCK WORK_DIR
set -euo pipefail
block=$1
work=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$work/results/asap7/$block/base

# Start from the database as it came from the router
# The repair writes 5_route.odb, which the final stage reads, so a second
# run of this stage would start from the first run's result. The router's
# own result is 5_3_fillcell.odb.
cp "$results/5_3_fillcell.odb" "$results/5_3_routed.odb"

run_step() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/$block/config.mk" WORK_HOME="$work" \
    RSI_ROOT="$root" NUM_CORES="${RSI_THREADS:-8}" DONT_USE_CELLS="$RSI_DONT_USE" \
    RUN_SCRIPT="$root/flow/lib/eco.tcl" RUN_LOG_NAME_STEM="5_4_eco_$1" \
    RSI_ECO_STEP="$1" "${@:2}" run
}

echo "ECO $block: extracting the routed block"
run_step extract
if [[ $(cat "$results/5_3_eco_needed") == 0 ]]; then
  echo "ECO $block: timing met, no change"
  cp "$results/5_3_routed.odb" "$results/5_4_eco.odb"
  exit 0
fi
echo "ECO $block: repairing"
run_step repair
cp "$results/5_route.odb" "$results/5_4_eco.odb"
