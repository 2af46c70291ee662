#!/usr/bin/env python3
# Mutant against original, proved with Yosys and SymbiYosys

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from prove_lane import CHECK, gates_as_enables

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

REG = re.compile(r"^\s*reg\s+(?:signed\s+)?(?:\[[^\]]*\]\s*)?\\(gold|gate)\.(\S+)\s*;", re.M)
ANY_REG = re.compile(r"^\s*reg\b.*$", re.M)
ANYSEQ = re.compile(r"\\\$anyseq\s+#\(\s*\.WIDTH\(32'd(\d+)\)\s*\)\s*(\S+)\s*\(\s*\.Y\((.*?)\)\s*\);", re.S)


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def copy_sources(case, folder):
    folder.mkdir(parents=True)
    for name in case["files"] + case.get("models", []):
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)


def take_gates_as_enables(case, folder):
    """Clock each gated register from clk with its gate's enable, and drop the gates' own rules."""
    total = 0
    for name in case["files"]:
        path = folder / name
        text = path.read_text()
        if "wae_clock_gate " not in text or "module wae_clock_gate" in text:
            continue
        text, count = gates_as_enables(CHECK.sub("\n", text))
        path.write_text(text)
        total += count
    return total


def read_design(case, folder, name):
    files = " ".join(str(folder / item) for item in case["files"] + case.get("models", []))

    # Read a unit whose own assertions carry an else action with the slang frontend, and drop
    # those assertions, which the simulator checks, so that only the equivalence is proved.
    # Cut the case's named wires to free values, which its environment ties between the copies,
    # and keep the wires that the environment reads.
    if case.get("frontend") == "slang":
        parameters = " ".join("-G %s=%s" % item for item in case.get("parameters", {}).items())
        cuts = ["setattr -set keep 1 w:%s" % wire for wire in case.get("keep", [])]
        cuts += ["cutpoint w:%s" % wire for wire in case.get("cut", [])]
        return ["read_slang %s %s --top %s" % (files, parameters, case["top"]),
                "hierarchy -check -top %s" % case["top"], "proc", "chformal -remove", "delete t:$check",
                "flatten", "opt_clean"] + cuts + ["rename %s %s" % (case["top"], name)]

    lines = ["read_verilog -sv %s" % files]
    for key, value in case.get("parameters", {}).items():
        lines.append("chparam -set %s %s %s" % (key, value, case["top"]))
    lines += ["hierarchy -check -top %s" % case["top"], "proc", "flatten", "opt_clean",
              "rename %s %s" % (case["top"], name)]
    return lines


def build_miter(case, work):
    """Write miter.v, both designs flattened side by side with their outputs compared."""
    script = read_design(case, work / "gate", "gate") + ["design -stash gate"]
    script += read_design(case, work / "gold", "gold")
    script += ["design -copy-from gate -as gate gate",
               "miter -equiv -flatten -make_assert gold gate miter",
               "hierarchy -top miter", "memory_map", "opt_clean", "stat",
               "write_verilog -noattr miter.v"]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work / "miter.out", work) != 0:
        raise SystemExit("prove_mutants: the miter did not build, see %s" % (work / "miter.log"))


def add_environment(case_dir, case, work):
    """Tie the two copies' power-up states together and add the case's assumptions."""
    text = (work / "miter.v").read_text()

    # Turn free values back into wires, since read_verilog takes no $anyseq cell
    text = ANYSEQ.sub(lambda match: "(* anyseq *) wire [%d:0] \\free%s ;\n  assign %s = \\free%s ;"
                      % (int(match.group(1)) - 1, match.group(2), match.group(3), match.group(2)), text)
    registers = {"gold": [], "gate": []}
    for side, name in REG.findall(text):
        registers[side].append(name)
    declared = len(ANY_REG.findall(text))
    found = len(registers["gold"]) + len(registers["gate"])
    if declared != found:
        raise SystemExit("prove_mutants: %d of %d registers of the miter not understood" % (declared - found, declared))
    if sorted(registers["gold"]) != sorted(registers["gate"]):
        odd = sorted(set(registers["gold"]) ^ set(registers["gate"]))
        raise SystemExit("prove_mutants: registers in one copy only: %s" % ", ".join(odd[:10]))
    lines = ["", "  // Power up both copies in one state"]
    for name in registers["gold"]:
        lines.append("  always @* if ($initstate) assume (\\gold.%s  == \\gate.%s );" % (name, name))

    # Induction also asserts that the copies stay alike, register by register
    if case.get("engine") == "induction":
        lines += ["", "  // Keep both copies alike but for the mutated registers"]
        for name in registers["gold"]:
            if name.split("[")[0] not in case["unpaired"]:
                lines.append("  always @* assert (\\gold.%s  == \\gate.%s );" % (name, name))
    lines += ["", (case_dir / case["environment"]).read_text()]
    end = text.rindex("endmodule")
    (work / "proof.sv").write_text(text[:end] + "\n".join(lines) + "\n" + text[end:])
    return len(registers["gold"])


