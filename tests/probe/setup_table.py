#!/usr/bin/env python3
# Setup-bound line times against the count and the bound

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from setup_takes import SETUP, TAIL, count, line_take, walker_allowance  # noqa: E402

# A last fragment can meet another lane's in a bank queue and wait one cycle
QUEUE_WAIT = 1

READING = re.compile(r"^wae_tb: LINE_LAST (\d+) cycles")
MAXIMUM = re.compile(r"^wae_tb: LINE_MAX (\d+) cycles")


def fail(text):
    print("FAIL %s" % text)
    sys.exit(1)


def read_lines(path):
    lines = []
    with open(path) as source:
        header = source.readline().split()
        for row in source:
            fields = dict(zip(header, (int(value) for value in row.split())))
            lines.append(fields)
    return lines


def readings(lanes, path):
    values = []
    passed = False
    with open(path) as log:
        for text in log:
            match = READING.match(text)
            if match:
                values.append(int(match.group(1)))
            if text.strip() == "BENCH PASS":
                passed = True
    if not passed:
        fail("%d lanes: no BENCH PASS in %s" % (lanes, path))
    return values


def overrun_reading(lanes, path):
    """LINE_MAX at the end of the bench's case synthetic, the overrun line's time. Its other
    bounds are set for three lanes, so the bench's verdict is not needed."""
    values = []
    with open(path) as log:
        for text in log:
            match = MAXIMUM.match(text)
            if match:
                values.append(int(match.group(1)))
    if len(values) != 1:
        fail("%d lanes: %d readings of LINE_MAX in %s, expected 1" % (lanes, len(values), path))
    return values[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lines", help="lines.tsv of the case")
    parser.add_argument("logs", nargs="+", help="LANES=bench.log")
    parser.add_argument("--overrun", help="overrun.tsv of the case")
    parser.add_argument("--overrun-log", action="append", default=[], help="LANES=bench.log of synthetic")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = read_lines(args.lines)
    overrun = read_lines(args.overrun) if args.overrun else []
    overrun_logs = dict(item.split("=", 1) for item in args.overrun_log)
    rows = []
    checked = []
    for item in args.logs:
        lanes, path = item.split("=", 1)
        values = readings(int(lanes), path)
        if len(values) != len(lines):
            fail("%s lanes: %d readings of LINE_LAST, expected %d" % (lanes, len(values), len(lines)))
        pairs = [(line, value, True) for line, value in zip(lines, values)]
        if lanes in overrun_logs:
            pairs.append((overrun[0], overrun_reading(int(lanes), overrun_logs[lanes]), False))
        lanes = int(lanes)
        allowance = walker_allowance(lanes)[-1]
        print("  %d lanes: walker allowance %d cycles" % (lanes, allowance), flush=True)
        for line, measured, modelled_check in pairs:
            checked.append(modelled_check)
            pairs = [[2] * (line["columns"] - 1)] * (line["rows"] - 1)
            triangles, last_span = line["triangles"], line["last_span"]
            counted = count(lanes, triangles, last_span)
            modelled = line_take(lanes, pairs) + SETUP + last_span + TAIL
            bound = counted + allowance + QUEUE_WAIT
            rows.append((lanes, line["columns"], line["rows"], triangles, last_span, measured, counted,
                         measured - counted, modelled, measured - modelled, bound))

    header = ("lanes", "columns", "rows", "triangles", "last_span", "measured", "count", "excess",
              "takes", "over_takes", "bound")
    print("  " + "  ".join("%9s" % name for name in header))
    for row in rows:
        print("  " + "  ".join("%9d" % value for value in row))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\t".join(header) + "\n")
            for row in rows:
                out.write("\t".join(str(value) for value in row) + "\n")

    # summary, then the checks
    for lanes in sorted({row[0] for row in rows}):
        own = [row for row in rows if row[0] == lanes]
        top = max(own, key=lambda row: row[7])
        print("  %d lanes: largest excess over the count %d cycles (%d triangles), bound %d over the count"
              % (lanes, top[7], top[3], top[10] - top[6]))
    failed = 0
    for row, modelled_check in zip(rows, checked):
        if row[5] > row[10]:
            print("FAIL %d lanes, %d triangles: %d cycles, %d over the bound" % (row[0], row[3], row[5], row[5] - row[10]))
            failed += 1
        if modelled_check and not 0 <= row[9] <= QUEUE_WAIT:
            print("FAIL %d lanes, %d triangles: %d cycles, %d off the take model" % (row[0], row[3], row[5], row[9]))
            failed += 1
    if failed:
        return 1
    print("  every line within its bound, the probe's lines within %d cycle of the take model" % QUEUE_WAIT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
