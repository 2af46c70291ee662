#!/usr/bin/env python3
"""Power split inputs with spares"""

# Writes two copies of a connectivity dump and its power table with synthetic spare groups: spares/,
# on which the split must pass, and bad/, in which one spare flop has lost its prefix and so reads
# as a register of the design on no clock. The copies are generated and are not committed.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
import spares  # noqa: E402

RENAMED = "spare_f002_flop_1"


def main():
    nets_path, power_path, out = sys.argv[1:4]
    nets, power = open(nets_path).read(), open(power_path).read()

    # add synthetic groups to a layout without spares of its own
    cells, gates = [], []
    if f"\t{RENAMED}\t" not in nets:
        cells, gates = spares.groups(8, 4)
        nets, power = spares.add_to_power(nets, power, cells, gates)
    if f"\t{RENAMED}\t" not in nets or f"\n{RENAMED}\t" not in power:
        sys.exit(f"make_bad_power: no {RENAMED} to rename")

    # write the good copy, then the copy with one prefix dropped
    for name, nets_text, power_text in (
            ("spares", nets, power),
            ("bad", nets.replace(f"\t{RENAMED}\t", f"\t{RENAMED[len(spares.PREFIX):]}\t"),
             power.replace(f"{RENAMED}\t", f"{RENAMED[len(spares.PREFIX):]}\t"))):
        os.makedirs(os.path.join(out, name), exist_ok=True)
        with open(os.path.join(out, name, "nets.tsv"), "w") as handle:
            handle.write(nets_text)
        with open(os.path.join(out, name, "instances.tsv"), "w") as handle:
            handle.write(power_text)
    print(f"make_bad_power: added {len(cells)} spare cells ({len(gates)} clock gates) in {out}/spares, "
          f"and renamed {RENAMED} in {out}/bad")


if __name__ == "__main__":
    main()
