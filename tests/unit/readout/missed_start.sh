#!/bin/bash
# Line gate without drain_start

set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/readout
WORK=${1:-$ROOT/build/readout/missed_start}
SEED=${SEED:-1}
RTL=$ROOT/rtl/wae_readout.v
ENABLE='wire line_enable = busy | drain_start | ~rst_n;'
MISSED='wire line_enable = busy | ~rst_n;'
MESSAGE='readout line gate shut on a start, a pop or the end of a line'

rm -rf "$WORK"
mkdir -p "$WORK/rtl"

# Copy the readout with drain_start taken out of the line gate's enable
echo "missed_start: copying $RTL without drain_start in the line gate's enable"
if [ "$(grep -cF "$ENABLE" "$RTL")" -ne 1 ]; then
    echo "missed_start: FAIL, the line gate's enable is not written as '$ENABLE' exactly once"
    exit 1
fi
sed "s/wire line_enable = busy | drain_start | ~rst_n;/$MISSED/" "$RTL" > "$WORK/rtl/wae_readout.v"
changed=$(diff "$RTL" "$WORK/rtl/wae_readout.v" | grep -c '^>' || true)
if [ "$changed" -ne 1 ] || [ "$(grep -cF "$MISSED" "$WORK/rtl/wae_readout.v")" -ne 1 ]; then
    echo "missed_start: FAIL, the copy differs from the RTL in $changed lines, expected the enable alone"
    exit 1
fi
echo "missed_start: copy differs in one line: $(grep -F "$MISSED" "$WORK/rtl/wae_readout.v" | sed 's/^ *//')"

# Run the unit test on the RTL as it stands, which must pass
echo "missed_start: unit test on the RTL, seed $SEED"
status=0
SEEDS=$SEED READOUT_WORK="$WORK/real" bash "$HERE/run.sh" 2>&1 | tee "$WORK/real.log" | sed 's/^/    /' || status=$?
if [ "$status" -ne 0 ] || ! grep -Eq "^[1-9][0-9]* passed, 0 failed$" "$WORK/real.log"; then
    echo "missed_start: FAIL, the unit test does not pass on the RTL (exit $status)"
    exit 1
fi
if grep -q "Assertion failed" "$WORK/real/seed$SEED/sim.log"; then
    echo "missed_start: FAIL, an assertion fails on the RTL"
    exit 1
fi

# Run it on the copy, where the line gate's assertion must fail
echo "missed_start: unit test on the copy, seed $SEED"
status=0
SEEDS=$SEED READOUT_WORK="$WORK/missed" READOUT_RTL="$WORK/rtl/wae_readout.v" \
    bash "$HERE/run.sh" 2>&1 | tee "$WORK/missed.log" | sed 's/^/    /' || status=$?
if [ ! -s "$WORK/missed/obj/sim" ] || [ ! -f "$WORK/missed/seed$SEED/sim.log" ]; then
    echo "missed_start: FAIL, the copy was not built or not simulated"
    exit 1
fi
if [ "$status" -eq 0 ]; then
    echo "missed_start: FAIL, the unit test passes on the copy"
    exit 1
fi
fired=$(grep -m1 "Assertion failed.*$MESSAGE" "$WORK/missed/seed$SEED/sim.log" || true)
if [ -z "$fired" ]; then
    echo "missed_start: FAIL, the line gate's assertion did not fire on the copy"
    tail -5 "$WORK/missed/seed$SEED/sim.log"
    exit 1
fi
echo "missed_start: assertion fired: $fired"
echo "missed_start: PASS"
