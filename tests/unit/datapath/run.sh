#!/bin/bash
# Datapath unit benches, each in Verilator and in the four-state simulator.
# The four-state simulator is reached through tools/simulate.sh (FILELIST TOP).
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=${UNIT_OUT:-build/datapath/unit}
hook=${SIMULATE_HOOK:-$root/tools/simulate.sh}
mkdir -p "$out"

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "FAIL: PDK_ROOT does not point at the IHP SG13G2 kit"
  echo "0 passed, 1 failed"
  exit 1
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

declare -A sources
sources[tb_seed_queue]="rtl/topo_clock_gate.sv rtl/topo_seed_queue.sv"
sources[tb_divider]="rtl/topo_divider.sv"
sources[tb_record]="rtl/topo_divider.sv rtl/topo_record.sv"
sources[tb_event_ctrl]="rtl/topo_event_ctrl.sv"
sources[tb_cluster_table]="rtl/topo_clock_gate.sv rtl/topo_cluster_table.sv"
sources[tb_cases]="$(ls rtl/*.sv | grep -v -e '^rtl/nidd_pkg.sv$' | tr '\n' ' ')"

# Model cases for the whole core
cases=${CASES:-"basic virus lowhalf dense adjacent truncation malformed seam sweep"}

benches="${*:-tb_seed_queue tb_divider tb_record tb_event_ctrl tb_cluster_table tb_cases}"
passed=0
failed=0

# A run passes with exit status 0 and its own PASS line
judge() {
  local name=$1 bench=$2 log=$3 status=$4
  if [ "$status" -eq 0 ] && grep -q "^PASS $bench" "$log"; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $status, log $log)"
    failed=$((failed + 1))
  fi
}

# Lint of each unit alone
declare -A units
units[topo_event_ctrl]="rtl/topo_event_ctrl.sv"
units[topo_ingest]="rtl/topo_clock_gate.sv rtl/topo_sram_1p_256x64.sv rtl/topo_multiplier.sv rtl/topo_ingest.sv"
units[topo_seed_queue]="rtl/topo_clock_gate.sv rtl/topo_seed_queue.sv"
units[topo_cluster_table]="rtl/topo_clock_gate.sv rtl/topo_cluster_table.sv"
units[topo_record]="rtl/topo_divider.sv rtl/topo_record.sv"

if [ -z "$*" ]; then
  for unit in topo_event_ctrl topo_ingest topo_seed_queue topo_cluster_table topo_record; do
    log=$out/lint_$unit.log
    if verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps \
         tests/unit/datapath/waivers.vlt "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
         "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
         rtl/nidd_pkg.sv ${units[$unit]} --top-module $unit > "$log" 2>&1; then
      echo "pass  $unit lint"
      passed=$((passed + 1))
    else
      echo "FAIL  $unit lint (log $log)"
      failed=$((failed + 1))
    fi
  done
fi

# The cluster table builds a second time with five engines, from a copy of the package
builds=""
for bench in $benches; do
  builds="$builds $bench"
  if [ "$bench" = tb_cluster_table ]; then
    builds="$builds $bench@5"
  fi
done

for build in $builds; do
  bench=${build%@*}
  label=$bench
  stem=$bench
  package=$root/rtl/nidd_pkg.sv
  if [ "$build" != "$bench" ]; then
    engines=${build#*@}
    label="$bench engines=$engines"
    stem=${bench}_engines$engines
    package=$out/nidd_pkg_engines$engines.sv
    sed "s/parameter int ENGINES = [0-9]*;/parameter int ENGINES = $engines;/" rtl/nidd_pkg.sv > "$package"
    if ! grep -q "parameter int ENGINES = $engines;" "$package"; then
      echo "FAIL  $label (no ENGINES parameter to set in rtl/nidd_pkg.sv)"
      failed=$((failed + 1))
      continue
    fi
  fi

  list=$out/$stem.f
  {
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    if [ "$bench" = tb_cases ]; then
      for macro in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
                   RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                   RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
        echo "$sram/$macro.v"
      done
    fi
    echo "$package"
    for file in ${sources[$bench]}; do echo "$root/$file"; done
    echo "$root/tests/unit/datapath/$bench.sv"
  } > "$list"

  runs="-"
  if [ "$bench" = tb_cases ]; then
    runs=$cases
  fi

  status=0
  verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHTRUNC \
    --timescale 1ns/1ps --top-module "$bench" -Mdir "$out/$stem.obj" -o "$bench" -f "$list" \
    > "$out/$stem.build.log" 2>&1 || status=$?
  for run in $runs; do
    name=$label
    plusargs=""
    if [ "$run" != "-" ]; then
      name="$label $run"
      plusargs="+case=$run"
    fi

    log=$out/${name// /_}.verilator.log
    cp "$out/$stem.build.log" "$log"
    run_status=$status
    if [ "$run_status" -eq 0 ]; then
      timeout 600 "$out/$stem.obj/$bench" +verilator+seed+1 +verilator+rand+reset+2 $plusargs >> "$log" 2>&1 \
        || run_status=$?
    fi
    judge "$name verilator" "$bench" "$log" "$run_status"

    log=$out/${name// /_}.fourstate.log
    run_status=0
    if [ -x "$hook" ]; then
      timeout 600 "$hook" "$list" "$bench" --timescale 1ns/1ps $plusargs > "$log" 2>&1 || run_status=$?
    else
      echo "simulator hook $hook is missing" > "$log"
      run_status=127
    fi
    judge "$name four-state" "$bench" "$log" "$run_status"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
