# Plain constraints read back against sign-off
import argparse
import hashlib
import json
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Sign-off's corner folder, cell Liberty and SRAM Liberty of each view corner
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = ("func", "shift")
SRAM_MASTERS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")
REFERENCE_HEADER = ["mode", "corner", "clock", "reference_pin", "late_ns", "early_ns"]
# A hand-off file holds SDC commands and comments, and no Tcl of its own
NOT_PLAIN = ("source", "set", "if", "proc", "foreach", "expr", "at_mean_arrival", "mean_clock_arrival")
HERE = Path(__file__).resolve().parent

failures = []


def fail(item, message):
    failures.append(item)
    print(f"FAIL {item}: {message}", flush=True)


def same_layout(signoff, routed_def):
    report = Path(signoff) / "report.json"
    if not report.is_file():
        raise SystemExit(f"sdc-check: no {report}")
    inputs = json.loads(report.read_text()).get("inputs", {})
    digest = hashlib.sha256(Path(routed_def).read_bytes()).hexdigest()
    if inputs.get(routed_def) != digest:
        fail("signoff/layout", f"{report} is not of {routed_def} as it is now (sha256 {digest[:12]})")
        return False
    print(f"sdc-check: {report} is of {routed_def} as it is now")
    return True


def read_references(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != REFERENCE_HEADER:
        raise SystemExit(f"sdc-check: {path} does not begin with the header {' '.join(REFERENCE_HEADER)}")
    found = defaultdict(dict)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(REFERENCE_HEADER):
            raise SystemExit(f"sdc-check: {path}:{number} has {len(fields)} fields")
        mode, corner, clock, pin, late, early = fields
        found[(mode, corner)][clock] = (pin, float(late), float(early))
    return found


def check_plain(sdc, mode, corner):
    item = f"plain/{mode}/{corner}"
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in NOT_PLAIN or "{*}" in line or line.rstrip().endswith("\\"):
            fail(item, f"{sdc}:{number} is not plain SDC: {line.strip()}")
            return


def header_references(sdc):
    found = {}
    for line in Path(sdc).read_text().splitlines():
        if not line.strip():
            continue
        if not line.startswith("#"):
            break
        words = line[1:].split()
        if len(words) == 8 and words[2] == "late" and words[5] == "early":
            found[words[0]] = (words[1], float(words[3]), float(words[6]))
    return found


# Endpoint slacks and worst slacks of a timing session, sign-off's or the read-back's
def read_slacks(path):
    text = Path(path).read_text().splitlines()
    if not text or text[-1] != "end":
        raise SystemExit(f"sdc-check: {path} is cut off")
    slacks = {}
    worst = {}
    references = {}
    for line in text:
        fields = line.split("\t")
        if fields[0] == "slack":
            side, role, slack, pin = fields[1], fields[2].replace(" ", "_"), float(fields[4]), fields[5]
            key = (side, role, pin)
            slacks[key] = min(slack, slacks.get(key, slack))
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "reference":
            references[fields[1]] = (fields[2], float(fields[3]))
    if not slacks or set(worst) != {"max", "min"}:
        raise SystemExit(f"sdc-check: {path} holds no endpoint slacks or worst slacks")
    return slacks, worst, references


def constraint_lines(path):
    return {line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")}


def worst_by_role(slacks):
    found = {}
    for (_side, role, _pin), slack in slacks.items():
        found[role] = min(slack, found.get(role, slack))
    return found


def read_back(args, work, mode, corner):
    corner_dir, cell_suffix, sram_suffix = CORNERS[corner]
    views = Path(args.views)
    sdc = views / f"wae_{mode}_{corner}.sdc"
    spef = views / ("wae.spef" if corner == "typ" else f"wae_{corner}.spef")
    for needed in (sdc, spef, views / "wae.v"):
        if not needed.is_file():
            raise SystemExit(f"sdc-check: no {needed}; run make views")
    dump = work / f"timing_{mode}_{corner}.tsv"
    effective = work / f"effective_{mode}_{corner}.sdc"
    log = work / f"timing_{mode}_{corner}.log"
    env = {"TOP": args.top, "NETLIST": str(views / "wae.v"), "SPEF": str(spef), "SDC": str(sdc),
           "CELL_LIB": str(Path(args.cell_lib_dir) / f"sg13g2_stdcell_{cell_suffix}.lib"),
           "SRAM_LIBS": " ".join(str(Path(args.sram_lib_dir) / f"{master}_{sram_suffix}.lib") for master in SRAM_MASTERS),
           "TIMING_DUMP": str(dump), "EFFECTIVE_SDC": str(effective)}
    print(f"sdc-check: {mode} {corner}: timing {sdc.name} with {spef.name}, log in {log}", flush=True)
    with open(log, "w") as out:
        status = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
                                 str(HERE / "sdc_readback.tcl")], stdout=out, stderr=subprocess.STDOUT,
                                env={**os.environ, **env}).returncode
    if status != 0:
        print(log.read_text()[-2000:])
        raise SystemExit(f"sdc-check: the timer exited {status} on {sdc}, log in {log}")
    return sdc, dump, effective


