#!/usr/bin/env python3
# Span lane against an older lane, proved with Yosys and SymbiYosys

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

GATE = re.compile(r"wae_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.en\s*\((.*?)\),\s*"
                  r"\.scan_en\s*\(scan_en\),\s*\.gclk\s*\((\w+)\)\s*\);", re.S)
REG = re.compile(r"^\s*reg\s+(?:signed\s+)?(?:\[[^\]]*\]\s*)?\\(gold|gate)\.(\S+)\s*;", re.M)
ANY_REG = re.compile(r"^\s*reg\b.*$", re.M)
CHECK = re.compile(r"\n    always @\(posedge clk\) begin\n        if \(rst_n\)\n            assert .*?\n    end\n", re.S)
ANYSEQ = re.compile(r"\\\$anyseq\s+#\(\s*\.WIDTH\(32'd(\d+)\)\s*\)\s*(\S+)\s*\(\s*\.Y\((.*?)\)\s*\);", re.S)


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def gates_as_enables(text):
    """Clock each gated register from clk with its gate's enable, as the latch gate does with scan_en at 0."""
    gates = GATE.findall(text)
    if not gates:
        raise SystemExit("prove_lane: no clock gate found")
    for enable, clock in gates:
        plain = "always @(posedge %s) begin" % clock
        reset = "always @(posedge %s or negedge rst_n) begin" % clock
        if text.count(plain) + text.count(reset) != 1:
            raise SystemExit("prove_lane: %s does not clock exactly one block" % clock)
        if plain in text:
            text = text.replace(plain, "always @(posedge clk) if (%s) begin" % enable)
        else:
            start = text.index(reset)
            cut = text.index("end else begin", start)
            text = (text[:start] + "always @(posedge clk or negedge rst_n) begin" + text[start + len(reset):cut]
                    + "end else if (%s) begin" % enable + text[cut + len("end else begin"):])
    return text, len(gates)


def copy_sources(case, folder, commit, mutation=None):
    """Copy the case's files, from the commit where one is given, with every clock gate as an enable."""
    folder.mkdir(parents=True)
    names = []
    for name in case["files"]:
        if commit and name.startswith("rtl/"):
            text = subprocess.run(["git", "-C", str(ROOT), "show", "%s:%s" % (commit, name)], check=True,
                                  capture_output=True, text=True).stdout
        else:
            text = (ROOT / name).read_text()
        if mutation and name == "rtl/wae_lane.v":
            if text.count(mutation[0]) != 1:
                raise SystemExit("prove_lane: %r is not in %s exactly once" % (mutation[0], name))
            text = text.replace(mutation[0], mutation[1])

        # Drop the gates' own rules, which the simulator checks, and take each gate as an enable
        text = CHECK.sub("\n", text)
        count = 0
        if "wae_clock_gate " in text and "module wae_clock_gate" not in text:
            text, count = gates_as_enables(text)
        target = folder / Path(name).name
        target.write_text(text)
        names.append((target, count))
    return names


def read_design(case, files, name):
    lines = ["read_verilog -sv %s" % " ".join(str(item) for item, _ in files)]
    for key, value in case["parameters"].items():
        lines.append("chparam -set %s %s %s" % (key, value, case["top"]))
    lines += ["hierarchy -check -top %s" % case["top"], "proc", "flatten", "opt_clean",
              "rename %s %s" % (case["top"], name)]
    return lines


def build_miter(case, work, gold, gate):
    script = read_design(case, gate, "gate") + ["design -stash gate"]
    script += read_design(case, gold, "gold")
    script += ["design -copy-from gate -as gate gate",
               "miter -equiv -flatten -make_assert gold gate miter",
               "hierarchy -top miter", "memory_map", "opt_clean", "stat",
               "write_verilog -noattr miter.v"]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work / "miter.out", work) != 0:
        raise SystemExit("prove_lane: the miter did not build, see %s" % (work / "miter.log"))


