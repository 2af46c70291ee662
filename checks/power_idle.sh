#!/usr/bin/env bash
# Idle power from a netlist run
set -euo pipefail

usage="usage: power_idle.sh SIGNOFF_DIR OUT_DIR [NETLIST] [DEF_OR_ODB] [SPEF]"
signoff="${1:?$usage}"
out="$(mkdir -p "${2:?$usage}" && cd "$2" && pwd)"
netlist="${3:-$signoff/layout/final.v}"
layout="${4:-$signoff/layout/final.odb}"
spef="${5:-$signoff/parasitics/typ_1p20V_25C.spef}"
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/.." && pwd)"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
for file in "$netlist" "$layout" "$spef" "$signoff/power/instances.tsv" "$cells/sg13g2_stdcell.v"; do
    [ -s "$file" ] || { echo "power_idle: FAIL missing input $file"; exit 1; }
done

# Read a power table in full: header, six fields a line, numbers that add up, each instance once.
# The idle tables must hold exactly the sign-off table's instances, so a cut table never passes.
check_table() {
    local name="$1" table="$2" names="$3"
    awk -F '\t' -v name="$name" '
        NR == 1 {
            if ($0 != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w") {
                print "power_idle: FAIL " name ": unexpected header " $0; bad = 1; exit 1
            }
            next
        }
        {
            number = "^-?[0-9.]+([eE][-+]?[0-9]+)?$"
            if (NF != 6 || $3 !~ number || $4 !~ number || $5 !~ number || $6 !~ number) {
                print "power_idle: FAIL " name ": line " NR " unparsed: " substr($0, 1, 80); bad = 1; exit 1
            }
            sum = $3 + $4 + $5
            if (sum - $6 > 1e-9 + 1e-6 * $6 || $6 - sum > 1e-9 + 1e-6 * $6) {
                print "power_idle: FAIL " name ": line " NR " parts do not add up to the total"; bad = 1; exit 1
            }
            if ($1 in seen) { print "power_idle: FAIL " name ": instance " $1 " twice"; bad = 1; exit 1 }
            seen[$1] = 1; total += $6; count++
        }
        END {
            if (bad) exit 1
            if (count == 0) { print "power_idle: FAIL " name ": no instances"; exit 1 }
            printf "power_idle: %s holds %d instances, %.6f mW\n", name, count, total * 1e3
        }
    ' "$table" || return 1
    if [ -n "$names" ]; then
        if ! cmp -s <(tail -n +2 "$table" | cut -f 1 | LC_ALL=C sort) "$names"; then
            echo "power_idle: FAIL $name: its instances differ from the sign-off table's"; return 1
        fi
    fi
}
check_table "sign-off power table" "$signoff/power/instances.tsv" "" || exit 1
tail -n +2 "$signoff/power/instances.tsv" | cut -f 1 | LC_ALL=C sort > "$out/signoff_instances.txt"

# take the kit's cells less those with models of our own
models="$out/models"
mkdir -p "$models"
own="sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_slgcp_1"
awk -v own=" $own " '
    /^[ \t]*module[ \t]/ { name = $2; sub(/[ \t(;].*/, "", name); skip = index(own, " " name " ") > 0 }
    !skip { print }
    /^[ \t]*endmodule/ { skip = 0 }
' "$cells/sg13g2_stdcell.v" > "$models/stdcell_rest.v"
for name in $own; do
    if grep -Eq "^[[:space:]]*module[[:space:]]+$name\b" "$models/stdcell_rest.v"; then
        echo "power_idle: FAIL $name left in the kit's models"; exit 1
    fi
done

# netlist, cell models and bench in one model
echo "== build from $netlist, log in $out/build.log"
verilator --binary --timing --trace --trace-underscore -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    --top-module power_idle_tb -Mdir "$out/obj" \
    "$here/power_cells.v" "$root/tests/models/sg13g2_slgcp_1.v" "$models/stdcell_rest.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$netlist" "$here/power_idle_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "power_idle: FAIL build"; exit 1; }

# typical libraries as the sign-off's power run reads them
stdcell="/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
libs="$stdcell $signoff/power/macro0.lib $signoff/power/macro1.lib"
for lib in $libs "$signoff/power/ports.sdc"; do
    [ -s "$lib" ] || { echo "power_idle: FAIL missing input $lib"; exit 1; }
done
lefs=""
for lef in sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist; do
    lefs="$lefs /opt/orfs/flow/platforms/ihp-sg13g2/lef/$lef.lef"
done

# Registers without reset keep their power-up value in idle, so the run is made from zeros
# and again from random values.
for start in zero random; do
    run="$out/$start"
    mkdir -p "$run"
    options=(+verilator+seed+1)
    [ "$start" = random ] && options+=(+verilator+rand+reset+2)

    # run after reset with every input still
    echo "== run from $start, log in $run/run.log"
    "$out/obj/Vpower_idle_tb" "${options[@]}" +vcd="$run/idle.vcd" > "$run/run.log" 2>&1 \
        || { tail -20 "$run/run.log"; echo "power_idle: FAIL run"; exit 1; }
    grep "^idle:" "$run/run.log" || { echo "power_idle: FAIL run printed no progress"; exit 1; }
    grep -q "^idle: done" "$run/run.log" || { echo "power_idle: FAIL run did not finish"; exit 1; }
    [ -s "$run/idle.vcd" ] || { echo "power_idle: FAIL no VCD"; exit 1; }

    # idle power from the VCD
    echo "== power from $start, log in $run/power.log"
    POWER_LEFS="$lefs" POWER_LIBS="$libs" POWER_SDC="$signoff/power/ports.sdc" POWER_LAYOUT="$layout" \
        POWER_SPEF="$spef" POWER_VCD="$run/idle.vcd" POWER_SCOPE=power_idle_tb/dut POWER_OUT="$run/instances.tsv" \
        openroad -no_splash -no_init -threads 4 -exit "$here/power_report.tcl" > "$run/power.log" 2>&1 \
        || { tail -20 "$run/power.log"; echo "power_idle: FAIL power"; exit 1; }
    grep -q "^POWER instances" "$run/power.log" || { tail -20 "$run/power.log"; echo "power_idle: FAIL no power"; exit 1; }
    sed -n '/^Group/,/^Total/p' "$run/power.log"

    # every pin must take its activity from the VCD
    grep "^POWER instances" "$run/power.log"
    grep -Eq "^POWER instances .* unannotated_pins 0$" "$run/power.log" \
        || { echo "power_idle: FAIL pins without VCD activity, listed in $run/instances.tsv.unannotated"; exit 1; }

    # the table in full, against the sign-off's instances
    check_table "idle power table from $start" "$run/instances.tsv" "$out/signoff_instances.txt" || exit 1
done
echo "power_idle: done"