def compare(args, work, mode, corner, references):
    corner_dir = CORNERS[corner][0]
    folder = Path(args.signoff) / "timing" / mode / corner_dir
    facts = folder / "sta.tsv"
    if not facts.is_file() or not (folder / "effective.sdc").is_file():
        raise SystemExit(f"sdc-check: no {facts} or effective.sdc; run sign-off's timing checks on this layout first")
    theirs, their_worst, their_references = read_slacks(facts)

    sdc, dump, effective = read_back(args, work, mode, corner)
    mine, my_worst, _ = read_slacks(dump)
    tolerance = args.tolerance_ps / 1000.0
    label = f"{mode}/{corner}"
    check_plain(sdc, mode, corner)

    # Reference registers: the table, the file's head and sign-off's choice
    listed = references.get((mode, corner), {})
    in_head = header_references(sdc)
    for clock in sorted(set(listed) | set(their_references) | set(in_head)):
        item = f"reference/{label}/{clock}"
        if clock not in listed or clock not in their_references:
            fail(item, f"{'the reference table' if clock not in listed else 'sign-off'} names no reference register")
            continue
        pin, late, early = listed[clock]
        their_pin, their_mean = their_references[clock]
        if pin != their_pin:
            fail(item, f"{pin} in the views, {their_pin} at sign-off")
        elif abs((late + early) / 2 - their_mean) > tolerance:
            fail(item, f"mean arrival {(late + early) / 2:.4f} ns in the views, {their_mean:.4f} ns at sign-off")
        # The head rounds to 1 ps and the table to 0.1 ps, so the two may differ by 0.55 ps
        elif clock not in in_head or in_head[clock][0] != pin or \
                max(abs(in_head[clock][1] - late), abs(in_head[clock][2] - early)) > 0.00055:
            fail(item, f"the head of {sdc.name} gives {in_head.get(clock)}, the reference table {listed[clock]}")
        else:
            print(f"sdc-check: {label}: {clock} counts from {pin}, late {late:.3f} ns, early {early:.3f} ns, "
                  f"mean {their_mean:.3f} ns at sign-off too")

    # Constraints as read: the read-back's against sign-off's, line for line
    ours, signed = constraint_lines(effective), constraint_lines(folder / "effective.sdc")
    if ours != signed:
        only_ours, only_signed = sorted(ours - signed), sorted(signed - ours)
        fail(f"constraints/{label}", f"{len(only_ours)} lines only in the read-back, {len(only_signed)} only at sign-off, "
             f"such as {(only_ours or only_signed)[0][:160]}")
    else:
        print(f"sdc-check: {label}: {len(ours)} constraint lines as read, the same as sign-off's")

    # Worst slack of each check, and of all checks on each side
    rows = []
    apart_checks = []
    their_roles, my_roles = worst_by_role(theirs), worst_by_role(mine)
    for side, check in (("max", "worst_setup"), ("min", "worst_hold")):
        their_roles[check], my_roles[check] = their_worst[side], my_worst[side]
    for role in sorted(set(their_roles) | set(my_roles)):
        if role not in my_roles or role not in their_roles:
            apart_checks.append(f"{role} {'in the read-back' if role not in my_roles else 'at sign-off'} missing")
            continue
        difference = my_roles[role] - their_roles[role]
        rows.append((mode, corner, role, their_roles[role], my_roles[role], difference))
        if abs(difference) > tolerance:
            apart_checks.append(f"{role} {my_roles[role]:.4f} against {their_roles[role]:.4f} ns")
    if apart_checks:
        fail(f"slack/{label}", f"beyond {args.tolerance_ps:g} ps: {', '.join(apart_checks)}")

    # Every endpoint
    missing = sorted(set(theirs) - set(mine))
    extra = sorted(set(mine) - set(theirs))
    apart = sorted(((abs(mine[key] - theirs[key]), key) for key in set(mine) & set(theirs)), reverse=True)
    beyond = [entry for entry in apart if entry[0] > tolerance]
    largest = apart[0] if apart else (0.0, ("", "", "none"))
    if missing or extra or beyond:
        first = beyond and beyond[0][1]
        example = (first and f"{first[2]} {first[1]} read back {mine[first]:.4f} ns, sign-off {theirs[first]:.4f} ns") or \
            (missing and f"{missing[0][2]} {missing[0][1]} missing") or f"{extra[0][2]} {extra[0][1]} extra"
        fail(f"endpoints/{label}", f"{len(beyond)} of {len(apart)} endpoint slacks beyond {args.tolerance_ps:g} ps, "
             f"{len(missing)} missing, {len(extra)} not at sign-off; such as {example}")
    print(f"sdc-check: {label}: {len(apart)} endpoint slacks compared, largest difference "
          f"{1000 * largest[0]:.2f} ps at {largest[1][2]} ({largest[1][1]})")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Read the plain constraints back and compare them with sign-off's flat timing")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="routed_def", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--cell-lib-dir", required=True)
    parser.add_argument("--sram-lib-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--top", default="wae")
    parser.add_argument("--pairs", nargs="+", default=[f"{mode}/{corner}" for mode in MODES for corner in CORNERS])
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    if not same_layout(args.signoff, args.routed_def):
        return 1
    references = read_references(Path(args.views) / "wae_reference.tsv")
    for mode in MODES:
        for corner in CORNERS:
            if f"{mode}/{corner}" in args.pairs and (mode, corner) not in references:
                fail(f"reference/{mode}/{corner}", "no row in the reference table")

    rows = []
    for pair in args.pairs:
        mode, _, corner = pair.partition("/")
        if mode not in MODES or corner not in CORNERS:
            raise SystemExit(f"sdc-check: {pair} is no mode/corner")
        rows += compare(args, work, mode, corner, references)

    # Table of worst slacks, sign-off against the read-back
    with open(work / "worst.tsv", "w") as out:
        out.write("mode\tcorner\tcheck\tsignoff_ns\treadback_ns\tdifference_ps\n")
        for mode, corner, role, theirs, mine, difference in rows:
            out.write(f"{mode}\t{corner}\t{role}\t{theirs:.4f}\t{mine:.4f}\t{1000 * difference:+.1f}\n")
    print("sdc-check: worst slack in ns, sign-off and read-back, difference in ps")
    for mode, corner, role, theirs, mine, difference in rows:
        print(f"  {mode:5s} {corner:4s} {role:12s} {theirs:9.4f} {mine:9.4f} {1000 * difference:+7.1f}")
    if failures:
        print(f"sdc-check: {len(failures)} failures")
        return 1
    print("sdc-check: the plain constraints time the block as sign-off does")
    return 0


if __name__ == "__main__":
    sys.exit(main())
