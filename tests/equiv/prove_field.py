#!/usr/bin/env python3
# Unit against its released RTL, proved with Yosys and SymbiYosys

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from prove_mutants import ROOT, run  # noqa: E402

REG = re.compile(r"^\s*reg\s+(?:signed\s+)?(\[[^\]]*\]\s*)?\\(gold|gate)\.(\S+)\s*;", re.M)
ANY_REG = re.compile(r"^\s*reg\b.*$", re.M)
ANYSEQ = re.compile(r"\\\$anyseq\s+#\(\s*\.WIDTH\(32'd(\d+)\)\s*\)\s*(\S+)\s*\(\s*\.Y\((.*?)\)\s*\);", re.S)


def copy_release(case, commit, folder):
    """Write the unit's files as they stand at the released commit, and the proof's own harness."""
    folder.mkdir(parents=True)
    for name in case.get("harness", []):
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    for name in case["files"] + case.get("models", []):
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        text = subprocess.run(["git", "-C", str(ROOT), "show", "%s:%s" % (commit, name)],
                              check=True, capture_output=True).stdout
        target.write_bytes(text)


def copy_current(case, folder):
    folder.mkdir(parents=True)
    for name in case.get("harness", []) + case["files"] + case.get("models", []):
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)


def read_design(case, folder, name):
    """Read one copy without its assertions, which the proof does not judge."""
    files = " ".join(str(folder / item) for item in case.get("harness", []) + case["files"] + case.get("models", []))
    parameters = "".join(" -G %s=%s" % item for item in case.get("parameters", {}).items())
    return ["read_slang --ignore-assertions --top %s%s %s" % (case["top"], parameters, files),
            "hierarchy -check -top %s" % case["top"], "setundef -undriven -anyseq", "proc", "flatten",
            "opt_clean", "rename %s %s" % (case["top"], name)]


def build_miter(case, work):
    """Write miter.v, both designs flattened side by side with their outputs brought out."""
    script = read_design(case, work / "gate", "gate") + ["design -stash gate"]
    script += read_design(case, work / "gold", "gold")
    script += ["design -copy-from gate -as gate gate",
               "miter -equiv -flatten -make_outputs gold gate miter",
               "hierarchy -top miter", "memory_map", "opt_clean", "stat",
               "write_verilog -noattr miter.v"]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work / "miter.out", work) != 0:
        raise SystemExit("prove_field: the miter did not build, see %s" % (work / "miter.log"))


def add_environment(case_dir, case, work):
    """Tie the registers that both copies hold alike at power-up, assert them equal, add the unit's invariants."""
    text = (work / "miter.v").read_text()
    text = ANYSEQ.sub(lambda match: "(* anyseq *) wire [%d:0] \\free%s ;\n  assign %s = \\free%s ;"
                      % (int(match.group(1)) - 1, match.group(2), match.group(3), match.group(2)), text)
    if case.get("cuts") and "proof_cut" not in text:
        raise SystemExit("prove_field: the cut products were not found in the miter")
    registers = {"gold": {}, "gate": {}}
    for width, side, name in REG.findall(text):
        registers[side][name] = width.strip()
    declared = len(ANY_REG.findall(text))
    found = len(registers["gold"]) + len(registers["gate"])
    if declared != found:
        raise SystemExit("prove_field: %d of %d registers of the miter not understood" % (declared - found, declared))

    # Registers of one name and width in both copies start alike; the unit's file relates the rest
    common = sorted(name for name, width in registers["gold"].items() if registers["gate"].get(name) == width)
    apart = sorted(set(registers["gold"]) ^ set(registers["gate"]) | {name for name in registers["gold"]
                   if name in registers["gate"] and registers["gate"][name] != registers["gold"][name]})
    print("%s: %d registers alike in both copies, %d changed: %s" % (case["top"], len(common), len(apart),
          ", ".join(apart[:12]) + (" and more" if len(apart) > 12 else "")), flush=True)
    lines = ["", "  // Power up the registers that both copies hold in one state"]
    for name in common:
        lines.append("  always @* if ($initstate) assume (\\gold.%s  == \\gate.%s );" % (name, name))

    # Assert them equal in every cycle, except those that the unit's file treats apart
    unpaired = set(case.get("unpaired", []))
    lines += ["", "  // Keep the registers that both copies hold alike"]
    for name in common:
        if name.split("[")[0] not in unpaired:
            lines.append("  always @* assert (\\gold.%s  == \\gate.%s );" % (name, name))
    lines += ["", (case_dir / case["environment"]).read_text()]
    end = text.rindex("endmodule")
    (work / "proof.sv").write_text(text[:end] + "\n".join(lines) + "\n" + text[end:])
    return len(common), len(apart)


