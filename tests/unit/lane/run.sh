#!/usr/bin/env bash
# Span lane unit test
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${OUT:-$root/build/lane}"
source_dir="${RTL:-$root/rtl}"
mkdir -p "$build"

rtl=("$source_dir/wae_lane.v" "$source_dir/wae_lane_multiplier.v" "$source_dir/wae_lane_adder.v"
     "$source_dir/wae_lane_prefix.v" "$source_dir/wae_recip_table.v" "$source_dir/wae_clock_gate.v"
     "$root/tests/models/sg13g2_slgcp_1.v")
threads="${THREADS:-3}"

# vectors from the reference model
echo "== vectors"
python3 "$here/gen_lane_vectors.py" --out "$build/vectors_a.hex" --seed 11 --lines 60 --triangles 24
python3 "$here/gen_lane_vectors.py" --out "$build/vectors_b.hex" --seed 23 --lines 40 --triangles 40
python3 "$here/gen_lane_vectors.py" --out "$build/vectors_c.hex" --seed 31 --lines 10 --triangles 40 --pattern long-short
python3 "$here/gen_lane_vectors.py" --out "$build/vectors_d.hex" --seed 41 --lines 9 --triangles 130 --pattern long-far

# one simulator build per lane count
for lanes in 1 2 4; do
    echo "== build, $lanes lane(s)"
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        -GNLANES=$lanes --top-module tb_lane -Mdir "$build/obj_$lanes" -o tb_lane \
        "$here/tb_lane.sv" "${rtl[@]}" > "$build/build_$lanes.log" 2>&1 \
        || { tail -20 "$build/build_$lanes.log"; exit 1; }
done
echo "== build, lane beside a model lane"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_lane_interlock -Mdir "$build/obj_interlock" -o tb_lane_interlock \
    "$here/tb_lane_interlock.sv" "${rtl[@]}" > "$build/build_interlock.log" 2>&1 \
    || { tail -20 "$build/build_interlock.log"; exit 1; }

passed=0
failed=0

# run one configuration and add its figures
run() {
    local name="$1"
    local lanes="$2"
    local binary=tb_lane
    [ "$lanes" = interlock ] && binary=tb_lane_interlock
    shift 2
    echo "== run $name"
    local log="$build/run_$name.log"
    "$build/obj_$lanes/$binary" "$@" > "$log" 2>&1 || true
    grep -E "^(loaded|triangles|pixel order|setup within|set-up spans|span register|slot model|takes with|step 16|one fragment|idle at|offer|widest|lingering)" \
        "$log" | sed 's/^/   /'
    local line
    line="$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1 || true)"
    if [ -z "$line" ]; then
        echo "   no result line, counted as one failure"
        grep -m5 FAIL "$log" | sed 's/^/   /' || true
        failed=$((failed + 1))
        return
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
    grep -m5 FAIL "$log" | sed 's/^/   /' || true
}

# a negative control must see its injected fault
control() {
    local name="$1"
    local lanes="$2"
    local pattern="$3"
    local binary=tb_lane
    [ "$lanes" = interlock ] && binary=tb_lane_interlock
    shift 3
    echo "== control $name"
    local log="$build/control_$name.log"
    "$build/obj_$lanes/$binary" "$@" > "$log" 2>&1 || true
    local line
    line="$(grep -E "$pattern" "$log" | tail -1 || true)"
    if [ -n "$line" ] && [ "$(echo "$line" | sed -E 's/.* ([0-9]+) failed.*/\1/')" -gt 0 ]; then
        echo "   fault seen: $line"
        passed=$((passed + 1))
    else
        echo "   fault NOT seen"
        failed=$((failed + 1))
    fi
}

