#!/usr/bin/env python3
# Span cycles of the overrun line

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402

from wae_model import LINE, LINE_RANGE, REG_CONTROL, RING_WRITE  # noqa: E402

# Cycle categories between two takes, in table order
CATEGORIES = [
    ("setup", "setup steps, spans"),
    ("setup_empty", "setup steps, empty spans"),
    ("handoff_done", "hand-off, DONE that moves"),
    ("handoff_take", "hand-off, FREE cycle of the take"),
    ("free_supply", "free, walker supply (have low)"),
    ("free_near", "free, NEAR rule"),
    ("free_lower", "free, lower lane first"),
    ("held_interlock", "held, order interlock"),
    ("held_bank", "held, bank"),
    ("held_stepping", "held, stepping a long span"),
    ("held_idle", "held, stepping slot idle"),
]

SETUP_STEPS = 16
EMPTY_STEPS = 11

LANE_COLUMNS = ["cycle", "rst_n", "line_start", "take", "step", "stop_empty", "done", "move", "capture",
                "ready_valid", "stepping", "out_valid", "blocked", "frag_valid", "frag_accept", "tri_valid",
                "tri_ready"]
WALK_COLUMNS = ["cycle", "rst_n", "have", "lane_open", "tri_valid", "tri_ready"]
LINE_COLUMNS = ["cycle", "rst_n", "line_in", "line_drop", "line_push", "line_bypass", "line_pop", "line_start",
                "fill_event", "line_timer", "fill_end", "finish", "finish_time"]


class ProbeError(Exception):
    pass


def read_table(path, columns, parsers):
    """Rows of a probe file as dicts, with comment lines starting with # kept apart."""
    if not os.path.exists(path):
        raise ProbeError("missing probe file %s" % path)
    rows = []
    comments = []
    header_seen = False
    previous = -1
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if text.startswith("#"):
                comments.append(text)
                continue
            fields = text.split("\t")
            if not header_seen:
                if fields != columns:
                    raise ProbeError("unparsed line %s:%d: header %r" % (path, number, text))
                header_seen = True
                continue
            if len(fields) != len(columns):
                raise ProbeError("unparsed line %s:%d: %r" % (path, number, text))
            row = {}
            for name, field in zip(columns, fields):
                try:
                    row[name] = parsers.get(name, flag)(field)
                except ValueError:
                    raise ProbeError("unparsed line %s:%d: %s = %r" % (path, number, name, field))
            if row["cycle"] <= previous:
                raise ProbeError("%s:%d: cycle %d after cycle %d" % (path, number, row["cycle"], previous))
            previous = row["cycle"]
            rows.append(row)
    if not header_seen:
        raise ProbeError("unparsed file %s: no header" % path)
    return rows, comments


def flag(text):
    if text not in ("0", "1"):
        raise ValueError(text)
    return text == "1"


def mask(text):
    """A mask printed lane 0 last, as a list indexed by lane."""
    if not text or any(bit not in "01" for bit in text):
        raise ValueError(text)
    return [bit == "1" for bit in reversed(text)]


def step_number(text):
    """Number of the one-hot setup step, 0 for none."""
    if len(text) != 4:
        raise ValueError(text)
    value = int(text, 16)
    if value & (value - 1):
        raise ValueError(text)
    return value.bit_length()


# Overrun line of the case

