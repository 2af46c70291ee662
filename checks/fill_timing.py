#!/usr/bin/env python3
"""Timing of the filled block with its fill counted as grounded metal"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
LEFS = [os.path.join(PLATFORM, "lef", name + ".lef") for name in
        ("sg13g2_tech", "sg13g2_stdcell", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")]
RULES = os.path.join(PLATFORM, "rcx_patterns.rules")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")

# Corners as sign-off times them: Liberty of cells and SRAMs, and the scale on the one extraction's capacitance
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", 1.12),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", 1.0),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", 0.88),
}
MODES = {"func": ["constraints/func.sdc"], "shift": ["constraints/shift.sdc"]}

results = []


def progress(text):
    print(f"fill timing: {text}", flush=True)


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def fail(text):
    print(f"FAIL inputs: {text}", flush=True)
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env).returncode


def net_totals(path):
    # Total capacitance of each net in farads, by its name
    names = {}
    totals = {}
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                totals[names.get(key, key)] = float(total) * unit
            elif line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
            elif line.startswith("*") and not totals and re.match(r"^\*\d+ \S+$", line):
                key, name = line.split()
                names[key] = name
    if unit is None or not totals:
        fail(f"no capacitance unit or no net in {path}")
    return totals


def raise_nets(spef_in, spef_out, extra):
    # Raise each net's ground capacitance by its extra farads, spread over its nodes as the extraction spread it
    names = {}
    unit = None
    with open(spef_in) as source, open(spef_out, "w") as out:
        line = source.readline()
        while line:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
            elif re.match(r"^\*\d+ \S+$", line) and unit is not None and not line.startswith("*D_NET"):
                key, name = line.split()
                names[key] = name
            if not line.startswith("*D_NET"):
                out.write(line)
                line = source.readline()
                continue
            _, key, total = line.split()
            block = []
            line = source.readline()
            while line and not line.startswith("*END"):
                block.append(line)
                line = source.readline()
            block.append(line)
            line = source.readline()
            added = extra.get(names.get(key, key), 0.0) / unit
            if added > 0.0:
                section = None
                grounded = []
                for index, text in enumerate(block):
                    if text.startswith("*"):
                        section = text.split()[0]
                    elif section == "*CAP" and len(text.split()) == 3 and float(text.split()[2]) > 0.0:
                        grounded.append(index)
                base = sum(float(block[index].split()[2]) for index in grounded)
                if base > 0.0:
                    for index in grounded:
                        number, node, value = block[index].split()
                        block[index] = f"{number} {node} {float(value) * (1.0 + added / base):.6g}\n"
                else:
                    node = next(text.split()[1] for text in block if text.startswith(("*I ", "*P ")))
                    at = next(index for index, text in enumerate(block) if text.startswith("*CAP"))
                    block.insert(at + 1, f"{len(block) + 1} {node} {added:.6g}\n")
            out.write(f"*D_NET {key} {float(total) + added:.6g}\n")
            out.writelines(block)


def scaled_copy(spef, copy, scale):
    # Copy the SPEF with its capacitance unit scaled, as sign-off gives each corner
    with open(spef) as source, open(copy, "w") as out:
        for line in source:
            if line.startswith("*C_UNIT"):
                words = line.split()
                out.write(f"*C_UNIT {float(words[1]) * scale:g} {words[2]}\n")
                break
            out.write(line)
        out.writelines(source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the filled DEF")
    parser.add_argument("--spef", required=True, help="the flow's extraction of that DEF, which reads no fill")
    parser.add_argument("--work", required=True)
    parser.add_argument("--grounded", help="an extraction with the fill grounded to take instead of making one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sdc-dir", default="constraints", help="folder of the modes' constraints")
    args = parser.parse_args()

    start = time.time()
    for path in [args.def_path, args.spef, RULES] + LEFS + ([args.grounded] if args.grounded else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty input {path}")
    os.makedirs(args.work, exist_ok=True)
    database = os.path.join(args.work, "wae.odb")

    # Extract the layout again with every fill shape grounded, unless an extraction is given
    grounded = args.grounded or os.path.join(args.work, "grounded.spef")
    env = dict(os.environ, FILL_LEFS=" ".join(LEFS), FILL_DEF=args.def_path, FILL_DB=database, FILL_RULES=RULES,
               FILL_SPEF="" if args.grounded else grounded)
    log = os.path.join(args.work, "grounded.log")
    if args.grounded:
        progress(f"loading {args.def_path}; the fill's capacitance comes from {args.grounded}")
    else:
        progress(f"extracting {args.def_path} with its fill grounded, log in {log}")
    if run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "fill_ground.tcl")],
           log, env) or not os.path.isfile(database) or not os.path.isfile(grounded):
        fail(f"the layout was not loaded or extracted; see {log}")
    if not args.grounded:
        shapes = re.search(r"fill timing: (\d+) fill shapes grounded", open(log).read())
        progress(f"{shapes.group(1)} fill shapes grounded, {time.time() - start:.0f} s")

    # Take each net's rise over the flow's extraction as its bound
    plain = net_totals(args.spef)
    filled = net_totals(grounded)
    missing = set(plain) - set(filled)
    if missing:
        fail(f"{len(missing)} nets of {args.spef} are not in {grounded}, as {sorted(missing)[:3]}")
    extra = {name: max(0.0, filled[name] - plain[name]) for name in plain}
    raised = sorted(((value, name) for name, value in extra.items() if value > 0.0), reverse=True)
    if not raised:
        fail(f"{grounded} raises no net over {args.spef}")
    total = sum(plain.values())
    progress(f"{len(raised)} of {len(plain)} nets raised, {1e12 * sum(extra.values()):.2f} pF over "
             f"{1e12 * total:.2f} pF ({100 * sum(extra.values()) / total:.1f}%); most "
             + ", ".join(f"{name.replace(chr(92), '')} {1e15 * value:.1f} fF" for value, name in raised[:3]))
    bounded = os.path.join(args.work, "bounded.spef")
    raise_nets(args.spef, bounded, extra)
    for corner, (_, _, scale) in CORNERS.items():
        scaled_copy(bounded, os.path.join(args.work, f"bounded_{corner}.spef"), scale)

    # Time both modes at each corner on the raised parasitics
    def session(job):
        mode, corner = job
        cells, srams, _ = CORNERS[corner]
        libs = [os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{cells}.lib")] + \
            [os.path.join(KIT, "libs.ref", "sg13g2_sram", "lib", f"{name}_{srams}.lib") for name in SRAMS]
        result = os.path.join(args.work, f"{mode}_{corner}.txt")
        if os.path.exists(result):
            os.remove(result)
        env = dict(os.environ, FILL_LIBS=" ".join(libs), FILL_DB=database, FILL_SDC=" ".join(os.path.join(args.sdc_dir, os.path.basename(sdc)) for sdc in MODES[mode]),
                   FILL_SPEF=os.path.join(args.work, f"bounded_{corner}.spef"), FILL_RESULT=result)
        log = os.path.join(args.work, f"{mode}_{corner}.log")
        status = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                      os.path.join(HERE, "fill_timing.tcl")], log, env)
        return job, status, result, log

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    progress(f"timing {len(jobs)} sessions, {args.threads} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        done = list(pool.map(session, jobs))

    # Judge each mode and corner
    for (mode, corner), status, result, log in done:
        found = {}
        if status == 0 and os.path.isfile(result):
            for line in open(result):
                words = line.split()
                if len(words) == 2:
                    found[words[0]] = float(words[1])
        for check in ("setup", "hold"):
            if check not in found:
                report(f"{check}/{mode}/{corner}", False, f"no {check} slack; see {log}")
            else:
                report(f"{check}/{mode}/{corner}", found[check] >= 0.0,
                       f"worst slack {found[check]:.3f} ns with the fill grounded")
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed, {time.time() - start:.0f} s")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