run one_lane_full_rate 1 +vectors="$build/vectors_a.hex" +seed=1 +accept=100 +gap=0 +rate +expect_every16
run one_lane_random 1 +vectors="$build/vectors_b.hex" +seed=2 +accept=55 +gap=20 +offer_busy=30
run two_lanes 2 +vectors="$build/vectors_a.hex" +seed=3 +accept=50 +gap=10 +offer_busy=30
run two_lanes_slow 2 +vectors="$build/vectors_b.hex" +seed=4 +accept=20 +gap=0 +expect_held
run four_lanes 4 +vectors="$build/vectors_a.hex" +seed=5 +accept=70 +gap=0 +expect_every16
run four_lanes_slow 4 +vectors="$build/vectors_b.hex" +seed=6 +accept=35 +gap=5 +offer_busy=30

# a long span, then short ones that fill the span register and hold step 16, under accept stalls
run one_lane_long_short 1 +vectors="$build/vectors_c.hex" +seed=12 +accept=85 +gap=0 +stall=8 +offer_busy=20 \
    +expect_held +expect_every16
run two_lanes_long_short 2 +vectors="$build/vectors_c.hex" +seed=13 +accept=70 +gap=0 +stall=8 +expect_held
run four_lanes_long_short 4 +vectors="$build/vectors_c.hex" +seed=14 +accept=60 +gap=0 +stall=5 +offer_busy=20 \
    +expect_held

# a long span that short ones pass in the other lanes, up to 129 numbers on
run four_lanes_far 4 +vectors="$build/vectors_d.hex" +seed=15 +accept=40 +gap=0 +expect_apart=64
run two_lanes_far 2 +vectors="$build/vectors_d.hex" +seed=16 +accept=35 +gap=0 +expect_apart=32

run model_lane_a interlock +vectors="$build/vectors_a.hex" +seed=9
run model_lane_b interlock +vectors="$build/vectors_b.hex" +seed=10
run model_lane_c interlock +vectors="$build/vectors_c.hex" +seed=11
run model_lane_far interlock +vectors="$build/vectors_d.hex" +seed=12 +short=90 +accept=20 +linger +expect_far

control broken_interlock 4 '^pixel order by line' +vectors="$build/vectors_b.hex" +seed=7 +accept=35 +gap=0 +break_interlock
control corrupt_fragment 1 '^triangles' +vectors="$build/vectors_a.hex" +seed=8 +accept=100 +gap=0 +corrupt=12345

control hidden_setup interlock '^offers clear' +vectors="$build/vectors_b.hex" +seed=10 +hide_setup
control hidden_register interlock '^offers clear' +vectors="$build/vectors_b.hex" +seed=10 +hide_register
control late_capture_model 2 '^slot model' +vectors="$build/vectors_a.hex" +seed=3 +accept=50 +gap=10 +late_model

# a clock gate that misses a load must trip its own rule
gate_control() {
    local name="$1"
    local from="$2"
    local to="$3"
    echo "== control $name"
    local mutant="$build/rtl_$name"
    mkdir -p "$mutant"
    cp "${rtl[@]}" "$mutant/"
    sed -i "s/$from/$to/" "$mutant/wae_lane.v"
    if cmp -s "$source_dir/wae_lane.v" "$mutant/wae_lane.v"; then
        echo "   fault not injected"
        failed=$((failed + 1))
        return
    fi
    local files=()
    local file
    for file in "${rtl[@]}"; do
        files+=("$mutant/$(basename "$file")")
    done
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        -GNLANES=1 --top-module tb_lane -Mdir "$build/obj_$name" -o tb_lane \
        "$here/tb_lane.sv" "${files[@]}" > "$build/build_$name.log" 2>&1 \
        || { tail -20 "$build/build_$name.log"; exit 1; }
    local log="$build/control_$name.log"
    "$build/obj_$name/tb_lane" +vectors="$build/vectors_c.hex" +seed=12 +accept=85 +gap=0 +stall=8 > "$log" 2>&1 || true
    local line
    line="$(grep -m1 "Assertion failed" "$log" || true)"
    if [ -n "$line" ]; then
        echo "   fault seen: ${line#*%Error: }"
        passed=$((passed + 1))
    else
        echo "   fault NOT seen"
        failed=$((failed + 1))
    fi
}

