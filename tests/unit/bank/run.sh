#!/bin/bash
# Resolve bank unit tests

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/bank
WORK=${BANK_WORK:-$ROOT/build/bank/unit}
BANK_RTL=${BANK_RTL:-$ROOT/rtl/wae_bank.v}
SEEDS=${SEEDS:-"1 2 3"}
TESTS=${TESTS:-"back_to_back gap_1 gap_2 gap_3 gap_4 equal_keys ascending descending stale_tags random_small random_wide drain_pressure drain_collisions sweep_fields sweep_mid_fill stale_buffer r1_packing unwritten_groups sparse_packing first_writes first_writes_sparse reused_words near_keys history_fold slot_conflicts history_line_change history_sweep history_priority same_cycle_write history_losers"}
mkdir -p "$WORK"

# build
echo "bank: building"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
        --top-module tb_bank -Mdir "$WORK/obj" -o sim \
        "$HERE/tb_bank.sv" "$HERE/sram_model.sv" "$BANK_RTL" "$ROOT/rtl/wae_sram_1024x64.v" \
        "$ROOT/rtl/wae_clock_gate.v" "$ROOT/tests/models/sg13g2_slgcp_1.v" \
        > "$WORK/build.log" 2>&1; then
    tail -20 "$WORK/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# run every test over the seeds
passed=0
failed=0
for test in $TESTS; do
    for seed in $SEEDS; do
        log=$WORK/$test.$seed.log
        timeout 300 "$WORK/obj/sim" +test="$test" +seed="$seed" > "$log" 2>&1
        if grep -q "^PASS $test" "$log"; then
            passed=$((passed + 1))
            echo "PASS $test seed $seed $(grep FIGURE "$log" | tr '\n' ' ')"
        else
            failed=$((failed + 1))
            echo "FAIL $test seed $seed"
            grep -E "error|FAIL" "$log" | head -5
        fi
    done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
