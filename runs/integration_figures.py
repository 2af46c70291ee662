#!/usr/bin/env python3
"""Integration notes' figures"""

import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

OWN_VERDICT = r"^(PASS|FAIL|OPEN) (check-\S+|views-check\S*|sdc-check\S*|fill-timing\S*|metal-density\S*|power-\S+)(.*)$"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


class Figures:
    def __init__(self):
        self.missing = []
        self.count = 0
        self.roots = []

    def short(self, source):
        for root, name in self.roots:
            source = source.replace(root, name)
        return source

    def section(self, title):
        print(f"\n== {title}")

    def put(self, name, value, source):
        self.count += 1
        source = self.short(source)
        value = self.short(str(value))
        print(f"{name:<44} {value:<40} {source}")

    def lack(self, name, source, why="missing"):
        source = self.short(source)
        self.missing.append(f"{name}: {source} {why}")
        print(f"{name:<44} {'(' + why + ')':<40} {source}")


figures = Figures()


def lines_of(path):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def grep(path, pattern, name, every=False):
    """Matches of pattern in path, each with its line number; a missing file or no match is listed"""
    if not path.is_file():
        figures.lack(name, str(path))
        return []
    found = []
    for number, line in enumerate(lines_of(path), 1):
        match = re.search(pattern, line)
        if match:
            found.append((number, match))
            if not every:
                break
    if not found:
        figures.lack(name, f"{path} /{pattern}/", "no match")
    return found


def line_source(path, number):
    return f"{path}:{number}"


# Sign-off report

def report_figures(signoff):
    path = signoff / "report.json"
    if not path.is_file():
        figures.section("sign-off report")
        figures.lack("report.json", str(path))
        return None
    report = json.loads(path.read_text())
    figures.section(f"sign-off report, verdict {report.get('verdict')}")
    figures.put("verdict", report.get("verdict"), f"{path} verdict")
    values = report["figures"]

    def value(key, form="{:.3f}", scale=1.0):
        if key not in values:
            figures.lack(key, f"{path} figures.{key}")
            return None
        figures.put(key, form.format(values[key] * scale), f"{path} figures.{key}")
        return values[key]

    def item(check, name):
        for entry in report["checks"].get(check, {}).get("items", []):
            if entry["name"] == name:
                figures.put(f"{check}/{name}", entry["text"][:90], f"{path} checks.{check} item {name}")
                return entry["text"]
        figures.lack(f"{check}/{name}", f"{path} checks.{check}", "no such item")
        return None

    for key in ("die_width_um", "die_height_um", "core_width_um", "core_height_um"):
        value(key, "{:.2f}")
    value("die_area_um2", "{:,.0f}")
    value("placed_cells", "{:,.0f}")
    value("cell_area_um2", "{:,.0f}")
    value("utilisation_pct", "{:.2f}")
    value("registers", "{:,.0f}")
    value("synth_cells", "{:,.0f}")
    value("logic_cells", "{:,.0f}")

    print("-- power and drop at typical")
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw"):
        value(key, "{:.2f}")
    value("leakage_power_mw", "{:.3f}")
    item("power", "total")
    value("ir_drop_pct", "{:.3f}")
    value("ir_drop_mv", "{:.3f}")
    for net in ("VDD", "VSS"):
        text = item("ir", f"drop/{net}")
        if text:
            match = re.match(r"([0-9.]+) % .*?, ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)", text)
            if match:
                figures.put(f"drop {net}", f"{float(match[1]):.3f}% ({match[2]} mV) at {match[3]} "
                            f"({match[4]}, {match[5]})", f"{path} checks.ir item drop/{net}")
            else:
                figures.lack(f"drop {net}", f"{path} checks.ir item drop/{net}", "unparsed")
    for note in report["checks"].get("ir", {}).get("notes", []):
        figures.put("ir note", note[:90], f"{path} checks.ir notes")

    print("-- slack, sign-off's extraction without fill")
    for mode in ("func", "shift"):
        for corner, full in CORNERS.items():
            setup = values.get(f"setup_slack_{mode}_{full}_ns")
            hold = values.get(f"hold_slack_{mode}_{full}_ns")
            if setup is None or hold is None:
                figures.lack(f"slack {mode} {corner}", f"{path} figures.setup_slack_{mode}_{full}_ns")
                continue
            figures.put(f"slack {mode} {corner}, setup / hold", f"{setup:.3f} / {hold:.3f}",
                        f"{path} figures.setup_slack_{mode}_{full}_ns, hold_slack_{mode}_{full}_ns")

    print("-- clocks at sign-off")
    for clock in ("clk", "ring_clk"):
        for corner, full in CORNERS.items():
            value(f"clock_arrival_{clock}_func_{full}_ns")
            text = item("clocks", f"port_skew/func/{full}/{clock}")
            if text:
                figures.put(f"port registers from the mean, {clock} {corner}", f"{float(text.split()[0]):.3f}",
                            f"{path} checks.clocks item port_skew/func/{full}/{clock}")
    value("clock_slew_ps", "{:.1f}")
    item("clocks", "slew/func/typ_1p20V_25C")
    item("clocks", "tree/func")

    print("-- checks")
    item("frozen", "ports")
    for name in ("pins", "pin_order", "outline"):
        names = [entry["name"] for entry in report["checks"].get("frozen", {}).get("items", [])]
        if name in names:
            item("frozen", name)
        else:
            figures.put(f"frozen/{name}", "(not an item of this run)", f"{path} checks.frozen")
    for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        value(key, "{:,.0f}")
    item("antenna", "nets")
    item("drc", "deck")
    value("drc_violations", "{:.0f}")
    item("lvs", "top/wae")
    for note in report["checks"].get("rtl", {}).get("notes", []):
        if "compare points" in note:
            match = re.search(r"(\d+) of (\d+) compare points rest on (\d+) random cycles", note)
            figures.put("rtl compare points on random cycles",
                        f"{int(match[1]):,} of {int(match[2]):,}, {int(match[3]):,} cycles" if match else note[:60],
                        f"{path} checks.rtl notes")
    for check in ("drc", "lvs"):
        for note in report["checks"].get(check, {}).get("notes", []):
            figures.put(f"{check} note", note[:90], f"{path} checks.{check} notes")
    return report