gate_control operand_b0_step15 "OPERAND_B0_STEPS = 16'b0111" "OPERAND_B0_STEPS = 16'b0011"
gate_control ready_busy_slot "ready_enable = step\[16\] & ~(ready_valid & slot_busy)" "ready_enable = step[16] \& ~ready_valid"
gate_control sequence_idle_offer "sequence_enable = setting_up | tri_valid;" "sequence_enable = setting_up;"
gate_control accumulator_offered "accumulator_enable = move | offered;" "accumulator_enable = move;"

# A lane that compares the numbers modulo 64, as the lanes of release 2.2
# did with 6-bit numbers, must offer fragments out of walk order beside real
# lanes and past older spans beside a model lane
echo "== control modulo_compare"
mutant="$build/rtl_modulo_compare"
mkdir -p "$mutant"
cp "${rtl[@]}" "$mutant/"
sed -i -E "s/\(o_([rab])_seq < span_seq\)/(span_seq[5:0] - o_\1_seq[5:0] != 6'd0) \& (span_seq[5:0] - o_\1_seq[5:0] < 6'd32)/" \
    "$mutant/wae_lane.v"
if [ "$(diff "$source_dir/wae_lane.v" "$mutant/wae_lane.v" | grep -c '^>')" -ne 3 ]; then
    echo "   fault not injected in the three compares"
    failed=$((failed + 1))
else
    mutant_files=()
    for file in "${rtl[@]}"; do
        mutant_files+=("$mutant/$(basename "$file")")
    done
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        -GNLANES=4 --top-module tb_lane -Mdir "$build/obj_modulo_compare" -o tb_lane \
        "$here/tb_lane.sv" "${mutant_files[@]}" > "$build/build_modulo_compare.log" 2>&1 \
        || { tail -20 "$build/build_modulo_compare.log"; exit 1; }
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_lane_interlock -Mdir "$build/obj_modulo_compare_interlock" -o tb_lane_interlock \
        "$here/tb_lane_interlock.sv" "${mutant_files[@]}" > "$build/build_modulo_compare_interlock.log" 2>&1 \
        || { tail -20 "$build/build_modulo_compare_interlock.log"; exit 1; }
    "$build/obj_modulo_compare/tb_lane" +vectors="$build/vectors_d.hex" +seed=15 +accept=40 +gap=0 +expect_apart=64 \
        > "$build/control_modulo_compare.log" 2>&1 || true
    "$build/obj_modulo_compare_interlock/tb_lane_interlock" +vectors="$build/vectors_d.hex" +seed=12 +short=90 \
        +accept=20 +linger +expect_far > "$build/control_modulo_compare_interlock.log" 2>&1 || true
    order="$(grep -E '^pixel order by line' "$build/control_modulo_compare.log" | tail -1 || true)"
    safety="$(grep -E '^offers clear of older spans' "$build/control_modulo_compare_interlock.log" | tail -1 || true)"
    if [ -n "$order" ] && [ "$(echo "$order" | sed -E 's/.* ([0-9]+) failed.*/\1/')" -gt 0 ] \
            && [ -n "$safety" ] && [ "$(echo "$safety" | sed -E 's/.* ([0-9]+) failed.*/\1/')" -gt 0 ]; then
        echo "   fault seen: $order; $safety"
        passed=$((passed + 1))
    else
        echo "   fault NOT seen: ${order:-no order line}; ${safety:-no safety line}"
        failed=$((failed + 1))
    fi
fi

# the multiplier against release 1.3's Booth tree, on corners and random operands
echo "== multiplier against the Booth tree"
if OUT="$build" RTL="$source_dir" THREADS="$threads" bash "$here/multiplier_compare.sh" > "$build/multiplier_compare.log" 2>&1; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi
grep -E "^(   [0-9]+ passed|   fault|multiplier compare)" "$build/multiplier_compare.log" | sed 's/^ */   /'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