def overrun_strobe(case_dir):
    """Ordinal of the overrun line's strobe among the case's LINE steps, its step, the count
    of LINE steps and the bounds of the LINE_RANGE step.

    The overrun line is the first line strobed after the last commit before a LINE_RANGE step
    whose lower bound lies above the line time, so that one of those lines must overrun and
    the later ones are held behind it."""
    path = os.path.join(case_dir, "script.hex")
    if not os.path.exists(path):
        raise ProbeError("missing case script %s" % path)
    words = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not re.fullmatch(r"[0-9a-fA-F]{16}", text):
                raise ProbeError("unparsed line %s:%d: %r" % (path, number, text))
            words.append(int(text, 16))

    ranges = [i for i, word in enumerate(words)
              if word >> 56 == LINE_RANGE and (word >> 32) & 0xFFFF > gen_cases.LINE_TIME]
    if not ranges:
        raise ProbeError("no overrun line in %s: no LINE_RANGE step bounded above %d cycles"
                         % (path, gen_cases.LINE_TIME))
    if len(ranges) > 1:
        raise ProbeError("%s has %d overrun LINE_RANGE steps, one is handled" % (path, len(ranges)))
    commits = [i for i, word in enumerate(words[:ranges[0]])
               if word >> 56 == RING_WRITE and (word >> 16) & 0xFF == REG_CONTROL and word & 1]
    first = commits[-1] if commits else 0
    lines = [i for i, word in enumerate(words) if word >> 56 == LINE]
    after = [i for i in lines if first < i < ranges[0]]
    if not after:
        raise ProbeError("no overrun line in %s: no line strobed before step %d" % (path, ranges[0]))
    return lines.index(after[0]), after[0], len(lines), (words[ranges[0]] >> 32) & 0xFFFF, words[ranges[0]] & 0xFFFF


def line_strobes(case_dir):
    path = os.path.join(case_dir, "script.hex")
    if not os.path.exists(path):
        raise ProbeError("missing case script %s" % path)
    count = 0
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not re.fullmatch(r"[0-9a-fA-F]{16}", text):
                raise ProbeError("unparsed line %s:%d: %r" % (path, number, text))
            count += int(text, 16) >> 56 == LINE
    return count


def line_window(line_rows, ordinal, strobe_count, overrun):
    """Start, fill end and LINE_MAX of the line of the given strobe, from the control's events."""
    strobes = []
    queue = []
    starting = None
    lines = {}
    current = None
    for row in line_rows:
        if not row["rst_n"]:
            if strobes:
                raise ProbeError("core reset at cycle %d after the first line strobe" % row["cycle"])
            continue
        if row["line_start"]:
            if starting is None:
                raise ProbeError("line start at cycle %d without a strobe to start" % row["cycle"])
            current = starting
            lines[current] = {"start": row["cycle"], "held": []}
            starting = None
        if row["line_pop"]:
            if not queue:
                raise ProbeError("line popped at cycle %d from an empty queue" % row["cycle"])
            starting = queue.pop(0)
        if row["line_in"]:
            strobes.append(row["cycle"])
            number = len(strobes) - 1
            if current is not None and "fill" not in lines[current] and (row["line_push"] or row["line_drop"]):
                lines[current]["held"].append(number)
            if row["line_drop"]:
                pass
            elif row["line_bypass"]:
                starting = number
            elif row["line_push"]:
                queue.append(number)
            else:
                raise ProbeError("line strobe at cycle %d neither started, held nor dropped" % row["cycle"])
        if row["fill_event"]:
            if current is None or "fill" in lines[current]:
                raise ProbeError("fill event at cycle %d without a line in progress" % row["cycle"])
            lines[current]["fill"] = row["cycle"]
            lines[current]["fill_end"] = row["cycle"] - (row["line_timer"] - row["fill_end"])
            lines[current]["fill_timer"] = row["fill_end"]
        if row["finish"] and current is not None:
            lines[current]["line_max"] = row["finish_time"]

    if len(strobes) != strobe_count:
        raise ProbeError("the control saw %d line strobes, the case has %d" % (len(strobes), strobe_count))
    line = lines.get(ordinal)
    if line is None or "fill" not in line:
        raise ProbeError("the line of strobe %d did not start and fill" % (ordinal + 1))
    if overrun and not line["held"]:
        raise ProbeError("no overrun line: no strobe was held during the fill of the line of strobe %d"
                         % (ordinal + 1))
    if "line_max" not in line:
        raise ProbeError("the line of strobe %d has no finish event" % (ordinal + 1))
    return line


# Cycles of one lane

def held_category(row):
    if not row["stepping"]:
        return "held_idle"
    if row["out_valid"] and row["blocked"]:
        return "held_interlock"
    if row["frag_valid"] and not row["frag_accept"]:
        return "held_bank"
    return "held_stepping"


