#!/usr/bin/env bash
# Memory BIST against a 256x64 SRAM with a stuck bit cell, in Verilator and in
# the four-state simulator (through tools/simulate.sh FILELIST TOP).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mbist_fault
out=$root/build/control/mbist_fault
hook=${SIMULATE_HOOK:-$root/tools/simulate.sh}
jobs=${CONTROL_TEST_THREADS:-4}
bench=tb_mbist_fault

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "FAIL: PDK_ROOT does not point at the IHP SG13G2 kit"
  echo "0 passed, 1 failed"
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl
mkdir -p "$out"

# The noise macro's model is replaced by the faulty one; the claim bank keeps
# the kit's model.
cat > "$out/$bench.f" <<LIST
-DFUNCTIONAL
$rtl/nidd_pkg.sv
$rtl/topo_sync.sv
$rtl/topo_mbist.sv
$rtl/topo_sram_2p_256x32.sv
$rtl/topo_sram_1p_256x64.sv
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$here/faulty_sram_1p_256x64.v
$here/$bench.sv
LIST

passed=0
failed=0

judge() {
  local name=$1 log=$2 status=$3
  if [ "$status" -eq 0 ] && grep -Eq "^$bench: [0-9]+ passed, 0 failed" "$log"; then
    echo "PASS $name"
    grep "^run " "$log"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, log $log)"
    grep -E "FAIL|rror" "$log" | head -20
    failed=$((failed + 1))
  fi
}

# Verilator
build=$out/verilator
log=$out/verilator.log
status=0
verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal \
  "$root/tests/unit/control/kit_models.vlt" --top-module "$bench" -Mdir "$build" \
  -f "$out/$bench.f" > "$build.build.log" 2>&1 || status=$?
if [ "$status" -eq 0 ]; then
  timeout 300 "$build/V$bench" > "$log" 2>&1 || status=$?
else
  cp "$build.build.log" "$log"
fi
judge "$bench.verilator" "$log" "$status"

# Four-state simulator
log=$out/fourstate.log
status=0
if [ -x "$hook" ]; then
  (cd "$out" && timeout 300 "$hook" "$out/$bench.f" "$bench") > "$log" 2>&1 || status=$?
else
  echo "simulator hook $hook is missing" > "$log"
  status=127
fi
judge "$bench.fourstate" "$log" "$status"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
