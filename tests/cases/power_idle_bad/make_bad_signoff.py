#!/usr/bin/env python3
"""Sign-off folder with a cut power table"""

# Links a copy of a sign-off folder's layout, parasitics and power views, and writes its power table
# cut in the middle of the last line, as an interrupted write leaves it. The copy is generated and is
# not committed; the links only read the sign-off folder.

import os
import sys


def main():
    signoff, out = (os.path.abspath(path) for path in sys.argv[1:3])
    os.makedirs(os.path.join(out, "power"), exist_ok=True)

    # link what the idle run reads
    for name in ("layout", "parasitics", "power/macro0.lib", "power/macro1.lib", "power/ports.sdc"):
        source = os.path.join(signoff, name)
        if not os.path.exists(source):
            sys.exit(f"make_bad_signoff: no {source}")
        link = os.path.join(out, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(source, link)

    # cut the table halfway through its last line
    with open(os.path.join(signoff, "power", "instances.tsv")) as handle:
        lines = handle.readlines()
    last = lines[-1].rstrip("\n")
    with open(os.path.join(out, "power", "instances.tsv"), "w") as handle:
        handle.writelines(lines[:-1])
        handle.write(last[:len(last) // 2])
    print(f"make_bad_signoff: {len(lines) - 1} instances, the last one cut to '{last[:len(last) // 2]}', in {out}")


if __name__ == "__main__":
    main()
