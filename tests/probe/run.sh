#!/usr/bin/env bash
# Span cycles of the overrun line
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
build="$(mkdir -p "${1:-$root/build/probe}" && cd "${1:-$root/build/probe}" && pwd)"
cd "$root"

# lane form: SLOT_DONE (release 1.1) or a span register with ready_valid
has_ready=0
has_done=0
grep -Eq '^\s*(reg|wire|logic)\b.*\bready_valid\b' rtl/wae_lane.v && has_ready=1
grep -Eq '\bSLOT_DONE\b' rtl/wae_lane.v && has_done=1
if [ "$has_ready$has_done" = 10 ]; then
    form=capture
    define=-DSPAN_PROBE_CAPTURE
elif [ "$has_ready$has_done" = 01 ]; then
    form=done
    define=
else
    echo "probe: rtl/wae_lane.v has ready_valid $has_ready and SLOT_DONE $has_done, expected exactly one"
    exit 1
fi
echo "== lane form: $form"

# bench, RTL and probe in one model
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
echo "== build, log in $build/build.log"
verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL $define --top-module wae_tb -Mdir "$build/obj" \
    tb/wae_tb.sv "${rtl[@]}" tests/models/sg13g2_slgcp_1.v \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$here/span_probe.sv" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# bench run with the probe writing its files
echo "== run synthetic, log in $build/run/bench.log"
rm -rf "$build/run"
mkdir -p "$build/run"
"$build/obj/Vwae_tb" +test=synthetic +period_ns=9.708 +probe_dir="$build/run" > "$build/run/bench.log" 2>&1 || true
grep -E "^wae_tb: LINE_MAX" "$build/run/bench.log" || true
grep -qx "BENCH PASS" "$build/run/bench.log" || { tail -20 "$build/run/bench.log"; echo "probe: no BENCH PASS"; exit 1; }
echo "   BENCH PASS"

echo "== span cycles"
python3 "$here/span_cycles.py" "$build/run" --form "$form" --bench-log "$build/run/bench.log" \
    --out "$build/span_cycles.tsv"

# each bad input must fail with its own message
bad() {
    local name="$1"
    local pattern="$2"
    shift 2
    local status=0
    python3 "$here/span_cycles.py" "$@" > "$build/bad_$name.log" 2>&1 || status=$?
    if [ "$status" -eq 1 ] && grep -Eq "$pattern" "$build/bad_$name.log"; then
        echo "   $name: $(grep -E "$pattern" "$build/bad_$name.log")"
    else
        echo "   $name: expected exit 1 and /$pattern/, got exit $status"
        tail -5 "$build/bad_$name.log"
        exit 1
    fi
}

echo "== bad inputs"
python3 "$here/make_bad_probe.py" "$build/run" "$build/span_cycles.tsv" "$build/bad_gap" gap > /dev/null
python3 "$here/make_bad_probe.py" "$build/run" "$build/span_cycles.tsv" "$build/bad_unparsed" unparsed > /dev/null
bad gap "FAIL lane 1: categories add up to" "$build/bad_gap" --form "$form"
bad unparsed "FAIL unparsed line" "$build/bad_unparsed" --form "$form"
bad no_overrun "FAIL no overrun line" "$build/run" --form "$form" --case tests/cases/workload
echo "probe: done"