def classify(row, walk, lane, capture_form):
    """Category of one cycle of the lane, with 'setup' for a step of the setup in progress."""
    where = "lane %d, cycle %d" % (lane, row["cycle"])
    if row["line_start"] or not row["rst_n"]:
        raise ProbeError("%s: line start or reset inside the line" % where)
    step = row["step"]
    if row["take"]:
        if step == 0 and not row["done"]:
            return "handoff_take"
        if capture_form and step == SETUP_STEPS and row["capture"]:
            return "setup"
        raise ProbeError("%s: take in step %d" % (where, step))
    if step:
        if capture_form and step == SETUP_STEPS and not row["capture"]:
            return held_category(row)
        return "setup"
    if row["done"]:
        return "handoff_done" if row["move"] else held_category(row)

    # setup slot free and nothing taken
    if row["tri_valid"] or walk["tri_valid"][lane]:
        raise ProbeError("%s: triangle offered to a free slot and not taken" % where)
    if row["tri_ready"] != walk["tri_ready"][lane]:
        raise ProbeError("%s: tri_ready differs between the lane and the walker" % where)
    if not walk["have"]:
        return "free_supply"
    if walk["tri_ready"][lane] and not walk["lane_open"][lane]:
        return "free_near"
    if walk["lane_open"][lane] and any(walk["lane_open"][:lane]):
        return "free_lower"
    raise ProbeError("%s: free slot with have, tri_ready %d and lane_open %d not offered"
                     % (where, walk["tri_ready"][lane], walk["lane_open"][lane]))


def lane_cycles(rows, walk, lane, start, end, capture_form):
    """Cycles between successive takes of one lane within the line, cycles start to end - 1."""
    window = [row for row in rows if start <= row["cycle"] < end]
    if not window or window[0]["cycle"] != start or not window[0]["line_start"] or window[0]["take"]:
        raise ProbeError("lane %d: no line start at cycle %d" % (lane, start))
    takes = [row["cycle"] for row in window if row["take"]]
    if len(takes) < 2:
        raise ProbeError("lane %d took %d triangles in the line, two are needed" % (lane, len(takes)))

    # setups in take order, each with its steps and whether it stopped empty
    setups = []
    counts = {name: 0 for name, _ in CATEGORIES}
    fragments = 0
    for row in window[1:]:
        if row["cycle"] not in walk:
            raise ProbeError("no walker row for cycle %d" % row["cycle"])
        category = classify(row, walk[row["cycle"]], lane, capture_form)
        between = takes[0] < row["cycle"] <= takes[-1]
        if category == "setup":
            if not setups:
                raise ProbeError("lane %d, cycle %d: setup step before the first take" % (lane, row["cycle"]))
            setups[-1]["steps"] += 1
            setups[-1]["between"] += between
            if row["stop_empty"]:
                setups[-1]["empty"] = True
        if between:
            counts[category] += 1
        if row["take"]:
            setups.append({"cycle": row["cycle"], "steps": 0, "between": 0, "empty": False})
        if row["frag_valid"] and row["frag_accept"]:
            fragments += 1

    total = takes[-1] - takes[0]
    added = sum(counts.values())
    if added != total:
        raise ProbeError("lane %d: categories add up to %d of %d cycles between takes" % (lane, added, total))

    for setup in setups:
        expected = EMPTY_STEPS if setup["empty"] else SETUP_STEPS
        if setup["steps"] != expected:
            raise ProbeError("lane %d: setup taken at cycle %d ran %d steps, not %d"
                             % (lane, setup["cycle"], setup["steps"], expected))

    # setup steps of an empty span counted apart
    empty_steps = sum(setup["between"] for setup in setups if setup["empty"])
    counts["setup_empty"] = empty_steps
    counts["setup"] -= empty_steps

    # each setup but the last lies between two takes
    within = setups[:-1]
    spans_within = sum(1 for setup in within if not setup["empty"])
    empty_within = len(within) - spans_within
    if counts["setup"] != SETUP_STEPS * spans_within or counts["setup_empty"] != EMPTY_STEPS * empty_within:
        raise ProbeError("lane %d: %d and %d setup steps for %d spans and %d empty spans between takes"
                         % (lane, counts["setup"], counts["setup_empty"], spans_within, empty_within))
    if not capture_form and counts["handoff_done"] != spans_within:
        raise ProbeError("lane %d: %d DONE cycles that move for %d spans"
                         % (lane, counts["handoff_done"], spans_within))

    return {
        "lane": lane,
        "takes": len(takes),
        "spans": sum(1 for setup in setups if not setup["empty"]),
        "empty": sum(1 for setup in setups if setup["empty"]),
        "intervals": len(takes) - 1,
        "between": total,
        "lead": takes[0] - start + 1,
        "tail": end - 1 - takes[-1],
        "fragments": fragments,
        "counts": counts,
    }


