#!/usr/bin/env python3
# Unit RTL against a release's RTL, proved with Yosys and SymbiYosys

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

REG = re.compile(r"^\s*reg\s+(?:signed\s+)?(\[[^\]]*\]\s*)?\\(gold|gate)\.(\S+)\s*;", re.M)
ANY_REG = re.compile(r"^\s*reg\b.*$", re.M)
ANYSEQ = re.compile(r"\\\$anyseq\s+#\(\s*\.WIDTH\(32'd(\d+)\)\s*\)\s*(\S+)\s*\(\s*\.Y\((.*?)\)\s*\);", re.S)


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def copy_sources(case, folder, release):
    """Write the unit's files as they stand in the release commit, or in the work tree without one."""
    folder.mkdir(parents=True)
    for name in case["files"]:
        target = folder / Path(name).name
        if release:
            text = subprocess.run(["git", "-C", str(ROOT), "show", "%s:%s" % (release, name)],
                                  check=True, capture_output=True, text=True).stdout
            target.write_text(text)
        else:
            shutil.copy(ROOT / name, target)
    for name in case.get("models", []):
        shutil.copy(ROOT / name, folder / Path(name).name)


def read_design(case, folder, name):
    files = " ".join(str(folder / Path(item).name) for item in case["files"] + case.get("models", []))
    parameters = " ".join("-G %s=%s" % item for item in case.get("parameters", {}).items())
    # Drop the RTL's own assertions, which the bench checks, so that only the equivalence is proved.
    # Cut the case's named wires to free values, which its environment ties between the copies.
    # The case's kept wires stay, so that the environment can read the operands of a cut.
    cuts = ["setattr -set keep 1 w:%s" % wire for wire in case.get("keep", [])]
    cuts += ["cutpoint w:%s" % wire for wire in case.get("cut", [])]
    return ["read_slang %s %s --top %s" % (files, parameters, case["top"]),
            "hierarchy -check -top %s" % case["top"], "proc", "chformal -remove", "delete t:$check",
            "flatten", "opt_clean"] + cuts + ["rename %s %s" % (case["top"], name)]


def build_miter(case, work):
    """Write miter.v, both designs flattened side by side with their outputs compared in every step."""
    script = read_design(case, work / "gate", "gate") + ["design -stash gate"]
    script += read_design(case, work / "gold", "gold")
    script += ["design -copy-from gate -as gate gate",
               "miter -equiv -flatten -make_assert gold gate miter",
               "hierarchy -top miter", "opt_clean", "stat",
               "write_verilog -noattr miter.v"]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work / "miter.out", work) != 0:
        raise SystemExit("prove_release: the miter did not build, see %s" % (work / "miter.log"))


def add_environment(case_dir, case, work):
    """Pair the registers that both copies hold alike, then add the case's relations for the others."""
    text = (work / "miter.v").read_text()

    # Turn free values back into wires, since read_verilog takes no $anyseq cell
    text = ANYSEQ.sub(lambda match: "(* anyseq *) wire [%d:0] \\free%s ;\n  assign %s = \\free%s ;"
                      % (int(match.group(1)) - 1, match.group(2), match.group(3), match.group(2)), text)
    registers = {"gold": {}, "gate": {}}
    for width, side, name in REG.findall(text):
        registers[side][name] = width.strip()
    declared = len(ANY_REG.findall(text))
    found = len(registers["gold"]) + len(registers["gate"])
    if declared != found:
        raise SystemExit("prove_release: %d of %d registers of the miter not understood" % (declared - found, declared))

    # Every register outside the case's list must stand in both copies with one width
    changed = set(case["changed"])
    paired = []
    for name in sorted(set(registers["gold"]) | set(registers["gate"])):
        if re.split(r"[\[.]", name)[0] in changed:
            continue
        if registers["gold"].get(name) != registers["gate"].get(name):
            raise SystemExit("prove_release: register %s differs between the copies and is not listed as changed" % name)
        paired.append(name)
    unused = changed - {re.split(r"[\[.]", name)[0] for name in list(registers["gold"]) + list(registers["gate"])}
    if unused:
        raise SystemExit("prove_release: listed as changed but in neither copy: %s" % ", ".join(sorted(unused)))

    # Power both copies up alike, and keep the paired registers equal in every step
    lines = ["", "  // Power up the paired registers alike and keep them equal"]
    for name in paired:
        lines.append("  always @* if ($initstate) assume (\\gold.%s  == \\gate.%s );" % (name, name))
        lines.append("  always @* assert (\\gold.%s  == \\gate.%s );" % (name, name))
    # Every name that the environment reads must stand in the miter, or the reader would take it for a new net
    environment = (case_dir / case["environment"]).read_text()
    declared = set(re.findall(r"^\s*(?:wire|reg)\b[^\\;]*\\((?:gold|gate)\.\S+)\s*;", text, re.M))
    missing = sorted(set(re.findall(r"\\((?:gold|gate)\.\S+)", environment)) - declared)
    if missing:
        raise SystemExit("prove_release: the environment reads %s, which the miter lacks (keep them in the case)"
                         % ", ".join(missing))
    lines += ["", environment]
    end = text.rindex("endmodule")
    (work / "proof.sv").write_text(text[:end] + "\n".join(lines) + "\n" + text[end:])
    return len(paired), len(registers["gold"]) - len(paired), len(registers["gate"]) - len(paired)


def write_job(case, work):
    job = ["[options]", "mode prove", "multiclock on", "depth %d" % case["depth"], "",
           "[engines]", "smtbmc yices", "",
           "[script]", "read_verilog -sv -formal proof.sv", "prep -top miter", "",
           "[files]", "proof.sv", ""]
    (work / "proof.sby").write_text("\n".join(job))


def prove(name, work_root):
    case_dir = HERE / name
    case = json.loads((case_dir / "case.json").read_text())
    work = work_root / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Release RTL as the golden copy, the work tree's as the other
    copy_sources(case, work / "gold", case["release"])
    copy_sources(case, work / "gate", None)
    if "patch" in case:
        patch = case_dir / case["patch"]
        if run(["patch", "--batch", "--forward", "-p2", "-d", "gate", "-i", str(patch)], work / "patch.log", work) != 0:
            raise SystemExit("prove_release: %s does not apply, see %s" % (patch, work / "patch.log"))
    changed = [item for item in case["files"]
               if (work / "gold" / Path(item).name).read_bytes() != (work / "gate" / Path(item).name).read_bytes()]
    print("%s: %s against commit %s, changed: %s" % (name, case["top"], case["release"],
                                                     ", ".join(changed) or "nothing"), flush=True)

    build_miter(case, work)
    paired, gold_only, gate_only = add_environment(case_dir, case, work)
    write_job(case, work)
    print("%s: %d registers paired, %d of the release and %d of the work tree related by the case, "
          "proving by %d-step induction, log in %s" % (name, paired, gold_only, gate_only, case["depth"],
                                                       work / "proof" / "logfile.txt"), flush=True)

    # Only PASS and FAIL are answers; a time-out or an error decides nothing
    start = time.time()
    try:
        status = run(["timeout", str(case.get("timeout_s", 3600)), "sby", "-f", "proof.sby"], work / "sby.out", work)
    finally:
        seconds = time.time() - start
    log = (work / "sby.out").read_text()
    verdict = {0: "equivalent", 2: "different"}.get(status, "undecided")
    step = re.search(r"failed assertion .* step (\d+)", log)
    detail = " (failed at step %s, trace in %s)" % (step.group(1), work / "proof") if step else ""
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
