#!/usr/bin/env bash
# rsi_top final ECO: partition ring pins, long-net repeaters and shift-mode
# hold
#
# The repair step first takes delay buffers off each partition ring branch
# until the partitions' clk_ring pins arrive no later than their clk_core
# pins in shift mode at FF (flat timing read -16.8 ps of hold in route 05 at
# the partitions' clk_core to clk_ring synchronizers, which the partition's
# timing model hides), then puts a repeater on each net whose standard-cell
# or partition pins see more than 272 ps of slew at SS, then repairs hold in
# shift mode. Outputs that a partition drives get a delay buffer where
# their functional hold at FF, read through the partition's model, is under
# the hold margin plus 10 ps (flat timing reads those paths up to 9.3 ps
# worse than the model). Repeaters and buffers go in over up to three
# rounds, each on a new extraction.
#
# Runs on the ECO stage's result (5_4_eco.odb), in sessions that read the
# extracted parasitics before the constraints, as sign-off does. The ECO
# stage's sessions read the constraints first, so the mean clock arrival
# that each port budget is timed against was taken without wire delay; in
# route 04 its shift session then read +10.7 ps of hold where sign-off read
# -17.0 ps at the same database. Its slew step placed repeaters by the
# pins' estimated wires, which cannot see that a net from the south band to
# the spine runs around a partition, through the channel beside the banks,
# on M2 and M3 (net11546: 248 um routed for 132 um between its pins, 444 ps
# of slew at SS against 320 ps).
set -euo pipefail
work=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$work/results/asap7/rsi_top/base
margin=${RSI_ECO_HOLD_MARGIN:-10}
port_margin=$((margin + 10))

cp "$results/5_4_eco.odb" "$results/5_5_eco.odb"
cp "$results/5_route.sdc" "$results/5_5_eco.sdc"
# load_design reads an SDC before the parasitics; the sessions read their
# own constraints after them
echo "# No constraints: flow/rsi_top/eco_final.tcl reads them after the parasitics" \
  > "$results/5_5_unconstrained.sdc"

run_step() {
  local step=$1
  shift
  make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/rsi_top/config.mk" WORK_HOME="$work" \
    RSI_ROOT="$root" NUM_CORES="${RSI_THREADS:-8}" DONT_USE_CELLS="$RSI_DONT_USE" \
    RSI_PARTITION=views RSI_PARTITION_STUB="$work/rsi_line_group_stub.v" \
    RUN_SCRIPT="$root/flow/rsi_top/eco_final.tcl" RUN_LOG_NAME_STEM="5_5_eco_$step" \
    RSI_ECO_STEP="$step" RSI_ECO_HOLD_MARGIN="$margin" RSI_ECO_PORT_HOLD_MARGIN="$port_margin" "$@" run
}

slack() {
  grep -h "^ECO $1 $2:" "$work/logs/asap7/rsi_top/base/5_5_eco_report_$1.log" | tail -n 1
}

report() {
  local title=$1
  shift
  run_step extract
  local step
  for step in "$@"; do
    run_step "report_$step" CORNERS=$([[ $step == slow ]] && echo slow || echo fast)
  done
  echo "ECO final rsi_top $title: $(for step in "$@"; do
    case $step in
      fast) slack fast hold ;;
      shift) echo "$(slack shift hold) $(slack shift 'ring gap w') $(slack shift 'ring gap e')" ;;
      slow) echo "$(slack slow setup) $(slack slow slew) $(slack slow 'partition slew')" ;;
    esac
  done | tr '\n' ' ')"
}

echo "ECO final rsi_top: extracting the ECO stage's result"
report "before" shift slow
# A repeater halfway along a long net can leave either half over the
# margin: on route 05's ECO result one round left 15 nets over 272 ps (3 cell
# pins and 3 partition pins over 320 ps). Each later round takes the nets that the
# last extraction still finds, up to three rounds.
for round in 1 2 3; do
  echo "ECO final rsi_top round $round: nets over the slew margin at SS"
  run_step find_long CORNERS=slow RSI_ECO_ROUND=$round
  echo "ECO final rsi_top round $round: partition-driven outputs under the port hold margin at FF"
  run_step find_ports CORNERS=fast RSI_ECO_ROUND=$round
  if [[ $round -gt 1 && ! -s $results/5_5_eco_long_nets.txt && ! -s $results/5_5_eco_port_pads.txt ]]; then
    echo "ECO final rsi_top round $round: no net over the margin and no output under it"
    break
  fi
  echo "ECO final rsi_top round $round: ring pins to the core pins, repeaters on those nets, output delay buffers, hold in shift mode at FF"
  run_step repair CORNERS=fast RSI_ECO_ROUND=$round
  report "after round $round" fast shift slow
done
cp "$results/5_5_eco.odb" "$results/5_route.odb"