# Report

def number(value):
    return "{:,}".format(value)


def print_table(results, line):
    lanes = [result["lane"] for result in results]
    head = ["%-36s" % "Lane"] + ["%18s" % ("lane %d" % lane) for lane in lanes]
    print("".join(head))
    for key, label in (("takes", "takes"), ("spans", "spans"), ("empty", "empty spans"),
                       ("fragments", "fragments accepted")):
        print("%-36s" % label + "".join("%18s" % number(result[key]) for result in results))
    print("%-36s" % "cycles, per take-to-take interval" + "".join("%18s" % "" for _ in results))
    for key, label in CATEGORIES:
        cells = []
        for result in results:
            value = result["counts"][key]
            cells.append("%18s" % ("%s  %6.2f" % (number(value), value / result["intervals"])))
        print("%-36s" % label + "".join(cells))
    cells = ["%18s" % ("%s  %6.2f" % (number(result["between"]), result["between"] / result["intervals"]))
             for result in results]
    print("%-36s" % "take to take, total and mean" + "".join(cells))
    print("%-36s" % "before the first take" + "".join("%18s" % number(r["lead"]) for r in results))
    print("%-36s" % "after the last take" + "".join("%18s" % number(r["tail"]) for r in results))
    print("%-36s" % "line, start to fill end" + "".join("%18s" % number(line["fill_end"] - line["start"])
                                                          for _ in results))


def write_summary(path, results, line, strobe):
    columns = ["lane", "takes", "spans", "empty", "fragments", "intervals", "between", "mean"]
    columns += [key for key, _ in CATEGORIES] + ["lead", "tail", "line_start", "fill_end", "line_max", "strobe"]
    with open(path, "w") as handle:
        handle.write("# written by tests/probe/span_cycles.py\n")
        handle.write("\t".join(columns) + "\n")
        for result in results:
            values = [result["lane"], result["takes"], result["spans"], result["empty"], result["fragments"],
                      result["intervals"], result["between"], "%.3f" % (result["between"] / result["intervals"])]
            values += [result["counts"][key] for key, _ in CATEGORIES]
            values += [result["lead"], result["tail"], line["start"], line["fill_end"], line["line_max"], strobe]
            handle.write("\t".join(str(value) for value in values) + "\n")


def bench_line_max(path):
    with open(path) as handle:
        found = re.findall(r"^wae_tb: LINE_MAX (\d+) cycles", handle.read(), re.M)
    if not found:
        raise ProbeError("no LINE_MAX line in the bench log %s" % path)
    return int(found[-1])


def model_counts(case_dir):
    """Triangles and fragments of the synthetic case's overrun line, from the case generator."""
    if os.path.basename(os.path.normpath(case_dir)) != "synthetic":
        return None
    tiles = gen_cases.transformed(gen_cases.grid_points(gen_cases.overrun_grid()), gen_cases.DEPTH_MATRIX)
    counts = gen_cases.line_counts_at(tiles, 32, gen_cases.SYNTHETIC_YS * 256, 1920)
    return counts["triangles"], counts["fragments"]


