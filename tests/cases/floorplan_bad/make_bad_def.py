#!/usr/bin/env python3
"""Bad floorplan for the floorplan check"""

# Writes a copy of a good placed DEF with one defect for each check listed in expected_failures.txt.
# The DEF it writes is generated and is not committed, since it follows the layout.

import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
import spares  # noqa: E402


def fail(text):
    print(f"make_bad_def: {text}", file=sys.stderr)
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;.*?^END\s+{name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.start(), match.end()


def net_record(text, start, end, name):
    match = re.compile(rf"^\s+- {re.escape(name)} .*?;\n", re.S | re.M).search(text, start, end)
    if not match:
        fail(f"no net {name}")
    return match


def replace_in_net(text, name, old, new):
    start, end = section(text, "NETS")
    record = net_record(text, start, end, name)
    body = record.group(0)
    if old not in body:
        fail(f"net {name} lacks {old}")
    return text[:record.start()] + body.replace(old, new, 1) + text[record.end():]


def net_with(text, connection):
    start, end = section(text, "NETS")
    index = text.find(connection, start, end)
    if index < 0:
        fail(f"no net holds {connection}")
    line_start = text.rfind("\n    - ", start, index)
    return text[line_start:index].split()[1]


def scd_load(text, net):
    start, end = section(text, "NETS")
    body = net_record(text, start, end, net).group(0)
    loads = re.findall(r"\( (\S+) SCD \)", body)
    if len(loads) != 1:
        fail(f"net {net} has {len(loads)} SCD loads")
    return loads[0]


def scd_head(text, net):
    # follow repair buffers from a port to the net that feeds the first SCD pin
    for _ in range(16):
        start, end = section(text, "NETS")
        body = net_record(text, start, end, net).group(0)
        loads = re.findall(r"\( (\S+) SCD \)", body)
        if len(loads) == 1:
            return net, loads[0]
        buffers = re.findall(r"\( (\S+) A \)", body)
        if len(loads) or len(buffers) != 1:
            fail(f"net {net} has {len(loads)} SCD loads and {len(buffers)} buffers")
        net = net_with(text, f"( {buffers[0]} X )")
    fail(f"no SCD pin within 16 buffers of {net}")


def main():
    good, bad = sys.argv[1], sys.argv[2]
    text = open(good).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    keepout = [int(v) for v in re.search(r"- LAYER Metal1 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    centre = ((keepout[0] + keepout[2]) // 2, (keepout[1] + keepout[3]) // 2)

    # outline: widen the die by one site
    grown = die[2] + round(0.48 * units)
    text = text.replace(f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} )",
                        f"DIEAREA ( {die[0]} {die[1]} ) ( {grown} {die[3]} )", 1)
    print("make_bad_def: widened the die by one site")

    # keepout_cells: move a standard cell into the keep-out
    match = re.search(r"^(\s+- \S+ sg13g2_\w+ .*?\+ PLACED \( )(\d+) (\d+)( \) \w+ ;)", text, re.M)
    text = text[:match.start(2)] + f"{centre[0]} {centre[1]}" + text[match.end(3):]
    print(f"make_bad_def: moved {match.group(1).split()[1]} into the keep-out")

    # keepout_metal: add a Metal2 stripe across the keep-out to the first supply net
    start, end = section(text, "SPECIALNETS")
    index = text.find("\n      NEW ", start, end)
    stripe = f"\n      NEW Metal2 200 + SHAPE STRIPE ( {keepout[0] + 1000} {centre[1]} ) ( {keepout[2] - 1000} {centre[1]} )"
    text = text[:index] + stripe + text[index:]
    print("make_bad_def: drew a Metal2 stripe across the keep-out")

    # macro_orientation and macro_edges: turn the south-east bank by 90 degrees
    banks = [(int(m.group(2)), -int(m.group(3)), m) for m in
             re.finditer(r"^\s+- (\S+) RM_IHPSG13_1P_1024x64_c2_bm_bist .*?\( (\d+) (\d+) \) (\w+) ;", text, re.M)]
    _, _, bank = max(banks, key=lambda item: (item[0], item[1]))
    text = text[:bank.start(4)] + "W" + text[bank.end(4):]
    print(f"make_bad_def: turned {bank.group(1)} from {bank.group(4)} to W")

    # port_edges: move vtx_valid to the north edge
    start, end = section(text, "PINS")
    pin = re.compile(r"^\s+- vtx_valid .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+) ;", re.S | re.M).search(text, start, end)
    text = text[:pin.start(1)] + f"{die[2] // 2} {die[3] - 360} ) S ;" + text[pin.end(3) + 2:]
    print("make_bad_def: moved vtx_valid to the north edge")

    # chains_balance: move the first flop of chain 1 to the head of chain 0
    # Two flops move, so the lengths differ by at least three whatever they were.
    for _ in range(2):
        head_1, first_1 = scd_head(text, "scan_in[1]")
        head_0, first_0 = scd_head(text, "scan_in[0]")
        q_net = net_with(text, f"( {first_1} Q )")
        q_net, second_1 = scd_head(text, q_net)
        text = replace_in_net(text, head_1, f"( {first_1} SCD )", f"( {second_1} SCD )")
        text = replace_in_net(text, q_net, f"( {second_1} SCD )", f"( {first_0} SCD )")
        text = replace_in_net(text, head_0, f"( {first_0} SCD )", f"( {first_1} SCD )")
        print(f"make_bad_def: moved {first_1} from chain 1 to chain 0")

    # chains_ends: rename the last flop of chain 7 as a synchroniser's first stage
    names = set()
    for path in glob.glob("rtl/*.v"):
        for found in re.finditer(r"\bwae_sync\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", open(path).read()):
            if not path.endswith("wae_sync.v"):
                names.add(found.group(1))
    if not names:
        fail("no wae_sync instance in rtl/")
    net = re.search(r"- scan_out\[7\] \+ NET (\S+)", text).group(1)
    last = None
    for _ in range(16):
        body = net_record(text, *section(text, "NETS"), net).group(0)
        flop = re.search(r"\( (\S+) Q \)", body)
        if flop:
            last = flop.group(1)
            break
        buffer = re.search(r"\( (\S+) X \)", body)
        if not buffer:
            fail(f"no flop or buffer drives {net}")
        net = net_with(text, f"( {buffer.group(1)} A )")
    if last is None:
        fail("no flop found behind scan_out[7]")
    renamed = f"u_ring.{sorted(names)[0]}.stage1\\[9\\]$_DFF_PP0_"
    text = text.replace(f"- {last} ", f"- {renamed} ").replace(f"( {last} ", f"( {renamed} ")
    print(f"make_bad_def: renamed {last}, the end of chain 7, to {renamed}")

    # chains_spares: stitch a spare flop into chain 2 at its head
    # A layout without spares gets synthetic groups first
    spare = "spare_f001_flop_0"
    if f"- {spare} " not in text:
        cells, gates = spares.groups(4, 2)
        text = spares.add_to_def(text, cells, gates)
        print(f"make_bad_def: added {len(cells)} spare cells")
    head_2, first_2 = scd_head(text, "scan_in[2]")
    text = replace_in_net(text, net_with(text, f"( {spare} SCD )"), f" ( {spare} SCD )", "")
    text = replace_in_net(text, head_2, f"( {first_2} SCD )", f"( {spare} SCD )")
    text = replace_in_net(text, net_with(text, f"( {spare} CLK )"), f" ( {spare} CLK )", "")
    text = replace_in_net(text, net_with(text, f"( {first_2} CLK )"), f"( {first_2} CLK )",
                          f"( {first_2} CLK ) ( {spare} CLK )")
    start, end = section(text, "NETS")
    text = text[:end - len("END NETS\n")] + f"    - {spare}_q ( {spare} Q ) ( {first_2} SCD ) ;\n" \
        + text[end - len("END NETS\n"):]
    print(f"make_bad_def: stitched {spare} into chain 2 ahead of {first_2}")

    # chains_count: drop the prefix of another spare flop, which then reads as a loose flop of the design
    text = text.replace("- spare_f002_flop_1 ", "- f002_flop_1 ").replace("( spare_f002_flop_1 ", "( f002_flop_1 ")
    print("make_bad_def: renamed spare_f002_flop_1 to f002_flop_1")

    # routing_layers: add tracks on TopMetal2
    index = text.rfind("\nTRACKS ")
    index = text.index("\n", index + 1)
    text = text[:index] + f"\nTRACKS X 2000 DO {die[2] // 4000} STEP 4000 LAYER TopMetal2 ;" + text[index:]
    print("make_bad_def: added TopMetal2 tracks")

    with open(bad, "w") as handle:
        handle.write(text)
    print(f"make_bad_def: wrote {bad}")


if __name__ == "__main__":
    main()
