#!/usr/bin/env python3
# Bench case generator

import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wae_model  # noqa: E402

from wae_model import (  # noqa: E402
    ADR_READY, COMMIT_WAIT, CORE_RESET, DRAIN, END, FIELD, FIGURE_LINES, LINE, MESH, MESH_WAIT,
    REG_CONTROL, REG_DU, REG_DV, REG_DY, REG_LINE_MAX, REG_MESH, REG_STATUS, REG_WIDTH, REG_Y0,
    RING_READ, RING_RESET, RING_WRITE, RING_WRITE_REFUSED, STAGING_BITS, WAIT,
    ScenarioError, bank_counts, bank_pixels, encode_op, line_fragments, line_ys, matrix_registers,
    run_scenario, tile_fields, vertex_word, winner_count, xform_vertex, rnd,
    span_setup, span_steps, triangles_for_line, span_fragments, record_key, readout_word, line_words,
    quad_triangles, crosses, edge_crossing, bank_winners, line_time_count,
    LANES, LINE_RANGE, SETUP_CYCLES, fill_time_bounds,
    LAST_RANGE, REG_LINE_LAST, drain_count, held_line_count, setup_line_count, drain_reads,
    history_fill_reads,
)

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPO, "tests", "cases")

LINE_TIME = 3052
CORE_RESET_CYCLES = 33
RING_RESET_CYCLES = 8
FIELD_TO_LINE = 4200
DU_PAGE = 991
DV_PAGE = 1152

# direct screen placement: X = x, Y = y, W = 1 + z / 2^16
DEPTH_MATRIX = [1 << 16, 0, 0, 0, 0, 1 << 16, 0, 0, 0, 0, 1 << 16, 1 << 16]


# Script builder

class Case:
    def __init__(self, name):
        self.name = name
        self.ops = []
        self.meshes = {}
        self.notes = []

    def add(self, code, **fields):
        fields["op"] = code
        self.ops.append(fields)

    def write(self, addr, data):
        self.add(RING_WRITE, addr=addr, data=data & 0xFFFF)

    def write_refused(self, addr, data):
        self.add(RING_WRITE_REFUSED, addr=addr, data=data & 0xFFFF)

    def read(self, addr, limit_mask=0xFFFF, required=None):
        if required is None:
            self.add(RING_READ, addr=addr, limit_mask=limit_mask)
        else:
            self.add(RING_READ, addr=addr, limit_mask=limit_mask, required=required)

    def registers(self, regs):
        for addr in sorted(regs):
            self.write(addr, regs[addr])

    def commit(self):
        self.write(REG_CONTROL, 1)

    def mesh(self, number, words, count=None):
        self.meshes[number] = words
        self.add(MESH, mesh=number, count=len(words) if count is None else count)

    def mesh_wait(self):
        self.add(MESH_WAIT)

    def field(self):
        self.add(FIELD)

    def line(self):
        self.add(LINE)

    def wait(self, cycles):
        self.add(WAIT, arg=cycles)

    def lines(self, count, spacing=LINE_TIME):
        for _ in range(count):
            self.line()
            self.wait(spacing - 1)

    def core_reset(self, cycles=CORE_RESET_CYCLES):
        self.add(CORE_RESET, arg=cycles)

    def ring_reset(self, cycles=RING_RESET_CYCLES):
        self.add(RING_RESET, arg=cycles)

    def drain(self, timeout=60000):
        self.add(DRAIN, arg=timeout)

    def adr_ready(self, mode):
        self.add(ADR_READY, arg=mode)

    def figure(self):
        self.add(FIGURE_LINES)

    def commit_wait(self, timeout=20000):
        self.add(COMMIT_WAIT, arg=timeout)

    def last_range(self, low, high):
        self.add(LAST_RANGE, low=low, high=high)

    def last_unchanged(self):
        self.add(LAST_RANGE, low=0, high=0, relative=1)

    def end(self):
        self.add(END)

    def show_mesh(self, number, words, wait_after=FIELD_TO_LINE):
        """Loads a mesh, swaps it in at the next field and waits for the sweep."""
        self.mesh(number, words)
        self.mesh_wait()
        self.wait(100)
        self.field()
        self.wait(wait_after)

    def setup(self, regs):
        """Writes every staging register and commits them at the first field."""
        self.wait(20)
        self.registers(regs)
        self.commit()
        self.wait(50)
        self.field()
        self.commit_wait()


