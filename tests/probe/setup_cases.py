#!/usr/bin/env python3
# Setup-bound line cases

import argparse
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "model"))

import gen_cases  # noqa: E402
from gen_cases import (  # noqa: E402
    DEPTH_MATRIX, DU_PAGE, DV_PAGE, SYNTHETIC_YS, Case, finish, grid_points, mesh_words, registers,
    line_counts_at, overrun_grid, transformed, write_case, zigzag,
)
from wae_model import REG_DY, REG_MESH, span_fragments, span_setup, triangles_for_line  # noqa: E402

# Columns and rows of the folded meshes. Every quad crosses the line with both triangles, so
# a mesh crosses 2 x (columns - 1) x (rows - 1) triangles. The last three repeat 13 quads a
# row pair, the slowest at five lanes, over fewer row pairs.
MESHES = [(cols, 16) for cols in (3, 5, 8, 11, 14, 17, 20, 23, 26, 29, 32)] + [(14, 4), (14, 6), (14, 11)]

# Row pairs 123 pixels apart, quads 3.9 pixels wide. Each triangle's span is then near
# 2 pixels and never empty, and the row pairs' runs never meet in x.
PAIR_STEP = 123
QUAD_WIDTH = 3.9

# Wait after the strobe, past the longest line, before LINE_LAST is read
READ_AFTER = 7000


def folded_grid(cols, rows):
    left = [PAIR_STEP * row for row in range(rows)]
    right = [x + QUAD_WIDTH * (cols - 1) for x in left]
    depths = [2.0 - 0.1 * row for row in range(rows)]
    return zigzag(SYNTHETIC_YS, 64, left, right, depths, cols=cols)


def line_counts(tiles, cols, rows, ys):
    triangles = triangles_for_line(tiles, cols, rows, DU_PAGE, DV_PAGE, ys)
    spans = [len(span_fragments(span_setup(*triangle, ys, 1920))) for triangle in triangles]
    return {"triangles": len(triangles), "fragments": sum(spans), "last_span": spans[-1] if spans else 0,
            "empty": spans.count(0)}


def build_case(name):
    case = Case(name)
    lines = []
    ys = SYNTHETIC_YS * 256
    for number, (cols, rows) in enumerate(MESHES):
        points = grid_points(folded_grid(cols, rows))
        counts = line_counts(transformed(points, DEPTH_MATRIX), cols, rows, ys)
        if counts["triangles"] != 2 * (cols - 1) * (rows - 1) or counts["empty"]:
            raise SystemExit("setup cases: mesh %d crosses %d triangles, %d empty, expected every quad whole"
                             % (number, counts["triangles"], counts["empty"]))
        lines.append((cols, rows, counts["triangles"], counts["last_span"], counts["fragments"]))
        print("  mesh %2d: %2d x %2d, %3d crossing triangles, %4d fragments, last span %d pixels"
              % (number, cols, rows, counts["triangles"], counts["fragments"], counts["last_span"]),
              flush=True)

        # mesh size, then the mesh, shown at a field with time for the search
        if number == 0:
            case.setup(registers(cols=cols, rows=rows, y0=SYNTHETIC_YS * 16, dy=0))
        else:
            case.registers({REG_MESH: ((rows - 1) << 8) | (cols - 1), REG_DY: 0})
            case.commit()
            case.wait(50)
            case.field()
            case.commit_wait()
        case.show_mesh(number, mesh_words(points))

        # one line, read back once it is done
        case.line()
        case.wait(READ_AFTER)
        case.last_range(1, 0xFFFF)
    case.drain()
    case.end()
    return case, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", help="folder that takes the case, in the bench's layout")
    parser.add_argument("--name", default="setup_lines")
    args = parser.parse_args()

    case, lines = build_case(args.name)
    print("  running the model for the expected stream", flush=True)
    result = finish(case)
    gen_cases.CASES_DIR = os.path.abspath(args.cases)
    write_case(case, result)
    with open(os.path.join(args.cases, args.name, "lines.tsv"), "w") as out:
        out.write("columns\trows\ttriangles\tlast_span\tfragments\n")
        for row in lines:
            out.write("%d\t%d\t%d\t%d\t%d\n" % row)
    print("  %d lines, %d expected entries" % (len(lines), len(result["entries"])))

    # the bench's overrun line, which its case synthetic shows
    counts = line_counts_at(transformed(grid_points(overrun_grid()), DEPTH_MATRIX), 32, SYNTHETIC_YS * 256, 1920)
    with open(os.path.join(args.cases, args.name, "overrun.tsv"), "w") as out:
        out.write("columns\trows\ttriangles\tlast_span\tfragments\n")
        out.write("32\t16\t%d\t%d\t%d\n" % (counts["triangles"], counts["last_span"], counts["fragments"]))
    print("  overrun line: %d crossing triangles, last span %d pixels" % (counts["triangles"], counts["last_span"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