def write_job(case, work):
    options = ["mode prove"]
    if case.get("multiclock"):
        options.append("multiclock on")
    engine = "abc pdr"
    if case.get("engine") == "induction":
        options.append("depth %d" % case["depth"])
        engine = "smtbmc yices"
    job = ["[options]"] + options + ["", "[engines]", engine, "", "[script]",
                                     "read_verilog -sv -formal proof.sv", "prep -top miter", "",
                                     "[files]", "proof.sv", ""]
    (work / "proof.sby").write_text("\n".join(job))
    if case.get("engine") == "induction":
        return "%d-induction" % case["depth"]
    return "property-directed reachability"


def prove(name, work_root):
    case_dir = CASES / name
    case = json.loads((case_dir / "case.json").read_text())
    work = work_root / name
    shutil.rmtree(work, ignore_errors=True)

    # Copy the sources twice and mutate the second copy
    copy_sources(case, work / "gold")
    copy_sources(case, work / "gate")
    patch = case_dir / case["patch"]
    if run(["patch", "--batch", "--forward", "-p1", "-d", "gate", "-i", str(patch)], work / "patch.log", work) != 0:
        raise SystemExit("prove_mutants: %s does not apply, see %s" % (patch, work / "patch.log"))
    changed = [item for item in case["files"] if (work / "gold" / item).read_bytes() != (work / "gate" / item).read_bytes()]
    if not changed:
        raise SystemExit("prove_mutants: %s changes nothing" % patch)
    print("%s: mutated %s, top %s" % (name, ", ".join(changed), case["top"]), flush=True)

    # Take the clock gates as enables after the patch, which is written against the RTL as it stands
    if case.get("clock_gates") == "enables":
        counts = (take_gates_as_enables(case, work / "gold"), take_gates_as_enables(case, work / "gate"))
        if not all(counts):
            raise SystemExit("prove_mutants: no clock gate found in %s" % ", ".join(case["files"]))
        print("%s: %d and %d clock gates taken as enables" % (name, counts[0], counts[1]), flush=True)

    build_miter(case, work)
    count = add_environment(case_dir, case, work)
    method = write_job(case, work)
    print("%s: %d registers in each copy, proving by %s, log in %s" % (name, count, method, work / "proof" / "logfile.txt"), flush=True)

    # Only PASS and FAIL are answers; a time-out or an error decides nothing
    start = time.time()
    try:
        status = run(["timeout", str(case.get("timeout_s", 3600)), "sby", "-f", "proof.sby"], work / "sby.out", work)
    finally:
        seconds = time.time() - start
    log = (work / "sby.out").read_text()
    verdict = {0: "equivalent", 2: "different"}.get(status, "undecided")
    step = re.search(r"failed assertion .* step (\d+)", log)
    detail = " (first difference at step %s, trace %s)" % (step.group(1), work / "proof" / "engine_0" / "trace.vcd") if step else ""
    print("%s: %s after %.0f s, sby exit %d%s" % (name, verdict, seconds, status, detail), flush=True)
    return verdict, case["expect"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for name in args.cases:
        verdict, expected = prove(name, args.work)
        if verdict == expected:
            print("PASS %s: %s as expected" % (name, verdict))
            passed += 1
        else:
            print("FAIL %s: %s, expected %s" % (name, verdict, expected))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
