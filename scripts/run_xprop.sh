#!/usr/bin/env bash
# Four-state reset and phase simulation
set -u
cd "$(dirname "$0")/.."

# An optional folder holds copies of RTL files that replace those in rtl/
override=${1:-}
out=build/xprop
[ -n "$override" ] && out=build/xprop/$(basename "$override")
mkdir -p "$out"

fail_setup() {
  echo "$1"
  echo "xprop: 0 passed, 1 failed"
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail_setup "$tool not found"
done
echo "$(iverilog -V 2>&1 | head -1), $(yosys -V)"

# Collect the RTL of both levels
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/rsi_top.json'))['files']))")
if [ -n "$override" ]; then
  for file in "$override"/*.sv; do
    [ -e "rtl/$(basename "$file")" ] || fail_setup "$file replaces no file in rtl/"
    files=${files/rtl\/$(basename "$file")/$file}
    echo "using $file"
  done
fi

# Icarus 13 cannot compile the RTL (assignment patterns with member names, part
# selects after a variable index, array slices in continuous assignments), so
# Yosys writes both levels as plain Verilog first. The cell and SRAM models stay
# black boxes there and are simulated from tb/models as they are.
echo "converting the RTL with yosys"
models="ICGx2_ASAP7_75t_L AO22x2_ASAP7_75t_L fakeram7_256x256 fakeram_256x64"
blackboxes=""
for model in $models; do
  blackboxes="$blackboxes --blackboxed-module $model"
done
if ! TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "read_slang $files tb/models/*.sv \
    --top rsi_top --top rsi_line_group --keep-hierarchy $blackboxes; \
    proc; opt_clean; write_verilog -noattr $out/rsi_netlist.v" >/dev/null 2>&1; then
  grep -i error "$out/yosys.log" | head -10
  fail_setup "yosys conversion failed, see $out/yosys.log"
fi

# Build one bench per level
for level in top partition; do
  partition=0
  [ "$level" = partition ] && partition=1
  echo "building the $level bench"
  if ! iverilog -g2012 -o "$out/xprop_$level.vvp" -s rsi_xprop_tb -P rsi_xprop_tb.PARTITION_LEVEL=$partition \
      tb/rsi_xprop_tb.sv "$out/rsi_netlist.v" tb/xprop/bwmux.v tb/models/*.sv >"$out/build_$level.log" 2>&1; then
    tail -20 "$out/build_$level.log"
    fail_setup "iverilog failed for the $level bench"
  fi
done

# Run each level from a warm and a cold start
passed=0
failed=0
for level in top partition; do
  for start in warm cold; do
    log=$out/${level}_$start.log
    plusargs=""
    [ "$start" = cold ] && plusargs=+cold
    timeout 300 vvp -n "$out/xprop_$level.vvp" $plusargs >"$log" 2>&1
    status=$?
    summary=$(grep '^xprop:' "$log" | tail -1)

    # Icarus prints each failed RTL assertion as an ERROR line
    assertions=$(grep -c '^ERROR' "$log")
    if [ "$status" -eq 0 ] && [ "$assertions" -eq 0 ] && grep -Eq '^xprop: [0-9]+ checks passed, 0 failed$' "$log"; then
      echo "$level, $start start: ${summary#xprop: }"
      passed=$((passed + 1))
    else
      echo "$level, $start start FAILED (exit $status, $assertions RTL assertion messages): ${summary#xprop: }, see $log"
      grep 'FAIL' "$log" | head -12
      failed=$((failed + 1))
    fi
  done
done

echo "xprop: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