# Layout stages

def floorplan_figures(build):
    figures.section("floorplan")
    path = build / "floorplan" / "floorplan.rpt"
    for key in ("utilization_pct", "rows", "tile_channel_um", "bank_gap_um", "core_margin_x_um",
                "core_margin_y_um", "keepout_um", "keepout_halo_um", "cell_area_um2"):
        for number, match in grep(path, rf"^{key}\s+(.+)$", key):
            figures.put(key, match[1].strip(), line_source(path, number))
    for number, match in grep(path, r"^macro\s+(\S+) (\S+) ([0-9.]+) ([0-9.]+)", "macro", every=True):
        figures.put(f"macro {match[1]}", f"{match[2]} {float(match[3]):.2f}, {float(match[4]):.2f}",
                    line_source(path, number))


def spare_figures(build):
    figures.section("spare cells")
    path = build / "place" / "spares.rpt"
    for number, match in grep(path, r"^(sg13g2_\S+)\s+(\d+)\s+([0-9.]+)", "spare kinds", every=True):
        figures.put(f"spares {match[1]}", f"{match[2]} cells, {match[3]} um2", line_source(path, number))
    for pattern, name in ((r"^groups (.+)$", "groups"), (r"^(gate group .+)$", "group areas"),
                          (r"^spare area (.+)$", "spare area"), (r"^reach gate kinds\s+(.+)$", "reach, gate kinds"),
                          (r"^reach flop and clock gate\s+(.+)$", "reach, flops")):
        for number, match in grep(path, pattern, name):
            figures.put(name, match[1][:80], line_source(path, number))
    log = build / "place" / "spares.log"
    for number, match in grep(log, r"(\d+) gate groups added where logic was out of reach, (\d+) cells", "out of reach"):
        figures.put("gate groups added, cells left out of reach", f"{match[1]}, {match[2]}", line_source(log, number))
    far = grep(log, r"spares:\s+(\S+) ([0-9.]+) um from a gate group", "cells far from a gate group", every=True)
    if far:
        distances = [float(match[2]) for _, match in far]
        figures.put("cells over 150 um from a gate group", f"{sum(d > 150 for d in distances)}, "
                    f"{min(distances):.1f} to {max(distances):.1f} um",
                    f"{log}:{far[0][0]}-{far[-1][0]}")
    for number, match in grep(log, r"spares: (\d+) ring_clk flop groups at the ring registers' median place (.+)$",
                              "ring flop groups"):
        figures.put("ring flop groups", f"{match[1]} at {match[2]}", line_source(log, number))
    path = build / "place" / "chains.rpt"
    rows = grep(path, r"^(\d)\s+(\S+)\s+(\d+)\s", "scan chains", every=True)
    if rows:
        figures.put("chain lengths", ", ".join(f"{m[1]} {m[2]} {m[3]}" for _, m in rows),
                    f"{path}:{rows[0][0]}-{rows[-1][0]}")
        figures.put("flops on chains", f"{sum(int(m[3]) for _, m in rows):,}", f"{path} (sum)")


