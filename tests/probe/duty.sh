#!/usr/bin/env bash
# Load enable duty over the workload
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
build="$(mkdir -p "${1:-$root/build/duty}" && cd "${1:-$root/build/duty}" && pwd)"
test="${2:-workload}"
cd "$root"

# bench, RTL and probe in one model
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
echo "== build, log in $build/build.log"
verilator --binary --timing -j 4 -Wno-fatal -Werror-IMPLICIT -DFUNCTIONAL --top-module wae_tb -Mdir "$build/obj" \
    tb/wae_tb.sv "${rtl[@]}" tests/models/sg13g2_slgcp_1.v \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$here/duty_probe.sv" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "duty: FAIL build"; exit 1; }

# bench run, the probes print at the end
echo "== run $test, log in $build/bench.log"
status=0
"$build/obj/Vwae_tb" +test="$test" +period_ns=9.708 > "$build/bench.log" 2>&1 || status=$?
grep -qx "BENCH PASS" "$build/bench.log" || { tail -20 "$build/bench.log"; echo "duty: FAIL no BENCH PASS (exit $status)"; exit 1; }
echo "   BENCH PASS"

echo "== duty table, also in $build/duty.tsv"
python3 "$here/duty_table.py" "$build/bench.log" --out "$build/duty.tsv"

# each bad log must fail with its own message
bad() {
    local name="$1"
    local pattern="$2"
    local status=0
    python3 "$here/duty_table.py" "$build/bad_$name.log" > "$build/bad_$name.out" 2>&1 || status=$?
    if [ "$status" -eq 1 ] && grep -Eq "$pattern" "$build/bad_$name.out"; then
        echo "   $name: $(grep -E "$pattern" "$build/bad_$name.out")"
    else
        echo "   $name: expected exit 1 and /$pattern/, got exit $status"
        tail -5 "$build/bad_$name.out"
        exit 1
    fi
}

echo "== bad logs"
grep -v "g_bank\[2\].u_bank.duty_probe" "$build/bench.log" > "$build/bad_missing.log"
sed -E '0,/^DUTY/s/(loads [0-9]+) /\1x /' "$build/bench.log" > "$build/bad_unparsed.log"
sed -E "/u_walk.duty_probe/s/(\tloads )[0-9]+/\199999999/" "$build/bench.log" > "$build/bad_count.log"
bad missing "FAIL 13 probes reported, expected 14"
bad unparsed "FAIL unparsed line"
bad count "FAIL walker line: width"
echo "duty: done"
