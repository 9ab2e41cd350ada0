#!/usr/bin/env bash
# Control unit benches, in Verilator and in the four-state simulator.
# The four-state simulator is reached through tools/simulate.sh (FILELIST TOP).
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
out=$root/build/control/unit
hook=${SIMULATE_HOOK:-$root/tools/simulate.sh}
jobs=${CONTROL_TEST_THREADS:-4}

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "FAIL: PDK_ROOT does not point at the IHP SG13G2 kit"
  echo "0 passed, 1 failed"
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$root/rtl
mkdir -p "$out"

# File lists
macros="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
wrappers="$rtl/topo_sram_2p_256x32.sv
$rtl/topo_sram_2p_256x16.sv
$rtl/topo_sram_1p_512x64.sv
$rtl/topo_sram_1p_256x64.sv"

cat > "$out/tb_ahb_regs.f" <<LIST
$rtl/nidd_pkg.sv
$rtl/topo_sync.sv
$rtl/topo_clock_gate.sv
$rtl/topo_ahb_slave.sv
$rtl/topo_regs.sv
$cells/sg13g2_stdcell.v
$cells/sg13g2_udp.v
$here/tb_ahb_regs.sv
LIST

cat > "$out/tb_sram_wrappers.f" <<LIST
-DFUNCTIONAL
$rtl/nidd_pkg.sv
$wrappers
$macros
$here/tb_sram_wrappers.sv
LIST

cat > "$out/tb_tap_mbist.f" <<LIST
-DFUNCTIONAL
$rtl/nidd_pkg.sv
$rtl/topo_sync.sv
$rtl/topo_clock_gate.sv
$rtl/topo_tap.sv
$rtl/topo_mbist.sv
$wrappers
$macros
$cells/sg13g2_stdcell.v
$cells/sg13g2_udp.v
$here/tb_tap_mbist.sv
LIST

cat > "$out/tb_status_crossing.f" <<LIST
$rtl/nidd_pkg.sv
$rtl/topo_sync.sv
$rtl/topo_clock_gate.sv
$rtl/topo_tap.sv
$rtl/topo_mbist.sv
$cells/sg13g2_stdcell.v
$cells/sg13g2_udp.v
$here/tb_status_crossing.sv
LIST

passed=0
failed=0

# A run passes only with exit status 0 and its own closing line with no failure.
judge() {
  local name=$1 log=$2 status=$3
  if [ "$status" -eq 0 ] && grep -Eq "^${name%%.*}: [0-9]+ passed, 0 failed" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, log $log)"
    grep -E "FAIL|rror" "$log" | head -20
    failed=$((failed + 1))
  fi
}

for bench in tb_ahb_regs tb_sram_wrappers tb_tap_mbist tb_status_crossing; do
  # Verilator
  build=$out/verilator_$bench
  log=$out/verilator_$bench.log
  status=0
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal \
    "$here/kit_models.vlt" --top-module "$bench" -Mdir "$build" \
    -f "$out/$bench.f" > "$build.build.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    timeout 600 "$build/V$bench" > "$log" 2>&1 || status=$?
  else
    cp "$build.build.log" "$log"
  fi
  judge "$bench.verilator" "$log" "$status"

  # Four-state simulator
  log=$out/fourstate_$bench.log
  status=0
  if [ -x "$hook" ]; then
    (cd "$out" && timeout 600 "$hook" "$out/$bench.f" "$bench") > "$log" 2>&1 || status=$?
  else
    echo "simulator hook $hook is missing" > "$log"
    status=127
  fi
  judge "$bench.fourstate" "$log" "$status"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
