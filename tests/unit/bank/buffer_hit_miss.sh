#!/bin/bash
# Buffer hit without its valid bit

set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/bank
WORK=${1:-$ROOT/build/bank/buffer_hit_miss}
SEEDS=${SEEDS:-"1 2 3"}
TEST=stale_buffer
RTL=$ROOT/rtl/wae_bank.v
HIT='wire hit_buffer = buffer_valid & (buffer_data[63:55] == compare_index);'
MISSED="wire hit_buffer = 1'b1 \& (buffer_data[63:55] == compare_index);"
count=$(echo $SEEDS | wc -w)

rm -rf "$WORK"
mkdir -p "$WORK/rtl"

# Copy the bank with the buffer hit taken regardless of buffer_valid
echo "buffer_hit_miss: copying $RTL with buffer_valid taken out of the buffer hit"
if [ "$(grep -cF "$HIT" "$RTL")" -ne 1 ]; then
    echo "buffer_hit_miss: FAIL, the buffer hit is not written as '$HIT' exactly once"
    exit 1
fi
sed "s/wire hit_buffer = buffer_valid & (buffer_data\[63:55\] == compare_index);/$MISSED/" "$RTL" > "$WORK/rtl/wae_bank.v"
changed=$(diff "$RTL" "$WORK/rtl/wae_bank.v" | grep -c '^>' || true)
if [ "$changed" -ne 1 ] || [ "$(grep -cF "wire hit_buffer = 1'b1 & (buffer_data[63:55] == compare_index);" "$WORK/rtl/wae_bank.v")" -ne 1 ]; then
    echo "buffer_hit_miss: FAIL, the copy differs from the RTL in $changed lines, expected the buffer hit alone"
    exit 1
fi
echo "buffer_hit_miss: copy differs in one line: $(grep -F "wire hit_buffer" "$WORK/rtl/wae_bank.v" | sed 's/^ *//')"

# Run the directed test on the RTL as it stands, which must pass
echo "buffer_hit_miss: $TEST on the RTL, seeds $SEEDS"
status=0
TESTS=$TEST SEEDS=$SEEDS BANK_WORK="$WORK/real" bash "$HERE/run.sh" 2>&1 | tee "$WORK/real.log" | sed 's/^/    /' || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^$count passed, 0 failed$" "$WORK/real.log"; then
    echo "buffer_hit_miss: FAIL, $TEST does not pass on the RTL (exit $status)"
    exit 1
fi
for seed in $SEEDS; do
    if grep -q "Assertion failed" "$WORK/real/$TEST.$seed.log"; then
        echo "buffer_hit_miss: FAIL, an assertion fails on the RTL, seed $seed"
        exit 1
    fi
done

# Run it on the copy, where the opening write of every later line is lost
echo "buffer_hit_miss: $TEST on the copy, seeds $SEEDS"
status=0
TESTS=$TEST SEEDS=$SEEDS BANK_WORK="$WORK/missed" BANK_RTL="$WORK/rtl/wae_bank.v" \
    bash "$HERE/run.sh" 2>&1 | tee "$WORK/missed.log" | sed 's/^/    /' || status=$?
if [ ! -s "$WORK/missed/obj/sim" ]; then
    echo "buffer_hit_miss: FAIL, the copy was not built"
    exit 1
fi
if [ "$status" -eq 0 ] || ! grep -q "^0 passed, $count failed$" "$WORK/missed.log"; then
    echo "buffer_hit_miss: FAIL, $TEST passes on the copy for some seed (exit $status)"
    exit 1
fi
for seed in $SEEDS; do
    log=$WORK/missed/$TEST.$seed.log
    if [ ! -f "$log" ] || grep -q "cycle limit" "$log"; then
        echo "buffer_hit_miss: FAIL, seed $seed did not run to its end on the copy"
        exit 1
    fi
    lost=$(grep -m1 "walk-order writes never made" "$log" || true)
    if [ -z "$lost" ]; then
        echo "buffer_hit_miss: FAIL, seed $seed failed on the copy without a lost write"
        tail -5 "$log"
        exit 1
    fi
    echo "buffer_hit_miss: seed $seed lost a write:$lost"
done
echo "buffer_hit_miss: PASS"
