#!/bin/bash
# Units against the release RTL

set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/equiv

if [ $# -lt 3 ]; then
    echo "usage: prove_units.sh COMMIT WORK_DIR good|bad [UNIT...]" >&2
    exit 2
fi
commit=$1
work=$2
kind=$3
shift 3
if [ -z "${EQUIV_RTL:-}" ]; then
    echo "prove_units: EQUIV_RTL names no proof command" >&2
    exit 2
fi

# Files of each unit, with the wrappers they hold
declare -A files=(
    [wae_bank]="rtl/wae_bank.v rtl/wae_sram_1024x64.v rtl/wae_clock_gate.v"
    [wae_readout]="rtl/wae_readout.v rtl/wae_recip_table.v rtl/wae_clock_gate.v"
    [wae_xbar]="rtl/wae_xbar.v rtl/wae_clock_gate.v"
)
units=${*:-"wae_bank wae_readout wae_xbar"}

# Take the golden RTL from the release commit
rm -rf "$work/golden" "$work/candidate"
mkdir -p "$work/golden" "$work/candidate"
git -C "$ROOT" archive "$commit" rtl | tar -x -C "$work/golden" || exit 1
cp -r "$ROOT/rtl" "$work/candidate/"
echo "prove_units: golden RTL from $(git -C "$ROOT" rev-parse --short "$commit")"

# Break the candidate on purpose for the bad run, which every proof must fail
if [ "$kind" = bad ]; then
    echo "prove_units: applying $(basename "$HERE/units_bad.patch") to the candidate"
    patch --batch --forward -p1 -d "$work/candidate" -i "$HERE/units_bad.patch" > "$work/patch.log" 2>&1 || {
        cat "$work/patch.log"
        echo "prove_units: the bad patch does not apply"
        exit 1
    }
fi

passed=0
failed=0
for unit in $units; do
    if [ -z "${files[$unit]:-}" ]; then
        echo "FAIL $unit: no file list"
        failed=$((failed + 1))
        continue
    fi
    echo "prove_units: $unit"
    # The crossbar is proved with the top's own number of lanes
    lanes=${LANES:-}
    if [ "$unit" = wae_xbar ] && [ -z "$lanes" ]; then
        lanes=$(sed -n 's/^ *parameter LANES = \([0-9]*\).*/\1/p' "$ROOT/rtl/wae.v" | head -1)
    fi
    status=0
    LANES=$lanes $EQUIV_RTL "$unit" "$work/$unit" "$work/golden" "$work/candidate" ${files[$unit]} > "$work/$unit.log" 2>&1 || status=$?
    sed 's/^/    /' "$work/$unit.log"
    if [ "$kind" = good ] && [ $status -eq 0 ] && grep -q "PASS$" "$work/$unit.log"; then
        echo "PASS $unit: equal to the release RTL"
        passed=$((passed + 1))
    elif [ "$kind" = bad ] && grep -q "DIFFERENT$" "$work/$unit.log"; then
        echo "PASS $unit: the broken candidate differs, as it should"
        passed=$((passed + 1))
    else
        echo "FAIL $unit: exit $status"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
