#!/usr/bin/env bash
# rsi_top closing ECO: clock leaf buffers, repeaters halfway along the
# routed path, and the partitions' clk_ring pins against their clk_core pins
#
# Runs on the final ECO stage's result (5_5_eco.odb), which it extracts,
# and writes 5_6_eco.odb, which it copies to 5_route.odb for the final
# stage. One repair step, with each class found on that extraction:
#
# * Clock leaves. The tree builder's local tree below one clk_div2 branch
#   buffer put leaf buffers at (290, 128) um for queue bus registers placed
#   in the channel between the partition columns, up to 132 um away. On
#   route 10's final ECO result twelve of them saw 92 to 135 ps of clock
#   slew at SS (sign-off holds clock pins to 60 ps at the typical corner)
#   and were the latest clk_div2 sinks by up to 16 ps. Every top register
#   clock pin over 60 ps at SS gets, with its neighbours on the same leaf, a
#   BUFx12 of its own, fed from the net that feeds its leaf buffer.
# * Long nets. The final ECO stage put the repeater of a net that runs
#   around a partition in the channel beside the partition nearest the
#   net's midpoint; for a net whose ends lie west and east of one partition
#   that is at its far end, so two nets of route 10 kept 150 um of M2 along
#   the channel between the partition rows behind a BUFx3 and reached 336
#   and 352 ps at SS against 320. Every net with a pin over 272 ps at SS gets
#   a repeater halfway along the path that it takes.
# * Ring pins. The final ECO stage takes delay buffers off the partitions'
#   clk_ring branches until each clk_ring pin arrives no later than the
#   clk_core pin at FF in shift mode, a bound that the partitions'
#   synchronizers from clk_core to clk_ring need. Those from clk_ring to
#   clk_core need the opposite, and flat timing of route 10 read -10.8 ps
#   of hold there (east side), where the model that the top's sessions read
#   shows no path. A flat session reads both kinds on each side, and a side
#   where either is under 3 ps gets its ring branch delayed by half their
#   difference (flow/rsi_top/eco_close.tcl).
#
# It then reports setup, clock slew and signal slew at SS and hold at FF in
# both modes, and the flat synchronizer hold again.
set -euo pipefail
work=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$work/results/asap7/rsi_top/base
partition=$2

rm -f "$results"/5_6_eco.odb "$results"/5_6_eco_*.txt
# load_design reads an SDC before the parasitics; the sessions read their
# own constraints after them
echo "# No constraints: flow/rsi_top/eco_close.tcl reads them after the parasitics" \
  > "$results/5_6_unconstrained.sdc"

run_step() {
  local step=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/rsi_top/config.mk" WORK_HOME="$work" \
    RSI_ROOT="$root" NUM_CORES="${RSI_THREADS:-8}" DONT_USE_CELLS="$RSI_DONT_USE" \
    RSI_PARTITION=views RSI_PARTITION_STUB="$work/rsi_line_group_stub.v" \
    RUN_SCRIPT="$root/flow/rsi_top/eco_close.tcl" RUN_LOG_NAME_STEM="5_6_eco_$step" \
    RSI_ECO_STEP="$step" "$@" run
}

# Flat synchronizer hold of one top netlist and SPEF into one file
ring_flat() {
  local stem=$1 out=$2
  FLAT_MODE=shift FLAT_CORNER=FF FLAT_OUT="$results/5_6_eco_flat_$stem" \
    FLAT_TOP_NETLIST="$results/$stem.v" FLAT_TOP_SPEF="$results/$stem.spef" \
    FLAT_PARTITION_NETLIST="$partition/6_final.v" FLAT_PARTITION_SPEF="$partition/6_final.spef" \
    FLAT_NO_SPEF=0 FLAT_IDEAL_CLOCKS=0 RSI_ROOT="$root" RSI_RING_OUT="$out" \
    timeout 1800 sta -no_splash -threads "${RSI_THREADS:-8}" -exit "$root/flow/rsi_top/eco_close_flat.tcl" \
    > "$work/logs/asap7/rsi_top/base/5_6_eco_flat_$stem.log" 2>&1
  if [[ ! -s $out ]]; then
    echo "FAIL closing ECO: the flat session on $stem wrote no synchronizer hold"
    exit 1
  fi
  sed 's/^/ECO flat ring /' "$out"
}

slack() {
  grep -h "^ECO $1 $2:" "$work/logs/asap7/rsi_top/base/5_6_eco_report_$3.log" | tail -n 1
}

echo "ECO close rsi_top: extracting the final ECO stage's result"
run_step extract_in
echo "ECO close rsi_top: clock pins and signal nets over their limits at SS"
run_step find CORNERS=slow
echo "ECO close rsi_top: flat synchronizer hold at FF in shift mode"
ring_flat 5_6_eco_in "$results/5_6_eco_ring_in.txt"
echo "ECO close rsi_top: $(wc -l < "$results/5_6_eco_clock_sinks.txt") clock pins and" \
  "$(wc -l < "$results/5_6_eco_long_nets.txt") nets listed; ring branches, repeaters, leaf buffers and routing"
run_step repair CORNERS=fast
echo "ECO close rsi_top: extracting the result"
run_step extract
run_step report_slow CORNERS=slow
run_step report_fast CORNERS=fast
run_step report_shift CORNERS=fast
ring_flat 5_6_eco "$results/5_6_eco_ring.txt"
echo "ECO close rsi_top after: $(slack slow setup slow) $(slack slow 'clock slew' slow) $(slack slow slew slow)" \
  "$(slack fast hold fast) $(slack shift hold shift)"
cp "$results/5_6_eco.odb" "$results/5_route.odb"
