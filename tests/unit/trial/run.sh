#!/bin/bash
# Back-face cull test

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/trial
WORK=${TRIAL_WORK:-$ROOT/build/trial/unit}
DESIGN=${TRIAL_DESIGN:-$ROOT/build/trial/design.json}
mkdir -p "$WORK"

# The simulator command, top included, comes from the Makefile (make trial-test)
if [ -z "${TRIAL_SIM:-}" ]; then
    echo "trial: TRIAL_SIM is not set, run this through make trial-test"
    echo "0 passed, 1 failed"
    exit 1
fi
if [ ! -s "$DESIGN" ]; then
    echo "trial: no design file $DESIGN"
    echo "0 passed, 1 failed"
    exit 1
fi

# Take the RTL from the design file
cd "$ROOT"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN")
echo "trial: RTL from $DESIGN"

# Build and run the testbench
echo "trial: simulating, log in $WORK/sim.log"
status=0
timeout 1200 $TRIAL_SIM $files "$HERE/trial_tb.sv" > "$WORK/sim.log" 2>&1 || status=$?
grep -E "^(trial:|FAIL)" "$WORK/sim.log"
summary=$(grep -E "^trial: [0-9]+ passed, [0-9]+ failed$" "$WORK/sim.log" | tail -1)
if [ -z "$summary" ]; then
    echo "trial: the simulation did not finish (exit $status)"
    tail -20 "$WORK/sim.log"
    echo "0 passed, 1 failed"
    exit 1
fi
passed=$(echo "$summary" | awk '{print $2}')
failed=$(echo "$summary" | awk '{print $4}')
if grep -Eq "Assertion failed|\\\$error|%Error" "$WORK/sim.log"; then
    echo "trial: an assertion or error message in the log"
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