def final_figures(build):
    figures.section("final stage, the flow's extraction of the filled layout")
    path = build / "final" / "clocks.rpt"
    for number, match in grep(path, r"^(clk|ring_clk) (slow|fast) (\d+) (\S+) (\S+) (\S+) (\S+)", "clocks.rpt",
                              every=True):
        figures.put(f"{match[1]} {match[2]}: sinks, mean, range, skew",
                    f"{match[3]}, {match[4]}, {match[5]} to {match[6]}, {match[7]}", line_source(path, number))
    for number, match in grep(path, r"^gate enables (\d+) worst_setup_slack_ns (\S+)", "gate enables"):
        figures.put("clock gates, worst enable setup at slow", f"{match[1]}, {match[2]}", line_source(path, number))
    path = build / "final" / "finish.log"
    for number, match in grep(path, r"extracted at (slow|fast): logic latency .*SRAM leads (.+) ns", "SRAM leads",
                              every=True):
        leads = [float(item) for item in match[2].split()]
        figures.put(f"SRAM lead at {match[1]}", f"{min(leads):.3f} to {max(leads):.3f}", line_source(path, number))
    for number, match in grep(path, r"extracted at (slow|fast): setup worst (\S+) ns, TNS \S+ ns, hold worst (\S+) ns",
                              "finish slack", every=True):
        figures.put(f"finish slack at {match[1]}, setup / hold", f"{match[2]} / {match[3]}", line_source(path, number))
    for number, match in grep(path, r"capacitance times (\S+)", "capacitance scaling", every=True):
        figures.put("SPEF capacitance scale", match[1], line_source(path, number))
    path = build / "fill" / "fill.rpt"
    for number, match in grep(path, r"^(Metal\d|TopMetal\d)\s+(\d+)\s+(\d+)\s+(\S+)", "fill.rpt", every=True):
        figures.put(f"fill {match[1]}: shapes, area, share",
                    f"{int(match[2]):,}, {int(match[3]):,} um2, {match[4]}", line_source(path, number))
    path = build / "final" / "power_sources.toml"
    if path.is_file():
        points = {}
        net = None
        for line in lines_of(path):
            found = re.match(r"sources\.(\w+) = \[", line)
            if found:
                net = found[1]
                points[net] = []
            found = re.match(r'\s*\["TopMetal1", ([0-9.]+), ([0-9.]+)\]', line)
            if found and net:
                points[net].append((float(found[1]), float(found[2])))
        for net, where in sorted(points.items()):
            heights = sorted({y for _, y in where})
            figures.put(f"feed points {net}", f"{len(where)} on {len({x for x, _ in where})} straps, "
                        f"y {heights[0]:.2f} to {heights[-1]:.2f} every {heights[1] - heights[0]:.0f} um",
                        f"{path} sources.{net}")
    else:
        figures.lack("feed points", str(path))


# Abstract

def lef_pins(path):
    pins = {}
    pin = None
    layer = None
    for line in lines_of(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"name": words[1], "rects": [], "antenna": {}}
            pins[words[1]] = pin
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0].startswith("ANTENNA") and len(words) >= 2 and re.match(r"[0-9.]+$", words[1]):
            pin["antenna"].setdefault(words[0], []).append(float(words[1]))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pin["rects"].append((layer, *map(float, words[1:5])))
    return pins


