#!/usr/bin/env bash
# Bad inputs for the netlist simulations, each of which must make its check fail: faults.sh [NETLIST]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/netlist_faults
netlist=${1:-$root/build/place/nidd_topo.v}
chain_order=${CHAIN_ORDER:-$root/build/place/scan_chains.tsv}
out=${OUT:-$root/build/netsim/faults}

fail() {
  echo "FAIL netlist-faults: $*"
  exit 1
}

[ -s "$cases/cases.tsv" ] || fail "no case list $cases/cases.tsv"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$chain_order" ] || fail "no chain order $chain_order"
rm -rf "$out"
mkdir -p "$out"

# Every edit file must be listed, so that none is left out silently
for edit in "$cases"/*.sed; do
  name=$(basename "$edit" .sed)
  cut -f 1 "$cases/cases.tsv" | grep -qx "$name" || fail "$name.sed is not in cases.tsv"
done

detected=0
missed=0
while IFS=$'\t' read -r name check edits expected; do
  [ "$name" = case ] && continue
  folder=$out/$name
  mkdir -p "$folder"
  case $edits in
    netlist) original=$netlist; copy=$folder/netlist.v ;;
    chains) original=$chain_order; copy=$folder/scan_chains.tsv ;;
    *) fail "$name edits '$edits', expected netlist or chains" ;;
  esac
  [ -f "$cases/$name.sed" ] || fail "no edit $cases/$name.sed"
  sed -f "$cases/$name.sed" "$original" > "$copy"
  if cmp -s "$original" "$copy"; then
    echo "FAIL $name: the edit changes nothing in $original"
    missed=$((missed + 1))
    continue
  fi

  bad_netlist=$netlist
  bad_chains=$chain_order
  [ "$edits" = netlist ] && bad_netlist=$copy
  [ "$edits" = chains ] && bad_chains=$copy
  status=0
  CHAIN_ORDER=$bad_chains OUT=$folder/run "$root/tests/netlist/run.sh" "$check" "$bad_netlist" > "$folder/run.log" 2>&1 \
    || status=$?
  verdict=$(tail -n 1 "$folder/run.log")
  if [ "$status" -ne 0 ] && grep -qF -- "$expected" "$folder/run.log" "$folder/run/sim.log" 2>/dev/null \
       && [[ "$verdict" == "FAIL $check-sim"* ]]; then
    echo "PASS $name: $check-sim fails with '$expected'"
    detected=$((detected + 1))
  else
    echo "FAIL $name: $check-sim gave exit $status without '$expected' ($verdict)"
    missed=$((missed + 1))
  fi
done < "$cases/cases.tsv"

total=$((detected + missed))
[ "$total" -gt 0 ] || fail "no cases run"
if [ "$missed" -ne 0 ]; then
  fail "$missed of $total bad inputs not detected"
fi
echo "PASS netlist-faults: every one of $total bad inputs fails its check"
