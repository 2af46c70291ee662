#!/usr/bin/env bash
# Power record of a signed-off layout
set -euo pipefail

usage="usage: power_record.sh SIGNOFF_DIR OUT_DIR [DEF_OR_ODB] [SPEF] [NETLIST]"
signoff="$(cd "${1:?$usage}" && pwd)"
out="$(mkdir -p "${2:?$usage}" && cd "$2" && pwd)"
layout="${3:-$signoff/layout/final.odb}"
spef="${4:-$signoff/parasitics/typ_1p20V_25C.spef}"
netlist="${5:-$signoff/layout/final.v}"
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/.." && pwd)"
for file in "$layout" "$spef" "$netlist" "$signoff/report.json" "$signoff/power/instances.tsv" \
        "$signoff/activity/activity.tcl" "$signoff/power/ports.sdc"; do
    [ -s "$file" ] || { echo "power_record: FAIL missing input $file"; exit 1; }
done
lefs=""
for lef in sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist; do
    lefs="$lefs /opt/orfs/flow/platforms/ihp-sg13g2/lef/$lef.lef"
done
split=(python3 "$here/power_split.py" "$signoff" --layout "$layout" --nets "$out/split/nets.tsv" --out "$out/split")
mkdir -p "$out/split"
rm -f "$out/split/nets.tsv"

# split the sign-off's own workload table
echo "== split of the sign-off's workload power"
python3 "$here/power_split.py" "$signoff" --layout "$layout" --out "$out/split" | tee "$out/workload.log"

# reproduce the workload power from the sign-off's activity
echo "== workload power from the sign-off's activity, log in $out/reproduced/power.log"
mkdir -p "$out/reproduced"
stdcell="/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
POWER_LEFS="$lefs" POWER_LIBS="$stdcell $signoff/power/macro0.lib $signoff/power/macro1.lib" \
    POWER_SDC="$signoff/power/ports.sdc" POWER_LAYOUT="$layout" POWER_SPEF="$spef" \
    POWER_ACTIVITY="$signoff/activity/activity.tcl" POWER_OUT="$out/reproduced/instances.tsv" \
    openroad -no_splash -no_init -threads 4 -exit "$here/power_report.tcl" > "$out/reproduced/power.log" 2>&1 \
    || { tail -20 "$out/reproduced/power.log"; echo "power_record: FAIL reproduced power"; exit 1; }
grep -Eq "^POWER instances .* unannotated_pins 0$" "$out/reproduced/power.log" \
    || { echo "power_record: FAIL pins without the sign-off's activity"; exit 1; }
signoff_mw="$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' "$signoff/report.json")"
"${split[@]}" --power "$out/reproduced/instances.tsv" --expect-mw "$signoff_mw" --label reproduced \
    | tee "$out/reproduced.log" | tail -2

# register load duty over the workload
echo "== duty probe"
"$root/tests/probe/duty.sh" "$out/duty" | tail -3

# idle power and the register groups
echo "== idle"
"$here/power_idle.sh" "$signoff" "$out/idle" "$netlist" "$layout" "$spef"
for start in zero random; do
    "${split[@]}" --power "$out/idle/$start/instances.tsv" --label "idle_$start" | tee "$out/idle_$start.log"
done
echo "== register groups"
"${split[@]}" --duty "$out/duty/duty.tsv" --label workload > "$out/groups.log"
sed -n '/register groups/,$p' "$out/groups.log"
"${split[@]}" --power "$out/idle/zero/instances.tsv" --duty "$out/duty/duty.tsv" --label idle_zero \
    > "$out/groups_idle.log"
tail -1 "$out/groups_idle.log"

# each bad input must fail with its own message
bad() {
    local name="$1"
    local pattern="$2"
    shift 2
    local status=0
    "${split[@]}" "$@" > "$out/bad_$name.log" 2>&1 || status=$?
    if [ "$status" -eq 1 ] && grep -Eq "$pattern" "$out/bad_$name.log"; then
        echo "   $name: $(grep -E "$pattern" "$out/bad_$name.log")"
    else
        echo "   $name: expected exit 1 and /$pattern/, got exit $status"
        tail -5 "$out/bad_$name.log"
        exit 1
    fi
}
echo "== bad inputs"
mkdir -p "$out/bad"
head -n -1 "$signoff/power/instances.tsv" > "$out/bad/short.tsv"
sed '5s/\t[0-9.e-]*$/\tnan/' "$signoff/power/instances.tsv" > "$out/bad/unparsed.tsv"
head -n 1000 "$out/split/nets.tsv" > "$out/bad/nets.tsv"
bad short "FAIL .* 1 of the layout not in the table" --power "$out/bad/short.tsv"
bad unparsed "FAIL .*unparsed line" --power "$out/bad/unparsed.tsv"
bad total "FAIL split adds up to .* expected 70.0000 mW" --expect-mw 70
bad nets "FAIL .*no END line" --nets "$out/bad/nets.tsv"
grep -v "lane 1	stepping" "$out/duty/duty.tsv" > "$out/bad/duty.tsv"
bad duty "FAIL no duty for lane 1 stepping" --duty "$out/bad/duty.tsv"
echo "power_record: done"
