#!/usr/bin/env bash
# Abstract views of a placed block: write_views.sh BLOCK ODB VIEW_DIR
set -euo pipefail

block=$1
odb=$2
views=$3
root=$(cd "$(dirname "$0")/../.." && pwd)

if [[ ! -f $odb ]]; then
  echo "FAIL database $odb is missing"
  exit 1
fi
mkdir -p "$views"

for corner in WC BC TC; do
  echo "Writing the $corner view of $block"
  make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/$block/config.mk" WORK_HOME="$root/build/$block" \
    RSI_ROOT="$root" NUM_CORES="${RSI_THREADS:-8}" \
    RUN_SCRIPT="$root/flow/lib/write_views.tcl" RUN_LOG_NAME_STEM="views_$corner" \
    RSI_CHECK_ODB="$odb" RSI_VIEW_CORNER="$corner" RSI_VIEW_DIR="$views" \
    run > "$views/$corner.log" 2>&1 || {
      echo "FAIL the $corner view, see $views/$corner.log"
      exit 1
    }
done

# Copy the layout and the constraints of both modes
gds=$(dirname "$odb")/6_final.gds
if [[ -f $gds ]]; then
  cp "$gds" "$views/$block.gds"
fi
cp "$root/constraints/$block.func.sdc" "$root/constraints/$block.shift.sdc" "$views/"
ls -l "$views"