def def_pins(path):
    pins = {}
    pin = None
    unit = 1000.0
    with open(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    unit = float(line.split()[3])
                inside = line.startswith("PINS ")
                continue
            if line.startswith("END PINS"):
                break
            found = re.match(r"\s*- (\S+) .*DIRECTION (\w+) \+ USE (\w+)", line)
            if found:
                pin = {"name": found[1], "direction": found[2], "use": found[3], "offsets": [], "rects": []}
                pins[found[1]] = pin
            found = re.search(r"LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if found and pin:
                pin["offsets"].append((found[1], *(int(value) / unit for value in found.groups()[1:])))
            found = re.search(r"(?:FIXED|PLACED) \( (\S+) (\S+) \) (\w+)", line)
            if found and pin:
                x, y = int(found[1]) / unit, int(found[2]) / unit
                if found[3] != "N":
                    raise SystemExit(f"integration figures: pin {pin['name']} is placed {found[3]}, not N")
                pin["rects"] = [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pin["offsets"]]
    return pins


def pin_figures(build, width):
    figures.section("pins in the filled DEF")
    path = build / "fill" / "wae.def"
    if not path.is_file():
        figures.lack("pins", str(path))
        return
    for number, match in grep(path, r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", "die area in the DEF"):
        width = int(match[1]) / 1000.0
        figures.put("die in the DEF", f"{width:.2f} x {int(match[2]) / 1000.0:.2f}", line_source(path, number))
    pins = def_pins(path)
    spares = {}
    diodes = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*- spare_([gfr])\d+_\S+ (\S+)", line)
            if found:
                spares.setdefault(found[1], {}).setdefault(found[2], 0)
                spares[found[1]][found[2]] += 1
                continue
            found = re.match(r"\s*- (\S+) sg13g2_antennanp .*\( (\d+) (\d+) \)", line)
            if found:
                diodes.append(f"{found[1]} at {int(found[2]) / 1000:.2f}, {int(found[3]) / 1000:.2f}")
    for group, kinds in sorted(spares.items()):
        figures.put(f"spare_{group}* cells", f"{sum(kinds.values())}: " + ", ".join(
            f"{count} {kind.removeprefix('sg13g2_')}" for kind, count in sorted(kinds.items()))[:100],
            f"{path} COMPONENTS spare_{group}*")
    figures.put("diodes of the design", f"{len(diodes)}" + (": " + ", ".join(diodes[:4]) if diodes else ""),
                f"{path} COMPONENTS sg13g2_antennanp")
    signals = {name: pin for name, pin in pins.items() if pin.get("use") == "SIGNAL"}
    figures.put("pins: signal, all", f"{len(signals)}, {len(pins)}", f"{path} PINS")

    # pin centres along each edge
    edges = {}
    for name, pin in signals.items():
        layer, x0, y0, x1, y1 = pin["rects"][0]
        if x0 <= 0.0:
            edge, where = "west", (y0 + y1) / 2
        elif x1 >= width:
            edge, where = "east", (y0 + y1) / 2
        elif y0 <= 0.0:
            edge, where = "south", (x0 + x1) / 2
        else:
            edge, where = "north", (x0 + x1) / 2
        bus = re.sub(r"\[\d+\]$", "", name)
        edges.setdefault(edge, {}).setdefault((bus, layer, pin["direction"]), []).append((where, name, x1 - x0, y1 - y0))
    for edge, groups in sorted(edges.items()):
        for (bus, layer, direction), places in sorted(groups.items(), key=lambda item: min(item[1])[0]):
            places.sort()
            if len(places) > 8 or not bus.startswith("scan_"):
                shape = f"{places[0][2]:.2f} x {places[0][3]:.2f}"
                spread = f"{places[0][0]:.2f}" if len(places) == 1 else f"{places[0][0]:.2f} to {places[-1][0]:.2f}"
                figures.put(f"{edge} {bus} ({len(places)})", f"{direction.lower()} {layer} {spread} ({shape})",
                            f"{path} PINS {bus}")
            else:
                for where, name, _, _ in places:
                    figures.put(f"{edge} {name}", f"{direction.lower()} {layer} {where:.2f}", f"{path} PINS {name}")
    south = sorted(where for (bus, _, _), places in edges.get("south", {}).items() for where, *_ in places)
    ring = [where for where in south if where < width / 2]
    gap = [where for where in south if where >= width / 2]
    for name, side in (("west", "west"), ("east", "east")):
        places = sorted(where for group in edges.get(side, {}).values() for where, *_ in group)
        if places:
            figures.put(f"{name} edge centre", f"{(places[0] + places[-1]) / 2:.2f}", f"{path} (pins' span)")
    if ring:
        figures.put("south ring pins, span and centre", f"{ring[0]:.2f} to {ring[-1]:.2f}, {(ring[0] + ring[-1]) / 2:.2f}",
                    f"{path} (pins' span)")
    if gap:
        figures.put("south gap pins, span", f"{gap[0]:.2f} to {gap[-1]:.2f}", f"{path} (pins' span)")



def abstract_figures(build):
    figures.section("abstract")
    path = build / "views" / "wae.lef"
    if not path.is_file():
        figures.lack("abstract", str(path))
        return
    for number, match in grep(path, r"SIZE ([0-9.]+) BY ([0-9.]+)", "abstract size"):
        figures.put("abstract size", f"{match[1]} x {match[2]}", line_source(path, number))
    pins = lef_pins(path)
    signals = {name: pin for name, pin in pins.items() if pin.get("use") == "SIGNAL"}
    figures.put("abstract pins: signal, all", f"{len(signals)}, {len(pins)}", f"{path} PIN")

    # supply straps
    for net in ("VDD", "VSS"):
        straps = sorted(rect for rect in pins.get(net, {"rects": []})["rects"] if rect[0] == "TopMetal1")
        if not straps:
            figures.lack(f"straps {net}", f"{path} PIN {net}")
            continue
        pitches = sorted({round(b[1] - a[1], 2) for a, b in zip(straps, straps[1:])})
        extents = {}
        for rect in straps:
            extents.setdefault((rect[2], rect[4]), []).append(rect[1])
        spans = "; ".join(f"{len(xs)} from y {low:.2f} to {high:.2f} (x {min(xs):.2f} to {max(xs):.2f})"
                          for (low, high), xs in sorted(extents.items()))
        figures.put(f"TopMetal1 straps {net}", f"{len(straps)}, {straps[0][3] - straps[0][1]:.2f} wide, "
                    f"pitch {'/'.join(map(str, pitches))}, x {straps[0][1]:.2f} to {straps[-1][3]:.2f}",
                    f"{path} PIN {net}")
        figures.put(f"  extents {net}", spans[:120], f"{path} PIN {net}")

    # antenna data of the inputs
    inputs = {}
    for name, pin in signals.items():
        antenna = pin["antenna"]
        if pin["direction"] == "OUTPUT":
            inputs.setdefault(("output", max(antenna.get("ANTENNADIFFAREA", [0.0]))), []).append((name, 0.0, 0.0))
            continue
        gate = max(antenna.get("ANTENNAGATEAREA", [0.0]))
        ratio = max(antenna.get("ANTENNAMAXAREACAR", [0.0]))
        diode = max(antenna.get("ANTENNADIFFAREA", [0.0]))
        inputs.setdefault((f"gate {gate:.3f}", diode), []).append((name, ratio, gate))
    for (kind, diode), members in sorted(inputs.items()):
        ratios = [ratio for _, ratio, _ in members]
        buses = sorted({re.sub(r"\[.*", "", name) for name, *_ in members})
        names = ", ".join(sorted(name for name, *_ in members)) if len(members) <= 6 else \
            f"{len(members)} pins, {', '.join(buses)}"
        if kind == "output":
            figures.put(f"outputs, driver diffusion {diode:.3f}", f"{len(members)} pins", f"{path} ANTENNADIFFAREA")
            continue
        gate = members[0][2]
        room = [(200.0 - ratio) * gate for ratio in ratios]
        worst = max(members, key=lambda member: member[1])[0]
        figures.put(f"inputs, {kind}, diode {diode:.2f}",
                    f"{len(members)}, largest ratio {max(ratios):.1f} ({worst}), room {min(room):.1f} to "
                    f"{max(room):.1f} um2",
                    f"{path} ANTENNAGATEAREA, ANTENNAMAXAREACAR")
        figures.put("  pins", names[:90], "")


# Routed DEF supply grid and keep-out

def grid_figures(build):
    figures.section("supply grid in the filled DEF")
    path = build / "fill" / "wae.def"
    if not path.is_file():
        figures.lack("supply grid", str(path))
        return
    print(f"reading the special nets of {path}", file=sys.stderr, flush=True)
    wires = []
    net = None
    inside = False
    unit = 1000.0
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    unit = float(line.split()[3])
                elif line.startswith("SPECIALNETS"):
                    inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found[1]
            found = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if found:
                x0, y0 = int(found[3]), int(found[4])
                x1 = x0 if found[5] == "*" else int(found[5])
                y1 = y0 if found[6] == "*" else int(found[6])
                wires.append((net, found[1], int(found[2]) / unit, x0 / unit, y0 / unit, x1 / unit, y1 / unit))
    widths = {}
    for net, layer, width, *_ in wires:
        widths[(layer, width)] = widths.get((layer, width), 0) + 1
    for (layer, width), count in sorted(widths.items()):
        figures.put(f"special wires {layer} {width:.2f} um", f"{count}", f"{path} SPECIALNETS")
    for net in ("VDD", "VSS"):
        top = [wire for wire in wires if wire[0] == net and wire[1] == "TopMetal1" and wire[3] == wire[5]]
        if top:
            figures.put(f"TopMetal1 strap wires {net}", f"{len(top)}, y {min(min(w[4], w[6]) for w in top):.2f} to "
                        f"{max(max(w[4], w[6]) for w in top):.2f} (centre lines)", f"{path} SPECIALNETS {net}")
    for net in ("VDD", "VSS"):
        for name, low, high in (("Metal5 straps", 0.9, 1.1), ("Metal5 straps over the SRAMs", 3.0, 5.0)):
            heights = sorted({round(w[4], 2) for w in wires if w[0] == net and w[1] == "Metal5" and low < w[2] < high
                              and w[4] == w[6] and w[3] != w[5]})
            if len(heights) < 2:
                figures.lack(f"{name} {net}", f"{path} SPECIALNETS {net}", "too few")
                continue
            pitches = [round(b - a, 2) for a, b in zip(heights, heights[1:])]
            common = max(set(pitches), key=pitches.count)
            figures.put(f"{name} {net}", f"{len(heights)} heights, pitch {common} ({pitches.count(common)} times)",
                        f"{path} SPECIALNETS {net}")
    rails = {w[2] for w in wires if w[1] == "Metal1"}
    figures.put("Metal1 rails", ", ".join(f"{width:.2f}" for width in sorted(rails)), f"{path} SPECIALNETS")

    # supply wires over the keep-out
    report = build / "floorplan" / "floorplan.rpt"
    found = grep(report, r"^keepout_um\s+(\S+) (\S+) (\S+) (\S+)", "keep-out")
    if not found:
        return
    x0, y0, x1, y1 = map(float, found[0][1].groups())
    for net in ("VDD", "VSS"):
        metal5 = sorted({round(w[4], 2) for w in wires if w[0] == net and w[1] == "Metal5" and w[4] == w[6]
                         and y0 <= w[4] <= y1 and min(w[3], w[5]) <= x1 and max(w[3], w[5]) >= x0 and w[3] != w[5]})
        top = sorted({round(w[3] - w[2] / 2, 2) for w in wires if w[0] == net and w[1] == "TopMetal1"
                      and w[3] == w[5] and x0 <= w[3] <= x1})
        figures.put(f"keep-out {net}: Metal5 strap centres y", ", ".join(map(str, metal5)), f"{path} SPECIALNETS {net}")
        figures.put(f"keep-out {net}: TopMetal1 strap left edges x", ", ".join(map(str, top)), f"{path} SPECIALNETS {net}")


# Views and their check

def views_figures(build, log):
    figures.section("views")
    path = build / "views" / "wae_reference.tsv"
    rows = grep(path, r"^func\t(\w+)\t(\w+)\t(\S+)\t(\S+)\t(\S+)", "reference registers", every=True)
    for number, match in rows:
        figures.put(f"reference {match[1]} {match[2]}", f"{match[3]} {float(match[4]):.3f} {float(match[5]):.3f}",
                    line_source(path, number))
    for name in ("wae.v", "wae_pg.v"):
        path = build / "views" / name
        if path.is_file():
            count = sum(1 for line in lines_of(path) if re.match(r"\s*sg13g2_\S+ spare_", line))
            figures.put(f"spare instances in {name}", f"{count:,}", str(path))
        else:
            figures.lack(f"spare instances in {name}", str(path))
    path = build / "views" / "views.log"
    for number, match in grep(path, r"abstract open over the keep-out, (.+) um, on (.+)$", "keep-out in the abstract"):
        figures.put("keep-out open in the abstract", f"{match[1]} on {match[2]}", line_source(path, number))
    path = build / "checks" / "views" / "check.log"
    for number, match in grep(path, r"(func|shift) at (\w+): (\d+) port slacks compared, largest difference (\S+) ps "
                              r"\(([^)]+)\)", "views-check differences", every=True):
        figures.put(f"models against flat, {match[1]} {match[2]}", f"{match[4]} ps ({match[5]}), {match[3]} slacks",
                    line_source(path, number))
    for number, match in grep(path, r"func at (\w+): (clk|ring_clk) reaches the model's pin at (\S+) ns late, (\S+) early",
                              "clock at the model's pin", every=True):
        figures.put(f"driver at the model's {match[2]} pin, {match[1]}", f"{match[3]} late, {match[4]} early",
                    line_source(path, number))
    for number, match in grep(path, r"^views-check: (abstract and models agree.*)$", "views-check verdict"):
        figures.put("views-check", match[1], line_source(path, number))


def own_check_figures(build, log):
    figures.section("own checks")
    path = build / "antenna" / "strict.lyrdb"
    if path.is_file():
        root = ElementTree.parse(path).getroot()
        rules = [name for name in (c.findtext("name") for c in root.iter("category")) if name and name.startswith("Ant.")]
        items = root.find("items")
        markers = 0 if items is None else sum(1 for _ in items.iter("item"))
        if not rules or items is None:
            figures.lack("strict antenna deck", str(path), "unparsed")
        else:
            figures.put("strict antenna deck: markers, rules", f"{markers}, {len(rules)}", f"{path} items, categories")
    else:
        figures.lack("strict antenna deck", str(path))
    path = build / "checks" / "fill-timing" / "check.log"
    for number, match in grep(path, r"(\d+) of (\d+) nets raised, ([0-9.]+) pF over ([0-9.]+) pF", "fill capacitance"):
        figures.put("fill grounded: pF added over the nets' pF", f"{match[3]} over {match[4]}", line_source(path, number))
    for mode in ("func", "shift"):
        for corner in CORNERS:
            path = build / "checks" / "fill-timing" / f"{mode}_{corner}.txt"
            if not path.is_file():
                figures.lack(f"fill-timing {mode} {corner}", str(path))
                continue
            setup = grep(path, r"^setup (\S+)", f"fill-timing {mode} {corner}")
            hold = grep(path, r"^hold (\S+)", f"fill-timing {mode} {corner}")
            if setup and hold:
                figures.put(f"fill grounded {mode} {corner}, setup / hold",
                            f"{float(setup[0][1][1]):.3f} / {float(hold[0][1][1]):.3f}", str(path))
    path = build / "checks" / "power-split" / "workload" / "class_unit_workload.tsv"
    rows = grep(path, r"^(spare\S*|clock head|total)\t(.+)$", "power split", every=True)
    for number, match in rows:
        figures.put(f"power split {match[1]}", match[2].replace("\t", " "), line_source(path, number))
    if log is None:
        figures.put("whole run's output", "(not given)", "--log")
        return
    if not log.is_file():
        figures.lack("whole run's output", str(log))
        return
    text = lines_of(log)

    # the own checks' verdict lines, each closing its check's output
    verdicts = [(number, re.match(OWN_VERDICT, line)) for number, line in enumerate(text, 1)]
    verdicts = [(number, match) for number, match in verdicts if match]
    segments = {}
    previous = 0
    for number, match in verdicts:
        figures.put(f"own check {match[2]}", match[1] + match[3], line_source(log, number))
        segments[match[2]] = (previous, number)
        previous = number
    if not verdicts:
        figures.lack("own checks", f"{log} /{OWN_VERDICT}/", "no match")

    def within(check, pattern, name, every=False):
        if check not in segments:
            figures.lack(name, f"{log}, output of {check}", "not in the output")
            return []
        first, end = segments[check]
        found = [(number, re.search(pattern, text[number - 1])) for number in range(first + 1, end + 1)]
        found = [(number, match) for number, match in found if match]
        if not found:
            figures.lack(name, f"{log}:{first + 1}-{end} /{pattern}/", "no match")
        return found if every else found[:1]

    for number, match in enumerate(text, 1):
        found = re.match(r"^own checks: (\d+) failed", match)
        if found:
            figures.put("own checks failed", found[1], line_source(log, number))
        found = re.match(r"^SIGNOFF (\S+) wae: (.+)$", match)
        if found:
            figures.put("sign-off line", f"{found[1]}: {found[2]}"[:80], line_source(log, number))
    for number, match in within("check-current", r"^(PASS|FAIL) (Metal\d|Via\d|TopVia1|TopMetal1): worst ([0-9.]+) "
                                r"of the limit", "current density", every=True):
        figures.put(f"current density {match[2]}", f"{match[1]} {match[3]} of the limit", line_source(log, number))
    for number, match in within("check-scan", r"^PASS flops: (.+)$", "scan flops"):
        figures.put("scan check flops", match[1][:100], line_source(log, number))
    for number, match in within("check-floorplan", r"^(PASS|FAIL) (chains_count|chains_spares|utilization|fill): (.+)$",
                                "floorplan check", every=True):
        figures.put(f"floorplan check {match[2]}", f"{match[1]} {match[3]}"[:100], line_source(log, number))

    # plain constraints read back
    for number, match in within("sdc-check", r"sdc-check: (\w+)/(\w+): (clk|ring_clk) counts from (\S+), late (\S+) ns, "
                                r"early (\S+) ns, mean (\S+) ns at sign-off too", "sdc-check references", every=True):
        figures.put(f"sdc-check {match[1]} {match[2]} {match[3]}", f"{match[4]} {match[5]} {match[6]}, mean {match[7]}",
                    line_source(log, number))
    for number, match in within("sdc-check", r"sdc-check: (\w+)/(\w+): (\d+) endpoint slacks compared, largest "
                                r"difference (\S+) ps", "sdc-check endpoints", every=True):
        figures.put(f"sdc-check {match[1]} {match[2]} endpoints", f"{match[3]}, largest difference {match[4]} ps",
                    line_source(log, number))

    # metal density tables
    for title in ("Before fill", "Judged"):
        for start, _ in within("metal-density", rf"^{title}:", f"metal density, {title.lower()}"):
            for number in range(start + 2, min(start + 9, len(text) + 1)):
                words = text[number - 1].split()
                if len(words) == 8 and words[0].startswith(("Metal", "TopMetal")):
                    figures.put(f"density {title.lower()} {words[0]}: whole, window min",
                                f"{words[3]}, {words[4]}", line_source(log, number))
    for number, match in within("metal-density", r"^(PASS|FAIL|CHIP) (\S+): (.+)$", "density rules", every=True):
        figures.put(f"density rule {match[2]}", f"{match[1]} {match[3]}"[:100], line_source(log, number))
    for number, match in within("metal-density", r"metal density: windows of (\S+) um wholly inside .* stepped by "
                                r"(\S+) um", "windows"):
        figures.put("density windows, step", f"{match[1]} um, {match[2]} um", line_source(log, number))
    for number, match in within("metal-density", r"measured, (\d+) windows", "window count"):
        figures.put("density windows", match[1], line_source(log, number))


def deck_file(folder, suffix):
    """The deck's log or marker database, from sign-off's folder or a run of the kit's run_drc.py"""
    path = folder / "drc" / f"density{suffix}"
    if path.is_file():
        return path
    found = sorted(folder.glob(f"*_density{suffix}"))
    return found[0] if len(found) == 1 else path


def density_deck_figures(folder):
    figures.section("kit's density deck")
    path = deck_file(folder, ".log")
    for number, match in grep(path, r"Total Area\s+=\s*([0-9.]+)", "density deck area"):
        figures.put("deck area", f"{float(match[1]):,.0f} um2", line_source(path, number))
    for number, match in grep(path, r"(\w+)\s+Density % =\s*([0-9.]+)%\s*(?:\[(.+)\])?", "density deck", every=True):
        figures.put(f"deck {match[1]}", f"{match[2]}% [{match[3] or 'no limit'}]", line_source(path, number))
    rules = grep(path, r"Executing rule (\S+)", "density deck rules", every=True)
    if rules:
        figures.put("deck rules run", f"{len(rules)}: " + " ".join(match[1] for _, match in rules)[:100],
                    f"{path}:{rules[0][0]}-{rules[-1][0]}")
    path = deck_file(folder, ".lyrdb")
    if path.is_file():
        root = ElementTree.parse(path).getroot()
        items = root.find("items")
        found = {}
        for item in [] if items is None else items.iter("item"):
            category = (item.findtext("category") or "?").strip("'")
            found[category] = found.get(category, 0) + 1
        figures.put("deck markers", ", ".join(f"{k} {v}" for k, v in sorted(found.items())) or "none",
                    f"{path} items")
    else:
        figures.lack("deck markers", str(path))


def reach_figures(path):
    figures.section("spare reach on the routed layout")
    for number, match in grep(path, r"spare_reach: (gate|flop) groups (\d+): largest ([0-9.]+) um, 99th percentile "
                              r"([0-9.]+) um, median ([0-9.]+) um; (\d+) cells beyond", "spare reach", every=True):
        figures.put(f"routed reach, {match[1]} groups: median, 99th, largest",
                    f"{match[5]}, {match[4]}, {match[3]} um; {match[6]} cells beyond 150 um", line_source(path, number))


def idle_figures(folder):
    figures.section("idle power")
    for start in ("zero", "random"):
        path = folder / f"idle_{start}.log"
        for number, match in grep(path, r"idle_\w+ total ([0-9.]+) mW", f"idle {start}"):
            figures.put(f"idle power, {start} start", f"{float(match[1]):.2f} mW", line_source(path, number))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="build folder of the release")
    parser.add_argument("--signoff", type=Path, help="its whole sign-off's folder (default BUILD/signoff/wae)")
    parser.add_argument("--log", type=Path, help="the whole run's output, for the own checks that print alone")
    parser.add_argument("--density", type=Path, help="folder of the kit's density deck, its sign-off or run_drc.py")
    parser.add_argument("--power-record", type=Path, help="power record folder, for idle power")
    parser.add_argument("--reach", type=Path, help="output of make spare-reach on the routed layout")
    args = parser.parse_args()
    signoff = args.signoff or args.build / "signoff" / "wae"
    figures.roots = [(str(signoff), "build/signoff/wae"), (str(args.build) + "/", "build/")]
    if args.log:
        figures.roots.insert(0, (str(args.log), "run.log"))
    if args.reach:
        figures.roots.insert(0, (str(args.reach), "spare-reach.log"))
    print("# Integration notes' figures, written by runs/integration_figures.py from a build folder (build/), "
          "its sign-off (build/signoff/wae/) and the whole run's output (run.log)")
    if args.density or args.reach:
        print("# with " + " and ".join(text for text, given in (
            ("the kit's density deck (--density)", args.density),
            ("the output of make spare-reach (spare-reach.log)", args.reach)) if given))
    print(f"# figure, value, source (file:line or JSON key)")

    report = report_figures(signoff)
    width, height = 0.0, 0.0
    if report:
        width = report["figures"].get("die_width_um", 0.0)
        height = report["figures"].get("die_height_um", 0.0)
    floorplan_figures(args.build)
    spare_figures(args.build)
    final_figures(args.build)
    pin_figures(args.build, width)
    abstract_figures(args.build)
    grid_figures(args.build)
    views_figures(args.build, args.log)
    own_check_figures(args.build, args.log)
    if args.density:
        density_deck_figures(args.density)
    if args.power_record:
        idle_figures(args.power_record)
    if args.reach:
        reach_figures(args.reach)

    print(f"\nintegration figures: {figures.count} read, {len(figures.missing)} missing")
    for entry in figures.missing:
        print(f"MISSING {entry}")
    return 1 if figures.missing else 0


if __name__ == "__main__":
    sys.exit(main())
