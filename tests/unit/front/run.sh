#!/usr/bin/env bash
# Transform, tile and walker unit tests

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit/front}
rtl=${RTL:-$root/rtl}
seeds=${SEEDS:-"1 2 3"}
meshes=${MESHES:-30}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

passed=0
failed=0

# Add one testbench's closing counts, or a failure if it has none
tally() {
    local log=$1
    local line
    line=$(grep -E "^tb_[a-z]+: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
    if [ -z "$line" ]; then
        echo "front: no result in $log"
        failed=$((failed + 1))
        return
    fi
    passed=$((passed + $(echo "$line" | awk '{print $2}')))
    failed=$((failed + $(echo "$line" | awk '{print $4}')))
}

# Build each testbench with the kit's SRAM model
build() {
    local name=$1
    shift
    echo "front: building $name"
    if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            --top-module "${name%%_lanes*}" -Mdir "$out/obj_$name" -o "$name" "$@" \
            "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            > "$out/build_$name.log" 2>&1; then
        tail -20 "$out/build_$name.log"
        echo "front: build of $name failed"
        failed=$((failed + 1))
        return 1
    fi
}

gate=("$rtl/wae_clock_gate.v" "$root/tests/models/sg13g2_slgcp_1.v")

built_xform=0
build tb_xform "$here/tb_xform.sv" "$rtl/wae_xform.v" "$rtl/wae_tile.v" \
    "$rtl/wae_sram_512x64.v" "$rtl/wae_recip_table.v" "${gate[@]}" && built_xform=1

walkers=""
for lanes in 3 4 5; do
    build "tb_walk_lanes$lanes" -GLANES=$lanes "$here/tb_walk.sv" "$rtl/wae_walk.v" \
        "$rtl/wae_tile.v" "$rtl/wae_sram_512x64.v" "${gate[@]}" && walkers="$walkers $lanes"
done

for seed in $seeds; do
    echo "front: seed $seed, scripts from the reference model"
    sweep=""
    if [ "$seed" = "${seeds%% *}" ]; then
        sweep="--sweep"
    fi
    if ! python3 "$here/gen.py" "$out/seed$seed" "$seed" "$meshes" $sweep; then
        echo "front: script generation failed"
        failed=$((failed + 1))
        continue
    fi
    if [ $built_xform = 1 ]; then
        log="$out/seed$seed/xform.log"
        "$out/obj_tb_xform/tb_xform" +script="$out/seed$seed/xform.txt" +verilator+seed+$seed > "$log" 2>&1
        grep -E "^(FAIL|  )" "$log"
        grep -E "^tb_xform: [0-9]+ passed" "$log" | sed "s/^/seed $seed /"
        tally "$log"
    fi
    for lanes in $walkers; do
        log="$out/seed$seed/walk_lanes$lanes.log"
        "$out/obj_tb_walk_lanes$lanes/tb_walk_lanes$lanes" +script="$out/seed$seed/walk.txt" +verilator+seed+$seed > "$log" 2>&1
        grep -E "^(FAIL|  )" "$log"
        if [ "$seed" = "${seeds%% *}" ] && [ "$lanes" = 4 ]; then
            grep -E "^FIGURE" "$log"
        fi
        grep -E "^tb_walk: [0-9]+ passed" "$log" | sed "s/^/seed $seed lanes $lanes /"
        tally "$log"
    done
done

echo "$passed passed, $failed failed"
[ $failed = 0 ]
