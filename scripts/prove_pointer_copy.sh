#!/usr/bin/env bash
# Ingress proofs on the write pointer crossing
set -u
cd "$(dirname "$0")/.."

out=${OUT:-build/formal/pointer_copy}
timeout_s=${PROOF_TIMEOUT:-1800}
root=$(pwd)
mkdir -p "$out"

# Fail the script before any proof
give_up() {
  echo "pointer copy: $1"
  echo "pointer copy: 0 passed, 1 failed"
  exit 1
}

# Write the copy with the guard of the crossing inverted, the mutant
guard="      if (after_div2_edge) begin"
found=$(grep -cxF "$guard" rtl/rsi_ingress.sv)
[ "$found" -eq 1 ] || give_up "the guard occurs $found times in rtl/rsi_ingress.sv, expected once"
sed -e "s/^module rsi_ingress (/module rsi_ingress_inverted (/" \
    -e "s/^      if (after_div2_edge) begin$/      if (!after_div2_edge) begin/" \
    rtl/rsi_ingress.sv >"$out/rsi_ingress_inverted.sv"
grep -qx "      if (!after_div2_edge) begin" "$out/rsi_ingress_inverted.sv" \
  || give_up "could not write the inverted copy"

# Write the reference whose copy reaches the readers one cycle later
# The patch must apply without fuzz, so that a moved hunk cannot leave the RTL unchanged.
delay_patch=tests/formal/ingress_copy_delayed.patch
cp rtl/rsi_ingress.sv "$out/rsi_ingress_delayed.sv"
echo "pointer copy: applying $delay_patch"
patch --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- \
  "$out/rsi_ingress_delayed.sv" "$delay_patch" >"$out/patch.log" 2>&1 \
  || give_up "$delay_patch does not apply to rtl/rsi_ingress.sv (see $out/patch.log)"
sed -i -e "s/^module rsi_ingress (/module rsi_ingress_delayed (/" "$out/rsi_ingress_delayed.sv"

# Rename the RTL for the tasks that hold it against the others
sed -e "s/^module rsi_ingress (/module rsi_ingress_rtl (/" rtl/rsi_ingress.sv >"$out/rsi_ingress_rtl.sv"

# Task, reference, copy, lemmas and the result it must give. The last task holds the RTL
# itself against the delayed reference, to show that the lemmas leave the proof able to fail.
tasks="delayed:rsi_ingress_delayed:rsi_ingress_inverted:lemmas:PASS
rtl:rsi_ingress_rtl:rsi_ingress_inverted:none:FAIL
undelayed:rsi_ingress_delayed:rsi_ingress_rtl:lemmas:FAIL"

# Write the proof job, one task per reference
# The harness reads both copies' registers by name, so it is elaborated with them. Only
# the RTL's own assertions are removed, because its inputs are free here. The word FIFO is
# mapped to flops before the zero start, so that both copies start with the same words.
job=$out/ingress_pointer_copy.sby
{
  echo "[tasks]"
  for entry in $tasks; do echo "${entry%%:*}"; done
  echo
  echo "[options]"
  echo "mode prove"
  echo "multiclock on"
  echo
  echo "[engines]"
  echo "abc pdr"
  echo
  echo "[script]"
  for entry in $tasks; do
    IFS=: read -r name reference copy lemmas expected <<<"$entry"
    defines="-DINGRESS_REFERENCE=$reference -DINGRESS_COPY=$copy"
    [ "$lemmas" = "lemmas" ] && defines="$defines -DINGRESS_LEMMAS"
    echo "$name: read_slang $defines --top ingress_pointer_copy rsi_pkg.sv ICGx2_ASAP7_75t_L.sv rsi_clock_gate.sv rsi_clocks.sv $reference.sv $copy.sv ingress_pointer_copy.sv"
  done
  echo "chformal -remove t:\$check a:src=*rsi_* %i"
  echo "read_verilog -formal -overwrite formal_step_clock.v"
  echo "prep -top ingress_pointer_copy"
  echo "memory_map"
  echo "setundef -init -zero"
  echo
  echo "[files]"
  echo "$root/rtl/rsi_pkg.sv"
  echo "$root/rtl/rsi_clock_gate.sv"
  echo "$root/rtl/rsi_clocks.sv"
  echo "$root/tb/models/ICGx2_ASAP7_75t_L.sv"
  echo "$root/tests/formal/ingress_pointer_copy.sv"
  echo "$root/tests/formal/formal_step_clock.v"
  for copy in rsi_ingress_inverted rsi_ingress_delayed rsi_ingress_rtl; do
    echo "$(cd "$out" && pwd)/$copy.sv"
  done
} >"$job"

# Run each task and compare its result with the expected one
passed=0
failed=0
for entry in $tasks; do
  IFS=: read -r name reference copy lemmas expected <<<"$entry"
  echo "pointer copy: proving $copy against $reference ($lemmas), expecting $expected"
  rm -rf "$out/ingress_pointer_copy_$name"
  start=$SECONDS
  timeout "$timeout_s" sby -f "$job" "$name" >"$out/$name.log" 2>&1
  status=$(awk '{print $1}' "$out/ingress_pointer_copy_$name/status" 2>/dev/null)
  if [ "$status" = "$expected" ]; then
    echo "pointer copy: $name: $status as expected, $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "pointer copy: $name: ${status:-no result} (expected $expected), see $out/$name.log"
    tail -5 "$out/$name.log"
    failed=$((failed + 1))
  fi
done
echo "pointer copy: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
