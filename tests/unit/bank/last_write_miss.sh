#!/bin/bash
# Last write without its forwarding

set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/bank
WORK=${1:-$ROOT/build/bank/last_write_miss}
SEEDS=${SEEDS:-"1 2 3"}
TEST=first_writes
RTL=$ROOT/rtl/wae_bank.v
HIT='wire hit_last = last_valid & (last_index == compare_index);'
MISSED="wire hit_last = 1'b0;"
count=$(echo $SEEDS | wc -w)

rm -rf "$WORK"
mkdir -p "$WORK/rtl"

# Copy the bank with the last-write hit taken as 0
echo "last_write_miss: copying $RTL with the last-write hit taken as 0"
if [ "$(grep -cF "$HIT" "$RTL")" -ne 1 ]; then
    echo "last_write_miss: FAIL, the last-write hit is not written as '$HIT' exactly once"
    exit 1
fi
sed "s/wire hit_last = last_valid & (last_index == compare_index);/$MISSED/" "$RTL" > "$WORK/rtl/wae_bank.v"
changed=$(diff "$RTL" "$WORK/rtl/wae_bank.v" | grep -c '^>' || true)
if [ "$changed" -ne 1 ] || [ "$(grep -cF "$MISSED" "$WORK/rtl/wae_bank.v")" -ne 1 ]; then
    echo "last_write_miss: FAIL, the copy differs from the RTL in $changed lines, expected the last-write hit alone"
    exit 1
fi
echo "last_write_miss: copy differs in one line: $(grep -F "wire hit_last" "$WORK/rtl/wae_bank.v" | sed 's/^ *//')"

# Run the directed test on the RTL as it stands, which must pass
echo "last_write_miss: $TEST on the RTL, seeds $SEEDS"
status=0
TESTS=$TEST SEEDS=$SEEDS BANK_WORK="$WORK/real" bash "$HERE/run.sh" 2>&1 | tee "$WORK/real.log" | sed 's/^/    /' || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^$count passed, 0 failed$" "$WORK/real.log"; then
    echo "last_write_miss: FAIL, $TEST does not pass on the RTL (exit $status)"
    exit 1
fi
for seed in $SEEDS; do
    if grep -q "Assertion failed" "$WORK/real/$TEST.$seed.log"; then
        echo "last_write_miss: FAIL, an assertion fails on the RTL, seed $seed"
        exit 1
    fi
done

# Run it on the copy, where a fragment that follows a write to its word by a
# cycle meets neither the write nor the record it replaced
echo "last_write_miss: $TEST on the copy, seeds $SEEDS"
status=0
TESTS=$TEST SEEDS=$SEEDS BANK_WORK="$WORK/missed" BANK_RTL="$WORK/rtl/wae_bank.v" \
    bash "$HERE/run.sh" 2>&1 | tee "$WORK/missed.log" | sed 's/^/    /' || status=$?
if [ ! -s "$WORK/missed/obj/sim" ]; then
    echo "last_write_miss: FAIL, the copy was not built"
    exit 1
fi
if [ "$status" -eq 0 ] || ! grep -q "^0 passed, $count failed$" "$WORK/missed.log"; then
    echo "last_write_miss: FAIL, $TEST passes on the copy for some seed (exit $status)"
    exit 1
fi
for seed in $SEEDS; do
    log=$WORK/missed/$TEST.$seed.log
    if [ ! -f "$log" ] || grep -q "cycle limit" "$log"; then
        echo "last_write_miss: FAIL, seed $seed did not run to its end on the copy"
        exit 1
    fi
    wrong=$(grep -m1 -E "that walk order does not make|walk order gives" "$log" || true)
    if [ -z "$wrong" ]; then
        echo "last_write_miss: FAIL, seed $seed failed on the copy without a wrong write"
        tail -5 "$log"
        exit 1
    fi
    echo "last_write_miss: seed $seed made a wrong write:$wrong"
done
echo "last_write_miss: PASS"
