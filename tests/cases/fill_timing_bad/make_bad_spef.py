#!/usr/bin/env python3
"""Bad fill capacitance for the fill timing check"""

# Writes a copy of the extraction with grounded fill in which each net's rise over the plain
# extraction is ten times what was extracted, as if the fill lay ten times closer to every wire.
# The SPEF it writes is generated and is not committed, since it follows the layout.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
import fill_timing  # noqa: E402

SCALE = 10.0


def main():
    plain, grounded, bad = sys.argv[1], sys.argv[2], sys.argv[3]
    before = fill_timing.net_totals(plain)
    after = fill_timing.net_totals(grounded)
    extra = {name: (SCALE - 1.0) * max(0.0, after[name] - before[name]) for name in before if name in after}
    fill_timing.raise_nets(grounded, bad, extra)
    print(f"make_bad_spef: raised the fill's capacitance {SCALE:g} times, {1e12 * sum(extra.values()):.1f} pF more")
    print(f"make_bad_spef: wrote {bad}")


if __name__ == "__main__":
    main()
