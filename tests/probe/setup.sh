#!/usr/bin/env bash
# Setup-bound line times at three to five lanes
#
# setup.sh [RTL] [BUILD]: RTL is a folder of the RTL files or a commit of this repository,
# by default the worktree's rtl/. Lanes of the simulated RTL come from its copy in BUILD
# with the default of LANES changed, since the bench sets no parameter of the design.
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
source="${1:-$root/rtl}"
build="$(mkdir -p "${2:-$root/build/setup_probe}" && cd "${2:-$root/build/setup_probe}" && pwd)"
lanes_list="${LANES_LIST:-3 4 5}"
cd "$root"

read -r -a files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"

# RTL from a folder or a commit
rm -rf "$build/rtl"
mkdir -p "$build/rtl"
if [ -d "$source" ]; then
    label="folder $(cd "$source" && pwd)"
    for file in "${files[@]}"; do
        cp "$source/$(basename "$file")" "$build/rtl/"
    done
else
    commit="$(git rev-parse --verify "$source^{commit}")"
    label="commit $commit"
    for file in "${files[@]}"; do
        git show "$commit:$file" > "$build/rtl/$(basename "$file")"
    done
fi
echo "== RTL from $label"

# simulator command from the tool settings
sim="$(make --no-print-directory -s -f tools/tools.mk --eval 'sim-command: ; @echo $(call RTL_SIM,wae_tb)' sim-command)"
[ -n "$sim" ] || { echo "setup probe: FAIL no simulator command"; exit 1; }

echo "== cases, log in $build/cases.log"
rm -rf "$build/cases"
python3 "$here/setup_cases.py" "$build/cases" > "$build/cases.log" 2>&1 || { tail -20 "$build/cases.log"; echo "setup probe: FAIL cases"; exit 1; }
grep "mesh" "$build/cases.log"

logs=()
overruns=()
for lanes in $lanes_list; do
    work="$build/lanes$lanes"
    rm -rf "$work"
    mkdir -p "$work/rtl" "$work/tests"
    ln -s "$build/cases" "$work/tests/cases"

    # copy the RTL with the lane count as its default
    cp "$build/rtl/"*.v "$work/rtl/"
    sed -i -E "s/^(    parameter LANES = )[0-9]+$/\1$lanes/" "$work/rtl/wae.v"
    if [ "$(grep -cE "^    parameter LANES = $lanes$" "$work/rtl/wae.v")" != 1 ]; then
        echo "setup probe: FAIL wae.v has no single default of LANES to set"
        exit 1
    fi

    echo "== $lanes lanes, log in $work/bench.log"
    status=0
    (cd "$work" && $sim "$root/tb/wae_tb.sv" rtl/*.v +test=setup_lines +period_ns=9.708) > "$work/bench.log" 2>&1 || status=$?
    grep -E "^wae_tb: LINE_LAST" "$work/bench.log" | sed 's/^/   /' || true
    grep -qx "BENCH PASS" "$work/bench.log" || { tail -20 "$work/bench.log"; echo "setup probe: FAIL no BENCH PASS (exit $status)"; exit 1; }
    echo "   BENCH PASS"
    logs+=("$lanes=$work/bench.log")

    # the bench's overrun line, whose other bounds hold only at three lanes
    echo "== $lanes lanes, overrun line of synthetic, log in $work/overrun.log"
    rm -f "$work/tests/cases"
    ln -s "$root/tests/cases" "$work/tests/cases"
    status=0
    (cd "$work" && $sim "$root/tb/wae_tb.sv" rtl/*.v +test=synthetic +period_ns=9.708) > "$work/overrun.log" 2>&1 || status=$?
    grep -E "^wae_tb: LINE_MAX" "$work/overrun.log" | sed 's/^/   /' || true
    echo "   $(grep -E "^BENCH (PASS|FAIL)" "$work/overrun.log" || echo "no verdict, exit $status")"
    overruns+=(--overrun-log "$lanes=$work/overrun.log")
done

echo "== line times against the count and the bound, also in $build/setup_lines.tsv"
python3 "$here/setup_table.py" "$build/cases/setup_lines/lines.tsv" "${logs[@]}" \
    --overrun "$build/cases/setup_lines/overrun.tsv" "${overruns[@]}" --out "$build/setup_lines.tsv"

# each bad log must fail with its own message
bad() {
    local name="$1"
    local pattern="$2"
    shift 2
    local status=0
    python3 "$here/setup_table.py" "$build/cases/setup_lines/lines.tsv" "$@" > "$build/bad_$name.out" 2>&1 || status=$?
    if [ "$status" -eq 1 ] && grep -Eq "$pattern" "$build/bad_$name.out"; then
        echo "   $name: $(grep -E "$pattern" "$build/bad_$name.out" | head -1)"
    else
        echo "   $name: expected exit 1 and /$pattern/, got exit $status"
        tail -5 "$build/bad_$name.out"
        exit 1
    fi
}

echo "== bad logs"
first="${logs[0]#*=}"
lanes="${logs[0]%%=*}"
sed '0,/^wae_tb: LINE_LAST/{/^wae_tb: LINE_LAST/d}' "$first" > "$build/bad_missing.log"
sed -E '0,/^wae_tb: LINE_LAST/s/LINE_LAST [0-9]+/LINE_LAST 9999/' "$first" > "$build/bad_over.log"
grep -vx "BENCH PASS" "$first" > "$build/bad_fail.log"
grep -v "^wae_tb: LINE_MAX" "$build/lanes$lanes/overrun.log" > "$build/bad_overrun.log"
bad missing "FAIL .* readings of LINE_LAST, expected" "$lanes=$build/bad_missing.log"
bad over "FAIL .* over the bound" "$lanes=$build/bad_over.log"
bad fail "FAIL .* no BENCH PASS" "$lanes=$build/bad_fail.log"
bad overrun "FAIL .* 0 readings of LINE_MAX" "$lanes=$first" --overrun "$build/cases/setup_lines/overrun.tsv" \
    --overrun-log "$lanes=$build/bad_overrun.log"
echo "setup probe: done, RTL from $label"