def registers(matrix=DEPTH_MATRIX, cols=32, rows=16, du=DU_PAGE, dv=DV_PAGE, y0=0, dy=0x20,
              width=1920):
    regs = matrix_registers(matrix)
    regs[REG_MESH] = ((rows - 1) << 8) | (cols - 1)
    regs[REG_DU] = du
    regs[REG_DV] = dv
    regs[REG_Y0] = y0 & 0xFFFF
    regs[REG_DY] = dy
    regs[REG_WIDTH] = (width // 4) << 2
    return regs


# Mesh geometry

def mesh_words(points):
    words = []
    for i, (x, y, z) in enumerate(points):
        # refuse a coordinate that the vertex word would wrap, because the counts take it whole
        if not all(-(1 << 20) <= value < (1 << 20) for value in (x, y, z)):
            raise ScenarioError("vertex %d at (%d, %d, %d) does not fit 21 bits" % (i, x, y, z))
        words.append(vertex_word(1 if i == 0 else 0, x, y, z))
    return words


def screen_point(sx, sy, w):
    """Vertex that lands at screen (sx, sy) pixels with depth w under DEPTH_MATRIX."""
    return (int(round(sx * 256 * w)), int(round(sy * 256 * w)), int(round((w - 1) * 65536)))


def page_curl(focal=1500.0, radius=200.0, axis_deg=4.0, axis_point=(1100.0, 600.0), tilt=-0.3,
              curl_deg=180.0):
    """Page curled about a tilted axis, rolled past 90 degrees, in perspective. The page
    wraps curl_deg around the roll and leaves it flat along the tangent."""
    cols, rows = 32, 16
    wrap = math.radians(curl_deg)
    along_dir = (math.cos(math.radians(axis_deg)), math.sin(math.radians(axis_deg)))
    curl_dir = (along_dir[1], -along_dir[0])
    points = []
    for r in range(rows):
        for c in range(cols):
            px = c * 1920.0 / (cols - 1)
            py = r * 1080.0 / (rows - 1)
            dx, dy = px - axis_point[0], py - axis_point[1]
            s = dx * curl_dir[0] + dy * curl_dir[1]
            along = dx * along_dir[0] + dy * along_dir[1]
            if s <= 0:
                offset, z = s, 0.0
            elif s <= wrap * radius:
                offset, z = radius * math.sin(s / radius), radius * (1 - math.cos(s / radius))
            else:
                run = s - wrap * radius
                offset = radius * math.sin(wrap) + run * math.cos(wrap)
                z = radius * (1 - math.cos(wrap)) + run * math.sin(wrap)
            x = axis_point[0] + along * along_dir[0] + offset * curl_dir[0]
            y = axis_point[1] + along * along_dir[1] + offset * curl_dir[1]
            z -= (y - 540.0) * tilt
            points.append((x, y, z))
    matrix = [1 << 16, 0, int(round(-960.0 / focal * 65536)), 0,
              0, 1 << 16, int(round(-540.0 / focal * 65536)), 0,
              0, 0, int(round(-(1 << 24) / focal)), 1 << 16]
    ints = [(int(round(x * 256)), int(round(y * 256)), int(round(z * 256))) for x, y, z in points]
    return ints, matrix


def zigzag(ys, half, left, right, depths, cols=32):
    """Rows alternate above and below the line, so row pair k crosses it between the
    midpoints of rows k and k + 1: from (left[k] + left[k+1]) / 2 to (right[k] + right[k+1]) / 2."""
    grid = []
    for r in range(len(left)):
        y = ys + (half if r % 2 else -half)
        row = []
        for c in range(cols):
            x = left[r] + (right[r] - left[r]) * c / (cols - 1.0)
            row.append((x, y, depths[r]))
        grid.append(row)
    return grid


def grid_points(grid):
    points = []
    for row in grid:
        for sx, sy, w in row:
            points.append(screen_point(sx, sy, w))
    return points


def exact_point(sx, sy, w, x_window=(0, 0), y_window=(0, 0)):
    """Vertex that lands on screen (sx, sy), in units of 1/256 pixel, or as near as it can
    within the windows. With w below 1 not every screen position can be reached."""
    z = int(round((w - 1) * 65536))
    x0, y0 = int(round(sx * w)), int(round(sy * w))
    best = None
    for dx in range(-12, 13):
        for dy in range(-12, 13):
            got_x, got_y, _ = tile_fields(xform_vertex(DEPTH_MATRIX, x0 + dx, y0 + dy, z))
            if sx + x_window[0] <= got_x <= sx + x_window[1] and \
                    sy + y_window[0] <= got_y <= sy + y_window[1]:
                miss = abs(got_x - sx) + abs(got_y - sy)
                if best is None or miss < best[0]:
                    best = (miss, (x0 + dx, y0 + dy, z))
    if best is None:
        raise ScenarioError("no vertex lands near (%d, %d)" % (sx, sy))
    return best[1]


def transformed(points, matrix):
    return [xform_vertex(matrix, x, y, z) for x, y, z in points]


def line_stats(tile_words, cols, rows, du, dv, ys, width):
    frags = line_fragments(tile_words, cols, rows, du, dv, ys, width)
    return {"fragments": len(frags), "banks": bank_counts(frags),
            "wins": winner_count(frags, width) if frags else 0}


# Worst page turn

TURN_CURLS = range(95, 180, 10)
TURN_AXES = range(0, 360, 45)
TURN_RADII = (100.0, 200.0, 400.0)
TURN_FOCALS = (1000.0, 1500.0, 3000.0)
TURN_CENTRE = (960.0, 540.0)
TURN_NEAREST_W = 0.25
TURN_CURLS_COUNTED = 32
TURN_LINES_COUNTED = 6
TURN_LINE_GAP = 8
TURN_WINDOW = 8

# The count ties on many curls and lines, all two full layers of winning fragments. Of
# the tied lines the simulator measured this one slowest, since the count leaves out the
# lanes' order stalls.
TURN_PICK = (115, 180, 200.0, 1000.0)
TURN_PICK_LINE = 791


def screen_lines(tiles, width, height=1080):
    """Crossing triangles and each bank's fragments on every picture line, from span ends
    in floating point, so a bank's count can be off by one for each span."""
    corners = np.array([tile_fields(t)[:2] for t in tiles], dtype=float).reshape(16, 32, 2)
    a, b = corners[:-1, :-1], corners[:-1, 1:]
    c, d = corners[1:, :-1], corners[1:, 1:]
    tris = np.concatenate([np.stack((a, c, d)), np.stack((a, d, b))], axis=1).reshape(3, -1, 2)

    # one entry for each line that each triangle crosses
    first = np.maximum(np.ceil(tris[..., 1].min(axis=0) / 256), 0).astype(np.int64)
    last = np.minimum(np.ceil(tris[..., 1].max(axis=0) / 256) - 1, height - 1).astype(np.int64)
    runs = np.maximum(last - first + 1, 0)
    owner = np.repeat(np.arange(runs.size), runs)
    line = first[owner] + np.arange(owner.size) - np.repeat(np.cumsum(runs) - runs, runs)
    xs_, ys_ = tris[:, owner, 0], tris[:, owner, 1]
    ys = line * 256.0

    # span ends where the line meets two edges
    left = np.full(line.shape, np.inf)
    right = np.full(line.shape, -np.inf)
    for p, q in ((0, 1), (1, 2), (2, 0)):
        low, high = np.minimum(ys_[p], ys_[q]), np.maximum(ys_[p], ys_[q])
        hit = (low <= ys) & (ys < high)
        rise = np.where(ys_[q] == ys_[p], 1.0, ys_[q] - ys_[p])
        x = xs_[p] + (ys - ys_[p]) * (xs_[q] - xs_[p]) / rise
        left = np.where(hit, np.minimum(left, x), left)
        right = np.where(hit, np.maximum(right, x), right)

    # pixel range of each span, counted per bank
    span_xs = np.maximum(np.ceil((left - 128) / 256), 0).astype(np.int64)
    span_xe = np.minimum(np.ceil((right - 128) / 256) - 1, width - 1).astype(np.int64)
    banks = []
    for bank in range(4):
        count = np.floor_divide(span_xe - bank, 4) - np.floor_divide(span_xs - 1 - bank, 4)
        banks.append(np.bincount(line, np.where(span_xe >= span_xs, count, 0), minlength=height))
    return np.bincount(line, minlength=height), np.stack(banks, axis=1).astype(np.int64)


def line_drain(tiles, cols, ys, width, du=DU_PAGE, dv=DV_PAGE):
    """Drain reads per bank of the line at ys, beside the fill of the line after it."""
    return drain_reads(line_words(tiles, cols, 16, du, dv, ys, width))


def crossing_spans(tiles, cols, rows, du, dv, ys, width):
    """Fragments of each crossing triangle in walk order, an empty list for an empty span."""
    return [span_fragments(span_setup(tri[0], tri[1], tri[2], ys, width))
            for tri in triangles_for_line(tiles, cols, rows, du, dv, ys)]


def line_counts(tiles, ys, width):
    """Exact crossing triangles, fragments and winners per bank of one line, counted with
    the line 2 pixels above it drained beside it."""
    spans = crossing_spans(tiles, 32, 16, DU_PAGE, DV_PAGE, ys, width)
    frags = [frag for span in spans for frag in span]
    banks, wins, pixels = bank_counts(frags), bank_winners(frags, width), bank_pixels(frags)
    reads = history_fill_reads(spans)
    drain = line_drain(tiles, 32, ys - 2 * 256, width)
    return {"triangles": len(spans), "fragments": len(frags), "banks": banks, "wins": wins,
            "pixels": pixels, "reads": reads,
            "cycles": line_time_count(len(spans), banks, wins, width, drain=drain, reads=reads)}


def turn_mesh(curl, axis, radius, focal):
    points, matrix = page_curl(focal=focal, radius=radius, axis_deg=axis, axis_point=TURN_CENTRE,
                               curl_deg=curl)
    return points, matrix, transformed(points, matrix)


def worst_page_turn(width=1920):
    """Screens every curl of the grid on every picture line, then counts exactly the
    busiest lines of the busiest curls, lines apart from each other. Returns every line
    that ties for the longest count."""
    screened = []
    for curl in TURN_CURLS:
        for axis in TURN_AXES:
            for radius in TURN_RADII:
                for focal in TURN_FOCALS:
                    _, _, tiles = turn_mesh(curl, axis, radius, focal)
                    if min(2 ** 19 / tile_fields(t)[2] for t in tiles) < TURN_NEAREST_W:
                        continue
                    triangles, banks = screen_lines(tiles, width)
                    bound = {}
                    for y in range(len(triangles)):
                        if triangles[y]:
                            fragments = list(banks[y])
                            bound[y] = (line_time_count(int(triangles[y]), fragments, fragments, width),
                                        fragments)
                    if bound:
                        screened.append((max(b for b, _ in bound.values()), (curl, axis, radius, focal), bound))
    screened.sort(key=lambda item: -item[0])

    # the bound takes every fragment as a fill read and a winner; the screen's spans may end a pixel off
    worst, counted, miss = [], 0, 0
    for _, curl, bound in screened[:TURN_CURLS_COUNTED]:
        tiles = turn_mesh(*curl)[2]
        picked = []
        for y in sorted(bound, key=lambda y: -bound[y][0]):
            if len(picked) == TURN_LINES_COUNTED:
                break
            if any(abs(y - other) < TURN_LINE_GAP for other in picked):
                continue
            picked.append(y)
            counts = line_counts(tiles, y * 256, width)
            miss = max([miss] + [abs(f - g) for f, g in zip(bound[y][1], counts["banks"])])
            counted += 1
            if not worst or counts["cycles"] > worst[0][2]["cycles"]:
                worst = []
            if not worst or counts["cycles"] == worst[0][2]["cycles"]:
                worst.append((curl, y, counts))
    return worst, {"curls": len(screened), "counted": counted, "miss": miss}


def turn_window(curl, worst_y, width=1920):
    """Eight field lines near the worst with the most cycles in all. The worst count must
    fall on a line after the first, which has no drain of a previous line beside it."""
    _, _, tiles = turn_mesh(*curl)
    field = {}
    for y in range(worst_y - 2 * (TURN_WINDOW - 1), worst_y + 4 * TURN_WINDOW, 2):
        if 0 <= y < 1080:
            field[y] = line_counts(tiles, y * 256, width)
    top = field[worst_y]["cycles"]
    starts = [y for y in field if y + 2 * (TURN_WINDOW - 1) in field and y <= worst_y + 2 * (TURN_WINDOW - 1)
              and any(field[y + 2 * i]["cycles"] == top for i in range(1, TURN_WINDOW))]
    start = max(starts, key=lambda y: (sum(field[y + 2 * i]["cycles"] for i in range(TURN_WINDOW)), -y))
    return start, [field[start + 2 * i] for i in range(TURN_WINDOW)]


# Cases

def case_workload():
    case = Case("workload")
    worst, search = worst_page_turn()
    tied = set(curl for curl, _, _ in worst)
    if TURN_PICK not in tied:
        raise ScenarioError("curl %s is not among the %d that tie for the worst count" % (TURN_PICK, len(tied)))
    counts = line_counts(turn_mesh(*TURN_PICK)[2], TURN_PICK_LINE * 256, 1920)
    if counts["cycles"] != worst[0][2]["cycles"]:
        raise ScenarioError("line %d counts %d cycles, not the worst" % (TURN_PICK_LINE, counts["cycles"]))
    y0, window = turn_window(TURN_PICK, TURN_PICK_LINE)
    points, matrix, tiles = turn_mesh(*TURN_PICK)
    case.notes.append("%d curls screened on every line, %d lines counted exactly, screen off by %d "
                      "fragments a bank at most" % (search["curls"], search["counted"], search["miss"]))
    case.notes.append("%d curls tie at %d cycles: %s" % (len(tied), counts["cycles"], sorted(tied)))
    case.notes.append("curl %d degrees, axis %d degrees, radius %d, focal %d: line %d"
                      % (TURN_PICK + (TURN_PICK_LINE,)))
    depth = [2 ** 19 / tile_fields(t)[2] for t in tiles]
    case.notes.append("field lines from y = %d, DY = 2.0, w from %.3f to %.3f" % (y0, min(depth), max(depth)))
    for i, line in enumerate(window):
        case.notes.append("line %4d  %3d triangles  %4d fragments  busiest bank %4d  wins %4d  count %4d"
                          % (y0 + 2 * i, line["triangles"], line["fragments"], max(line["banks"]),
                             line["wins"][line["banks"].index(max(line["banks"]))], line["cycles"]))

    # Lead with the busiest eight lines of the full-roll curl, whose near-equal keys in bank 1 the
    # worst turn does not give; the commit that follows clears LINE_MAX for the figure
    roll_points, roll_matrix = page_curl()
    roll_tiles = transformed(roll_points, roll_matrix)
    ranked = [(y, line_stats(roll_tiles, 32, 16, DU_PAGE, DV_PAGE, line_ys(y * 16, 32, 0), 1920)["fragments"])
              for y in range(0, 1076, 2)]
    roll_start = max(range(len(ranked) - 7), key=lambda i: sum(ranked[i + j][1] for j in range(8)))
    roll_y0 = ranked[roll_start][0]
    case.notes.append("led by the full-roll curl's field lines from y = %d, DY = 2.0" % roll_y0)
    case.setup(registers(matrix=roll_matrix, y0=roll_y0 * 16, dy=0x20))
    case.show_mesh(0, mesh_words(roll_points))
    case.lines(8)
    case.drain()
    case.add(LINE_RANGE, low=1, high=LINE_TIME)

    regs = registers(matrix=matrix, y0=y0 * 16, dy=0x20)
    case.setup(regs)
    case.show_mesh(1, mesh_words(points))
    case.lines(TURN_WINDOW)
    case.drain()
    case.figure()
    case.end()
    return case


SYNTHETIC_YS = 540


def synthetic_grid():
    """Fifteen runs that start on bank 0, fourteen of 321 pixels and the last of 306.

    Two columns keep the walker and the lanes' setup out of the way, so the line is bound
    by the worst bank alone.
    """
    left = [(r * 488) % 1600 // 8 * 8 for r in range(16)]
    right = [x + 321 for x in left]
    right[15] = 2 * ((left[14] + left[15]) // 2 + 306) - right[14]
    depths = [2.0 - 0.1 * r for r in range(16)]
    return zigzag(SYNTHETIC_YS, 64, left, right, depths, cols=2)


def case_synthetic():
    case = Case("synthetic")
    points = grid_points(synthetic_grid())
    tiles = transformed(points, DEPTH_MATRIX)
    stats = line_stats(tiles, 2, 16, DU_PAGE, DV_PAGE, SYNTHETIC_YS * 256, 1920)
    if stats["fragments"] != 4800 or stats["wins"] != 4800:
        raise ScenarioError("synthetic line has %d fragments, %d winning" % (stats["fragments"], stats["wins"]))
    case.notes.append("one line repeated with DY = 0, %d fragments, banks %s, all winning"
                      % (stats["fragments"], stats["banks"]))

    regs = registers(cols=2, rows=16, y0=SYNTHETIC_YS * 16, dy=0)
    case.setup(regs)
    case.read(REG_LINE_LAST)
    case.show_mesh(0, mesh_words(points))
    case.lines(8)
    case.drain()
    case.figure()
    case.last_range(fill_time_bounds(line_counts_at(tiles, 2, SYNTHETIC_YS * 256, 1920))[0], LINE_TIME)
    overrun_lines(case)
    case.end()
    return case


def case_backpressure():
    case = Case("backpressure")
    points, matrix = page_curl()
    regs = registers(matrix=matrix, y0=360 * 16, dy=0x20, width=512)
    case.setup(regs)
    case.adr_ready(1)
    case.show_mesh(0, mesh_words(points))
    case.lines(4, spacing=6000)

    # a field end under backpressure, then more lines
    case.field()
    case.wait(9000)
    case.lines(3, spacing=6000)
    case.drain(timeout=80000)
    case.adr_ready(0)
    held_step_lines(case)
    case.end()
    return case


def small_grid(x0, y0, step_x, step_y, w, cols=32, rows=16, lift=0.0):
    grid = []
    for r in range(rows):
        row = []
        for c in range(cols):
            row.append((x0 + c * step_x, y0 + r * step_y + lift * c, w))
        grid.append(row)
    return grid


def case_resets():
    case = Case("resets")
    grid = small_grid(40, 100, 30, 20, 1.25)
    regs = registers(y0=200 * 16, dy=0x20, width=512)
    case.setup(regs)
    case.show_mesh(0, mesh_words(grid_points(grid)))

    # core reset during a line
    case.lines(2)
    case.drain()
    case.line()
    case.wait(300)
    case.core_reset()

    # vertex access in the first cycle after it: the mesh takes the default set
    case.mesh(1, mesh_words(grid_points(small_grid(10, -20, 31, 12, 1.0))))
    case.write(REG_DU, DU_PAGE)
    case.mesh_wait()
    case.wait(100)
    case.read(REG_STATUS)
    case.read(REG_CONTROL)
    case.read(REG_LINE_MAX)
    case.field()
    case.wait(FIELD_TO_LINE)
    case.lines(2)
    case.drain()

    # core reset during a mesh, then a field with both tiles empty
    case.mesh(2, mesh_words(grid_points(grid)))
    case.wait(200)
    case.core_reset()
    case.mesh_wait()
    case.wait(100)
    case.field()
    case.wait(FIELD_TO_LINE)
    case.lines(1)
    case.drain()

    # the case's set again
    case.commit()
    case.wait(50)
    case.field()
    case.commit_wait()
    case.show_mesh(3, mesh_words(grid_points(grid)))
    case.lines(1)
    case.drain()

    # ring reset during a commit before the core can copy it
    case.registers({REG_WIDTH: 256 << 2, REG_Y0: 220 * 16})
    case.commit()
    case.write_refused(REG_WIDTH, 0)
    case.ring_reset()
    case.read(REG_CONTROL)
    case.wait(50)
    case.field()
    case.wait(FIELD_TO_LINE)
    case.lines(1)
    case.drain()

    # ring reset right after the copy, before the acknowledge returns
    case.commit()
    case.wait(50)
    case.field()
    case.wait(20)
    case.ring_reset()
    case.read(REG_CONTROL)
    case.read(REG_WIDTH)
    case.wait(FIELD_TO_LINE)
    case.lines(2)
    case.drain()

    # core reset during a line with a held line behind it
    case.line()
    case.wait(40)
    case.line()
    case.wait(200)
    case.core_reset()
    case.write(REG_DY, 0x20)
    case.wait(20)
    case.read(REG_STATUS)
    case.field()
    case.wait(FIELD_TO_LINE)
    case.lines(1)
    case.end()
    return case


def case_reset_both():
    case = Case("reset_both")
    grid = small_grid(100, 150, 40, 25, 0.9)
    regs = registers(y0=300 * 16, dy=0x20, width=768)
    case.setup(regs)
    case.show_mesh(0, mesh_words(grid_points(grid)))
    case.lines(2)
    case.drain()
    case.line()
    case.wait(200)

    # both resets at their minimum length in mid-line
    case.core_reset()
    case.ring_reset()
    case.read(REG_CONTROL)
    case.read(REG_STATUS)
    case.read(REG_MESH)

    # normal traffic again
    case.commit()
    case.wait(50)
    case.field()
    case.commit_wait()
    case.show_mesh(1, mesh_words(grid_points(grid)))
    case.lines(3)
    case.drain()
    case.end()
    return case


def case_ring():
    case = Case("ring")
    case.wait(20)

    # read-only and control registers after reset
    case.read(REG_CONTROL)
    case.read(REG_STATUS)
    case.read(REG_LINE_MAX)
    case.read(0x21)

    # walking patterns through every staging register
    patterns = {}
    for addr in sorted(STAGING_BITS):
        patterns[addr] = (0xA5C3 ^ (addr * 0x1111)) & 0xFFFF
    case.registers(patterns)
    for addr in sorted(STAGING_BITS):
        case.read(addr)
    inverse = {addr: ~value & 0xFFFF for addr, value in patterns.items()}
    case.registers(inverse)
    for addr in sorted(STAGING_BITS):
        case.read(addr)

    # unused address and read-only registers ignore writes
    case.write(0x21, 0x1234)
    case.read(0x21)
    case.write(REG_STATUS, 0xFFFF)
    case.read(REG_STATUS)
    case.write(REG_LINE_MAX, 0xFFFF)
    case.read(REG_LINE_MAX)

    # the default live set shows a flat mesh at identity, u and v zero
    default_mesh = small_grid(20, 0, 60, 8, 1.0)
    case.mesh(0, mesh_words([(int(sx * 256), int(sy * 256), 0) for row in default_mesh
                             for sx, sy, _ in row]))
    case.mesh_wait()
    case.wait(100)
    case.field()
    case.wait(FIELD_TO_LINE)
    case.lines(2)
    case.drain()

    # a committed set, with refused writes while it is pending
    regs = registers(y0=40 * 16, dy=0x30, width=1024, du=400, dv=300)
    case.registers(regs)
    case.commit()
    case.read(REG_CONTROL)
    case.write_refused(REG_DU, 0x1111)
    case.write_refused(REG_WIDTH, 0x0100)
    case.write_refused(0x00, 0x2222)
    case.write_refused(REG_CONTROL, 1)
    case.write_refused(REG_CONTROL, 0)
    case.read(REG_DU)
    case.read(REG_WIDTH)
    case.read(0x00)
    case.wait(200)
    case.field()
    case.commit_wait()
    case.read(REG_CONTROL)
    case.read(REG_STATUS)
    case.read(REG_LINE_MAX)

    # the new geometry applies now, the new matrix from the next mesh
    case.wait(FIELD_TO_LINE)
    case.lines(1)
    case.drain()
    case.show_mesh(1, mesh_words(grid_points(small_grid(30, 20, 45, 9, 1.1))))
    case.lines(2)
    case.drain()
    case.write(REG_CONTROL, 0)
    case.read(REG_CONTROL)
    case.end()
    return case


def case_field_end():
    case = Case("field_end")
    grid = small_grid(0, 200, 20, 12, 1.0)
    regs = registers(y0=250 * 16, dy=0x20, width=512)
    case.setup(regs)
    case.show_mesh(0, mesh_words(grid_points(grid)))

    # address stream held low across the field's end
    case.adr_ready(2)
    case.lines(2)
    case.field()
    case.wait(2000)
    case.read(REG_STATUS)
    case.adr_ready(0)

    # early line strobe in the sweep that follows the field action
    case.wait(1500)
    case.line()
    case.wait(3000)
    case.read(REG_STATUS)
    case.drain()

    # three strobes back to back while two lines are held up
    case.field()
    case.wait(FIELD_TO_LINE)
    case.read(REG_STATUS)
    case.adr_ready(2)
    case.lines(2)
    case.line()
    case.line()
    case.line()
    case.wait(100)
    case.read(REG_STATUS)
    case.adr_ready(0)
    case.drain()
    case.end()
    return case


def case_mesh():
    case = Case("mesh")
    regs = registers(y0=300 * 16, dy=0x100, width=1024)
    case.setup(regs)
    flat_a = mesh_words(grid_points(small_grid(10, 200, 30, 20, 1.0)))
    flat_b = mesh_words(grid_points(small_grid(60, 210, 28, 22, 1.2)))
    flat_c = mesh_words(grid_points(small_grid(100, 190, 26, 24, 0.8)))

    # a mesh cut short, then a full one
    case.mesh(0, flat_a, count=100)
    case.mesh_wait()
    case.wait(200)
    case.read(REG_STATUS)
    case.mesh(1, flat_b)
    case.mesh_wait()
    case.wait(200)
    case.read(REG_STATUS)
    case.field()
    case.wait(200)
    case.read(REG_STATUS)
    case.wait(FIELD_TO_LINE)
    case.lines(2)
    case.drain()

    # a commit during a mesh keeps the old matrix for that mesh
    shifted = list(DEPTH_MATRIX)
    shifted[3] = 64 * 256
    case.registers(matrix_registers(shifted))
    case.commit()
    case.wait(50)
    case.mesh(2, flat_c)
    case.wait(300)
    case.field()
    case.commit_wait()
    case.mesh_wait()
    case.wait(FIELD_TO_LINE)
    case.read(REG_STATUS)
    case.lines(1)
    case.drain()
    case.field()
    case.wait(FIELD_TO_LINE)
    case.lines(2)
    case.drain()

    # a mesh complete early waits for the swap, and the next one for the field after
    rows_d = small_grid(20, 150, 30, 30, 1.0)
    rows_e = small_grid(20, 150, 30, 30, 1.0)
    for r in range(16):
        for c in range(32):
            x, y, w = rows_e[r][c]
            rows_e[r][c] = (x, 150 + r * 30 + (45 if r >= 6 else 0) + c * 1.5, w)
    case.mesh(3, mesh_words(grid_points(rows_d)))
    case.mesh_wait()
    case.wait(100)
    case.mesh(4, mesh_words(grid_points(rows_e)))
    case.wait(500)
    case.lines(1)
    case.drain()
    case.field()
    case.mesh_wait()
    case.wait(FIELD_TO_LINE)
    case.lines(3)
    case.drain()
    case.field()
    case.wait(FIELD_TO_LINE)
    case.lines(3)
    case.drain()
    case.end()
    return case


ORDER_YS = 500
ORDER_DU = 60000
ORDER_DV = 30000
FAR = 96
HALF = 4


def pair_rows(pairs):
    """Two-column mesh whose row pairs 0, 2, 4, ... cross the line and the rest do not.

    An entry ("span", (x0, x1, w)) puts one row 1/256 pixel from the line, so one triangle
    covers pixels x0 to x1 - 1 at depth w. An entry ("ramp", (x0, x1, w0, w1)) does the same
    with depth w0 at x0 and w1 at x1. An entry ("quad", (A, B, C, D)) gives the four
    vertices in pixels. Unused pairs get a span of zero width, whose two triangles are
    issued and stay empty. Every vertex lands exactly where it is asked for.
    """
    points = []
    line = ORDER_YS * 256
    for k in range(8):
        upper_above = k % 2 == 0
        kind, spec = pairs[k] if k < len(pairs) else ("span", (1500, 1500, 1.0))
        if kind in ("span", "ramp"):
            x0, x1, w0, w1 = spec if kind == "ramp" else spec + spec[2:]
            near = line - 1 if upper_above else line + 1
            far = line + (FAR if upper_above else -FAR) * 256
            window = (-2, 0) if upper_above else (0, 2)
            for y in (near, far):
                points += [exact_point(x0 * 256, y, w0, (-2, 2), window),
                           exact_point(x1 * 256, y, w1, (-2, 2), window)]
        else:
            for x, y, w in spec:
                points.append(exact_point(int(x * 256), int(y * 256), w, (-2, 2), (-2, 2)))
    return points


def clamped_steps(tile_words, cols, rows, du, dv, ys, width):
    """Counts fragments whose u/w or v/w rounds below zero before the clamp."""
    low = [0, 0]
    for tri in triangles_for_line(tile_words, cols, rows, du, dv, ys):
        for _, acc in span_steps(span_setup(tri[0], tri[1], tri[2], ys, width)):
            low[0] += rnd(acc[1], 12) < 0
            low[1] += rnd(acc[2], 12) < 0
    return low


def winning_spans(tile_words, cols, rows, du, dv, ys, width):
    """Index, among the spans that hold fragments, of the span kept at each pixel."""
    kept = [None] * width
    number = 0
    for tri in triangles_for_line(tile_words, cols, rows, du, dv, ys):
        frags = span_fragments(span_setup(tri[0], tri[1], tri[2], ys, width))
        for x, rec in frags:
            if kept[x] is None or record_key(rec) > record_key(kept[x][1]):
                kept[x] = (number, rec)
        number += 1 if frags else 0
    return [None if entry is None else entry[0] for entry in kept], \
        [None if entry is None else entry[1] for entry in kept]


def expect_winners(label, winners, pixels, span):
    for x in pixels:
        if winners[x] != span:
            raise ScenarioError("%s: pixel %d keeps span %s, not %d" % (label, x, winners[x], span))


def case_order():
    case = Case("order")
    regs = registers(cols=2, rows=16, y0=ORDER_YS * 16, dy=0, width=1024, du=ORDER_DU, dv=ORDER_DV)
    case.setup(regs)
    meshes = []

    # two fragments to one pixel with one to four others between them in the bank queue
    for outcome, late_depth in (("nearer", 0.9), ("farther", 1.1), ("equal", 1.0)):
        pairs = []
        for k in range(1, 5):
            p = 100 + 200 * k
            pairs.append(("span", (p, p + 4 * k + 1, 1.0)))
            pairs.append(("span", (p, p + 1, late_depth)))
        meshes.append(("R3, second fragment " + outcome, pair_rows(pairs)))

    # a folded quad after one long and one short span, equal 1/w on the fold
    fold = ((300, ORDER_YS - HALF, 1.0), (220, ORDER_YS - HALF, 1.0),
            (300, ORDER_YS + HALF, 1.0), (380, ORDER_YS + HALF, 1.0))
    pairs = [("span", (100, 700, 1.2)), ("span", (950, 954, 1.0)), ("quad", fold)]

    # equal 1/w from four spans at once
    for _ in range(4):
        pairs.append(("span", (500, 900, 1.0)))
    meshes.append(("R4 fold, then equal 1/w under contention", pair_rows(pairs)))

    # page edges at u = 0 and v = 0 on back faces, the last pixel centre 1/256 pixel inside
    edge = 995 * 256 + 129
    far_side = -40 * 256
    above, below = (ORDER_YS - HALF) * 256, (ORDER_YS + HALF) * 256
    u_points = pair_rows([])
    near_edge = (0, 2)
    loose = (-2, 2)
    u_points[0:4] = [exact_point(edge, above, 0.7, near_edge, loose),
                     exact_point(far_side, above, 1.6, loose, loose),
                     exact_point(edge, below, 0.7, near_edge, loose),
                     exact_point(far_side, below, 1.6, loose, loose)]
    meshes.append(("R8, back face ending on u = 0", u_points))
    v_points = [exact_point(edge, below, 0.7, near_edge, loose),
                exact_point(edge, above, 0.7, near_edge, loose)]
    v_points += [exact_point(far_side, below, 1.6, loose, loose),
                 exact_point(far_side, above, 1.6, loose, loose)] * 15
    meshes.append(("R8, back face ending on v = 0", v_points))

    for number, (label, points) in enumerate(meshes):
        tiles = transformed(points, DEPTH_MATRIX)
        ys = ORDER_YS * 256
        low = clamped_steps(tiles, 2, 16, ORDER_DU, ORDER_DV, ys, 1024)
        winners, records = winning_spans(tiles, 2, 16, ORDER_DU, ORDER_DV, ys, 1024)

        # check that each mesh sets up the meeting it is meant for
        if label.startswith("R3"):
            for k in range(1, 5):
                late = 2 * (k - 1) + (1 if "nearer" in label else 0)
                expect_winners(label, winners, [100 + 200 * k], late)
        elif label.startswith("R4"):
            expect_winners(label, winners, range(300, 340), 2)
            expect_winners(label, winners, range(500, 900), 4)
        else:
            if not any(low):
                raise ScenarioError("%s: no fragment steps below zero" % label)
            word = readout_word(records[995])
            field = (word >> 15) & 0xFFFF if "u = 0" in label else word & 0x7FFF
            if word >> 31 != 3 or field != 0:
                raise ScenarioError("%s: pixel 995 reads %09x" % (label, word))
        case.notes.append("mesh %d: %s (%d u/w and %d v/w below zero before the clamp)"
                          % (number, label, low[0], low[1]))
        case.show_mesh(number, mesh_words(points))
        case.lines(1)
        case.drain()

    near_equal_lines(case, len(meshes))
    stair_line(case, len(meshes) + 1)
    case.end()
    return case


# Near-equal 1/w in a bank's forwarding. A far span ends on the first pixel of two ramps of
# 1/w and holds them there until both are set up, so that they then step one pixel apart. The
# later ramp runs the other way, a fraction of a key nearer, so it wins on some pixels by one key
# and loses on the rest, and the previous line's drain under a random adr_ready pushes the bank
# to read a pixel's second fragment in the cycle after its first.
NEAR_KEY = 0x1CCD0
NEAR_RUN = (100, 900)
NEAR_SLOPE = 80
NEAR_LEAD = (0.2, 0.7)
NEAR_LINES = 3
NEAR_LINE_GAP = 100
NEAR_MINIMUM = 20


def key_depth(key):
    """Depth w whose 1/w gives the key, for keys of exponent 3 (w from 1 to 2); a fraction
    of a key lies between two keys."""
    return 2.0 ** 19 / ((key - (1 << 16)) * 8.0)


def pixel_fragments(tiles, cols, du, dv, ys, width):
    """Records of each pixel in walk order."""
    fragments = [[] for _ in range(width)]
    for tri in triangles_for_line(tiles, cols, 16, du, dv, ys):
        for x, rec in span_fragments(span_setup(tri[0], tri[1], tri[2], ys, width)):
            fragments[x].append(rec)
    return fragments


def near_equal_counts(fragments):
    """Counts, in banks 2 and 3, the pixels whose second fragment wins with a key that
    agrees with the first above bit 8, above bit 4, and above bit 4 with bits 3:2 deciding
    and bits 1:0 not larger, where the two give different address words."""
    counts = {"bits 7:0": [0, 0], "bits 3:0": [0, 0], "bits 3:2": [0, 0]}
    for x, recs in enumerate(fragments):
        if x % 4 < 2 or len(recs) != 2 or readout_word(recs[0]) == readout_word(recs[1]):
            continue
        later, first = record_key(recs[1]), record_key(recs[0])
        if later <= first:
            continue
        bank = x % 4 - 2
        counts["bits 7:0"][bank] += later >> 8 == first >> 8
        counts["bits 3:0"][bank] += later >> 4 == first >> 4
        counts["bits 3:2"][bank] += later >> 4 == first >> 4 and (later >> 2) & 3 > (first >> 2) & 3 \
            and later & 3 <= first & 3
    return counts


def near_equal_lines(case, number):
    """Adds a mesh of two ramps of near-equal 1/w and three lines strobed together over it."""
    x0, x1 = NEAR_RUN
    low, high = NEAR_KEY - NEAR_SLOPE, NEAR_KEY + NEAR_SLOPE
    pairs = [("span", (20, x0 + 2, 1.5)),
             ("ramp", (x0, x1, key_depth(low), key_depth(high))),
             ("ramp", (x1, x0, key_depth(high + NEAR_LEAD[1]), key_depth(low + NEAR_LEAD[0])))]
    points = pair_rows(pairs)
    tiles = transformed(points, DEPTH_MATRIX)
    counts = near_equal_counts(pixel_fragments(tiles, 2, ORDER_DU, ORDER_DV, ORDER_YS * 256, 1024))
    for name, banks in sorted(counts.items()):
        if min(banks) < NEAR_MINIMUM:
            raise ScenarioError("near-equal 1/w: %d and %d pixels in banks 2 and 3 decided in %s"
                                % (banks[0], banks[1], name))
    case.notes.append("mesh %d: near-equal 1/w, pixels of banks 2 and 3 where the later fragment wins, "
                      "decided in %s" % (number, ", ".join("%s: %d and %d" % (name, banks[0], banks[1])
                                                           for name, banks in sorted(counts.items()))))
    case.show_mesh(number, mesh_words(points))
    case.adr_ready(1)
    case.lines(NEAR_LINES, spacing=NEAR_LINE_GAP)
    case.drain()
    case.adr_ready(0)


# Equal 1/w where spans meet. Each span starts two pixels before the end of the span before it,
# at the same 1/w and turned the other way, and waits there for the older span. Each start is a
# multiple of four, where a lane that reads bit 1 of its own x wrongly would pass the older span
# at once. Three of the four spans wait, so every lane holds a waiting span at some time.
STAIR_RUNS = [(20, 262), (260, 502), (500, 742), (740, 982)]
STAIR_KEY = 0x1CCD0


def stair_line(case, number):
    """Adds a mesh of four spans that overlap in pairs by two pixels, and one line over it."""
    pairs = []
    for k, (x0, x1) in enumerate(STAIR_RUNS):
        ends = (x0, x1) if k % 2 == 0 else (x1, x0)
        pairs.append(("span", ends + (key_depth(STAIR_KEY),)))
    points = pair_rows(pairs)
    tiles = transformed(points, DEPTH_MATRIX)
    ys = ORDER_YS * 256
    winners, _ = winning_spans(tiles, 2, 16, ORDER_DU, ORDER_DV, ys, 1024)
    fragments = pixel_fragments(tiles, 2, ORDER_DU, ORDER_DV, ys, 1024)
    for k, (x0, _) in enumerate(STAIR_RUNS[1:]):
        expect_winners("equal 1/w where spans meet", winners, (x0, x0 + 1), k)
        for x in (x0, x0 + 1):
            recs = fragments[x]
            if len(recs) != 2 or record_key(recs[0]) != record_key(recs[1]) \
                    or readout_word(recs[0]) == readout_word(recs[1]):
                raise ScenarioError("equal 1/w where spans meet: pixel %d is not a meeting of two "
                                    "spans at equal 1/w with different words" % x)
    case.notes.append("mesh %d: equal 1/w where spans meet, at pixels %s" % (
        number, ", ".join("%d and %d" % (x0, x0 + 1) for x0, _ in STAIR_RUNS[1:])))
    case.show_mesh(number, mesh_words(points))
    case.line()
    case.drain()


# Line that overruns on span setup

def overrun_grid():
    """The synthetic line's fifteen runs spread over 32 columns, so that the line crosses
    all 930 triangles of the mesh in 4,800 fragments."""
    two = synthetic_grid()
    left = [row[0][0] for row in two]
    right = [row[1][0] for row in two]
    depths = [row[0][2] for row in two]
    return zigzag(SYNTHETIC_YS, 64, left, right, depths, cols=32)


# Read LINE_LAST this long after the bound of the line it shows, for the ring side's copy
LAST_READ_LAG = 150

# Ring frames before a step that the schedule counts, as the bench takes about 20 cycles each
FRAME_CYCLES = 20

# Allow one take over the count for the walker's gaps between quads, which the count leaves out
WALK_MARGIN = 16


def overrun_lines(case):
    """Adds the overrun line of design review S5, the line strobed on time behind it, which
    is held, and the line after that, each with its LINE_LAST.

    The overrun line is held to the specification's count for a setup-bound line and the held
    line to its wait for the overrun line's fill end plus its own count, which is the drain of
    the overrun line. LINE_MAX, the overrun line's time, must also lie within the model's
    bounds of the fill, the lower one set by the lanes' setup alone."""
    points = grid_points(overrun_grid())
    tiles = transformed(points, DEPTH_MATRIX)
    ys = SYNTHETIC_YS * 256
    counts = line_counts_at(tiles, 32, ys, 1920)
    if counts["triangles"] * SETUP_CYCLES // LANES <= LINE_TIME:
        raise ScenarioError("overrun line crosses only %d triangles" % counts["triangles"])
    low, high = fill_time_bounds(counts)
    case.notes.append("overrun line: %d triangles, %d fragments, banks %s, count %d cycles, LINE_MAX %d to %d"
                      % (counts["triangles"], counts["fragments"], counts["banks"], counts["cycles"], low, high))

    # bounds of the three lines
    overrun_count = setup_line_count(counts["triangles"], counts["last_span"]) + WALK_MARGIN
    empty = line_counts_at(tiles, 32, ys + 70 * 256, 1920, drain=line_drain(tiles, 32, ys, 1920))
    if empty["triangles"]:
        raise ScenarioError("the line after the overrun line crosses %d triangles" % empty["triangles"])
    held_count = held_line_count(overrun_count - LINE_TIME, empty["cycles"], 1920)
    held_low, held_high = 1920 - LINE_TIME, drain_count(1920) - LINE_TIME
    after_low = low + 2 * 1920 - 2 * LINE_TIME - 100

    # a read that comes before its line finishes shows the line before, outside the bounds
    if not (overrun_count + held_high < low and LINE_TIME < low + held_low and after_low > 0):
        raise ScenarioError("the three lines' bounds overlap")
    case.notes.append("overrun line %d to %d cycles (last span %d pixels, margin %d), held line %d more "
                      "to %d more, at most %d; the line after %d to %d"
                      % (low, overrun_count, counts["last_span"], WALK_MARGIN, held_low, held_high,
                         held_count, after_low, LINE_TIME))

    # 32 columns, and the next line 70 pixels lower, past the mesh
    case.registers({REG_MESH: (15 << 8) | 31, REG_DY: 70 * 16})
    case.commit()
    case.wait(50)
    case.field()
    case.commit_wait()
    case.last_unchanged()
    case.read(REG_LINE_MAX)
    case.show_mesh(len(case.meshes), mesh_words(points))
    case.line()
    case.wait(LINE_TIME - 1)
    case.line()
    case.wait(200)
    case.read(REG_STATUS)

    # each line's time, read after its bound and before the next line can finish
    overrun_read = overrun_count + LAST_READ_LAG
    case.wait(overrun_read - (LINE_TIME + 201 + FRAME_CYCLES))
    case.last_range(low, overrun_count)
    case.wait(2 * LINE_TIME - (overrun_read + FRAME_CYCLES))
    case.line()
    held_read = overrun_count + drain_count(1920) + LAST_READ_LAG
    case.wait(held_read - 2 * LINE_TIME - 1)
    case.add(LAST_RANGE, low=held_low, high=held_high, relative=1)
    case.wait(3 * LINE_TIME + LAST_READ_LAG - (held_read + FRAME_CYCLES))
    case.last_range(after_low, LINE_TIME)
    case.drain()
    case.add(LINE_RANGE, low=low, high=min(high, overrun_count))


# Lane whose span register is full at the end of a setup

HELD_YS = 300

# Spans in walk order and the lane that takes each: lane 0 steps the 100-pixel span while the
# first short span after it waits in its span register and the second in step 16
HELD_SPANS = [(4, 0), (300, 1), (300, 2), (100, 0), (4, 0), (4, 0), (4, 0), (4, 0)]
HELD_PLACES = [16, 400, 900, 1000]

# The stream runs this long after each strobe, and stops until the next, so that each line's
# drain runs on into the next line's fill
HELD_STREAM = 2000


def held_step_grid():
    """Four row pairs that cross the line, each one quad whose two triangles give two spans
    of set lengths side by side. The rows of the other row pairs lie on one side of it."""
    sides = [-1, 1, 1, -1, -1, 1, 1, -1] + [-1] * 8
    grid = []
    for r, side in enumerate(sides):
        y = HELD_YS + 8 * side
        if r < 8:
            pair, lower = r // 2, r % 2
            left = HELD_PLACES[pair]
            lengths = [length for length, _ in HELD_SPANS[2 * pair:2 * pair + 2]]
            right = left + 2 * (lengths[0] if lower else lengths[1])
        else:
            left, right = HELD_PLACES[-1], HELD_PLACES[-1] + 8
        grid.append([(left, y, 1.0), (right, y, 1.0)])
    return grid


def held_step_lines(case):
    """Adds lines in which a setup waits in step 16 behind a full span register, first with the
    address stream in stretches, then stopped with strobes held and one dropped. LINE_LAST is
    read around the stop, a ring reset and a core reset."""
    points = grid_points(held_step_grid())
    tiles = transformed(points, DEPTH_MATRIX)
    ys = HELD_YS * 256
    triangles = triangles_for_line(tiles, 2, 16, DU_PAGE, DV_PAGE, ys)
    lengths = [len(span_fragments(span_setup(*tri, ys, 1920))) for tri in triangles]
    if lengths != [length for length, _ in HELD_SPANS]:
        raise ScenarioError("held step 16 line has spans %s" % lengths)
    case.notes.append("held step 16 line: spans %s in walk order, lanes %s"
                      % (lengths, [lane for _, lane in HELD_SPANS]))

    regs = registers(cols=2, rows=16, y0=HELD_YS * 16, dy=0, width=1920)
    case.registers(regs)
    case.commit()
    case.wait(50)
    case.field()
    case.commit_wait()
    case.show_mesh(len(case.meshes), mesh_words(points))

    # stream in stretches, each line's drain under the next line's fill
    for _ in range(4):
        case.adr_ready(0)
        case.line()
        case.wait(HELD_STREAM - 1)
        case.adr_ready(2)
        case.wait(LINE_TIME - HELD_STREAM)
    case.adr_ready(0)
    case.lines(1)
    case.wait(LAST_READ_LAG)
    case.last_range(1, LINE_TIME)

    # stream stopped: the sixth line finishes, the seventh waits for the sixth's drain, the
    # eighth and ninth are held and the tenth strobe is dropped
    case.adr_ready(2)
    case.lines(1)
    case.wait(LAST_READ_LAG)
    case.last_range(1, LINE_TIME)
    for _ in range(4):
        case.line()
        case.wait(100)
    case.read(REG_STATUS)
    case.last_unchanged()
    case.ring_reset()
    case.wait(300)
    case.last_unchanged()
    case.adr_ready(0)
    case.drain()
    case.core_reset()
    case.read(REG_LINE_LAST)
    case.read(REG_LINE_MAX)


def line_counts_at(tiles, cols, ys, width, du=DU_PAGE, dv=DV_PAGE, drain=None, rows=16, spared_reads=True,
                   history=True):
    """Counts of one line. Without spared_reads every fragment takes a fill read, the first
    to each pixel too. Without history every fragment but the first to each pixel takes one,
    as in a bank without the write history."""
    spans = crossing_spans(tiles, cols, rows, du, dv, ys, width)
    frags = [frag for span in spans for frag in span]
    banks, wins, pixels = bank_counts(frags), bank_winners(frags, width), bank_pixels(frags)
    reads = history_fill_reads(spans)
    last_span = len(spans[-1]) if spans else 0
    cycles = line_time_count(len(spans), banks, wins, width, last_span=last_span, drain=drain,
                             pixels=pixels if spared_reads else None,
                             reads=reads if spared_reads and history else None)
    return {"triangles": len(spans), "fragments": len(frags), "banks": banks, "wins": wins,
            "pixels": pixels, "reads": reads, "last_span": last_span, "drain": drain, "cycles": cycles}


def searched_lines(case, points, ys):
    """Adds two slow walk lines 1/16 pixel apart, so that the second line needs a search of
    its own to meet the line time."""
    tiles = transformed(points, DEPTH_MATRIX)
    for line in range(2):
        stats = line_stats(tiles, 32, 16, DU_PAGE, DV_PAGE, ys + 16 * line, 1920)
        if stats["fragments"] > 4800:
            raise ScenarioError("searched line %d has %d fragments" % (line, stats["fragments"]))
    case.write(REG_DY, 1)
    case.commit()
    case.wait(50)
    case.field()
    case.commit_wait()
    case.wait(FIELD_TO_LINE)
    case.lines(2)
    case.drain()
    case.add(LINE_RANGE, low=1, high=LINE_TIME)


def slow_walk_grid(last_run=700, shift=0):
    """Row pairs 0 to 7 reach the line only through column 31, which sags below it.

    Row pairs 8 to 14 then cross the line with one long quad each in columns 0 and 1, and
    their columns 2 to 31 sit above the line, folded onto column 1.
    """
    ys = SYNTHETIC_YS
    grid = []
    for r in range(8):
        row = []
        for c in range(32):
            if c == 31:
                row.append((1900 - 6.0 * r, ys + 20 + 4 * r, 1.5))
            else:
                row.append((40 + 60.0 * c, ys - 200 - 10 * (8 - r), 1.5))
        grid.append(row)
    left = [0, 200, 400, 600, 800, 1000, 1200, 1000 + shift]
    right = [x + 560 for x in left]
    right[7] = 2 * ((left[6] + left[7]) // 2 + last_run) - right[6]
    for k in range(8):
        y = ys + (64 if k % 2 else -64)
        w = 1.4 - 0.1 * k
        row = [(left[k], y, w), (right[k], y, w)]
        for c in range(2, 32):
            row.append((right[k], ys - 150, w) if k else (40 + 60.0 * c, ys - 150, w))
        grid.append(row)
    return grid


def case_slow_walk():
    case = Case("slow_walk")
    ys = SYNTHETIC_YS * 256

    # trim the last run until the line holds exactly 4,800 fragments
    found = None
    for last_run in range(200, 240):
        for shift in range(4):
            points = grid_points(slow_walk_grid(last_run, shift))
            tiles = transformed(points, DEPTH_MATRIX)
            stats = line_stats(tiles, 32, 16, DU_PAGE, DV_PAGE, ys, 1920)
            if stats["fragments"] == 4800:
                found = points, tiles, stats
                break
        if found:
            break
    points, tiles, stats = found or (points, tiles, stats)
    if stats["fragments"] != 4800:
        raise ScenarioError("slow walk line has %d fragments" % stats["fragments"])
    tris = triangles_for_line(tiles, 32, 16, DU_PAGE, DV_PAGE, ys)
    case.notes.append("%d fragments, banks %s, %d triangles" % (stats["fragments"], stats["banks"], len(tris)))

    regs = registers(y0=SYNTHETIC_YS * 16, dy=0)
    case.setup(regs)
    case.show_mesh(0, mesh_words(points))
    case.lines(4)
    case.drain()
    case.figure()
    searched_lines(case, points, ys)
    full_walk_lines(case)
    case.end()
    return case


# A line walked without its search. Rows 0 to 13 lie above the line, and rows 14 and 15 reach
# it only through column 31 of row 14, so row pairs 13 and 14 are the only ones in range and
# the line's time is mostly their reads. An empty line strobed 300 cycles before it leaves the
# search no time to finish.
WALK_YS = SYNTHETIC_YS
WALK_DY = 300
WALK_WIDTH = 128
WALK_GAP = 300


def full_walk_grid():
    grid = []
    for r in range(16):
        row = []
        for c in range(32):
            if r < 14:
                y = WALK_YS - 240 + 15 * r
            elif r == 14:
                y = WALK_YS + 20 if c == 31 else WALK_YS - 20
            else:
                y = WALK_YS - 15
            row.append((4.0 * c, y, 1.5))
        grid.append(row)
    return grid


def pairs_in_range(tiles, cols, rows, ys):
    """Row pairs whose combined y range holds the sample y."""
    row_ys = [[tile_fields(tiles[r * cols + c])[1] for c in range(cols)] for r in range(rows)]
    return [r for r in range(rows - 1) if min(row_ys[r] + row_ys[r + 1]) <= ys < max(row_ys[r] + row_ys[r + 1])]


def full_walk_lines(case):
    """Adds an empty line and, 300 cycles later, a line walked in full, and holds that line to
    the line-time count with the reads of its row pairs in range added."""
    points = grid_points(full_walk_grid())
    tiles = transformed(points, DEPTH_MATRIX)
    ys = WALK_YS * 256
    pairs = pairs_in_range(tiles, 32, 16, ys)
    if pairs != [13, 14] or pairs_in_range(tiles, 32, 16, ys - WALK_DY * 256):
        raise ScenarioError("full walk: row pairs %s in range" % pairs)
    # bound the drain reads by a previous line that wrote every group
    # keep the count without spared fill reads, which is higher and still bounds the line
    counts = line_counts_at(tiles, 32, ys, WALK_WIDTH, spared_reads=False)

    # The specification's count, which assumes the search, and two tile words a column for each
    # row pair in range
    count = counts["cycles"] + 2 * 32 * len(pairs)
    case.notes.append("full walk: row pairs %s in range, %d triangles, %d fragments, count %d cycles "
                      "and %d with the walk" % (pairs, counts["triangles"], counts["fragments"],
                                                counts["cycles"], count))

    case.registers({REG_Y0: (WALK_YS - WALK_DY) * 16, REG_DY: WALK_DY * 16, REG_WIDTH: WALK_WIDTH})
    case.commit()
    case.wait(50)
    case.field()
    case.commit_wait()
    case.show_mesh(len(case.meshes), mesh_words(points))
    case.line()
    case.wait(WALK_GAP - 1)
    case.line()
    case.drain()
    case.add(LINE_RANGE, low=1, high=count)


EXTREME_DU = 2200
EXTREME_DV = 2300
BAND_YS = 600
BAND_PLACES = [5, 2, 7, 0, 3, 6, 1, 4]
BAND_DEPTHS = [13, 3, 9, 5, 11, 7, 1.5, 15]
BAND_STEP = 2
FAR_Y0 = -400
FAR_DY = 380
FAR_LINES = 6
LOUVRE_SCALE = 4
LOUVRE_MATRIX = [LOUVRE_SCALE << 16, 0, 0, 0, 0, LOUVRE_SCALE << 16, 0, 0, 0, 0, 1 << 16, 1 << 16]
LOUVRE_Y0 = 300
LOUVRE_DY = 100
LOUVRE_LINES = 4
LOUVRE_NEAR = 4.05
LOUVRE_FAR = 7.95


def band_points():
    """Even rows lie above the line. Odd row 2j + 1 dips below it at two columns of
    band j, so row pairs 2j and 2j + 1 cross only in quad columns 4p to 4p + 2 and
    the bands of different j are apart. The two dips differ in depth, so lower lines
    see narrower bands or none."""
    points = []
    for r in range(16):
        band = r // 2
        deep, shallow = 4 * BAND_PLACES[band] + 1, 4 * BAND_PLACES[band] + 2
        if band % 2:
            deep, shallow = shallow, deep
        for c in range(32):
            x = 30 + 60 * c + 5 * r
            if r % 2 == 0:
                y = BAND_YS - 30 - 2 * r
            elif c == deep:
                y = BAND_YS + BAND_DEPTHS[band]
            elif c == shallow:
                y = BAND_YS + BAND_DEPTHS[band] / 2.0
            else:
                y = BAND_YS - 10 - r
            points.append(screen_point(x, y, 1.0 + 0.02 * r))
    return points


def far_points():
    """Grid turned by 35 degrees past every edge of the picture, near w = 1/8, with
    row 9 behind the viewer and row 0 far from row 1. On each line one vertex at
    w = 1/2 is moved onto the line, so the spans of its triangles run from 1/w = 8
    at their far end to 1/w = 2 at that vertex."""
    angle = math.radians(35.0)
    cos_a, sin_a = math.cos(angle), math.sin(angle)
    grid = {}
    for r in range(16):
        v = -1275.0 + 170 * r if r else -1805.0
        for c in range(32):
            u = (c - 15.5) * 75.0
            grid[r, c] = (u * cos_a - v * sin_a, 150.0 + u * sin_a + v * cos_a)

    # move the inner vertex nearest each line onto it
    moved = {}
    inner = [key for key in grid if 0 < key[0] < 15 and 0 < key[1] < 31 and 200 < grid[key][0] < 1700]
    for line in range(FAR_LINES):
        ys = FAR_Y0 + FAR_DY * line
        nearest = min(inner, key=lambda key: abs(grid[key][1] - ys))
        moved[nearest] = exact_point(int(grid[nearest][0] * 256), ys * 256, 0.5, (-8, 8), (1, 3))

    points = []
    for r in range(16):
        for c in range(32):
            if (r, c) in moved:
                points.append(moved[r, c])
                continue
            x, y = grid[r, c]
            px, py, pz = screen_point(x, y, 0.125 + 0.002 * (c % 4))
            if r == 9:
                pz = int(round((0.09 - 1) * 65536))
            points.append((px, py, pz))
    return points


def louvre_points():
    """Far wall of 16 slats 118 pixels wide, each receding from w = 4.05 to 7.95 and
    snapping back through a quad of no width. Rows come in groups of four. The middle
    row pair of group g crosses line g at 2, 38, 20 and 10 pixels below its upper row,
    so each slat's span lies in one triangle of its quad, in the other, or in both.
    The slats of groups 0 and 2 recede to the right (1/w falls along x), those of 1
    and 3 to the left."""
    points = []
    for r in range(16):
        group, place = divmod(r, 4)
        line = LOUVRE_Y0 + LOUVRE_DY * group
        below_upper = (2, 38, 20, 10)[group]
        y = (line - 45, line - below_upper, line + 40 - below_upper, line + 45)[place]
        for c in range(32):
            x = 8 + 118 * ((c + 1) // 2)
            near = c % 2 == group % 2
            w = LOUVRE_NEAR if near else LOUVRE_FAR
            points.append((int(round(x * 256 * w / LOUVRE_SCALE)), int(round(y * 256 * w / LOUVRE_SCALE)),
                           int(round((w - 1) * 65536))))
    return points


def row_pair_bands(tiles, ys):
    """First and last quad column of each row pair that has a crossing triangle."""
    bands = {}
    for r in range(15):
        hits = [c for c in range(31)
                if any(crosses(tri, ys) for tri in quad_triangles(tiles, 32, r, c, 0, 0))]
        if hits:
            bands[r] = (hits[0], hits[-1])
    return bands


def separate_bands(bands):
    """True when the row pairs cross in two or more column ranges, each apart from the others."""
    ranges = sorted(set(bands.values()))
    if len(ranges) < 2:
        return False
    return all(ranges[i][1] < ranges[i + 1][0] for i in range(len(ranges) - 1))


def extreme_properties(plan, width):
    """Counts what the lines of the plan reach, from each line's tile words and sample y."""
    seen = {"pairs": {}, "sy_low": 0, "sy_high": 0, "sx_low": 0, "sx_high": 0, "ys_low": 0,
            "ys_high": 0, "tall_edges": 0, "near_spans": 0, "top_q": 0, "top_u": 0, "top_v": 0,
            "banded": [], "far_falling": 0, "far_rising": 0, "far_lines": {}, "far_fragments": 0,
            "far_longest": 0}
    for line, (mesh, tiles, ys) in enumerate(plan):
        seen["banded"].append(separate_bands(row_pair_bands(tiles, ys)))
        seen["ys_low"] += ys < 0
        seen["ys_high"] += ys >= 1024 * 256
        for r in range(15):
            for c in range(31):
                for tri in quad_triangles(tiles, 32, r, c, EXTREME_DU, EXTREME_DV):
                    if not crosses(tri, ys):
                        continue
                    span = span_setup(tri[0], tri[1], tri[2], ys, width)
                    steps = span_steps(span)
                    if not steps:
                        continue
                    seen["pairs"].setdefault(mesh, set()).add(r)
                    seen["sy_low"] += any(p[1] < 0 for p in tri)
                    seen["sy_high"] += any(p[1] >= 1024 * 256 for p in tri)
                    seen["sx_low"] += any(p[0] < 0 for p in tri)
                    seen["sx_high"] += any(p[0] >= 1024 * 256 for p in tri)
                    for a, b in ((0, 1), (1, 2), (2, 0)):
                        if edge_crossing(tri[a], tri[b], ys) and abs(tri[a][1] - tri[b][1]) >= 1 << 17:
                            seen["tall_edges"] += 1
                    q = [rnd(acc[0], 12) for _, acc in steps]
                    if max(q) >= 31 << 17 and min(q) <= 9 << 17:
                        seen["near_spans"] += 1

                    # long spans with w from 4 to 8 at both ends
                    if len(steps) >= 50 and max(q[0], q[-1]) < 1 << 17 and span["g"][0]:
                        slope = "far_falling" if span["g"][0] < 0 else "far_rising"
                        seen[slope] += 1
                        seen["far_lines"].setdefault(slope, set()).add(line)
                        seen["far_fragments"] += len(steps)
                        seen["far_longest"] = max(seen["far_longest"], len(steps))
                    seen["top_q"] = max(seen["top_q"], max(q))
                    seen["top_u"] = max(seen["top_u"], max(rnd(acc[1], 12) for _, acc in steps))
                    seen["top_v"] = max(seen["top_v"], max(rnd(acc[2], 12) for _, acc in steps))
    return seen


def check_extremes(case, plan, lines):
    """Fails the case unless its lines reach every property it is meant for."""
    got = [(line.field, line.stats["ys"]) for line in lines]
    if [ys for _, ys in got] != [ys for _, _, ys in plan]:
        raise ScenarioError("lines sample %s, not the planned y" % [ys for _, ys in got])
    for line, (mesh, tiles, ys) in zip(lines, plan):
        planned = len(line_fragments(tiles, 32, 16, EXTREME_DU, EXTREME_DV, ys, 1920))
        if line.stats["fragments"] != planned:
            raise ScenarioError("line at y = %.2f shows %d fragments of mesh %d, not the planned %d"
                                % (ys / 256.0, line.stats["fragments"], mesh, planned))
    seen = extreme_properties(plan, 1920)

    # every row pair of both meshes gives fragments
    for mesh in (0, 1):
        missing = set(range(15)) - seen["pairs"].get(mesh, set())
        if missing:
            raise ScenarioError("mesh %d: row pairs %s give no fragments" % (mesh, sorted(missing)))

    # far vertices and lines, 1/w, u/w and v/w near their tops
    for key in ("sy_low", "sy_high", "sx_low", "sx_high", "ys_low", "ys_high", "tall_edges", "near_spans"):
        if not seen[key]:
            raise ScenarioError("no span reaches %s" % key)
    if not seen["far_falling"] or not seen["far_rising"]:
        raise ScenarioError("no span of 50 fragments or more with w >= 4 at both ends has 1/w %s along x"
                            % ("falling" if not seen["far_falling"] else "rising"))
    if seen["far_lines"]["far_falling"] == seen["far_lines"]["far_rising"]:
        raise ScenarioError("1/w falls and rises along x on the same lines only")
    if seen["top_q"] < 15 << 18 or seen["top_u"] < 15 << 21 or seen["top_v"] < 15 << 20:
        raise ScenarioError("1/w, u/w or v/w stays low (%x, %x, %x)" % (seen["top_q"], seen["top_u"], seen["top_v"]))

    # banded lines followed in their field by the same and by a new sample y
    banded = seen["banded"]
    same, new = [], []
    for i in range(len(plan) - 1):
        if not (banded[i] and banded[i + 1] and got[i][0] == got[i + 1][0]):
            continue
        if plan[i][2] == plan[i + 1][2]:
            same.append(i)
        elif row_pair_bands(plan[i][1], plan[i][2]) != row_pair_bands(plan[i + 1][1], plan[i + 1][2]):
            new.append(i)
    if not same or not new:
        raise ScenarioError("banded lines are not followed by the same and a new sample y")

    case.notes.append("lines with separate bands: %s, then the same y after %s, a new y after %s"
                      % ([i for i, b in enumerate(banded) if b], same, new))
    case.notes.append("spans with SY < 0: %d, SY >= 1,024: %d, SX < 0: %d, SX >= 1,024: %d, "
                      "crossing edges over 512 pixels tall: %d"
                      % (seen["sy_low"], seen["sy_high"], seen["sx_low"], seen["sx_high"], seen["tall_edges"]))
    case.notes.append("%d spans from w = 1/8 to 1/2, top 1/w %.3f, top u/w 0x%x, top v/w 0x%x"
                      % (seen["near_spans"], seen["top_q"] / 2.0 ** 19, seen["top_u"], seen["top_v"]))
    case.notes.append("spans of 50 or more with w from 4 to 8: %d with 1/w falling on lines %s, %d rising "
                      "on lines %s, %d fragments, longest %d"
                      % (seen["far_falling"], sorted(seen["far_lines"]["far_falling"]), seen["far_rising"],
                         sorted(seen["far_lines"]["far_rising"]), seen["far_fragments"], seen["far_longest"]))


def case_extremes():
    case = Case("extremes")
    band_tiles = transformed(band_points(), DEPTH_MATRIX)
    far_tiles = transformed(far_points(), DEPTH_MATRIX)
    louvre_tiles = transformed(louvre_points(), LOUVRE_MATRIX)
    plan = []

    # band mesh, one sample y twice
    regs = registers(du=EXTREME_DU, dv=EXTREME_DV, y0=BAND_YS * 16, dy=0)
    case.setup(regs)
    case.show_mesh(0, mesh_words(band_points()))
    case.lines(2)
    plan += [(0, band_tiles, line_ys(BAND_YS * 16, 0, i)) for i in range(2)]

    # band mesh again with a new sample y each line, the far mesh loading behind it
    case.write(REG_DY, BAND_STEP * 16)
    case.commit()
    case.wait(50)
    case.field()
    case.commit_wait()
    case.mesh(1, mesh_words(far_points()))
    case.wait(FIELD_TO_LINE)
    case.lines(3)
    plan += [(0, band_tiles, line_ys(BAND_YS * 16, BAND_STEP * 16, i)) for i in range(3)]

    # far mesh from above the picture to below it, the matrix of the next mesh committed with it
    case.mesh_wait()
    case.drain()
    regs = matrix_registers(LOUVRE_MATRIX)
    regs.update({REG_Y0: FAR_Y0 * 16, REG_DY: FAR_DY * 16})
    case.registers(regs)
    case.commit()
    case.wait(50)
    case.field()
    case.commit_wait()
    case.mesh(2, mesh_words(louvre_points()))
    case.wait(FIELD_TO_LINE)
    case.lines(FAR_LINES)
    plan += [(1, far_tiles, line_ys(FAR_Y0 * 16, FAR_DY * 16, i)) for i in range(FAR_LINES)]

    # far wall of slats between w = 4 and 8
    case.mesh_wait()
    case.drain()
    case.registers({REG_Y0: LOUVRE_Y0 * 16, REG_DY: LOUVRE_DY * 16})
    case.commit()
    case.wait(50)
    case.field()
    case.commit_wait()
    case.wait(FIELD_TO_LINE)
    case.lines(LOUVRE_LINES)
    plan += [(2, louvre_tiles, line_ys(LOUVRE_Y0 * 16, LOUVRE_DY * 16, i)) for i in range(LOUVRE_LINES)]
    case.drain()
    case.end()
    case.plan = plan
    return case


# Reset sweep

SWEEP_COMMIT = 0x10
SWEEP_STATUS = 0x11
COMMIT_OUTCOME = 0x12

SWEEP_CORE = 1
SWEEP_RING = 2
SWEEP_BOTH = 3
SWEEP_KINDS = (SWEEP_RING, SWEEP_CORE, SWEEP_BOTH)
CLK_NS = wae_model.CLK_PS / 1000.0
RING_NS = wae_model.RING_CLK_PS / 1000.0
RESET_MIN_NS = 320.0

# The field strobe follows the launch by the model's slowest commit synchroniser, so the
# commit is due at that field action when no reset comes.
SWEEP_FIELD_DELAY = 20

# Offsets count from the ring_clk edge that takes the frame's header, one ring cycle before
# the launch. Counted from the synchronisers at the longest: the commit's request reaches
# the core in 2 clk cycles, its acknowledge leaves 2 clk cycles after the sampled field
# strobe, and crosses to the ring side and back (3 ring_clk and 3 clk edges) and to the ring
# side again (2 ring_clk edges) before CONTROL reads 0. That ends 240 ns + 26 clk cycles
# after the header edge. The status handshake runs on its own: one round takes at most
# 6 ring_clk and 6 clk edges, after the two cycles of the read frame. Each sweep runs two
# cycles past the end.
COMMIT_END_NS = 40.0 + 6 * RING_NS + (SWEEP_FIELD_DELAY + 6) * CLK_NS
STATUS_END_NS = 2 * RING_NS + 6 * RING_NS + 6 * CLK_NS
SWEEP_SPANS = [
    (SWEEP_COMMIT, 0, int(math.ceil(COMMIT_END_NS / CLK_NS)) + 2),
    (SWEEP_COMMIT, 1, int(math.ceil(COMMIT_END_NS / RING_NS)) + 2),
    (SWEEP_STATUS, 0, int(math.ceil(STATUS_END_NS / CLK_NS)) + 2),
    (SWEEP_STATUS, 1, int(math.ceil(STATUS_END_NS / RING_NS)) + 2),
]

# The specification gives no latency from a sampled field strobe to the copy, nor how soon
# a ring reset reaches the core. An interrupted commit may go either way from 3 clk cycles
# before the strobe is sampled to 8 after.
OPEN_BEFORE = 3
OPEN_AFTER = 8


def assert_window(unit, offset):
    """Earliest and latest assertion of a sweep's resets, in ns after the header edge."""
    if unit:
        return RING_NS * offset + 0.2 * RING_NS, RING_NS * offset + 0.8 * RING_NS
    return CLK_NS * (max(offset, 1) - 1) + 0.2 * CLK_NS, CLK_NS * offset + 0.8 * CLK_NS


BaseScenario = wae_model.Scenario


class SweepScenario(BaseScenario):
    """The scenario with the reset sweep steps; every other step runs as before."""

    def run(self):
        script = self.ops
        self.live_unsure = False
        self.sweep_values = {}
        self.outcomes = {}
        for position, op in enumerate(script):
            code = op["op"]
            if code in (SWEEP_COMMIT, SWEEP_STATUS):
                self.sweep_step(position, op)
            elif code == COMMIT_OUTCOME:
                self.commit_outcome(position)
            else:
                reads, drains = len(self.reads), len(self.drains)
                self.ops = [op]
                BaseScenario.run(self)
                self.reads[reads:] = [(position,) + read[1:] for read in self.reads[reads:]]
                self.drains[drains:] = [(position,) + drain[1:] for drain in self.drains[drains:]]
        self.ops = script
        return self

    def start_line(self):
        if self.live_unsure:
            raise ScenarioError("line at cycle %d with an undecided live set" % self.now)
        BaseScenario.start_line(self)

    def field_action(self):
        BaseScenario.field_action(self)
        if self.commit_copied:
            self.live_unsure = False

    def status_value(self):
        if self.now < self.ring_status_zero_until:
            return 0, 0xFFFF
        st = self.status_at(self.now - self.timing["status_lag"])
        return st["overrun"] | (st["repeat"] << 1) | (st["cut"] << 2) | (st["count"] << 8), 0xFF07

    def sweep_step(self, position, op):
        core, ring = op["kind"] & SWEEP_CORE, op["kind"] & SWEEP_RING
        low, high = assert_window(op["unit"], op["offset"])
        if self.now < self.ring_reset_until or self.in_reset() or self.ring_pending:
            raise ScenarioError("sweep step at cycle %d meets a reset or a pending commit" % self.now)
        start = self.now
        end = start + int(math.ceil((high + RESET_MIN_NS + 2 * RING_NS) / CLK_NS)) + 1

        if op["op"] == SWEEP_STATUS:
            self.sweep_values[position] = self.status_value()
        elif not core:
            # the field strobe is sampled in this window, after the launch edge
            strobe_low = RING_NS + SWEEP_FIELD_DELAY * CLK_NS
            strobe_high = strobe_low + CLK_NS
            if high < strobe_low - OPEN_BEFORE * CLK_NS:
                outcome = "cancelled"
            elif low > strobe_high + OPEN_AFTER * CLK_NS:
                outcome = "applied"
            else:
                outcome = "open"
            self.advance(start + int(math.ceil(strobe_high / CLK_NS)) - self.now)
            self.ring_pending = outcome == "applied"
            self.commit_seen_at = self.now if outcome == "applied" else None
            self.commit_copied = False
            fields = self.field_count
            self.strobe("F")
            if self.field_count != fields + 1:
                raise ScenarioError("sweep field strobe at cycle %d is held" % self.now)
            self.advance(1)
            if outcome == "open":
                self.line_max_zero = None
                self.live_unsure = True

        if core:
            self.cut_block()
            self.core_reset(start, end - start - 3)
            self.ring_status_zero_until = end + self.timing["ring_reset_sync"]
        if ring:
            self.ring_pending = False
            self.commit_copied = False
            self.commit_seen_at = None
            self.ring_reset_until = end
            self.ring_status_zero_until = end + self.timing["ring_reset_sync"]
        self.advance(end - self.now)

    def commit_outcome(self, position):
        if self.now < self.ring_status_zero_until:
            raise ScenarioError("LINE_MAX read at cycle %d before the ring side copies it again" % self.now)
        self.ring_frame()
        self.outcomes[position] = {True: 2, False: 1, None: 3}[self.line_max_zero]


def run_sweep_scenario(ops, meshes):
    """Runs the sweep case at both bounds and fills in the words of its own steps."""
    wae_model.Scenario = SweepScenario
    try:
        result = run_scenario(ops, meshes)
    finally:
        wae_model.Scenario = BaseScenario
    fast, slow = result["fast"], result["slow"]
    for position, op in enumerate(ops):
        code = op["op"]
        word = (code << 56) | (op.get("offset", 0) << 8) | (op.get("unit", 0) << 4) | op.get("kind", 0)
        if code == SWEEP_COMMIT:
            op["word"] = word | (SWEEP_FIELD_DELAY << 24)
        elif code == SWEEP_STATUS:
            value_fast, mask_fast = fast.sweep_values[position]
            value_slow, mask_slow = slow.sweep_values[position]
            mask = mask_fast & mask_slow & ~(value_fast ^ value_slow) & 0xFFFF
            op["word"] = word | ((value_fast & mask) << 40) | (mask << 24)
        elif code == COMMIT_OUTCOME:
            if fast.outcomes[position] != slow.outcomes[position]:
                raise ScenarioError("commit outcome at op %d depends on timing" % position)
            op["word"] = word | fast.outcomes[position]
    return result


def sweep_quad():
    corners = [(-8, 0), (72, 0), (-8, 400), (72, 400)]
    return mesh_words([screen_point(x, y, 1.0) for x, y in corners])


def sweep_registers(case, rng):
    case.write(REG_Y0, rng.randrange(16 * 16, 380 * 16))
    case.write(REG_WIDTH, rng.randrange(2, 17) << 2)


def sweep_iteration(case, rng, step, unit, offset, kind):
    core, ring = kind & SWEEP_CORE, kind & SWEEP_RING
    if step == SWEEP_COMMIT:
        sweep_registers(case, rng)
    case.add(step, kind=kind, unit=unit, offset=offset)

    # first access after the release, then the outcome; after a core reset the ring side
    # must show STATUS and LINE_MAX as 0 at once
    if core:
        if not ring:
            case.field()
        case.read(REG_STATUS)
        if ring:
            case.field()
        case.read(REG_LINE_MAX)
        case.read(REG_Y0)
        case.read(REG_CONTROL)
    else:
        case.read(REG_Y0)
        case.read(REG_CONTROL)
        case.wait(40)
        case.add(COMMIT_OUTCOME)
        case.read(REG_STATUS)

    # a new commit and a line under it
    sweep_registers(case, rng)
    case.commit()
    if not core:
        case.wait(30)
        case.field()
    case.line()
    case.commit_wait()
    case.drain()

    # the mesh that the next sweep's field action shows
    case.mesh(0, sweep_quad())
    case.mesh_wait()


def case_reset_sweep():
    case = Case("reset_sweep")
    case.runner = run_sweep_scenario
    rng = random.Random(20)
    case.setup(registers(cols=2, rows=2, y0=200 * 16, dy=0x10, width=16))
    case.mesh(0, sweep_quad())
    case.mesh_wait()
    case.wait(100)
    case.field()
    case.line()
    case.drain()
    case.mesh(0, sweep_quad())
    case.mesh_wait()

    count = 0
    for step, unit, span in SWEEP_SPANS:
        for offset in range(span):
            for kind in SWEEP_KINDS:
                sweep_iteration(case, rng, step, unit, offset, kind)
                count += 1
    case.notes.append("%d sweep steps over offsets %s" % (count, [span for _, _, span in SWEEP_SPANS]))
    case.end()
    return case


# Spans far apart in walk order

SEQUENCE_REACH = 2040
SEQUENCE_ROWS = (-100, 100)
SEQUENCE_DRAIN = 20000


def sequence_points(sides, depths):
    """Two rows across the line, each column at the left (L) or the right (R) of the
    picture. A quad whose columns lie on one side gives two empty spans, and one that
    changes side gives a span over the whole line."""
    points = []
    for y in SEQUENCE_ROWS:
        for side, w in zip(sides, depths):
            points.append(screen_point(SEQUENCE_REACH if side == "R" else -SEQUENCE_REACH, y, w))
    return points


def line_spans(tiles, cols, rows, du, dv, ys, width):
    """Number of crossing triangles, and the crossing index, first and last pixel and
    fragments of each triangle that has fragments."""
    spans = []
    triangles = triangles_for_line(tiles, cols, rows, du, dv, ys)
    for number, tri in enumerate(triangles):
        frags = span_fragments(span_setup(tri[0], tri[1], tri[2], ys, width))
        if frags:
            spans.append((number, frags[0][0], frags[-1][0], frags))
    return len(triangles), spans


def sequence_registers(cols, width=512):
    return registers(cols=cols, rows=2, du=0x100, dv=0x100, y0=0, dy=0x10, width=width)


def case_sequence_hang():
    case = Case("sequence_hang")
    sides = "L" + "R" * 11 + "L" * 11 + "R"
    depths = [1.0 + 0.01 * c for c in range(len(sides))]
    points = sequence_points(sides, depths)
    tiles = transformed(points, DEPTH_MATRIX)
    count, spans = line_spans(tiles, len(sides), 2, 0x100, 0x100, 0, 512)
    layout = [(number, first, last) for number, first, last, _ in spans]
    if count != 46 or layout != [(1, 0, 511), (22, 0, 511), (45, 0, 511)]:
        raise ScenarioError("sequence hang: %d crossing triangles, spans %s" % (count, layout))
    case.notes.append("%d columns %s, %d crossing triangles, spans over the whole line at %s"
                      % (len(sides), sides, count, [number for number, _, _ in layout]))
    _, spans = line_spans(tiles, len(sides), 2, 0x100, 0x100, 256, 512)
    case.notes.append("line 1: spans %s" % [(number, first, last) for number, first, last, _ in spans])

    case.setup(sequence_registers(len(sides)))
    case.show_mesh(0, mesh_words(points))
    case.line()
    case.drain(timeout=SEQUENCE_DRAIN)
    case.line()
    case.drain(timeout=SEQUENCE_DRAIN)
    case.read(REG_STATUS)
    case.end()
    return case


# Equal 1/w from a front face and a back face the given number of crossing triangles
# later, first the fault's own distance, then either side of 32
SEQUENCE_TIES = [(20, 39), (16, 31), (17, 33)]
SEQUENCE_TIE_PIXEL = 177
SEQUENCE_TIE_WORDS = (0x100458080, 0x18a3a8080)


def case_sequence_tie():
    case = Case("sequence_tie")
    for part, (run, apart) in enumerate(SEQUENCE_TIES):
        sides = "L" + "R" * run + "LL"
        points = sequence_points(sides, [1.0] * len(sides))
        tiles = transformed(points, DEPTH_MATRIX)
        count, spans = line_spans(tiles, len(sides), 2, 0x100, 0x100, 0, 512)
        layout = [(number, first, last) for number, first, last, _ in spans]
        if layout != [(1, 0, 511), (1 + apart, 0, 511)]:
            raise ScenarioError("sequence tie %d apart: spans %s" % (apart, layout))

        # equal keys everywhere, the front face earlier, other words from the back face
        front, back = spans[0][3], spans[1][3]
        differ = 0
        for (x, near), (_, far) in zip(front, back):
            if record_key(near) != record_key(far) or near >> 54 != 0 or far >> 54 != 1:
                raise ScenarioError("sequence tie %d apart: pixel %d is no tie of front and back" % (apart, x))
            differ += readout_word(near) != readout_word(far)
        if differ != 512:
            raise ScenarioError("sequence tie %d apart: the two faces give one word on %d pixels" % (apart, 512 - differ))
        words = (readout_word(front[SEQUENCE_TIE_PIXEL][1]), readout_word(back[SEQUENCE_TIE_PIXEL][1]))
        if part == 0 and words != SEQUENCE_TIE_WORDS:
            raise ScenarioError("sequence tie: pixel %d gives %09x and %09x" % ((SEQUENCE_TIE_PIXEL,) + words))
        case.notes.append("%d columns %s: front face at crossing triangle 1, back face at %d, pixel %d "
                          "%09x (back %09x)" % ((len(sides), sides, 1 + apart, SEQUENCE_TIE_PIXEL) + words))

        if part == 0:
            case.setup(sequence_registers(len(sides)))
        else:
            case.write(REG_MESH, (1 << 8) | (len(sides) - 1))
            case.commit()
            case.wait(50)
            case.field()
            case.commit_wait()
        case.show_mesh(part, mesh_words(points))
        case.line()
        case.drain(timeout=SEQUENCE_DRAIN)
    case.end()
    return case


# Lines whose search comes late

SEARCH_LINES = 8
SEARCH_Y0 = 100


def search_lag_points():
    """Row pairs 0 to 11 reach the lines only in their last quad, and row pairs 12 to 14
    lay three layers over 1,540 pixels, each nearer than the one before."""
    points = []
    for r in range(16):
        for c in range(32):
            if r < 12 and c < 31:
                x, y, w = 1896.3 * c / 30, 40.25, 1.3
            elif r < 12:
                x, y, w = 1900.3, 120.25 if r % 2 else 95.25, 1.3
            else:
                x, y, w = 150.3 + 1540.0 * c / 31, 125.25 if r % 2 else 90.25, (1.2, 1.2, 1.1, 1.0)[r - 12]
            points.append(screen_point(x, y, w))
    return points


def line_stream(case, lines, counts, last_low=None):
    """Strobes lines on time, then holds the longest to 3,052 cycles and STATUS.overrun to 0.
    With last_low, each line's LINE_LAST is read while the next line runs, and after the
    drain for the last line, and held to last_low to 3,052 cycles."""
    if max(counts) > LINE_TIME:
        raise ScenarioError("%s: the specification's count reaches %d cycles" % (case.name, max(counts)))
    timed_lines(case, lines, last_low)


def timed_lines(case, lines, last_low=None):
    """Strobes lines and holds them to the line time as line_stream does, whatever the count."""
    if last_low is None:
        case.lines(lines)
    else:
        case.lines(1)
        for _ in range(lines - 1):
            case.line()
            case.wait(LAST_READ_LAG - 1)
            case.last_range(last_low, LINE_TIME)
            case.wait(LINE_TIME - LAST_READ_LAG - FRAME_CYCLES)
    case.drain()
    if last_low is not None:
        case.last_range(last_low, LINE_TIME)
    case.figure()

    # every line within its time, so no strobe was held
    case.read(REG_STATUS, required=(0, 1))


def field_counts(tiles, cols, rows, ys_list, width, du=DU_PAGE, dv=DV_PAGE):
    """Counts of a field's lines, the first with no drain beside it."""
    counts, drain = [], [0, 0, 0, 0]
    for ys in ys_list:
        counts.append(line_counts_at(tiles, cols, ys, width, du=du, dv=dv, drain=drain, rows=rows))
        drain = drain_reads(line_words(tiles, cols, rows, du, dv, ys, width))
    return counts


def case_search_lag():
    case = Case("search_lag")
    points = search_lag_points()
    tiles = transformed(points, DEPTH_MATRIX)
    ys_list = [line_ys(SEARCH_Y0 * 16, 0x20, line) for line in range(SEARCH_LINES)]
    counts = field_counts(tiles, 32, 16, ys_list, 1920)
    for ys, line in zip(ys_list, counts):
        bands = row_pair_bands(tiles, ys)
        if line["fragments"] > 4800 or any(bands.get(r) != (30, 30) for r in range(12)):
            raise ScenarioError("search lag line at y = %.2f: %d fragments, bands %s"
                                % (ys / 256.0, line["fragments"], bands))
        case.notes.append("y %.2f  %d triangles  %d fragments, %d winning  banks %s  count %d"
                          % (ys / 256.0, line["triangles"], line["fragments"], sum(line["wins"]), line["banks"],
                             line["cycles"]))

    case.setup(registers(y0=SEARCH_Y0 * 16, dy=0x20))
    case.show_mesh(0, mesh_words(points))
    line_stream(case, SEARCH_LINES, [line["cycles"] for line in counts])
    case.end()
    return case


# Short runs that start on one bank

RUN_LINES = 6
RUN_Y0 = 100


def bank_run_points():
    """Each row pair's quads fold back and forth over the same 33 pixels, from
    100 + 360 r, each nearer than the one before."""
    points = []
    for r in range(6):
        for c in range(30):
            x = -79.75 + 360 * r + (32.5 if c % 2 else 0.0)
            points.append(screen_point(x, 105 if r % 2 else 95, 1.5 - 0.02 * c))
    return points


def case_bank_runs():
    case = Case("bank_runs")
    points = bank_run_points()
    tiles = transformed(points, DEPTH_MATRIX)
    ys = RUN_Y0 * 256
    counts = field_counts(tiles, 30, 6, [ys] * RUN_LINES, 1920)
    line = counts[0]
    _, spans = line_spans(tiles, 30, 6, DU_PAGE, DV_PAGE, ys, 1920)
    covered = sorted(set(x for _, _, _, frags in spans for x, _ in frags))
    runs = [x for x in covered if x - 1 not in covered]
    if line["fragments"] != 4785 or sum(line["wins"]) != 4785 or line["banks"][0] != 1305 \
            or line["triangles"] != 290 or runs != [100 + 360 * r for r in range(5)] or len(covered) != 5 * 33:
        raise ScenarioError("bank runs: %d fragments, %d winning, banks %s, %d triangles, runs from %s"
                            % (line["fragments"], sum(line["wins"]), line["banks"], line["triangles"], runs))
    case.notes.append("%d triangles, %d fragments all winning, banks %s, runs of 33 pixels from %s, "
                      "drain reads %s, counts %s" % (line["triangles"], line["fragments"], line["banks"], runs,
                                                     counts[1]["drain"], [count["cycles"] for count in counts]))

    case.setup(registers(cols=30, rows=6, y0=RUN_Y0 * 16, dy=0))
    case.show_mesh(0, mesh_words(points))
    line_stream(case, RUN_LINES, [count["cycles"] for count in counts])
    case.end()
    return case


# Row pairs whose range ends in the line's pixel row

PAIR_X = (9.5, 0.5)
PAIR_ROWS = (5, 13)
PAIR_STEP = 128
PAIR_Y0 = 1
PAIR_WIDTH = 16
PAIR_GAP = 30
REPORT_Y0 = 9
REPORT_WIDTH = 304
REPORT_GAP = 10


def pair_points():
    points = []
    for r in range(16):
        for c in range(32):
            points.append(exact_point(int((PAIR_X[0] * c + PAIR_X[1]) * 256), PAIR_ROWS[r % 2] * 256, 1.0))
    return points


def pixel_pairs(tiles, ys):
    """Row pairs whose range holds the sample y when both are cut to whole pixels."""
    rows = [[tile_fields(tiles[r * 32 + c])[1] >> 8 for c in range(32)] for r in range(16)]
    return [r for r in range(15) if min(rows[r] + rows[r + 1]) <= ys >> 8 <= max(rows[r] + rows[r + 1])]


def case_pair_range():
    case = Case("pair_range")
    points = pair_points()
    tiles = transformed(points, DEPTH_MATRIX)
    step = (PAIR_ROWS[1] - PAIR_Y0) * 16 + PAIR_STEP // 16
    report_step = (PAIR_ROWS[1] - REPORT_Y0) * 16 + PAIR_STEP // 16
    ys = line_ys(PAIR_Y0 * 16, step, 1)
    if ys != line_ys(REPORT_Y0 * 16, report_step, 1) or ys != PAIR_ROWS[1] * 256 + PAIR_STEP:
        raise ScenarioError("pair range: line 1 samples y = %.3f" % (ys / 256.0))
    if pairs_in_range(tiles, 32, 16, ys) or pixel_pairs(tiles, ys) != list(range(15)) \
            or pairs_in_range(tiles, 32, 16, line_ys(PAIR_Y0 * 16, step, 0)):
        raise ScenarioError("pair range: row pairs %s in range, %s by whole pixels"
                            % (pairs_in_range(tiles, 32, 16, ys), pixel_pairs(tiles, ys)))

    # an empty line, then one strobed before its search can finish, walked in full
    first = line_counts_at(tiles, 32, line_ys(PAIR_Y0 * 16, step, 0), PAIR_WIDTH, drain=[0, 0, 0, 0])
    second = line_counts_at(tiles, 32, ys, PAIR_WIDTH, drain=[0, 0, 0, 0])
    walked = second["cycles"] + 2 * 32 * len(pairs_in_range(tiles, 32, 16, ys))
    last_address = first["cycles"] + drain_count(PAIR_WIDTH)
    high = max(max(PAIR_GAP, first["cycles"]) + walked, last_address) - PAIR_GAP
    case.notes.append("line 1 at y = %.3f, row pairs in range none, by whole pixels all 15; empty line 0 "
                      "counts %d, line 1 strobed %d later counts %d, walked in full %d, line 0's last address "
                      "by %d, bound %d" % (ys / 256.0, first["cycles"], PAIR_GAP, second["cycles"], walked,
                                           last_address, high))
    case.setup(registers(y0=PAIR_Y0 * 16, dy=step, width=PAIR_WIDTH))
    case.show_mesh(0, mesh_words(points))
    case.line()
    case.wait(PAIR_GAP - 1)
    case.line()
    case.drain()
    case.last_range(1, high)
    case.add(LINE_RANGE, low=1, high=high)

    # the line behind a line across all 930 triangles, held until that line's fill ends
    heavy = line_counts_at(tiles, 32, line_ys(REPORT_Y0 * 16, report_step, 0), REPORT_WIDTH, drain=[0, 0, 0, 0])
    if heavy["triangles"] != 930:
        raise ScenarioError("pair range: the heavy line crosses %d triangles" % heavy["triangles"])
    behind = line_counts_at(tiles, 32, ys, REPORT_WIDTH, drain=drain_reads(
        line_words(tiles, 32, 16, DU_PAGE, DV_PAGE, line_ys(REPORT_Y0 * 16, report_step, 0), REPORT_WIDTH)))
    heavy_low = fill_time_bounds(heavy)[0]
    heavy_high = setup_line_count(heavy["triangles"], heavy["last_span"]) + WALK_MARGIN
    low = heavy_low - REPORT_GAP + REPORT_WIDTH
    high = heavy_high - REPORT_GAP + max(behind["cycles"], drain_count(REPORT_WIDTH))
    case.notes.append("heavy line %d triangles, fill %d to %d cycles; the line %d later counts %d, bound %d to %d"
                      % (heavy["triangles"], heavy_low, heavy_high, REPORT_GAP, behind["cycles"], low, high))
    case.registers({REG_Y0: REPORT_Y0 * 16, REG_DY: report_step, REG_WIDTH: REPORT_WIDTH})
    case.commit()
    case.wait(50)
    case.field()
    case.commit_wait()
    case.wait(FIELD_TO_LINE)
    case.line()
    case.wait(REPORT_GAP - 1)
    case.line()
    case.drain()
    case.last_range(low, high)
    case.end()
    return case


# One long span among many short ones

LONG_LINES = 8
LONG_Y0 = 100
LONG_COLS = 24
LONG_ROWS = 12
LONG_ROW_YS = (101, 99, 99, 101, 101, 99, 99, 101, 101, 99)
VERTEX_X_MAX = (1 << 20) - 1


def long_span_points():
    """Row pair 0 gives a span over pixels 180 to 1,918 as crossing triangle 1, and its other
    quads lie at or past the right edge. Row pairs 2 to 10 fold short spans over pixels 8 to
    127. Returns the points and the columns whose x is cut to the vertex's range."""
    points, cut = [], set()
    for r in range(LONG_ROWS):
        for c in range(LONG_COLS):
            if r < 2:
                x = 160 if c == 0 else 1919 + 40 * max(c - 1, 0)
                y = (100 * 256 - 3 if r == 0 else 101 * 256) / 256.0
                w = 1.5
            else:
                x, y, w = 8.3 + 10 * (c % 12) + 3 * (r % 4), LONG_ROW_YS[r - 2], 1 + 0.01 * r
            vx, vy, vz = screen_point(x, y, w)

            # cut x to the largest that the vertex holds, so columns past it land on one SX
            if vx > VERTEX_X_MAX:
                vx = VERTEX_X_MAX
                cut.add(c)
            points.append((vx, vy, vz))
    return points, sorted(cut)


def case_long_span():
    case = Case("long_span")
    points, cut = long_span_points()
    tiles = transformed(points, DEPTH_MATRIX)
    ys = LONG_Y0 * 256
    counts = field_counts(tiles, LONG_COLS, LONG_ROWS, [ys] * LONG_LINES, 1920, du=0x100, dv=0x100)
    line = counts[0]

    # check the rows and spans that the line is built on
    row_ys = [sorted(set(tile_fields(tiles[r * LONG_COLS + c])[1] for c in range(LONG_COLS)))
              for r in range(2)]
    if row_ys != [[100 * 256 - 3], [101 * 256]]:
        raise ScenarioError("long span: rows 0 and 1 at SY %s" % row_ys)
    _, spans = line_spans(tiles, LONG_COLS, LONG_ROWS, 0x100, 0x100, ys, 1920)
    pair_zero = len(triangles_for_line(tiles[:2 * LONG_COLS], LONG_COLS, 2, 0x100, 0x100, ys))
    first = [(number, low, high) for number, low, high, _ in spans if number < 2]
    edge = [(number, low, high) for number, low, high, _ in spans if 2 <= number < 46]
    short = [(number, low, high) for number, low, high, _ in spans if number >= 46]
    if pair_zero != 46 or first != [(0, 160, 179), (1, 180, 1918)] \
            or any((low, high) != (1919, 1919) for _, low, high in edge) \
            or any(low < 8 or high > 127 for _, low, high in short):
        raise ScenarioError("long span: row pair 0 crosses %d triangles, spans %s, at the edge %s"
                            % (pair_zero, first, edge))
    if line["triangles"] != 276 or line["fragments"] != 3410 or max(line["banks"]) != 854:
        raise ScenarioError("long span: %d triangles, %d fragments, banks %s"
                            % (line["triangles"], line["fragments"], line["banks"]))
    sx_cut = tile_fields(tiles[cut[0]])[0] if cut else 0
    case.notes.append("x of row 0 and 1 columns %s cut to %d (SX %d); %d triangles, %d fragments, "
                      "%d winning, banks %s, pixels %s; row pair 0 spans %s and %d more triangles at the "
                      "right edge, %d of them on pixel 1919; %d short spans over pixels %d to %d; "
                      "drain reads %s, counts %s"
                      % (cut, VERTEX_X_MAX, sx_cut, line["triangles"], line["fragments"], sum(line["wins"]),
                         line["banks"], line["pixels"], first, pair_zero - 2, len(edge), len(short),
                         min(low for _, low, _ in short), max(high for _, _, high in short), counts[1]["drain"],
                         [count["cycles"] for count in counts]))

    case.setup(registers(cols=LONG_COLS, rows=LONG_ROWS, du=0x100, dv=0x100, y0=LONG_Y0 * 16, dy=0))
    case.show_mesh(0, mesh_words(points))
    line_stream(case, LONG_LINES, [count["cycles"] for count in counts])
    case.end()
    return case


# Runs that start on one bank, after a line that wrote every group

# Five lines, because the model's slow bound fills this line in 5,160 cycles and would drop
# the sixth strobe, which makes the stream depend on timing
SPREAD_LINES = 5
SPREAD_Y0 = 100
SPREAD_COLS = 17
SPREAD_ROWS = 15


def spread_run_points():
    """Row pair r lays quad 2j over pixels 128 r + 24 j to 128 r + 24 j + 32 and folds quad
    2j + 1 back over the last 9 of them, each quad nearer than the one before."""
    points = []
    for r in range(SPREAD_ROWS):
        base = 256 * (r // 2)
        for c in range(SPREAD_COLS):
            x = base + 24 * (c // 2) + (32.75 if c % 2 else 0.25)
            points.append(screen_point(x, 105 if r % 2 else 95, 1.9 - 0.005 * (16 * r + c)))
    return points


def case_spread_runs():
    case = Case("spread_runs")
    points = spread_run_points()
    tiles = transformed(points, DEPTH_MATRIX)
    ys = SPREAD_Y0 * 256
    counts = field_counts(tiles, SPREAD_COLS, SPREAD_ROWS, [ys] * SPREAD_LINES, 1920, du=0x100, dv=0x100)
    line = counts[0]

    # check each quad's run, its first bank and the groups written
    _, spans = line_spans(tiles, SPREAD_COLS, SPREAD_ROWS, 0x100, 0x100, ys, 1920)
    runs = {}
    for number, _, _, frags in spans:
        runs.setdefault(number // 2, set()).update(x for x, _ in frags)
    runs = [run for _, run in sorted(runs.items())]
    layout = [(min(run), len(run)) for run in runs]
    gaps = sum(max(run) - min(run) + 1 != len(run) for run in runs)
    want = [(128 * r + 24 * j + (24 if fold else 0), 9 if fold else 33)
            for r in range(SPREAD_ROWS - 1) for j in range(SPREAD_COLS // 2) for fold in range(2)]
    written = drain_reads(line_words(tiles, SPREAD_COLS, SPREAD_ROWS, 0x100, 0x100, ys, 1920))
    if layout != want or gaps or line["fragments"] != 4704 or sum(line["wins"]) != 4704 or line["banks"][0] != 1344 \
            or line["triangles"] != 448 or written != [480] * 4:
        raise ScenarioError("spread runs: %d fragments, %d winning, banks %s, %d triangles, drain reads %s, "
                            "runs %s, %d with gaps" % (line["fragments"], sum(line["wins"]), line["banks"],
                                                       line["triangles"], written, layout, gaps))
    case.notes.append("%d triangles, %d runs of 33 and 9 pixels from bank 0, %d fragments all winning, "
                      "banks %s, pixels %s, drain reads %s, counts %s"
                      % (line["triangles"], len(layout), line["fragments"], line["banks"], line["pixels"],
                         counts[1]["drain"], [count["cycles"] for count in counts]))

    case.setup(registers(cols=SPREAD_COLS, rows=SPREAD_ROWS, du=0x100, dv=0x100, y0=SPREAD_Y0 * 16, dy=0))
    case.show_mesh(0, mesh_words(points))
    line_stream(case, SPREAD_LINES, [count["cycles"] for count in counts])
    case.end()
    return case


# Runs folded many times over the same pixels, after a line that wrote every group

FOLD_LINES = 8
FOLD_Y0 = 100
FOLD_SIZE = 16
FOLD_RUN = (56, 76)

# Largest distance of a row pair's edge from its place, in 1/256 pixel, well inside the quarter
# pixel to the nearest pixel centre
FOLD_EDGE_TOLERANCE = 32


def folded_run_points():
    """Row pair r crosses the line with its even columns' edges at pixel 128 r + 56.25 and its
    odd columns' at 128 r + 76.75, so that each of its 15 quads covers pixels 128 r + 56 to
    128 r + 76, each nearer than the one before."""
    points = []
    for r in range(FOLD_SIZE):
        for c in range(FOLD_SIZE):
            x = 128 * r - 8 + 0.25 + 20.5 * (c % 2)
            points.append(screen_point(x, 105 if r % 2 else 95, 1.5 - 0.02 * c))
    return points


def folded_edges(tiles, ys):
    """Largest distance of a column's edge from its place where each row pair crosses the line."""
    worst = 0
    for r in range(FOLD_SIZE - 1):
        for c in range(FOLD_SIZE):
            upper = wae_model.vertex_attributes(tiles[r * FOLD_SIZE + c], c, r, 0x100, 0x100)
            lower = wae_model.vertex_attributes(tiles[(r + 1) * FOLD_SIZE + c], c, r + 1, 0x100, 0x100)
            crossing = edge_crossing(upper, lower, ys)
            if crossing is None:
                raise ScenarioError("folded runs: edge of row pair %d, column %d misses the line" % (r, c))
            place = 256 * 128 * r + (FOLD_RUN[1] * 256 + 192 if c % 2 else FOLD_RUN[0] * 256 + 64)
            worst = max(worst, abs(crossing[0] - place))
    return worst


def case_folded_runs():
    case = Case("folded_runs")
    points = folded_run_points()
    tiles = transformed(points, DEPTH_MATRIX)
    ys = FOLD_Y0 * 256
    counts = field_counts(tiles, FOLD_SIZE, FOLD_SIZE, [ys] * FOLD_LINES, 1920, du=0x100, dv=0x100)
    line = counts[0]

    # check each quad's run, the edges, bank 0 and the groups written
    _, spans = line_spans(tiles, FOLD_SIZE, FOLD_SIZE, 0x100, 0x100, ys, 1920)
    quads = {}
    for number, _, _, frags in spans:
        quads.setdefault(number // 2, []).extend(x for x, _ in frags)
    want = [sorted(range(128 * (quad // 15) + FOLD_RUN[0], 128 * (quad // 15) + FOLD_RUN[1] + 1))
            for quad in range(15 * 15)]
    layout = [sorted(pixels) for _, pixels in sorted(quads.items())]
    edge = folded_edges(tiles, ys)
    written = drain_reads(line_words(tiles, FOLD_SIZE, FOLD_SIZE, 0x100, 0x100, ys, 1920))
    if layout != want or edge > FOLD_EDGE_TOLERANCE or line["triangles"] != 450 or line["fragments"] != 4725 \
            or sum(line["wins"]) != 4725 or line["banks"][0] != 1350 or line["pixels"][0] != 90 \
            or written != [480] * 4:
        raise ScenarioError("folded runs: %d triangles, %d fragments, %d winning, banks %s, pixels %s, drain reads "
                            "%s, edges %d/256 pixel from their places, %d of %d quads on their run"
                            % (line["triangles"], line["fragments"], sum(line["wins"]), line["banks"], line["pixels"],
                               written, edge, sum(got == run for got, run in zip(layout, want)), len(want)))

    # check that the count needs the history's spared reads
    bare = line_counts_at(tiles, FOLD_SIZE, ys, 1920, du=0x100, dv=0x100, drain=counts[1]["drain"], rows=FOLD_SIZE,
                          history=False)
    if bare["cycles"] <= LINE_TIME:
        raise ScenarioError("folded runs: %d cycles without the write history" % bare["cycles"])

    # bound LINE_LAST below by a cycle for each of the busiest bank's fragments, at any lane count
    low = 4 + max(line["banks"])
    case.notes.append("%d triangles, %d quads over pixels 128 r + %d to %d, edges within %d/256 pixel, %d fragments "
                      "all winning, banks %s, pixels %s, drain reads %s"
                      % (line["triangles"], len(layout), FOLD_RUN[0], FOLD_RUN[1], edge, line["fragments"],
                         line["banks"], line["pixels"], counts[1]["drain"]))
    case.notes.append("fill reads %s with the write history (window %d spans), %s without; counts %s, %d without; "
                      "LINE_LAST %d to %d" % (line["reads"], wae_model.HISTORY_WINDOW,
                                              [f - p for f, p in zip(line["banks"], line["pixels"])],
                                              [count["cycles"] for count in counts], bare["cycles"], low, LINE_TIME))

    case.setup(registers(cols=FOLD_SIZE, rows=FOLD_SIZE, du=0x100, dv=0x100, y0=FOLD_Y0 * 16, dy=0))
    case.show_mesh(0, mesh_words(points))
    line_stream(case, FOLD_LINES, [count["cycles"] for count in counts], last_low=low)
    case.end()
    case.runner = wae_model.run_bank_scenario
    return case


# Isolated folds that miss the line time, a listed miss of release 2.4

OVERRUN_LINES = 5
OVERRUN_Y0 = 100
OVERRUN_COLS = 30
OVERRUN_ROWS = 10
OVERRUN_HEIGHT = 200
OVERRUN_WINS = 1265

# 1/w of row k and column c is the entry (c + k) mod 3 of row k plus OVERRUN_SLOPE c. The slope
# lifts every key of a quad column alike, and keeps w small enough for x to fit 21 bits.
OVERRUN_SLOPE = 0.0165
OVERRUN_DEPTHS = [
    [0.144326, 2.263174, 0.097193],
    [2.229346, 2.181114, 0.122267],
    [2.164407, 4.278395, 0.130505],
    [2.096582, 4.132055, 2.307439],
    [4.190603, 3.983442, 2.243260],
    [4.046714, 5.997350, 2.171244],
    [3.880838, 5.768171, 4.272227],
    [5.907756, 5.522564, 4.122604],
    [5.650398, 7.470875, 3.954105],
    [5.392116, 7.152809, 5.959790],
]


def fold_overrun_depth(k, c):
    return OVERRUN_DEPTHS[k][(c + k) % 3] + OVERRUN_SLOPE * c


def fold_overrun_points():
    """Vertex columns sit alternately 200 pixels above and below the line. Even column 2j sits
    at x = 146 j - 18 k - 111 in row k and odd column 2j + 1 at 110 j + 18 k + 231.5, so both
    triangles of quad c in every row pair cover pixels 64 (c + 1) - 4 to 64 (c + 1) + 4."""
    points = []
    for k in range(OVERRUN_ROWS):
        for c in range(OVERRUN_COLS):
            j = c // 2
            if c % 2:
                x, y = 110 * j + 18 * k + 231.5, OVERRUN_Y0 + OVERRUN_HEIGHT
            else:
                x, y = 146 * j - 18 * k - 111, OVERRUN_Y0 - OVERRUN_HEIGHT
            sx, sy, w = int(round(x * 256)), int(round(y * 256)), 1.0 / fold_overrun_depth(k, c)
            try:
                points.append(exact_point(sx, sy, w))
            except ScenarioError:
                points.append(exact_point(sx, sy, w, (-6, 6), (-6, 6)))
    return points


def case_fold_overrun():
    case = Case("fold_overrun")
    points = fold_overrun_points()
    tiles = transformed(points, DEPTH_MATRIX)
    ys = OVERRUN_Y0 * 256
    counts = field_counts(tiles, OVERRUN_COLS, OVERRUN_ROWS, [ys] * OVERRUN_LINES, 1920, du=0x100, dv=0x100)
    line = counts[0]

    # check each span's pixels, bank 0 and the groups written
    count, spans = line_spans(tiles, OVERRUN_COLS, OVERRUN_ROWS, 0x100, 0x100, ys, 1920)
    quads = OVERRUN_COLS - 1
    want = [(64 * (number % (2 * quads) // 2 + 1) - 4, 64 * (number % (2 * quads) // 2 + 1) + 4)
            for number in range(count)]
    layout = [(low, high) for _, low, high, _ in spans]
    written = drain_reads(line_words(tiles, OVERRUN_COLS, OVERRUN_ROWS, 0x100, 0x100, ys, 1920))
    if layout != want or line["triangles"] != 522 or line["fragments"] != 4698 or line["banks"][0] != 1566 \
            or line["pixels"][0] != 87 or line["wins"][0] != OVERRUN_WINS or written != [480] * 4:
        raise ScenarioError("fold overrun: %d triangles, %d fragments, banks %s, pixels %s, winning %s, drain reads "
                            "%s, %d of %d spans on their pixels"
                            % (line["triangles"], line["fragments"], line["banks"], line["pixels"], line["wins"],
                               written, sum(got == run for got, run in zip(layout, want)), len(want)))

    low = 4 + max(line["banks"])
    case.notes.append("%d triangles, %d spans of 9 pixels, %d fragments, %d winning, banks %s, winning %s, pixels %s, "
                      "drain reads %s" % (line["triangles"], len(layout), line["fragments"], sum(line["wins"]),
                                          line["banks"], line["wins"], line["pixels"], counts[1]["drain"]))
    case.notes.append("fill reads %s with the write history (window %d spans); counts %s; LINE_LAST %d to %d"
                      % (line["reads"], wae_model.HISTORY_WINDOW, [count["cycles"] for count in counts], low,
                         LINE_TIME))

    # Strobe on time and hold each line to the line time without the count check of line_stream.
    # The count takes every fill read that the history is not sure to spare and reaches more than
    # 3,052 cycles, but it is only an estimate, and the line is a known miss that must stay in.
    case.setup(registers(cols=OVERRUN_COLS, rows=OVERRUN_ROWS, du=0x100, dv=0x100, y0=OVERRUN_Y0 * 16, dy=0))
    case.show_mesh(0, mesh_words(points))
    timed_lines(case, OVERRUN_LINES, last_low=low)
    case.end()

    # take the slow fill at a bank's longest busy time, so that no strobe is dropped at either bound
    case.runner = wae_model.run_bank_scenario
    return case


CASES = [case_workload, case_synthetic, case_backpressure, case_resets, case_reset_both,
         case_ring, case_field_end, case_mesh, case_order, case_slow_walk, case_extremes,
         case_reset_sweep, case_sequence_hang, case_sequence_tie, case_search_lag, case_bank_runs,
         case_pair_range, case_long_span, case_spread_runs, case_folded_runs, case_fold_overrun]


# Output

def finish(case):
    result = getattr(case, "runner", run_scenario)(case.ops, case.meshes)
    for position, op in enumerate(case.ops):
        if op["op"] == RING_READ:
            value, mask = result["reads"][position]

            # bits that a rule fixes even where the slow bound's fills run late
            if "required" in op:
                need, need_mask = op["required"]
                if (value ^ need) & mask & need_mask:
                    raise ScenarioError("%s: read of 0x%02X at op %d gives %04x, the rule needs %04x under %04x"
                                        % (case.name, op["addr"], position, value, need, need_mask))
                value, mask = (value & ~need_mask) | (need & need_mask), mask | need_mask
            if mask == 0:
                raise ScenarioError("%s: read of 0x%02X at op %d checks nothing" % (case.name, op["addr"], position))
            op["expect"], op["mask"] = value, mask
        if op["op"] == DRAIN:
            op["entries"] = result["drain_entries"][position]
    return result


def write_case(case, result):
    folder = os.path.join(CASES_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        if old.endswith(".hex"):
            os.remove(os.path.join(folder, old))
    with open(os.path.join(folder, "script.hex"), "w") as out:
        for op in case.ops:
            out.write("%016x\n" % op.get("word", encode_op(op)))
    for number, words in sorted(case.meshes.items()):
        with open(os.path.join(folder, "mesh%d.hex" % number), "w") as out:
            for word in words:
                out.write("%016x\n" % word)
    with open(os.path.join(folder, "expect.hex"), "w") as out:
        for entry in result["entries"]:
            out.write("%010x\n" % entry)


def scenario_count(line):
    """Count of a line as the scenario ran it. The first line of a field drains nothing
    beside it, since the field action waits for the last line of the field before."""
    stats = line.stats
    previous = getattr(line, "previous", None)
    drain = [0, 0, 0, 0]
    if previous is not None and previous.field == line.field:
        drain = drain_reads(previous.words)
    return line_time_count(stats["triangles"], stats["banks"], stats["bank_wins"], len(line.words),
                           last_span=stats["last_span"], drain=drain, reads=stats["bank_reads"])


def report(case, result):
    fast, slow = result["fast"], result["slow"]
    print("case %s: %d ops, %d meshes, %d expected entries, %d to %d cycles"
          % (case.name, len(case.ops), len(case.meshes), len(result["entries"]), fast.now, slow.now))
    for note in case.notes:
        print("    %s" % note)
    for line in fast.lines:
        stats = line.stats
        print("    field %d line %3d  ys %7.2f  %4d triangles  %5d fragments  banks %s  worst %4d  wins %5d"
              "  count %4d"
              % (line.field, line.index, stats["ys"] / 256.0, stats["triangles"], stats["fragments"],
                 stats["banks"], max(stats["banks"]), stats["wins"], scenario_count(line)))
    held = [entry for entry in fast.log if "held" in entry or "dropped" in entry or "ignored" in entry]
    for entry in held:
        print("    fast %s" % entry.strip())


def main(argv):
    names = [arg for arg in argv if not arg.startswith("-")]
    failed = 0
    for build in CASES:
        name = build.__name__[len("case_"):]
        if names and name not in names:
            continue
        print("generating %s" % name, flush=True)
        try:
            case = build()
            result = finish(case)
            if hasattr(case, "plan"):
                check_extremes(case, case.plan, result["fast"].lines)
        except ScenarioError as problem:
            print("case %s FAILED: %s" % (name, problem))
            failed += 1
            continue
        write_case(case, result)
        report(case, result)
    print("GEN_CASES %s" % ("PASS" if failed == 0 else "FAIL (%d)" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
