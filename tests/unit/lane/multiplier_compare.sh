#!/usr/bin/env bash
# Lane multiplier against release 1.3's Booth tree
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${OUT:-$root/build/lane}/multiplier"
source_dir="${RTL:-$root/rtl}"
booth_commit="${BOOTH_COMMIT:-0008fc8}"
vectors="${VECTORS:-1000000}"
threads="${THREADS:-3}"
mkdir -p "$build"

# Take the Booth tree from its release under a name of its own
echo "== Booth tree from commit $booth_commit"
git -C "$root" show "$booth_commit:rtl/wae_lane_multiplier.v" \
    | sed 's/^module wae_lane_multiplier /module wae_lane_multiplier_booth /' > "$build/booth.v"
grep -q "^module wae_lane_multiplier_booth " "$build/booth.v" || { echo "   no Booth module in $booth_commit"; exit 1; }

# Break the Booth copy's last row so that the compare is seen to fail
sed 's/negative\[DIGITS-1\] ? SIGN_CONSTANT_NEGATED : SIGN_CONSTANT/SIGN_CONSTANT/' "$build/booth.v" > "$build/booth_bad.v"
if cmp -s "$build/booth.v" "$build/booth_bad.v"; then
    echo "   fault not injected"
    exit 1
fi

build_bench() {
    local name="$1"
    local booth="$2"
    echo "== build $name"
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_multiplier -Mdir "$build/obj_$name" -o tb_multiplier \
        "$here/tb_multiplier.sv" "$source_dir/wae_lane_multiplier.v" "$booth" \
        "$source_dir/wae_lane_adder.v" "$source_dir/wae_lane_prefix.v" > "$build/build_$name.log" 2>&1 \
        || { tail -20 "$build/build_$name.log"; exit 1; }
}

build_bench good "$build/booth.v"
build_bench bad "$build/booth_bad.v"

# Compare on corners and random operands from two seeds
failed=0
for seed in 1 2; do
    echo "== compare, seed $seed, $vectors random vectors"
    log="$build/compare_seed$seed.log"
    "$build/obj_good/tb_multiplier" +vectors="$vectors" +seed="$seed" > "$log" 2>&1 || true
    grep -E "^(corners|corner vectors|vectors|FAIL)" "$log" | head -12 | sed 's/^/   /'
    line="$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1 || true)"
    if [ -z "$line" ] || [ "$(echo "$line" | cut -d' ' -f3)" -ne 0 ]; then
        echo "   FAIL: ${line:-no result line}"
        failed=$((failed + 1))
    else
        echo "   $line"
    fi
done

# The broken Booth copy must differ
echo "== control, Booth tree without its last row's negation"
log="$build/control_bad.log"
"$build/obj_bad/tb_multiplier" +vectors=10000 +seed=3 > "$log" 2>&1 || true
line="$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1 || true)"
if [ -n "$line" ] && [ "$(echo "$line" | cut -d' ' -f3)" -gt 0 ]; then
    echo "   fault seen: $line"
else
    echo "   fault NOT seen: ${line:-no result line}"
    failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
    echo "multiplier compare: FAIL"
    exit 1
fi
echo "multiplier compare: PASS"
