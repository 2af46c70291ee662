#!/bin/sh
# Bank pipeline model runs
#
# usage: check_bank.sh [BUILD_DIR] [RUN ...]
# Each run is NAME:EXPECT:CONSTANT=VALUE,... where EXPECT is pass or fail.

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-build/murphi}
shift 2>/dev/null
mkdir -p "$build"

runs=${*:-"design:pass: slot_pairs:pass:NADDR=3,NSLOT=2,NSTROBE=2 full_queue:pass:NF=4,QDEPTH=2,NSTROBE=2 live:pass:NF=2,CHECK_LIVENESS=true write_first:pass:WRITE_FIRST=true wide_group:pass:GROUP=2 stale_read:fail:FAULT=1 buffer_forward:fail:FAULT=2 equal_keys:fail:FAULT=3 early_line:fail:FAULT=4 early_field:fail:FAULT=5 buffer_last:fail:FAULT=7 skip_write:fail:FAULT=8 buffer_flag:fail:FAULT=9 skip_forward:fail:FAULT=10 history_index:fail:FAULT=12 known_last:fail:FAULT=13 history_line:fail:FAULT=14 history_write:fail:FAULT=16 field_never:fail:NF=2,CHECK_LIVENESS=true,FAULT=6"}

passed=0
failed=0
for run in $runs; do
    name=${run%%:*}
    rest=${run#*:}
    expect=${rest%%:*}
    consts=${rest#*:}

    # set the run's constants
    model="$build/bank_$name.m"
    cp "$here/bank.m" "$model"
    for pair in $(echo "$consts" | tr ',' ' '); do
        key=${pair%%=*}
        value=${pair#*=}
        sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$model"
    done

    # build and check
    echo "bank model $name ($consts) expecting $expect"
    rumur --deadlock-detection off --threads 4 "$model" -o "$build/bank_$name.c" >/dev/null || exit 1
    cc -O2 -mcx16 -o "$build/bank_$name" "$build/bank_$name.c" -lpthread || exit 1
    start=$(date +%s)
    timeout 300 "$build/bank_$name" > "$build/bank_$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/bank_$name.log" | tail -1)
    error=$(grep -m1 -E "Assertion failed|read of undefined|liveness property|Invariant|failed" "$build/bank_$name.log" | sed 's/^[[:space:]]*//')

    if [ $code -eq 124 ]; then
        result=timeout
    elif grep -q "No error found" "$build/bank_$name.log"; then
        result=pass
    elif [ -n "$error" ]; then
        result=fail
    else
        result=broken
    fi
    echo "  $result after ${seconds}s, ${states:-?} states ${error:+: $error}"
    if [ "$result" = "$expect" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
