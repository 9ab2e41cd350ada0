#!/usr/bin/env bash
# Growth core unit benches, in Verilator and in the four-state simulator of tools/
#
# The growth bench replays the reference model's inputs for each case and compares the core's trace
# with the model's. Other engine counts run with a copy of the package in the build folder.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_growth}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$build"

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
units=(
  topo_clock_gate topo_sram_2p_256x32 topo_sram_2p_256x16 topo_sram_1p_512x64
  topo_claim_bank topo_growth_fifo topo_engine topo_crossbar topo_steal_drain
  topo_adjacency topo_seed_issue topo_growth
)
benches=(${BENCHES:-tb_claim_bank tb_growth_fifo tb_growth})
simulators=(${SIMULATORS:-verilator simulator})
engine_counts=(${ENGINE_COUNTS:-4 3 5})
cases=(${CASES:-basic adjacent dense seam truncation malformed lowhalf virus graph})
other_cases=(${OTHER_CASES:-adjacent truncation virus graph})

for file in "${models[@]}" "$root/rtl/nidd_pkg.sv"; do
  if [ ! -f "$file" ]; then
    echo "missing input: $file"
    exit 1
  fi
done
for unit in "${units[@]}"; do
  if [ ! -f "$root/rtl/$unit.sv" ]; then
    echo "missing input: $root/rtl/$unit.sv"
    exit 1
  fi
done

pass=0
fail=0
status=1

# Sources for an engine count: the package, or its copy with another count
sources() {
  local engines=$1
  local package=$root/rtl/nidd_pkg.sv
  if [ "$engines" != 4 ]; then
    package=$build/engines$engines/nidd_pkg.sv
    mkdir -p "$(dirname "$package")"
    sed "s/parameter int ENGINES = 4;/parameter int ENGINES = $engines;/" "$root/rtl/nidd_pkg.sv" > "$package"
    if ! grep -q "parameter int ENGINES = $engines;" "$package"; then
      echo "no ENGINES parameter to change in the package" >&2
      return 1
    fi
  fi
  printf '%s\n' "${models[@]}" "$package"
  for unit in "${units[@]}"; do
    echo "$root/rtl/$unit.sv"
  done
}

# One simulation (bench, simulator, engine count, log, plusargs, run folder); sets status
simulate() {
  local bench=$1 simulator=$2 engines=$3 log=$4 args=$5 run_dir=$6
  local list=$build/$bench.e$engines.f
  if ! sources "$engines" > "$list.sources"; then
    status=1
    return
  fi
  case $simulator in
    verilator)
      local out=$build/verilator.$bench.e$engines
      if [ ! -x "$out/$bench" ]; then
        verilator --binary --timing --assert -j 4 -DFUNCTIONAL \
          -Wno-fatal -Wno-lint -Wno-style \
          "$root/tests/unit/control/kit_models.vlt" \
          $(cat "$list.sources") "$here/$bench.sv" \
          --top-module "$bench" --Mdir "$out" -o "$bench" > "$out.build.log" 2>&1
      fi
      (cd "$run_dir" && "$out/$bench" $args > "$log" 2>&1)
      status=$?
      ;;
    simulator)
      # Four-state simulator through its hook in tools/ (file list, top); plusargs go in the list.
      local hook=${SIMULATE_HOOK:-$root/tools/simulate.sh}
      {
        echo "+define+FUNCTIONAL"
        cat "$list.sources"
        echo "$here/$bench.sv"
        for arg in $args; do
          echo "$arg"
        done
      } > "$list"
      if [ ! -x "$hook" ]; then
        echo "no simulator hook $hook" > "$log"
        status=1
      else
        (cd "$run_dir" && "$hook" "$list" "$bench" > "$log" 2>&1)
        status=$?
      fi
      ;;
    *)
      echo "unknown simulator $simulator" > "$log"
      status=1
      ;;
  esac
}

verdict() {
  local name=$1 log=$2
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" 2>/dev/null | tail -1)
  if [ $status -eq 0 ] && [ -n "$summary" ] && echo "$summary" | grep -q ' 0 failed'; then
    echo "PASS $name ($summary)"
    pass=$((pass + 1))
  else
    echo "FAIL $name (exit $status, ${summary:-no summary}); log $log"
    fail=$((fail + 1))
  fi
}

rm -rf "$build"/verilator.*
for simulator in "${simulators[@]}"; do
  for engines in "${engine_counts[@]}"; do
    for bench in "${benches[@]}"; do
      if [ "$bench" != tb_growth ]; then
        if [ "$engines" = 4 ]; then
          log=$build/$bench.$simulator.log
          simulate "$bench" "$simulator" "$engines" "$log" "${RUN_ARGS:-}" "$build"
          verdict "$bench $simulator" "$log"
        fi
        continue
      fi
      if [ "$engines" = 4 ]; then
        run_cases=("${cases[@]}")
      else
        run_cases=("${other_cases[@]}")
      fi
      for case_name in "${run_cases[@]}"; do
        name="tb_growth $case_name engines=$engines $simulator"
        vectors=$build/vectors/$case_name.e$engines
        run_dir=$build/$case_name.e$engines.$simulator
        log=$run_dir/sim.log
        mkdir -p "$run_dir"
        rm -f "$run_dir/observed.txt"
        source_case=$root/tests/cases/$case_name
        if [ "$case_name" = graph ]; then
          source_case=graph
        fi
        if ! python3 "$here/growth_vectors.py" vectors "$source_case" "$vectors" --engines "$engines" \
             > "$run_dir/vectors.log" 2>&1; then
          status=1
          verdict "$name (vectors)" "$run_dir/vectors.log"
          continue
        fi
        simulate tb_growth "$simulator" "$engines" "$log" "+vectors=$vectors" "$run_dir"
        if [ $status -eq 0 ] && grep -q "growth testbench: .* 0 port misses" "$log"; then
          python3 "$here/growth_vectors.py" compare "$vectors/expect.txt" "$run_dir/observed.txt" \
            > "$run_dir/compare.log" 2>&1
          status=$?
          verdict "$name" "$run_dir/compare.log"
        else
          status=1
          verdict "$name" "$log"
        fi
      done
    done
  done
done

echo "$pass passed, $fail failed"
[ $fail -eq 0 ]
