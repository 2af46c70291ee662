#!/usr/bin/env python3
# Bad copies of the span probe's files

import argparse
import os
import shutil
import sys


def summary_window(path):
    """Line start and fill end cycles from the summary of the good run."""
    with open(path) as handle:
        rows = [text.rstrip("\n").split("\t") for text in handle if not text.startswith("#")]
    columns = rows[0]
    values = dict(zip(columns, rows[1]))
    return int(values["line_start"]), int(values["fill_end"])


def main(argv):
    parser = argparse.ArgumentParser(description="Copy the probe folder with one fault")
    parser.add_argument("good", help="probe folder of a passing run")
    parser.add_argument("summary", help="summary TSV of that run")
    parser.add_argument("bad", help="folder to write")
    parser.add_argument("fault", choices=["gap", "unparsed"])
    args = parser.parse_args(argv)

    start, end = summary_window(args.summary)
    middle = (start + end) // 2
    if os.path.exists(args.bad):
        shutil.rmtree(args.bad)
    shutil.copytree(args.good, args.bad)

    # drop a row of lane 1, or spoil a field of lane 0, in mid-line
    name = "lane1.tsv" if args.fault == "gap" else "lane0.tsv"
    path = os.path.join(args.bad, name)
    with open(path) as handle:
        lines = handle.readlines()
    changed = False
    for index, text in enumerate(lines):
        fields = text.split("\t")
        if fields[0] == str(middle):
            if args.fault == "gap":
                del lines[index]
            else:
                fields[3] = "z"
                lines[index] = "\t".join(fields)
            changed = True
            break
    if not changed:
        print("make_bad_probe: no row for cycle %d in %s" % (middle, path))
        return 1
    with open(path, "w") as handle:
        handle.writelines(lines)
    print("make_bad_probe: %s, cycle %d of %s" % (args.fault, middle, name))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