def main(argv):
    parser = argparse.ArgumentParser(description="Span cycles of the overrun line from the span probe's files")
    parser.add_argument("probe", help="folder of lane*.tsv, walk.tsv and line.tsv")
    parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "synthetic"))
    parser.add_argument("--bench-log", help="bench log, whose LINE_MAX must match the line's")
    parser.add_argument("--form", choices=["done", "capture"], required=True,
                        help="lane with SLOT_DONE, or with a span register captured at step 16")
    parser.add_argument("--strobe", type=int,
                        help="take the line of this line strobe (from 1) instead of the case's overrun line")
    parser.add_argument("--out", help="summary TSV, one row a lane")
    args = parser.parse_args(argv)

    try:
        name = os.path.basename(os.path.normpath(args.case))
        if args.strobe:
            ordinal, strobe_count = args.strobe - 1, line_strobes(args.case)
            print("span_cycles: case %s, line strobe %d of %d" % (name, ordinal + 1, strobe_count))
        else:
            ordinal, step, strobe_count, low, high = overrun_strobe(args.case)
            print("span_cycles: case %s, overrun line is line strobe %d of %d (script step %d), LINE_RANGE %d to %d"
                  % (name, ordinal + 1, strobe_count, step, low, high))

        parsers = {"cycle": int, "line_timer": int, "fill_end": int, "finish_time": int}
        line_rows, _ = read_table(os.path.join(args.probe, "line.tsv"), LINE_COLUMNS, parsers)
        line = line_window(line_rows, ordinal, strobe_count, not args.strobe)
        print("span_cycles: line start at cycle %d, fill end at cycle %d, LINE_MAX %d, %d strobe(s) held"
              % (line["start"], line["fill_end"], line["line_max"], len(line["held"])))
        if not args.strobe and line["line_max"] != line["fill_timer"]:
            raise ProbeError("LINE_MAX %d of the line is not its fill end %d" % (line["line_max"], line["fill_timer"]))
        if args.bench_log and not args.strobe:
            seen = bench_line_max(args.bench_log)
            if seen != line["line_max"]:
                raise ProbeError("the bench read LINE_MAX %d, the line measured %d" % (seen, line["line_max"]))
            print("span_cycles: the bench read the same LINE_MAX")

        walk_rows, comments = read_table(os.path.join(args.probe, "walk.tsv"), WALK_COLUMNS,
                                         {"cycle": int, "lane_open": mask, "tri_valid": mask, "tri_ready": mask})
        lanes = None
        for comment in comments:
            found = re.match(r"# lanes (\d+)", comment)
            if found:
                lanes = int(found.group(1))
        if lanes is None:
            raise ProbeError("walk.tsv gives no lane count")
        walk = {row["cycle"]: row for row in walk_rows if line["start"] <= row["cycle"] < line["fill_end"]}
        for row in walk.values():
            if len(row["lane_open"]) != lanes:
                raise ProbeError("walk.tsv, cycle %d: %d lanes in a mask" % (row["cycle"], len(row["lane_open"])))

        lane_parsers = {"cycle": int, "step": step_number}
        results = []
        for lane in range(lanes):
            rows, _ = read_table(os.path.join(args.probe, "lane%d.tsv" % lane), LANE_COLUMNS, lane_parsers)
            result = lane_cycles(rows, walk, lane, line["start"], line["fill_end"], args.form == "capture")
            total = result["between"] + result["lead"] + result["tail"]
            if total != line["fill_end"] - line["start"]:
                raise ProbeError("lane %d: %d cycles in the line, not %d"
                                 % (lane, total, line["fill_end"] - line["start"]))
            print("span_cycles: lane %d, %d takes, categories add up to the %d cycles between them"
                  % (lane, result["takes"], result["between"]))
            results.append(result)

        expected = None if args.strobe else model_counts(args.case)
        if expected is not None:
            takes = sum(result["takes"] for result in results)
            fragments = sum(result["fragments"] for result in results)
            if (takes, fragments) != expected:
                raise ProbeError("the lanes took %d triangles and sent %d fragments, the case generator counts %d and %d"
                                 % (takes, fragments, expected[0], expected[1]))
            print("span_cycles: %d triangles and %d fragments, as the case generator counts" % expected)
    except ProbeError as error:
        print("span_cycles: FAIL %s" % error)
        return 1

    print()
    print_table(results, line)
    if args.out:
        write_summary(args.out, results, line, ordinal + 1)
        print()
        print("span_cycles: wrote %s" % args.out)
    print("span_cycles: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
