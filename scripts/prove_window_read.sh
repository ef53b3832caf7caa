#!/usr/bin/env bash
# Window read proof of the queue controller
set -u
cd "$(dirname "$0")/.."

out=${OUT:-build/formal/window_read}
timeout_s=${PROOF_TIMEOUT:-1800}
mkdir -p "$out"
passed=0
failed=0

# Write the serial read from the working tree's RTL
# The patch must apply without fuzz, because a shifted hunk could leave the
# parallel read in the reference and prove the module against itself.
serial_patch=tests/formal/window_read_serial.patch
cp rtl/rsi_queue_ctrl.sv "$out/serial.sv"
echo "window read: applying $serial_patch"
if ! patch --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- \
    "$out/serial.sv" "$serial_patch" >"$out/patch.log" 2>&1; then
  echo "window read: $serial_patch does not apply to rtl/rsi_queue_ctrl.sv (see $out/patch.log)"
  echo "window read: 0 passed, 1 failed"
  exit 1
fi

# Write the wrong copy, whose commit entry leaves out the first listed position
selection="line_entry[line] = win_oldest[line] + lowest_16(win_listed[line]);"
found=$(grep -cF "$selection" rtl/rsi_queue_ctrl.sv)
if [ "$found" -ne 1 ]; then
  echo "window read: the commit entry occurs $found times in rtl/rsi_queue_ctrl.sv, expected once"
  echo "window read: 0 passed, 1 failed"
  exit 1
fi
sed -e 's/line_entry\[line\] = win_oldest\[line\] + lowest_16(win_listed\[line\]);/line_entry[line] = win_oldest[line];/' \
  rtl/rsi_queue_ctrl.sv >"$out/no_offset.sv"

# prove NAME FILE EXPECTED
prove() {
  local name=$1 file=$2 expected=$3
  local script=$out/$name.ys log=$out/$name.log
  {
    for side in gold:$out/serial.sv gate:$file; do
      echo "read_slang rtl/rsi_pkg.sv ${side#*:} --top rsi_queue_ctrl"
      echo "hierarchy -top rsi_queue_ctrl"
      echo "proc; chformal -remove; opt_clean; memory -nomap; memory_map; opt -fast"
      echo "rename rsi_queue_ctrl ${side%%:*}"
      echo "design -stash ${side%%:*}"
    done
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "equiv_make gold gate equiv"
    echo "hierarchy -top equiv"
    echo "equiv_simple"
    echo "equiv_induct"
    echo "equiv_status -assert"
  } >"$script"
  local result start=$SECONDS
  echo "window read: proving $name"
  timeout "$timeout_s" yosys -q -l "$log" "$script" >/dev/null 2>&1
  local rc=$?
  if [ $rc -eq 0 ] && grep -q "Equivalence successfully proven" "$log"; then
    result=PASS
  elif [ $rc -eq 124 ]; then
    result=TIMEOUT
  elif grep -q "unproven \$equiv cells" "$log" && grep -q "ERROR: Found [0-9]* unproven" "$log"; then
    result=FAIL
  else
    result=ERROR
  fi
  local line
  line=$(grep -E "Of those cells|unproven \\\$equiv cells" "$log" | tail -n 1 | sed 's/^ *//')
  if [ "$result" = "$expected" ]; then
    echo "window read: $name $result as expected ($line, $((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "window read: $name gave $result, expected $expected ($line, $((SECONDS - start)) s; see $log)"
    failed=$((failed + 1))
  fi
}

prove parallel rtl/rsi_queue_ctrl.sv PASS
prove no_offset "$out/no_offset.sv" FAIL
echo "window read: $passed passed, $failed failed"
[ $failed -eq 0 ]
