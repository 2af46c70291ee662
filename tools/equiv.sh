#!/bin/bash
# Netlist against RTL
set -euo pipefail

netlist=$1
stages=$2
work=$3
shift 3
if [ $# -eq 0 ]; then
    echo "equiv: no RTL files given" >&2
    exit 2
fi
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-1200}
# EQUIV_RESET names the resets for modes that start from one, such as "rst_n: 0, ring_rst_n: 0"
reset=""
if [ -n "${EQUIV_RESET:-}" ]; then
    reset="reset: {$EQUIV_RESET}
reset_cycles: ${EQUIV_RESET_CYCLES:-2}"
fi
parameters=()
if [ -n "${LANES:-}" ]; then
    parameters=(-G "LANES=$LANES")
fi

# Work in the real folder, inputs one level below, since eqcheck refuses links and inputs beside its job
mkdir -p "$work"
work=$(realpath "$work")
rtl=()
for file in "$@"; do
    rtl+=("$(realpath "$file")")
done
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# With scan stitched, compare in operation: scan_en held at 0 and the chains' outputs left out of both
scan=${SCAN:-0}
remove=()
constants=""
if [ "$scan" = 1 ]; then
    python3 "$(dirname "$0")/drop_port.py" "$netlist" "$work/in/net.v" wae scan_out
    remove=(--remove-port scan_out)
    constants="constants: {scan_en: 0}"
else
    cp "$netlist" "$work/in/net.v"
fi

# Write the reference
echo "equiv: reference from ${#rtl[@]} RTL files"
libraries=(--lib "$CELL_LIB")
for lib in $SRAM_LIBS; do
    libraries+=(--lib "$lib")
done
gatesyn ref --top wae "${libraries[@]}" "${parameters[@]}" "${remove[@]}" --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl[@]}" > "$work/ref.log" 2>&1 || {
    tail -20 "$work/ref.log"
    echo "equiv: reference failed"
    exit 1
}

# Let an x of the RTL match any value where the reference has open values, as eqcheck asks
golden_x=free
open=$(awk '$1 ~ /^(x|z|undriven|full_case|parallel_case)$/' "$work/in/findings.txt")
if [ -n "$open" ]; then
    echo "equiv: the RTL leaves values open, so the job takes golden_x dont_care:"
    echo "$open" | head -20
    golden_x=dont_care
fi

# Both clocks are listed, so glitches and crossings go unchecked (control_rule off); sign-off's crossings check covers them
liberty="'$CELL_LIB'"
for lib in $SRAM_LIBS; do
    liberty="$liberty, '$lib'"
done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'wae'
verilog_design2_top: 'wae'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'equiv.log'
$constants
$reset
EOF

echo "equiv: proving $(basename "$netlist") against the RTL"
cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep -E "Verdict" eqcheck.out || tail -5 eqcheck.out
if [ $status -ne 0 ]; then
    echo "equiv: FAIL (eqcheck exit $status; 1 differs, 2 no answer, 3 to 5 refused or could not run)"
    if [ $status -eq 1 ]; then
        echo "equiv: DIFFERENT"
    fi
    exit 1
fi
echo "equiv: PASS"
