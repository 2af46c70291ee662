#!/bin/bash
# Readout unit test

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/readout
WORK=${READOUT_WORK:-$ROOT/build/readout/unit}
RTL=${READOUT_RTL:-$ROOT/rtl/wae_readout.v}
SEEDS=${SEEDS:-"1 2 3"}
mkdir -p "$WORK"

# build the simulation
echo "building"
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
        --top-module tb_readout -Mdir "$WORK/obj" -o sim \
        "$HERE/tb_readout.sv" "$RTL" "$ROOT/rtl/wae_recip_table.v" \
        "$ROOT/rtl/wae_clock_gate.v" "$ROOT/tests/models/sg13g2_slgcp_1.v" \
        > "$WORK/build.log" 2>&1; then
    tail -20 "$WORK/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0
for seed in $SEEDS; do
    out=$WORK/seed$seed
    echo "seed $seed: vectors"
    if ! python3 "$HERE/make_vectors.py" --seed "$seed" --out "$out"; then
        failed=$((failed + 1))
        continue
    fi
    echo "seed $seed: simulation"
    "$WORK/obj/sim" +dir="$out" +seed="$seed" > "$out/sim.log" 2>&1
    grep -E "^(FAIL|FIGURE)|error at" "$out/sim.log" | head -20
    summary=$(grep -E "^readout: [0-9]+ lines passed" "$out/sim.log")
    if [ -z "$summary" ]; then
        echo "seed $seed: no summary, the simulation did not finish"
        tail -5 "$out/sim.log"
        failed=$((failed + 1))
        continue
    fi
    echo "seed $seed: $summary"
    passed=$((passed + $(echo "$summary" | awk '{print $2}')))
    failed=$((failed + $(echo "$summary" | awk '{print $5}')))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
