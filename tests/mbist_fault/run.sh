#!/usr/bin/env bash
# Memory BIST against SRAMs with a stuck bit cell, in Verilator and in the
# four-state simulator (through tools/simulate.sh FILELIST TOP)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mbist_fault
out=${OUT:-$root/build/control/mbist_fault}
rtl=${RTL_DIR:-$root/rtl}
hook=${SIMULATE_HOOK:-$root/tools/simulate.sh}
jobs=${CONTROL_TEST_THREADS:-4}
benches=${BENCHES:-"tb_mbist_fault tb_bist_stuck_bits"}

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "FAIL: PDK_ROOT does not point at the IHP SG13G2 kit"
  echo "0 passed, 1 failed"
  exit 1
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$out"
out=$(cd "$out" && pwd)

# tb_mbist_fault: the BIST controller with a faulty noise macro and a claim
# bank on the kit's model
cat > "$out/tb_mbist_fault.f" <<LIST
-DFUNCTIONAL
$rtl/nidd_pkg.sv
$rtl/topo_sync.sv
$rtl/topo_mbist.sv
$rtl/topo_sram_2p_256x32.sv
$rtl/topo_sram_1p_256x64.sv
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$here/faulty_sram_1p_256x64.v
$here/tb_mbist_fault.sv
LIST

# tb_bist_stuck_bits: the whole block, whose banks and FIFOs take the faulty
# two-port models; the single-port macros keep the kit's
{
  echo "-DFUNCTIONAL"
  echo "+incdir+$root/tests/netlist"
  python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f[4:] for f in json.load(open(sys.argv[2]))["files"]))' \
    "$rtl" "$root/design.json"
  echo "$root/tb/tb_ahb_master.sv"
  echo "$root/tb/tb_jtag_driver.sv"
  echo "$here/faulty_sram_2p.v"
  echo "$here/tb_bist_stuck_bits.sv"
  echo "-v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "-v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "-v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$out/tb_bist_stuck_bits.f"

passed=0
failed=0

judge() {
  local name=$1 bench=$2 log=$3 status=$4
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

for bench in $benches; do
  # Verilator
  build=$out/verilator_$bench
  log=$out/verilator_$bench.log
  status=0
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal \
    "$root/tests/unit/control/kit_models.vlt" --top-module "$bench" -Mdir "$build" \
    -f "$out/$bench.f" > "$build.build.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    timeout 300 "$build/V$bench" > "$log" 2>&1 || status=$?
  else
    cp "$build.build.log" "$log"
  fi
  judge "$bench.verilator" "$bench" "$log" "$status"

  # Four-state simulator
  log=$out/fourstate_$bench.log
  status=0
  if [ -x "$hook" ]; then
    (cd "$out" && timeout 600 "$hook" "$out/$bench.f" "$bench") > "$log" 2>&1 || status=$?
  else
    echo "simulator hook $hook is missing" > "$log"
    status=127
  fi
  judge "$bench.fourstate" "$bench" "$log" "$status"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
