#!/usr/bin/env python3
"""Trial design file: the released design file with its RTL moved to the patched copies."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="released design file")
    parser.add_argument("rtl_dir", help="folder of the patched RTL, relative to the project's root")
    parser.add_argument("out", help="trial design file to write")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # move every RTL file, keep the bench and all the rest
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            sys.exit(f"make_design: {name} is not under rtl/")
        files.append(f"{args.rtl_dir}/{name[len('rtl/'):]}")
    design["files"] = files

    with open(args.out, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")
    print(f"make_design: {len(files)} RTL files under {args.rtl_dir}, written to {args.out}")


if __name__ == "__main__":
    main()
