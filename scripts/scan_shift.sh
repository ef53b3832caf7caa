#!/usr/bin/env bash
# Scan shift simulation on the gate-level netlists
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/scan_shift.sh [--level partition|top|both] [--partition FILE] [--top FILE]"
  echo "                             [--sim verilator|icarus] [--seed N] [--break-chain]"
  echo "FILE is a netlist (.v) or a database (.odb); the defaults are the final netlists."
}

level=both
partition_source=build/rsi_line_group/results/asap7/rsi_line_group/base/6_final.v
top_source=build/rsi_top/results/asap7/rsi_top/base/6_final.v
simulator=verilator
seed=1
break_chain=0
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --partition) partition_source=$2; shift 2 ;;
    --top) top_source=$2; shift 2 ;;
    --sim) simulator=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --break-chain) break_chain=1; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
case $level in
  partition) levels="rsi_line_group"; total=4 ;;
  top) levels="rsi_top"; total=20 ;;
  both) levels="rsi_line_group rsi_top"; total=24 ;;
  *) usage; exit 2 ;;
esac
case $simulator in
  verilator|icarus) ;;
  *) usage; exit 2 ;;
esac

out=build/scan_shift
work=$out/$simulator
mkdir -p "$work"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export TMPDIR=/tmp

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: 0 chains passed, $total failed"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - $1 )) s"
}

# Build cell models from the Liberty
# Yosys drops the clock gates, whose statetable it cannot read, and the
# port-less physical cells. The tracer writes stubs for both.
cells=$out/cells/asap7_cells.v
if [ ! -s "$cells" ]; then
  echo "writing ASAP7 cell models to $cells"
  mkdir -p "$out/cells"
  libraries=""
  for vt in LVT RVT SLVT; do
    libraries="$libraries $(ls $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib | tr '\n' ' ')"
  done
  if ! yosys -q -l "$out/cells/yosys.log" -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $libraries; \
      write_verilog -noattr $cells.tmp" >/dev/null 2>&1; then
    tail -5 "$out/cells/yosys.log"
    fail "cell models could not be written"
  fi
  mv "$cells.tmp" "$cells"
fi
models="$cells tb/scan/scan_icg.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x256.sv"

# Copy a netlist, or write one from a copy of a database
prepare_netlist() {
  local source=$1 dir=$2 name=$3
  mkdir -p "$dir"
  if [ ! -s "$source" ]; then
    fail "no netlist or database at $source"
  fi
  case $source in
    *.odb)
      cp "$source" "$dir/$name.odb"
      echo "read_db $dir/$name.odb" >"$dir/write_netlist.tcl"
      echo "write_verilog $dir/$name.v" >>"$dir/write_netlist.tcl"
      if ! openroad -exit -no_init -no_splash -threads 1 "$dir/write_netlist.tcl" >"$dir/write_netlist.log" 2>&1; then
        tail -5 "$dir/write_netlist.log"
        fail "openroad could not write $dir/$name.v"
      fi
      rm -f "$dir/$name.odb"
      ;;
    *) cp "$source" "$dir/$name.v" ;;
  esac
  echo "netlist $dir/$name.v from $source"
}

# Compile and run the bench on one level
simulate() {
  local dir=$1 top_define=$2 netlists=$3
  local build_start
  build_start=$(date +%s)
  if [ "$simulator" = verilator ]; then
    echo "building the $simulator bench in $dir/obj"
    rm -rf "$dir/obj"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --threads 1 \
        --x-assign unique --x-initial unique -Mdir "$dir/obj" -I"$dir" $top_define \
        --top-module rsi_scan_tb $models "$dir/cell_stubs.v" $netlists tb/scan/rsi_scan_tb.sv \
        -o rsi_scan_tb >"$dir/build.log" 2>&1; then
      tail -20 "$dir/build.log"
      return 1
    fi
    echo "  built in $(elapsed "$build_start")"
    local run_start
    run_start=$(date +%s)
    "$dir/obj/rsi_scan_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
      2>&1 | tee "$dir/sim.log"
  else
    echo "building the $simulator bench in $dir/sim.vvp"
    if ! iverilog -g2012 -o "$dir/sim.vvp" -I"$dir" $top_define -s rsi_scan_tb \
        $models "$dir/cell_stubs.v" $netlists tb/scan/rsi_scan_tb.sv >"$dir/build.log" 2>&1; then
      tail -20 "$dir/build.log"
      return 1
    fi
    echo "  built in $(elapsed "$build_start")"
    local run_start
    run_start=$(date +%s)
    vvp -n "$dir/sim.vvp" +seed="$seed" 2>&1 | tee "$dir/sim.log"
  fi
  echo "  simulated in $(elapsed "$run_start")"
}