def add_environment(case, work):
    """Tie the registers that both lanes hold together, and add the relations of the case."""
    text = (work / "miter.v").read_text()
    text = ANYSEQ.sub(lambda match: "(* anyseq *) wire [%d:0] \\free%s ;\n  assign %s = \\free%s ;"
                      % (int(match.group(1)) - 1, match.group(2), match.group(3), match.group(2)), text)
    registers = {"gold": set(), "gate": set()}
    for side, name in REG.findall(text):
        registers[side].add(name)
    declared = len(ANY_REG.findall(text))
    found = len(registers["gold"]) + len(registers["gate"])
    if declared != found:
        raise SystemExit("prove_lane: %d of %d registers of the miter not understood" % (declared - found, declared))
    common = sorted(registers["gold"] & registers["gate"])
    base = lambda name: name.split("[")[0]
    unpaired = set(case["unpaired"])
    expected_gold = set(case["gold_only"])
    expected_gate = set(case["gate_only"])
    gold_only = {base(name) for name in registers["gold"] - registers["gate"]}
    gate_only = {base(name) for name in registers["gate"] - registers["gold"]}
    if gold_only != expected_gold or gate_only != expected_gate:
        raise SystemExit("prove_lane: registers in one lane only differ from the case: gold %s, gate %s"
                         % (sorted(gold_only), sorted(gate_only)))
    missing = unpaired - {base(name) for name in common}
    if missing:
        raise SystemExit("prove_lane: unpaired registers that are not in both lanes: %s" % sorted(missing))

    lines = ["", "  // Power up both lanes in one state where they hold the same registers"]
    for name in common:
        lines.append("  always @* if ($initstate) assume (\\gold.%s  == \\gate.%s );" % (name, name))
    for gold_name, gate_name in case.get("renamed", []):
        if gold_name not in registers["gold"] or gate_name not in registers["gate"]:
            raise SystemExit("prove_lane: no registers %s and %s to pair at power-up" % (gold_name, gate_name))
        lines.append("  always @* if ($initstate) assume (\\gold.%s  == \\gate.%s );" % (gold_name, gate_name))
    lines += ["", "  // Keep the paired registers alike"]
    for name in common:
        if base(name) not in unpaired:
            lines.append("  always @* assert (\\gold.%s  == \\gate.%s );" % (name, name))
    lines += ["", (ROOT / case["environment"]).read_text()]
    end = text.rindex("endmodule")
    (work / "proof.sv").write_text(text[:end] + "\n".join(lines) + "\n" + text[end:])
    return len(common), len(registers["gold"]), len(registers["gate"])


def write_job(case, work):
    job = ["[options]", "mode prove", "depth %d" % case["depth"], "", "[engines]", "smtbmc yices", "",
           "[script]", "read_verilog -sv -formal proof.sv", "prep -top miter", "async2sync", "",
           "[files]", "proof.sv", ""]
    (work / "proof.sby").write_text("\n".join(job))


def prove(case, index, work_root, mutation):
    work = work_root / ("index%d" % index)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    case = dict(case)
    case["parameters"] = dict(case["parameters"], INDEX=index)

    gold = copy_sources(case, work / "gold", case["golden_commit"])
    gate = copy_sources(case, work / "gate", None, mutation)
    gated = [count for _, count in gold if count] + [count for _, count in gate if count]
    print("prove_lane: lane %d, golden at %s, %s clock gates taken as enables" % (
        index, case["golden_commit"][:7], " and ".join(str(count) for count in gated)), flush=True)

    build_miter(case, work, gold, gate)
    common, gold_count, gate_count = add_environment(case, work)
    write_job(case, work)
    print("prove_lane: lane %d, %d and %d registers, %d of them in both, %d-induction, log in %s" % (
        index, gold_count, gate_count, common, case["depth"], work / "proof" / "logfile.txt"), flush=True)

    # Only PASS and FAIL are answers; a time-out or an error decides nothing
    start = time.time()
    status = run(["timeout", str(case["timeout_s"]), "sby", "-f", "proof.sby"], work / "sby.out", work)
    seconds = time.time() - start
    log = (work / "sby.out").read_text()
    verdict = {0: "equivalent", 2: "different"}.get(status, "undecided")
    step = re.search(r"failed assertion .* step (\d+)", log)
    detail = " (first failed at step %s, trace in %s)" % (step.group(1), work / "proof") if step else ""
    print("prove_lane: lane %d %s after %.0f s, sby exit %d%s" % (index, verdict, seconds, status, detail), flush=True)
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--expect", default="equivalent", choices=["equivalent", "different"])
    parser.add_argument("--indexes", default="0,1,2")
    parser.add_argument("--depth", type=int, help="induction depth in place of the case's")
    parser.add_argument("--mutate", nargs=2, metavar=("FROM", "TO"), help="text of the current wae_lane.v to replace")
    parser.add_argument("case", type=Path)
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    case = json.loads(args.case.read_text())
    if args.depth:
        case["depth"] = args.depth

    passed = failed = 0
    for index in [int(item) for item in args.indexes.split(",")]:
        verdict = prove(case, index, args.work, args.mutate)
        if verdict == args.expect:
            print("PASS lane %d: %s as expected" % (index, verdict))
            passed += 1
        else:
            print("FAIL lane %d: %s, expected %s" % (index, verdict, args.expect))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