def write_job(case, work):
    options = ["mode prove", "depth %d" % case["depth"]]
    if case.get("multiclock"):
        options.append("multiclock on")
    job = ["[options]"] + options + ["", "[engines]", "smtbmc yices", "", "[script]",
                                     "read_verilog -sv -formal proof.sv", "prep -top miter", "",
                                     "[files]", "proof.sv", ""]
    (work / "proof.sby").write_text("\n".join(job))


def prove(name, commit, work_root):
    case_dir = Path(__file__).resolve().parent / name
    case = json.loads((case_dir / "case.json").read_text())
    work = work_root / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # The released files as gold, the working tree's as gate
    copy_release(case, commit, work / "gold")
    copy_current(case, work / "gate")
    changed = [item for item in case["files"] if (work / "gold" / item).read_bytes() != (work / "gate" / item).read_bytes()]
    print("%s: %s changed since %s, top %s" % (name, ", ".join(changed) or "nothing", commit, case["top"]), flush=True)

    # Cut each multiplier to a free product in both copies; the unit's file ties the two products
    for index, cut in enumerate(case.get("cuts", [])):
        for side in ("gold", "gate"):
            path = work / side / cut["file"]
            text = path.read_text()
            if text.count(cut["text"]) != 1:
                raise SystemExit("prove_field: %s is not once in the %s copy of %s" % (cut["text"], side, cut["file"]))
            text = text.replace(cut["text"], cut["replace"].replace("FREE", "proof_cut%d" % index))
            ports_end = re.search(r"^\s*\);\s*$", text, re.M).end()
            declaration = "\n\n    wire %s proof_cut%d;\n" % (cut["type"], index)
            text = text[:ports_end] + declaration + text[ports_end:]

            # Keep the operands, which only the unit's file reads once the product is free
            end = text.rindex("endmodule")
            keep = "    (* keep *) wire [%d:0] proof_operands%d = %s;\n\n" % (cut["operand_bits"] - 1, index, cut["operands"])
            path.write_text(text[:end] + keep + text[end:])
        print("%s: cut %s to a free value, proof_cut%d" % (name, cut["text"], index), flush=True)

    build_miter(case, work)
    add_environment(case_dir, case, work)
    write_job(case, work)
    print("%s: proving by %d-induction, log in %s" % (name, case["depth"], work / "proof" / "logfile.txt"), flush=True)

    # Only PASS and FAIL are answers; a time-out or an error decides nothing
    start = time.time()
    try:
        status = run(["timeout", str(case.get("timeout_s", 3600)), "sby", "-f", "proof.sby"], work / "sby.out", work)
    finally:
        seconds = time.time() - start
    log = (work / "sby.out").read_text()
    verdict = {0: "equivalent", 2: "different"}.get(status, "undecided")
    step = re.search(r"failed assertion .* step (\d+)", log)
    detail = " (first failure at step %s, trace in %s)" % (step.group(1), work / "proof" / "engine_0") if step else ""
    print("%s: %s after %.0f s, sby exit %d%s" % (name, verdict, seconds, status, detail), flush=True)
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--reference", required=True, help="commit of the released RTL")
    parser.add_argument("units", nargs="+")
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for name in args.units:
        verdict = prove(name, args.reference, args.work)
        if verdict == "equivalent":
            print("PASS %s: equivalent to %s" % (name, args.reference))
            passed += 1
        else:
            print("FAIL %s: %s" % (name, verdict))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