passed=0
failed=0
trace_failed=""
start=$(date +%s)
partition_netlist=""

for design in $levels; do
  level_start=$(date +%s)
  dir=$work/$design
  echo "=== $design"
  rm -rf "$dir"
  mkdir -p "$dir"

  # Netlists under test
  if [ -z "$partition_netlist" ]; then
    prepare_netlist "$partition_source" "$work/netlists" rsi_line_group
    partition_netlist=$work/netlists/rsi_line_group.v
  fi
  if [ "$design" = rsi_top ]; then
    prepare_netlist "$top_source" "$work/netlists" rsi_top
    netlist=$work/netlists/rsi_top.v
    trace_options="--partition-netlist $partition_netlist"
    netlists="$netlist $partition_netlist"
    top_define=-DRSI_SCAN_TOP
    chain_count=20
  else
    netlist=$partition_netlist
    trace_options=""
    netlists=$netlist
    top_define=""
    chain_count=4
  fi

  # Trace the chains
  echo "--- tracing the chains of $netlist"
  python3 scripts/scan_chains.py trace --level "$design" --netlist "$netlist" $trace_options \
    --models $models --json "$dir/chains.json" --header "$dir/scan_chains.svh" --stubs "$dir/cell_stubs.v"
  trace_status=$?
  if [ $trace_status -ne 0 ]; then
    trace_failed="$trace_failed $design"
  fi
  if [ $trace_status -ge 2 ]; then
    echo "simulation of $design not run, because its chains could not all be traced"
    failed=$((failed + chain_count))
    continue
  fi

  # Break one chain of a copy
  if [ $break_chain -eq 1 ]; then
    broken=$dir/${design}_broken.v
    echo "--- breaking a chain in $broken"
    if ! python3 scripts/scan_chains.py break --level "$design" --netlist "$netlist" \
        --json "$dir/chains.json" --output "$broken"; then
      fail "the broken copy could not be written"
    fi
    echo "--- tracing the chains of the broken copy"
    python3 scripts/scan_chains.py trace --level "$design" --netlist "$broken" $trace_options \
      --json "$dir/broken_chains.json"
    if [ $? -ne 0 ]; then
      trace_failed="$trace_failed ${design}_broken"
    fi
    echo "--- simulating the broken copy against the chains of the intact netlist"
    netlists=${netlists/$netlist/$broken}
  fi

  # Shift the pattern through every chain
  echo "--- simulating shift mode with $simulator"
  simulate "$dir" "$top_define" "$netlists"
  result=$(grep -E '^scan_shift: [0-9]+ chains passed, [0-9]+ failed$' "$dir/sim.log" 2>/dev/null | tail -1)
  if [ -z "$result" ]; then
    echo "simulation of $design ended without a result"
    failed=$((failed + chain_count))
  else
    level_passed=$(echo "$result" | awk '{print $2}')
    level_failed=$(echo "$result" | awk '{print $5}')
    if [ $((level_passed + level_failed)) -ne $chain_count ]; then
      echo "simulation of $design reported $((level_passed + level_failed)) chains, $chain_count expected"
      level_failed=$((chain_count - level_passed))
    fi
    passed=$((passed + level_passed))
    failed=$((failed + level_failed))
  fi
  echo "$design done in $(elapsed "$level_start")"
done

echo "=== all levels done in $(elapsed "$start")"
if [ -n "$trace_failed" ]; then
  echo "scan_shift: trace checks failed for$trace_failed"
fi
echo "scan_shift: $passed chains passed, $failed failed"
if [ $failed -ne 0 ] || [ -n "$trace_failed" ]; then
  exit 1
fi
exit 0
