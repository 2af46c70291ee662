#!/usr/bin/env bash
# Each line's time and the pauses of the address stream in bench runs
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
threads="${THREADS:-4}"
status=0

# run each named bench case with the probes bound in
for name in "$@"; do
    echo "== $name"
    log="$root/build/probe/line_times_$name.log"
    mkdir -p "$(dirname "$log")"
    if ! make -s sim TEST="$name" THREADS="$threads" BENCH_FILES="tb/wae_tb.sv tests/probe/line_times.sv" > "$log" 2>&1; then
        echo "line_times: $name did not end in BENCH PASS"
        status=1
    fi
    if ! grep -q "^line_time_probe:" "$log"; then
        echo "line_times: $name gave no line time"
        status=1
    fi
    grep -E "^(line_time_probe|stream_gap_probe):" "$log" || true
done
exit $status
