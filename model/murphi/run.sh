#!/bin/bash
# Model-check the claim protocol: bash model/murphi/run.sh [OUTPUT_DIR]
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
mkdir -p "$out"
out=$(cd "$out" && pwd)
threads=4
limit=300
failed=0

for tool in rumur gcc timeout; do
    if ! command -v $tool >/dev/null; then
        echo "FAIL missing tool: $tool"
        exit 1
    fi
done

# check NAME MODEL EXPECT [SED_EXPRESSION]
# EXPECT is pass, or the text of the error the run must report.
check() {
    local name=$1 model=$2 expect=$3 edit=${4:-}
    local source=$out/$name.m
    sed -e "$edit" "$here/$model" > "$source"
    if ! rumur -q --threads $threads --deadlock-detection stuck --output "$out/$name.c" "$source" \
            > "$out/$name.rumur.log" 2>&1 \
       || ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
            > "$out/$name.gcc.log" 2>&1; then
        echo "FAIL $name: build failed, see $out/$name.rumur.log and $out/$name.gcc.log"
        failed=1
        return
    fi

    local start=$SECONDS
    timeout $limit "$out/$name" > "$out/$name.log" 2>&1
    local status=$? seconds=$((SECONDS - start))
    local states
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

    if [ $status -eq 124 ]; then
        echo "FAIL $name: timed out after ${limit} s"
        failed=1
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
            echo "PASS $name: ${states:-no state count}, ${seconds} s"
        else
            echo "FAIL $name: $(grep -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//'), see $out/$name.log"
            failed=1
        fi
    else
        if [ $status -ne 0 ] && grep -A2 'error trace for' "$out/$name.log" | grep -q "$expect"; then
            echo "PASS $name: fails as it must ($expect), ${states:-no state count}, ${seconds} s"
        else
            echo "FAIL $name: expected the error \"$expect\", see $out/$name.log"
            failed=1
        fi
    fi
}

# Models as specified
check messages claim_messages.m pass
check bank bank_pipeline.m pass

# The first window-end rule, which kept seed_pending for a seed claim never issued, deadlocks
check bad_seed_kept claim_messages.m 'deadlock' 's/CLEAR_UNISSUED_SEED: true;/CLEAR_UNISSUED_SEED: false;/'

# Broken variants, each of which must be caught
check bad_no_steal claim_messages.m 'higher rank wins' \
    "s/elsif bank\[t\].owner > c.rank then/elsif false then/"
check bad_no_subtract claim_messages.m 'energy conservation' \
    "s/energy := cluster_table\[fix.old_rank\].energy - fix.energy;/energy := cluster_table[fix.old_rank].energy;/"
check bad_early_done claim_messages.m 'response for a rank with no active set' \
    "s/& engines\[e\].sets\[s\].in_flight = 0$/\& engines[e].sets[s].in_flight >= 0/"
check bad_no_newer_bypass bank_pipeline.m 'decision saw a stale word' 's/BYPASS_NEWER: true;/BYPASS_NEWER: false;/'
check bad_no_older_bypass bank_pipeline.m 'decision used undefined read data' 's/BYPASS_OLDER: true;/BYPASS_OLDER: false;/'
check bad_steal_block_3 bank_pipeline.m 'steal buffer overflow' 's/STEAL_BLOCK: 2;/STEAL_BLOCK: 3;/'
check bad_ingest_block_6 bank_pipeline.m 'ingest buffer overflow' 's/INGEST_BLOCK: 3;/INGEST_BLOCK: 6;/'

exit $failed
