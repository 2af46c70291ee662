#!/usr/bin/env python3
"""Constraints of a metal-only change: new registers under their spare flops' names"""

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the release's constraints")
    parser.add_argument("names", help="new registers and their spare flops, from flow/eco_patch.py")
    parser.add_argument("out")
    args = parser.parse_args()

    names = []
    for line in open(args.names):
        if line.strip() and not line.startswith("#"):
            register, spare = line.split()
            names.append((register, spare))

    # Add each spare to every cell pattern list that takes its register by its RTL name
    added = 0

    def extend(match):
        nonlocal added
        patterns = match.group(1).split()
        extra = [spare for register, spare in names
                 if spare not in patterns and any(fnmatch.fnmatchcase(register, p) for p in patterns)]
        added += len(extra)
        return "[get_cells {" + " ".join(patterns + extra) + "}]"

    text = open(args.sdc).read()
    text = re.sub(r"\[get_cells \{([^}]*)\}\]", extend, text)
    with open(args.out, "w") as out:
        out.write(text)
    print(f"eco_sdc: {added} spare names added to {args.sdc}'s cell lists, written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
