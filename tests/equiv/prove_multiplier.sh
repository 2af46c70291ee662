#!/usr/bin/env bash
# Lane multiplier against release 1.3's Booth tree, for every input
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="$1"
mode="${2:-}"
booth_commit="${BOOTH_COMMIT:-0008fc8}"
prove="${MODULE_EQUIV:?MODULE_EQUIV names the module proof, as the Makefile sets it}"

rm -rf "$work/operator" "$work/booth"
mkdir -p "$work/operator" "$work/booth"
cp "$root/rtl/wae_lane_multiplier.v" "$work/operator/"

# Take the Booth tree and its final adder from the release
for name in wae_lane_multiplier.v wae_lane_adder.v wae_lane_prefix.v; do
    git -C "$root" show "$booth_commit:rtl/$name" > "$work/booth/$name"
done
echo "prove_multiplier: rtl/wae_lane_multiplier.v at $(git -C "$root" describe --always --dirty) against the Booth tree of $booth_commit"

# Break the last row's negation for the failing twin
if [ "$mode" = "--break" ]; then
    sed -i 's/negative\[DIGITS-1\] ? SIGN_CONSTANT_NEGATED : SIGN_CONSTANT/SIGN_CONSTANT/' "$work/booth/wae_lane_multiplier.v"
    if git -C "$root" show "$booth_commit:rtl/wae_lane_multiplier.v" | cmp -s - "$work/booth/wae_lane_multiplier.v"; then
        echo "prove_multiplier: the fault was not injected"
        exit 2
    fi
    echo "prove_multiplier: the Booth tree's last row has lost its negation"
fi

env $prove wae_lane_multiplier "$work/proof" "$work/operator" "$work/booth"
