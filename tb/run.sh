#!/usr/bin/env bash
# Top-level testbench: every run in Verilator, then in the four-state simulator
set -u
cd "$(dirname "$0")/.."

RUNS=${RUNS:-"virus basic dense adjacent lowhalf truncation malformed seam heavy backlog core_reset control"}
PERIOD_NS=8.316
OUT=build/tb
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
mkdir -p "$OUT/logs"

# Sources: design.json when it exists, else the package, the units and the top
if [ -f design.json ]; then
  RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  RTL="rtl/nidd_pkg.sv $(ls rtl/*.sv | grep -v -e '^rtl/nidd_pkg.sv$' -e '^rtl/nidd_topo.sv$' | tr '\n' ' ') rtl/nidd_topo.sv"
fi
{
  echo "-DFUNCTIONAL"
  for file in $RTL; do echo "$file"; done
  echo tb/tb_ahb_master.sv
  echo tb/tb_jtag_driver.sv
  echo tb/nidd_topo_tb.sv
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    echo "-v $SRAM/$macro.v"
  done
  echo "-v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "-v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "-v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$OUT/files.f"

passed=0
failed=0

# A run passes with exit status 0, no error line and BENCH PASS as its last line.
record() {
  local name=$1 log=$2 seconds=$3 status=$4
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log" | tr -d '\r')" = "BENCH PASS" ] \
     && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" -e "^ERROR" "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-26s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-26s %6.1f s  exit %s  %s\n' "$name" "$seconds" "$status" "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '^ERROR' "$log" | cut -c 1-150)"
  fi
}

elapsed() {
  python3 -c "import sys; print(float(sys.argv[2]) - float(sys.argv[1]))" "$1" "$(date +%s.%N)"
}

# Verilator, as sign-off builds it
build_start=$(date +%s.%N)
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module nidd_topo_tb \
     -f "$OUT/files.f" -Mdir "$OUT/verilator" --build-jobs 8 -o nidd_topo_tb \
     > "$OUT/logs/verilator_build.log" 2>&1; then
  echo "verilator build $(printf '%.0f' "$(elapsed "$build_start")") s"
  total=0
  for run in $RUNS; do
    log=$OUT/logs/verilator_$run.log
    start=$(date +%s.%N)
    # The lines that Verilator itself prints at $finish start with "- " and are dropped.
    "$OUT/verilator/nidd_topo_tb" "+test=$run" "+period_ns=$PERIOD_NS" 2>&1 | grep -v '^- ' > "$log"
    status=${PIPESTATUS[0]}
    seconds=$(elapsed "$start")
    total=$(python3 -c "print($total + $seconds)")
    record "verilator test=$run" "$log" "$seconds" "$status"
  done
  printf 'verilator runs together %.1f s\n' "$total"
else
  tail -n 20 "$OUT/logs/verilator_build.log"
  for run in $RUNS; do
    failed=$((failed + 1))
    echo "FAIL verilator test=$run (build failed)"
  done
fi

# Four-state simulator through its hook (FILELIST TOP, then SIM_ARGS); plusargs go in the list
hook=${SIMULATE_HOOK:-tools/simulate.sh}
for run in $RUNS; do
  log=$OUT/logs/simulator_$run.log
  if [ ! -x "$hook" ]; then
    failed=$((failed + 1))
    echo "FAIL simulator test=$run (no hook $hook)"
    continue
  fi
  { cat "$OUT/files.f"; echo "+test=$run"; echo "+period_ns=$PERIOD_NS"; } > "$OUT/files_$run.f"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  status=0
  "$hook" "$OUT/files_$run.f" nidd_topo_tb ${SIM_ARGS:-} > "$log" 2>&1 || status=$?
  record "simulator test=$run" "$log" "$(elapsed "$start")" "$status"
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
