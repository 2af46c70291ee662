#!/bin/bash
# Fragment crossbar unit tests

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/xbar
WORK=${XBAR_WORK:-$ROOT/build/bank/xbar}
XBAR_RTL=${XBAR_RTL:-$ROOT/rtl/wae_xbar.v}
SEEDS=${SEEDS:-"1 2 3"}
LANE_COUNTS=${LANE_COUNTS:-"3 4 5"}
TESTS=${TESTS:-"random contention contention_slow full_queues sparse fast"}
mkdir -p "$WORK"

passed=0
failed=0
for lanes in $LANE_COUNTS; do
    # build for this lane count
    echo "xbar: building for $lanes lanes"
    if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
            --top-module tb_xbar -GLANES="$lanes" -Mdir "$WORK/obj$lanes" -o sim \
            "$HERE/tb_xbar.sv" "$XBAR_RTL" "$ROOT/rtl/wae_clock_gate.v" "$ROOT/tests/models/sg13g2_slgcp_1.v" > "$WORK/build$lanes.log" 2>&1; then
        tail -20 "$WORK/build$lanes.log"
        failed=$((failed + 1))
        continue
    fi

    # run every test over the seeds
    for test in $TESTS; do
        for seed in $SEEDS; do
            log=$WORK/$test.$lanes.$seed.log
            timeout 300 "$WORK/obj$lanes/sim" +test="$test" +seed="$seed" > "$log" 2>&1
            if grep -q "^PASS $test" "$log"; then
                passed=$((passed + 1))
                echo "PASS $test lanes $lanes seed $seed $(grep FIGURE "$log")"
            else
                failed=$((failed + 1))
                echo "FAIL $test lanes $lanes seed $seed"
                grep -E "error|FAIL" "$log" | head -5
            fi
        done
    done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
