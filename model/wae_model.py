#!/usr/bin/env python3
# Mealworm-WAE reference model

import bisect
import random
import sys


# Rounding and shifts

def rnd(v, s):
    if s <= 0:
        return v
    return (v + (1 << (s - 1))) >> s


def shr(v, s):
    if s > 0:
        return rnd(v, s)
    if s == 0:
        return v
    return v << -s


def msb(n):
    if n <= 0:
        raise ValueError("msb of a non-positive value")
    return n.bit_length() - 1


def sat(v, lo, hi):
    return min(max(v, lo), hi)


def signed(v, bits):
    v &= (1 << bits) - 1
    if v >> (bits - 1):
        v -= 1 << bits
    return v


# Reciprocals

def recip_seed(i):
    return ((1 << 25) + (257 + 2 * i)) // (2 * (257 + 2 * i))


RECIP_TABLE = [recip_seed(i) for i in range(128)]


def recip16(m):
    if not (1 << 15) <= m < (1 << 16):
        raise ValueError("recip16 mantissa out of range: %d" % m)
    r0 = RECIP_TABLE[(m >> 8) & 0x7F]
    d = (1 << 31) - m * r0
    return r0 + rnd(r0 * d, 31)


def recipn(n):
    if not 0 < n < (1 << 21):
        raise ValueError("recipn argument out of range: %d" % n)
    k = msb(n)
    if k >= 15:
        m = n >> (k - 15)
    else:
        m = n << (15 - k)
    return recip16(m), k


# Vertex transform

def xform_vertex(mat12, x, y, z):
    m = list(mat12)
    big_x = sat(rnd(m[0] * x + m[1] * y + m[2] * z + (m[3] << 16), 16), -(1 << 23), (1 << 23) - 1)
    big_y = sat(rnd(m[4] * x + m[5] * y + m[6] * z + (m[7] << 16), 16), -(1 << 23), (1 << 23) - 1)
    big_w = sat(rnd(m[8] * x + m[9] * y + m[10] * z + (m[11] << 16), 16), 1 << 13, (1 << 19) - 1)
    k = msb(big_w)
    if k <= 15:
        mant = big_w << (15 - k)
    else:
        mant = big_w >> (k - 15)
    aq = recip16(mant) << (19 - k)
    sx = sat(rnd(big_x * aq, 19), -(1 << 19), (1 << 19) - 1)
    sy = sat(rnd(big_y * aq, 19), -(1 << 19), (1 << 19) - 1)
    return ((sx & 0xFFFFF) << 44) | ((sy & 0xFFFFF) << 24) | (aq & 0x7FFFFF)


def tile_fields(word):
    return signed(word >> 44, 20), signed(word >> 24, 20), word & 0x7FFFFF


def vertex_attributes(tile_word, c, r, du, dv):
    sx, sy, aq = tile_fields(tile_word)
    u = min(c * du, 65535)
    v = min(r * dv, 32767)
    return sx, sy, aq, rnd(u * aq, 13), rnd(v * aq, 13)


# Triangles and walk order

def quad_triangles(tile_words, cols, r, c, du, dv):
    a = vertex_attributes(tile_words[r * cols + c], c, r, du, dv)
    b = vertex_attributes(tile_words[r * cols + c + 1], c + 1, r, du, dv)
    lower_c = vertex_attributes(tile_words[(r + 1) * cols + c], c, r + 1, du, dv)
    d = vertex_attributes(tile_words[(r + 1) * cols + c + 1], c + 1, r + 1, du, dv)
    return (a, lower_c, d), (a, d, b)


def crosses(tri, ys):
    ylist = [p[1] for p in tri]
    return min(ylist) <= ys < max(ylist)


def triangles_for_line(tile_words, cols, rows, du, dv, ys):
    out = []
    if cols < 2 or rows < 2:
        return out
    for r in range(rows - 1):
        for c in range(cols - 1):
            for tri in quad_triangles(tile_words, cols, r, c, du, dv):
                if crosses(tri, ys):
                    out.append(tri)
    return out


def line_ys(y0, dy, line):
    return sat((y0 + line * dy) << 4, -(1 << 20), (1 << 20) - 1)


# Span setup

def edge_crossing(pa, pb, ys):
    if pa[1] > pb[1]:
        pa, pb = pb, pa
    ya, yb = pa[1], pb[1]
    if not ya <= ys < yb:
        return None
    r, k = recipn(yb - ya)
    t = min(shr((ys - ya) * r, k - 8), 1 << 24)
    xc = pa[0] + rnd(t * (pb[0] - pa[0]), 24)
    attrs = [pa[j] + rnd(t * (pb[j] - pa[j]), 24) for j in (2, 3, 4)]
    return xc, attrs


def ceil_div(a, b):
    return -((-a) // b)


def span_setup(p0, p1, p2, ys, width):
    x0, y0 = p0[0], p0[1]
    x1, y1 = p1[0], p1[1]
    x2, y2 = p2[0], p2[1]
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    span = {"back": 1 if area > 0 else 0, "empty": True, "xs": 0, "xe": -1,
            "s": [0, 0, 0], "g": [0, 0, 0]}

    ends = []
    for pa, pb in ((p0, p1), (p1, p2), (p2, p0)):
        hit = edge_crossing(pa, pb, ys)
        if hit is not None:
            ends.append(hit)
    if len(ends) != 2:
        raise ValueError("triangle does not cross the line in two edges")
    (xa, aa), (xb, ab) = ends
    if xa == xb:
        return span
    if xa < xb:
        x_left, a_left, x_right, a_right = xa, aa, xb, ab
    else:
        x_left, a_left, x_right, a_right = xb, ab, xa, aa

    xs = max(ceil_div(x_left - 128, 256), 0)
    xe = min(ceil_div(x_right - 128, 256) - 1, width - 1)
    span["xs"], span["xe"] = xs, xe
    if xs > xe:
        return span

    r, k = recipn(x_right - x_left)
    f = min(shr((xs * 256 + 128 - x_left) * r, k - 8), 1 << 24)
    for j in range(3):
        d = a_right[j] - a_left[j]
        span["s"][j] = a_left[j] + rnd(f * d, 24)
        span["g"][j] = sat(shr(d * r, k - 4), -(1 << 39), (1 << 39) - 1)
    span["empty"] = False
    return span


# Stepping and the record

def make_record(back, acc):
    q = sat(rnd(acc[0], 12), 1 << 15, (1 << 23) - 1)
    uw = sat(rnd(acc[1], 12), 0, (1 << 26) - 1)
    vw = sat(rnd(acc[2], 12), 0, (1 << 25) - 1)
    e = msb(q) - 15
    qm = (q >> e) & 0x7FFF
    uq = min(uw >> (e + 1), (1 << 18) - 1)
    vq = min(vw >> (e + 1), (1 << 17) - 1)
    return (back << 54) | (e << 50) | (qm << 35) | (uq << 17) | vq


def span_steps(span):
    if span["empty"]:
        return []
    acc = [value << 12 for value in span["s"]]
    out = []
    for x in range(span["xs"], span["xe"] + 1):
        out.append((x, list(acc)))
        acc = [acc[j] + span["g"][j] for j in range(3)]
    return out


def span_fragments(span):
    return [(x, make_record(span["back"], acc)) for x, acc in span_steps(span)]


def record_key(rec):
    return (rec >> 35) & 0x7FFFF


def record_fields(rec):
    return {"back": (rec >> 54) & 1, "e": (rec >> 50) & 0xF, "qm": (rec >> 35) & 0x7FFF,
            "uq": (rec >> 17) & 0x3FFFF, "vq": rec & 0x1FFFF}


# Resolve and readout

def resolve(fragments, width):
    kept = [None] * width
    for x, rec in fragments:
        if 0 <= x < width:
            if kept[x] is None or record_key(rec) > record_key(kept[x]):
                kept[x] = rec
    return kept


def readout_word(rec):
    if rec is None:
        return 0
    f = record_fields(rec)
    r = recip16(0x8000 | f["qm"])
    u = min(rnd(f["uq"] * r, 17), 65535)
    v = min(rnd(f["vq"] * r, 17), 32767)
    return (1 << 32) | (f["back"] << 31) | (u << 15) | v


# Whole line

def line_fragments(tile_words, cols, rows, du, dv, ys, width):
    frags = []
    for tri in triangles_for_line(tile_words, cols, rows, du, dv, ys):
        frags.extend(span_fragments(span_setup(tri[0], tri[1], tri[2], ys, width)))
    return frags


def line_words(tile_words, cols, rows, du, dv, ys, width):
    if tile_words is None:
        return [0] * width
    kept = resolve(line_fragments(tile_words, cols, rows, du, dv, ys, width), width)
    return [readout_word(rec) for rec in kept]


def bank_counts(fragments):
    counts = [0, 0, 0, 0]
    for x, _ in fragments:
        counts[x & 3] += 1
    return counts


def bank_pixels(fragments):
    """Distinct pixels of each bank that the fragments reach."""
    pixels = [set(), set(), set(), set()]
    for x, _ in fragments:
        pixels[x & 3].add(x)
    return [len(reached) for reached in pixels]


def winner_count(fragments, width):
    kept = [None] * width
    wins = 0
    for x, rec in fragments:
        if kept[x] is None or record_key(rec) > record_key(kept[x]):
            kept[x] = rec
            wins += 1
    return wins


def bank_winners(fragments, width):
    kept = [None] * width
    wins = [0, 0, 0, 0]
    for x, rec in fragments:
        if kept[x] is None or record_key(rec) > record_key(kept[x]):
            kept[x] = rec
            wins[x & 3] += 1
    return wins


# Line time

LANES = 3
LINE_START = 11 + 16 + 2
LINE_FINISH = 3
SETUP_CYCLES = 16
TAKE_START = 11

# Capture of the last span to its last write
SETUP_TAIL = 8

# Drain of a line once it is due, which the slow timing bound below uses too
DRAIN_LATENCY = 40

# Pixels of a bank's written flag, 16 words of each bank
GROUP_PIXELS = 64

# Slots of a bank's write history, taken by word index modulo 16
HISTORY_SLOTS = 16

# Spans that can be in the lanes or their set-up registers, and two for fragments waiting in the crossbar
HISTORY_WINDOW = 2 * LANES + 2


def setup_line_count(triangles, last_span, lanes=LANES):
    """Line time of the specification's count for a line bound by span setup: the first take,
    the last lane's first take, the busiest lane's takes 16 cycles apart, the last span's
    fragments and the tail from its capture to its last write."""
    return TAKE_START + (lanes - 1) + SETUP_CYCLES * ceil_div(triangles, lanes) + last_span + SETUP_TAIL


def history_fill_reads(spans, window=HISTORY_WINDOW):
    """Fill reads of each bank with the write history, from the fragments of each crossing
    triangle in walk order (an empty list for an empty span). The lanes interleave spans, so
    a fragment is spared its read only when it is sure to hit: no span from window before the
    last winner at its pixel to window after its own sends a fragment to another word of the
    bank in the same history slot. The first fragment to a pixel needs no read. A fragment
    whose word is written in the cycle it issues, or that finds its word in the history in
    spite of such a near fragment, is spared a read too, which the count leaves out, so it
    stays a bound."""
    order = [(number, x, record_key(rec)) for number, frags in enumerate(spans) for x, rec in frags]

    # spans of each history slot's and each pixel's fragments, in walk order
    by_slot, by_pixel = {}, {}
    for number, x, _ in order:
        by_slot.setdefault((x & 3, (x >> 2) % HISTORY_SLOTS), []).append(number)
        by_pixel.setdefault(x, []).append(number)

    def within(numbers, low, high):
        return bisect.bisect_right(numbers, high) - bisect.bisect_left(numbers, low)

    # walk the line, keeping each pixel's key and the span of its last winner
    reads = [0, 0, 0, 0]
    kept, winner = {}, {}
    for number, x, key in order:
        if x in kept:
            low, high = winner[x] - window, number + window
            if within(by_slot[(x & 3, (x >> 2) % HISTORY_SLOTS)], low, high) > within(by_pixel[x], low, high):
                reads[x & 3] += 1
        if x not in kept or key > kept[x]:
            kept[x], winner[x] = key, number
    return reads


def line_time_count(triangles, bank_fragments, bank_wins, width, lanes=LANES, last_span=0, drain=None,
                    pixels=None, reads=None):
    """Line time of the specification's count: the busiest bank's fill reads, writes and drain
    reads of the previous line, one access a cycle, or the lanes' span setup when spans are
    short. reads gives each bank's fill reads, as history_fill_reads counts them. Without it,
    pixels gives the distinct pixels of each bank that the fragments reach, since the first
    fragment to a pixel in a line is compared with the empty record and needs no fill read,
    and every other fragment is read; without either every fragment is read. A fragment that
    meets the first write to its pixel in the bank's pipeline is spared a read too, which the
    count leaves out, so it stays a bound. drain gives each bank's drain reads; without it the
    previous line of the same width wrote every group, a read for every fourth pixel."""
    if reads is None:
        reads = [f - p for f, p in zip(bank_fragments, pixels or [0, 0, 0, 0])]
    if drain is None:
        drain = [width // 4] * 4
    accesses = max(r + w + d for r, w, d in zip(reads, bank_wins, drain))
    banks = LINE_START + accesses + LINE_FINISH

    # a lane stepping a span gives one bank at most one fragment in four cycles
    delivery = LINE_START + ceil_div(4 * max(bank_fragments), lanes) + LINE_FINISH
    setup = setup_line_count(triangles, last_span, lanes) if triangles else 0
    return max(banks, delivery, setup)


def drain_reads(words):
    """Drain reads of a line in each bank: every word of a 64-pixel group that the line's
    fill wrote in that bank, and none of a group it left unwritten."""
    written = set((x % 4, x // GROUP_PIXELS) for x, word in enumerate(words) if word >> 32)
    reads = [0, 0, 0, 0]
    for x in range(len(words)):
        reads[x % 4] += (x % 4, x // GROUP_PIXELS) in written
    return reads


def drain_count(width):
    """Cycles from a line's fill end until its last address is accepted, adr_ready high."""
    return DRAIN_LATENCY + width


def held_line_count(wait, own_count, previous_width):
    """Line time of a held line, from its strobe: the wait until the previous line's fill
    ends, then its own count or the previous line's drain, which starts with it."""
    return wait + max(own_count, drain_count(previous_width))


# Script opcodes

RING_WRITE = 0x01
RING_WRITE_REFUSED = 0x02
RING_READ = 0x03
MESH = 0x04
MESH_WAIT = 0x05
FIELD = 0x06
LINE = 0x07
WAIT = 0x08
CORE_RESET = 0x09
RING_RESET = 0x0A
DRAIN = 0x0B
ADR_READY = 0x0C
FIGURE_LINES = 0x0D
COMMIT_WAIT = 0x0E
LINE_RANGE = 0x18
LAST_RANGE = 0x19
END = 0xFF

OPCODE_NAMES = {RING_WRITE: "RING_WRITE", RING_WRITE_REFUSED: "RING_WRITE_REFUSED",
                RING_READ: "RING_READ", MESH: "MESH", MESH_WAIT: "MESH_WAIT", FIELD: "FIELD",
                LINE: "LINE", WAIT: "WAIT", CORE_RESET: "CORE_RESET", RING_RESET: "RING_RESET",
                DRAIN: "DRAIN", ADR_READY: "ADR_READY", FIGURE_LINES: "FIGURE_LINES",
                COMMIT_WAIT: "COMMIT_WAIT", LINE_RANGE: "LINE_RANGE", LAST_RANGE: "LAST_RANGE",
                END: "END"}


def encode_op(op):
    code = op["op"]
    word = code << 56
    if code in (RING_WRITE, RING_WRITE_REFUSED):
        word |= (op["addr"] << 16) | op["data"]
    elif code == RING_READ:
        word |= (op["mask"] << 24) | (op["addr"] << 16) | (op["expect"] & op["mask"])
    elif code == MESH:
        word |= (op["count"] << 16) | op["mesh"]
    elif code in (WAIT, CORE_RESET, RING_RESET, ADR_READY, COMMIT_WAIT):
        word |= op["arg"]
    elif code == DRAIN:
        word |= (op.get("entries", 0) << 32) | op["arg"]
    elif code == LINE_RANGE:
        word |= (op["low"] << 32) | op["high"]
    elif code == LAST_RANGE:
        word |= (op.get("relative", 0) << 55) | ((op["low"] & 0xFFFF) << 32) | (op["high"] & 0xFFFF)
    return word


def vertex_word(first, x, y, z):
    return (first << 63) | ((x & 0x1FFFFF) << 42) | ((y & 0x1FFFFF) << 21) | (z & 0x1FFFFF)


def vertex_fields(word):
    return word >> 63, signed(word >> 42, 21), signed(word >> 21, 21), signed(word, 21)


# Register map

REG_MESH = 0x18
REG_DU = 0x19
REG_DV = 0x1A
REG_Y0 = 0x1B
REG_DY = 0x1C
REG_WIDTH = 0x1D
REG_CONTROL = 0x1E
REG_STATUS = 0x1F
REG_LINE_MAX = 0x20
REG_LINE_LAST = 0x21

STAGING_BITS = {}
for _r in range(3):
    for _c in range(4):
        STAGING_BITS[2 * (4 * _r + _c)] = 0xFFFF
        STAGING_BITS[2 * (4 * _r + _c) + 1] = 0x00FF
STAGING_BITS.update({REG_MESH: 0x0F1F, REG_DU: 0xFFFF, REG_DV: 0xFFFF, REG_Y0: 0xFFFF,
                     REG_DY: 0xFFFF, REG_WIDTH: 0x0FFC})


def default_registers():
    regs = {addr: 0 for addr in STAGING_BITS}
    for r, c in ((0, 0), (1, 1), (2, 3)):
        regs[2 * (4 * r + c)] = 0x0000
        regs[2 * (4 * r + c) + 1] = 0x0001
    regs[REG_MESH] = 0x0F1F
    regs[REG_DY] = 0x0010
    regs[REG_WIDTH] = 480 << 2
    return regs


def registers_matrix(regs):
    mat = []
    for r in range(3):
        for c in range(4):
            lo = regs[2 * (4 * r + c)]
            hi = regs[2 * (4 * r + c) + 1] & 0xFF
            mat.append(signed((hi << 16) | lo, 24))
    return mat


def matrix_registers(mat):
    regs = {}
    for i, value in enumerate(mat):
        value &= 0xFFFFFF
        regs[2 * i] = value & 0xFFFF
        regs[2 * i + 1] = value >> 16
    return regs


def registers_width(regs):
    quads = (regs[REG_WIDTH] >> 2) & 0x3FF
    return 4 * (quads if quads else 512)


# Scenario timing bounds

# The specification leaves latencies free within limits, so every script runs at a fast and
# a slow bound. An outcome that differs between the two makes the case invalid.

FAST = {"name": "fast", "frame": 12, "commit_sync": 3, "commit_ack": 15, "status_lag": 0,
        "vertex_gap": 1, "reset_release": 2, "sweep": 1024, "drain_latency": 3,
        "random_ready_gap": 1, "ring_reset_sync": 8}
SLOW = {"name": "slow", "frame": 48, "commit_sync": 20, "commit_ack": 80, "status_lag": 60,
        "vertex_gap": 32, "reset_release": 3, "sweep": 1100, "drain_latency": DRAIN_LATENCY,
        "random_ready_gap": 8, "ring_reset_sync": 40}

LINES_PER_FIELD = 1022
CLK_PS = 9708
RING_CLK_PS = 40000
RING_RELEASE = 3


def fill_time_bounds(stats):
    """Shortest and longest fill of a line that the scenarios allow. Lanes set up at most
    LANES * 3,052 / 16 spans a line, so a line of many short spans fills no faster."""
    worst = max(stats["banks"])
    setup = SETUP_CYCLES * stats["triangles"] // LANES
    return max(4 + worst, setup), max(200 + 2 * worst + 480 + 4 * stats["triangles"], 680 + setup)


def bank_fill_time_bounds(stats):
    """Fill bounds for a case of bank-bound lines strobed on time, which the slow bound above
    would hold back. The slow bound is the longest that the specification lets a bank be busy,
    a cycle for every fragment beside its write and 480 drain reads."""
    fast, _ = fill_time_bounds(stats)
    busy = max(fragments + wins + 480 for fragments, wins in zip(stats["banks"], stats["bank_wins"]))
    return fast, max(200 + busy, 680 + SETUP_CYCLES * stats["triangles"] // LANES)


class ScenarioError(Exception):
    pass


class Tile:
    def __init__(self):
        self.words = None
        self.cols = 0
        self.rows = 0
        self.du = 0
        self.dv = 0
        self.mesh = None


class Line:
    def __init__(self, index, field, words, stats):
        self.index = index
        self.field = field
        self.words = words
        self.stats = stats
        self.previous = None
        self.filled = False
        self.drained = False


class Scenario:
    """Runs one case script against the interface's rules at one timing bound."""

    def __init__(self, ops, meshes, timing, line_cache, bounds=fill_time_bounds):
        self.ops = ops
        self.meshes = meshes
        self.timing = timing
        self.cache = line_cache
        self.bounds = bounds
        self.now = 0
        self.log = []

        # ring side
        self.staging = {addr: None for addr in STAGING_BITS}
        self.ring_pending = False
        self.ring_reset_until = -1
        self.ring_status_zero_until = -1

        # core side
        self.core_reset(0, 0, power_up=True)
        self.adr_mode = 0
        self.sender = None

        # expected stream
        self.stream = []
        self.lines = []
        self.block_start = 0
        self.reads = []
        self.drains = []
        self.field_count = 0

    # core reset and defaults

    def core_reset(self, start, length, power_up=False):
        self.reset_until = start + length + self.timing["reset_release"]
        self.live = default_registers()
        self.front = Tile()
        self.back = Tile()
        self.back_complete = False
        self.mesh_active = None
        self.queue = []
        self.fill = None
        self.undrained = []
        self.drain = None
        self.line_counter = 0
        self.sweep_until = self.reset_until + self.timing["sweep"]
        self.status = {"overrun": 0, "repeat": 0, "cut": 0, "count": 0}
        self.status_history = [(start, dict(self.status))]
        self.line_max_zero = True
        self.line_last_zero = True
        self.previous_line = None
        self.unfinished = []
        self.commit_seen_at = None
        self.commit_copied = False
        if not power_up:
            self.ring_pending = False

    def set_status(self, key, value):
        if self.status[key] != value:
            self.status[key] = value
            self.status_history.append((self.now, dict(self.status)))

    def status_at(self, t):
        value = self.status_history[0][1]
        for when, snapshot in self.status_history:
            if when <= t:
                value = snapshot
        return value

    def in_reset(self):
        return self.now < self.reset_until

    # lines

    def line_content(self, index):
        ys = line_ys(signed(self.live[REG_Y0], 16), self.live[REG_DY], index)
        width = registers_width(self.live)
        tile = self.front
        key = (tuple(tile.words) if tile.words is not None else None, tile.cols, tile.rows,
               tile.du, tile.dv, ys, width)
        if key not in self.cache:
            if tile.words is None:
                self.cache[key] = ([0] * width, {"fragments": 0, "banks": [0, 0, 0, 0],
                                                 "triangles": 0, "wins": 0, "ys": ys,
                                                 "bank_wins": [0, 0, 0, 0], "last_span": 0,
                                                 "bank_pixels": [0, 0, 0, 0], "bank_reads": [0, 0, 0, 0]})
            else:
                tris = triangles_for_line(tile.words, tile.cols, tile.rows, tile.du, tile.dv, ys)
                spans = [span_fragments(span_setup(tri[0], tri[1], tri[2], ys, width)) for tri in tris]
                frags = [frag for span in spans for frag in span]
                kept = resolve(frags, width)
                words = [readout_word(rec) for rec in kept]
                stats = {"fragments": len(frags), "banks": bank_counts(frags),
                         "triangles": len(tris), "wins": winner_count(frags, width), "ys": ys,
                         "bank_wins": bank_winners(frags, width), "last_span": len(spans[-1]) if spans else 0,
                         "bank_pixels": bank_pixels(frags), "bank_reads": history_fill_reads(spans)}
                self.cache[key] = (words, stats)
        return self.cache[key]

    def fill_time(self, stats):
        return self.bounds(stats)[0 if self.timing is FAST else 1]

    def line_can_start(self):
        if self.in_reset() or self.now < self.sweep_until or self.fill is not None:
            return False
        return len(self.undrained) <= 1

    def start_line(self):
        words, stats = self.line_content(self.line_counter)
        line = Line(self.line_counter, self.field_count, words, stats)
        line.previous = self.previous_line
        self.previous_line = line
        self.unfinished.append(line)
        self.line_counter += 1
        self.fill = (line, self.now + self.fill_time(stats))
        self.undrained.append(line)
        self.lines.append(line)
        self.line_max_zero = False
        self.stream.extend(words)
        self.log.append("%8d line %d starts (%d fragments, worst bank %d)"
                        % (self.now, line.index, stats["fragments"], max(stats["banks"])))

    def field_can_act(self):
        return not self.in_reset() and self.now >= self.sweep_until and self.fill is None \
            and not self.undrained

    def field_action(self):
        self.field_count += 1
        self.status_history.append((self.now, dict(self.status)))
        if self.commit_seen_at is not None and self.commit_seen_at <= self.now and not self.commit_copied:
            for addr in STAGING_BITS:
                if self.staging[addr] is None:
                    raise ScenarioError("commit copies a staging register never written (0x%02X)" % addr)
                self.live[addr] = self.staging[addr]
            self.commit_copied = True
            self.commit_ack_at = self.now + self.timing["commit_ack"]
            self.line_max_zero = True
            self.log.append("%8d commit applied" % self.now)
        for key in ("overrun", "repeat", "cut"):
            self.set_status(key, 0)
        if self.back_complete:
            self.front, self.back = self.back, self.front
            self.back_complete = False
            self.log.append("%8d field action, tiles swap (mesh %s shown)" % (self.now, self.front.mesh))
        else:
            self.set_status("repeat", 1)
            self.log.append("%8d field action, front repeats (mesh %s)" % (self.now, self.front.mesh))
        self.line_counter = 0
        self.sweep_until = self.now + self.timing["sweep"]

    def strobe(self, kind):
        if self.in_reset():
            self.log.append("%8d %s strobe ignored in reset" % (self.now, kind))
            return
        if kind == "L":
            if "F" in self.queue:
                field_lines = self.queue[self.queue.index("F"):].count("L")
            else:
                field_lines = self.line_counter + self.queue.count("L")
            if field_lines >= LINES_PER_FIELD:
                self.set_status("overrun", 1)
                self.log.append("%8d line strobe dropped, field full" % self.now)
                return
        if not self.queue:
            if kind == "L" and self.line_can_start():
                self.start_line()
                return
            if kind == "F" and self.field_can_act():
                self.field_action()
                return
        if len(self.queue) >= 2:
            self.set_status("overrun", 1)
            self.log.append("%8d %s strobe dropped, two held" % (self.now, kind))
            return
        self.queue.append(kind)
        if kind == "L":
            self.set_status("overrun", 1)
        self.log.append("%8d %s strobe held" % (self.now, kind))

    # vertex stream

    def vtx_ready(self):
        return not self.in_reset() and not self.back_complete

    def accept_vertex(self, word):
        first, x, y, z = vertex_fields(word)
        if first:
            if self.mesh_active is not None:
                self.set_status("cut", 1)
                self.set_status("count", min(255, self.status["count"] + 1))
                self.log.append("%8d mesh %s cut short" % (self.now, self.mesh_active["name"]))
            regs = self.live
            cols = (regs[REG_MESH] & 0x1F) + 1
            rows = ((regs[REG_MESH] >> 8) & 0xF) + 1
            self.mesh_active = {"name": self.sender["name"], "matrix": registers_matrix(regs),
                                "cols": cols, "rows": rows, "du": regs[REG_DU], "dv": regs[REG_DV],
                                "words": []}
            self.back_complete = False
            self.log.append("%8d mesh %s starts, %d x %d" % (self.now, self.sender["name"], cols, rows))
        elif self.mesh_active is None:
            return
        mesh = self.mesh_active
        mesh["words"].append(xform_vertex(mesh["matrix"], x, y, z))
        if len(mesh["words"]) == mesh["cols"] * mesh["rows"]:
            tile = Tile()
            tile.words = mesh["words"]
            tile.cols, tile.rows = mesh["cols"], mesh["rows"]
            tile.du, tile.dv = mesh["du"], mesh["dv"]
            tile.mesh = mesh["name"]
            self.back = tile
            self.back_complete = True
            self.mesh_active = None
            self.log.append("%8d mesh %s complete" % (self.now, tile.mesh))

    # one clock cycle of the core

    def tick(self):
        if self.in_reset():
            self.now += 1
            return

        # fill and drain
        if self.fill is not None and self.now >= self.fill[1]:
            self.fill[0].filled = True
            self.fill = None
        if self.drain is None:
            for line in self.undrained:
                if line.filled and not line.drained:
                    self.drain = {"line": line, "left": len(line.words),
                                  "wait": self.timing["drain_latency"]}
                break
        if self.drain is not None:
            if self.drain["wait"] > 0:
                self.drain["wait"] -= 1
            elif self.adr_mode == 0 or (self.adr_mode == 1 and
                                        self.now % self.timing["random_ready_gap"] == 0):
                self.drain["left"] -= 1
                if self.drain["left"] <= 0:
                    self.drain["line"].drained = True
                    self.undrained.remove(self.drain["line"])
                    self.drain = None

        # a line finishes with its fill and the previous line's last address
        while self.unfinished and self.unfinished[0].filled and \
                (self.unfinished[0].previous is None or self.unfinished[0].previous.drained):
            self.unfinished.pop(0)
            self.line_last_zero = False

        # strobe queue
        while self.queue:
            if self.queue[0] == "L" and self.line_can_start():
                self.queue.pop(0)
                self.start_line()
            elif self.queue[0] == "F" and self.field_can_act():
                self.queue.pop(0)
                self.field_action()
            else:
                break

        # commit handshake
        if self.commit_copied and self.now >= self.commit_ack_at:
            self.ring_pending = False
            self.commit_copied = False
            self.commit_seen_at = None

        # vertex stream
        sender = self.sender
        if sender is not None and sender["next"] < len(sender["words"]) and self.now >= sender["due"] \
                and self.vtx_ready():
            self.accept_vertex(sender["words"][sender["next"]])
            sender["next"] += 1
            sender["due"] = self.now + self.timing["vertex_gap"]
        self.now += 1

    def advance(self, cycles):
        for _ in range(cycles):
            self.tick()

    def advance_until(self, done, limit, what):
        start = self.now
        while not done():
            if self.now - start > limit:
                raise ScenarioError("%s does not finish within %d cycles (%s timing, cycle %d)"
                                    % (what, limit, self.timing["name"], self.now))
            self.tick()

    # ring

    def ring_frame(self):
        if self.now < self.ring_reset_until:
            raise ScenarioError("ring frame sent during a ring reset")
        start_pending = self.ring_pending
        self.advance(self.timing["frame"])
        if start_pending != self.ring_pending:
            raise ScenarioError("ring frame at cycle %d meets the end of a commit" % self.now)
        return start_pending

    def ring_write(self, addr, data, refused_expected):
        pending = self.ring_frame()
        refused = pending and (addr in STAGING_BITS or addr == REG_CONTROL)
        if refused != refused_expected:
            raise ScenarioError("write to 0x%02X at cycle %d is %s" %
                                (addr, self.now, "refused" if refused else "accepted"))
        if refused:
            return
        if addr in STAGING_BITS:
            self.staging[addr] = data & STAGING_BITS[addr]
        elif addr == REG_CONTROL and data & 1:
            self.ring_pending = True
            self.commit_seen_at = self.now + self.timing["commit_sync"]
            self.commit_copied = False

    def ring_read(self, addr):
        pending = self.ring_frame()
        if addr in STAGING_BITS:
            value = self.staging[addr]
            if value is None:
                return 0, 0
            return value, STAGING_BITS[addr]
        if addr == REG_CONTROL:
            return (1 if pending else 0), 0xFFFF
        if addr == REG_STATUS:
            if self.now < self.ring_status_zero_until:
                return 0, 0xFFFF
            st = self.status_at(self.now - self.timing["status_lag"])
            return (st["overrun"] | (st["repeat"] << 1) | (st["cut"] << 2) | (st["count"] << 8)), 0xFF07
        if addr == REG_LINE_MAX:
            return 0, (0xFFFF if self.line_max_zero else 0)
        if addr == REG_LINE_LAST:
            return 0, (0xFFFF if self.line_last_zero else 0)
        return 0, 0xFFFF

    # bench operations

    def all_lines_done(self):
        return not self.queue and self.fill is None and not self.undrained

    def run(self):
        for position, op in enumerate(self.ops):
            code = op["op"]
            if code in (RING_WRITE, RING_WRITE_REFUSED):
                self.ring_write(op["addr"], op["data"], code == RING_WRITE_REFUSED)
            elif code == RING_READ:
                value, mask = self.ring_read(op["addr"])
                self.reads.append((position, value, mask & op.get("limit_mask", 0xFFFF)))
            elif code in (FIGURE_LINES, LINE_RANGE, LAST_RANGE):
                self.ring_frame()
            elif code == MESH:
                if self.sender is not None and self.sender["next"] < len(self.sender["words"]):
                    raise ScenarioError("MESH while the previous mesh is still being sent")
                words = self.meshes[op["mesh"]][:op["count"]]
                self.sender = {"name": op["mesh"], "words": words, "next": 0, "due": self.now + 1}
            elif code == MESH_WAIT:
                self.advance_until(lambda: self.sender is None or
                                   self.sender["next"] >= len(self.sender["words"]),
                                   40 * 33 * 512, "MESH_WAIT")
            elif code == FIELD:
                self.strobe("F")
                self.advance(1)
            elif code == LINE:
                self.strobe("L")
                self.advance(1)
            elif code == WAIT:
                self.advance(op["arg"])
            elif code == CORE_RESET:
                sender = self.sender
                if sender is not None and any(vertex_fields(word)[0] for word in
                                              sender["words"][sender["next"] + 1:]):
                    raise ScenarioError("reset during a send that holds a later first vertex")
                self.cut_block()
                self.core_reset(self.now, op["arg"])
                self.ring_status_zero_until = self.now + op["arg"] + self.timing["ring_reset_sync"]
                self.advance(op["arg"])
            elif code == RING_RESET:
                # the op lasts until the node leaves reset, two ring_clk edges after the pin rises
                length = -(-(op["arg"] + RING_RELEASE) * RING_CLK_PS // CLK_PS)
                self.ring_pending = False
                self.commit_copied = False
                self.commit_seen_at = None
                self.ring_reset_until = self.now + length
                self.ring_status_zero_until = self.now + length + self.timing["ring_reset_sync"]
                self.advance(length)
            elif code == DRAIN:
                self.advance_until(self.all_lines_done, op["arg"], "DRAIN")
                self.drains.append((position, len(self.stream)))
                self.block_start = len(self.stream)
            elif code == ADR_READY:
                self.adr_mode = op["arg"]
            elif code == COMMIT_WAIT:
                self.advance_until(lambda: not self.ring_pending, op["arg"], "COMMIT_WAIT")
                self.advance(self.timing["frame"])
            elif code == END:
                self.advance_until(self.all_lines_done, 200000, "END")
            else:
                raise ScenarioError("unknown opcode %02X" % code)
        return self

    def cut_block(self):
        # a held line may have started just before the reset, so it joins the block
        held = list(self.queue)
        while held and held[0] == "L":
            held.pop(0)
            words, stats = self.line_content(self.line_counter)
            self.lines.append(Line(self.line_counter, self.field_count, words, stats))
            self.line_counter += 1
            self.stream.extend(words)
        if "L" in held:
            raise ScenarioError("core reset with a line strobe held behind a field strobe")

        # every line since the last DRAIN may be cut anywhere by the reset
        self.blocks = getattr(self, "blocks", [])
        if len(self.stream) > self.block_start:
            self.blocks.append((self.block_start, len(self.stream)))
        self.block_start = len(self.stream)


def run_scenario(ops, meshes, cache=None, bounds=fill_time_bounds):
    """Runs a script at both timing bounds and returns the expected entries and read values.
    bounds gives a line's shortest and longest fill from its stats."""
    cache = {} if cache is None else cache
    runs = [Scenario(ops, meshes, timing, cache, bounds).run() for timing in (FAST, SLOW)]
    fast, slow = runs
    if fast.stream != slow.stream:
        raise ScenarioError("the address stream depends on timing (%d against %d words)"
                            % (len(fast.stream), len(slow.stream)))
    if getattr(fast, "blocks", []) != getattr(slow, "blocks", []):
        raise ScenarioError("reset blocks depend on timing")

    # keep only the read bits that both bounds agree on
    reads = {}
    for (position, value_fast, mask_fast), (_, value_slow, mask_slow) in zip(fast.reads, slow.reads):
        mask = mask_fast & mask_slow & ~(value_fast ^ value_slow) & 0xFFFF
        reads[position] = (value_fast & mask, mask)

    # expected entries with the reset markers
    entries = []
    blocks = dict(getattr(fast, "blocks", []))
    drain_entries = {}
    drain_at = dict((start, position) for position, start in fast.drains)
    i = 0
    drains = sorted(fast.drains, key=lambda item: item[1])
    while i <= len(fast.stream):
        for position, start in drains:
            if start == i and position not in drain_entries:
                drain_entries[position] = len(entries)
        if i == len(fast.stream):
            break
        if i in blocks:
            entries.append((1 << 39) | (blocks[i] - i))
        entries.append(fast.stream[i])
        i += 1
    return {"entries": entries, "reads": reads, "drain_entries": drain_entries,
            "fast": fast, "slow": slow}


def run_bank_scenario(ops, meshes, cache=None):
    """Runs a script of bank-bound lines with the slow fill at a bank's longest busy time."""
    return run_scenario(ops, meshes, cache, bounds=bank_fill_time_bounds)


# Self-test

class SelfTestFailure(Exception):
    pass


def check(cond, message):
    if not cond:
        raise SelfTestFailure(message)


def test_rounding():
    # ties go towards plus infinity, shifts are arithmetic
    check(rnd(5, 1) == 3 and rnd(-5, 1) == -2 and rnd(-3, 1) == -1, "RND ties up")
    check(rnd(6, 2) == 2 and rnd(-6, 2) == -1 and rnd(-7, 2) == -2, "RND ties up, s = 2")
    check(rnd(1023, 10) == 1 and rnd(511, 10) == 0 and rnd(-512, 10) == 0, "RND at half")
    check(shr(5, -2) == 20 and shr(7, 0) == 7 and shr(7, 1) == 4, "SHR by sign")
    check(msb(1) == 0 and msb(0x8000) == 15 and msb(0xFFFF) == 15, "msb")
    check(signed(0xFFFFF, 20) == -1 and signed(0x7FFFF, 20) == 0x7FFFF, "sign extension")


def test_recip16():
    worst = 0
    for m in range(1 << 15, 1 << 16):
        r = recip16(m)
        check(0 < r < (1 << 17), "RECIP16 width at m = %d" % m)
        error = abs(r * m - (1 << 31))
        check(error <= 2 * m, "RECIP16 off by more than 2 ulp at m = %d (r = %d)" % (m, r))

        # the rounded Newton step keeps within 1.5 ulp, a truncated one does not
        check(error <= 1.5 * m, "RECIP16 off by more than 1.5 ulp at m = %d (r = %d)" % (m, r))
        worst = max(worst, error / m)
    seeds = [((1 << 24) / (257 + 2 * i)) for i in range(128)]
    for i in range(128):
        check(abs(RECIP_TABLE[i] - seeds[i]) <= 0.5, "seed %d not the rounded midpoint reciprocal" % i)
    return worst


def test_recipn(rng):
    for n in [1, 2, 3, 255, 256, 32767, 32768, 65535, 65536, (1 << 21) - 1] + \
             [rng.randrange(1, 1 << 21) for _ in range(20000)]:
        r, k = recipn(n)
        exact = (1 << (16 + k)) / n
        # mantissa truncation below bit k - 15 adds up to one part in 2^15
        check(abs(r - exact) <= 2 + exact * 2 ** -15, "RECIPN(%d) = (%d, %d)" % (n, r, k))


IDENTITY = [1 << 16, 0, 0, 0, 0, 1 << 16, 0, 0, 0, 0, 0, 1 << 16]


def test_xform(rng):
    for _ in range(5000):
        x = rng.randrange(-(1 << 19), 1 << 19)
        y = rng.randrange(-(1 << 19), 1 << 19)
        z = rng.randrange(-(1 << 20), 1 << 20)
        sx, sy, aq = tile_fields(xform_vertex(IDENTITY, x, y, z))
        check(abs(aq - (1 << 19)) <= 16, "identity 1/w")
        check(abs(sx - x) <= 1 + abs(x) * 2 ** -15 and abs(sy - y) <= 1 + abs(y) * 2 ** -15,
              "identity position (%d, %d) -> (%d, %d)" % (x, y, sx, sy))

    # perspective against floating point
    for _ in range(5000):
        mat = [rng.randrange(-(1 << 17), 1 << 17) for _ in range(12)]
        mat[3] = rng.randrange(-(1 << 16), 1 << 16)
        mat[7] = rng.randrange(-(1 << 16), 1 << 16)
        mat[8:11] = [rng.randrange(-300, 300) for _ in range(3)]
        mat[11] = rng.randrange(1 << 14, 1 << 18)
        x, y, z = [rng.randrange(-(1 << 18), 1 << 18) for _ in range(3)]
        big_x = (mat[0] * x + mat[1] * y + mat[2] * z) / 65536 + mat[3]
        big_w = (mat[8] * x + mat[9] * y + mat[10] * z) / 2 ** 32 + mat[11] / 65536
        sx, sy, aq = tile_fields(xform_vertex(mat, x, y, z))
        if 1 / 8 < big_w < 8 and abs(big_x) < 2 ** 23:
            check(abs(aq - 2 ** 19 / big_w) <= 2 + 2 ** 19 / big_w * 2 ** -14, "perspective 1/w")
            ideal = big_x / big_w
            if abs(ideal) < 2 ** 19 - 8:
                check(abs(sx - ideal) <= 1.5 + abs(ideal) * 2 ** -14, "perspective x")

    # w at or behind the viewer saturates at 1/8 and never wraps
    for z in (0, -(1 << 20), -12345):
        mat = list(IDENTITY)
        mat[10] = 1 << 16
        mat[11] = 0
        sx, sy, aq = tile_fields(xform_vertex(mat, 256 * 10, -256 * 20, z))
        check((1 << 21) < aq <= (1 << 22), "1/w at the minimum w")
        check(abs(sx - 256 * 80) <= 2 and abs(sy + 256 * 160) <= 2, "position at the minimum w")
    sx, sy, aq = tile_fields(xform_vertex([1 << 20, 0, 0, 0, 0, 1 << 20, 0, 0, 0, 0, 0, 1 << 13],
                                          (1 << 20) - 1, -(1 << 20), 0))
    check(sx == (1 << 19) - 1 and sy == -(1 << 19), "screen position saturates")


def random_vertex(rng, spread=600 * 256):
    sx = rng.randrange(-spread // 4, spread)
    sy = rng.randrange(-spread // 8, spread // 8)
    aq = rng.randrange(1 << 16, 1 << 22)
    u = rng.randrange(0, 65536)
    v = rng.randrange(0, 32768)
    return (sx, sy, aq, rnd(u * aq, 13), rnd(v * aq, 13))


def exact_crossings(tri, ys):
    from fractions import Fraction
    hits = []
    for pa, pb in ((tri[0], tri[1]), (tri[1], tri[2]), (tri[2], tri[0])):
        if pa[1] > pb[1]:
            pa, pb = pb, pa
        if pa[1] <= ys < pb[1]:
            hits.append(pa[0] + Fraction((ys - pa[1]) * (pb[0] - pa[0]), pb[1] - pa[1]))
    return hits


def test_span_cover(rng):
    width = 1920
    spans = 0
    for _ in range(4000):
        tri = [random_vertex(rng) for _ in range(3)]
        ylist = [p[1] for p in tri]
        if max(ylist) == min(ylist):
            continue
        ys = rng.randrange(min(ylist), max(ylist))
        span = span_setup(tri[0], tri[1], tri[2], ys, width)
        frags = span_fragments(span)
        xs = [x for x, _ in frags]
        check(xs == list(range(xs[0], xs[0] + len(xs))) if xs else True, "span not contiguous")
        hits = exact_crossings(tri, ys)
        check(len(hits) == 2, "two edges cross")
        left, right = min(hits), max(hits)
        dx = max(abs(p[0] - q[0]) for p in tri for q in tri)
        tolerance = 2 + dx / 2 ** 13
        covered = set(xs)
        first = max(0, int(left) // 256 - 4)
        last = min(width, int(right) // 256 + 4)
        check(all(first <= x < last for x in xs), "fragment far outside the span")
        for p in range(first, last):
            centre = p * 256 + 128
            if left + tolerance <= centre < right - tolerance:
                check(p in covered, "pixel %d inside the span is missing" % p)
            if centre < left - tolerance or centre >= right + tolerance:
                check(p not in covered, "pixel %d outside the span is covered" % p)
        area = (tri[1][0] - tri[0][0]) * (tri[2][1] - tri[0][1]) - \
               (tri[2][0] - tri[0][0]) * (tri[1][1] - tri[0][1])
        check(span["back"] == (1 if area > 0 else 0), "back face flag")
        spans += 1
    return spans


def jittered_mesh(rng, cols, rows, width_px):
    step_x = width_px * 256 // (cols - 1)
    step_y = rng.randrange(8, 80) * 256
    jitter_x = min(step_x // 4, 16 * 256)
    while True:
        words = []
        for r in range(rows):
            for c in range(cols):
                sx = c * step_x + rng.randrange(-jitter_x, jitter_x) - 40 * 256
                sy = r * step_y + rng.randrange(-step_y // 4, step_y // 4)
                aq = rng.randrange(1 << 17, 1 << 21)
                words.append(((sx & 0xFFFFF) << 44) | ((sy & 0xFFFFF) << 24) | aq)

        # keep only meshes without a folded triangle
        flat = True
        for r in range(rows - 1):
            for c in range(cols - 1):
                for tri in quad_triangles(words, cols, r, c, 0, 0):
                    area = (tri[1][0] - tri[0][0]) * (tri[2][1] - tri[0][1]) - \
                           (tri[2][0] - tri[0][0]) * (tri[1][1] - tri[0][1])
                    flat = flat and area < 0
        if flat:
            return words, step_y


def test_shared_edges(rng):
    lines = 0
    for _ in range(60):
        cols = rng.randrange(2, 33)
        rows = rng.randrange(2, 17)
        width = 4 * rng.randrange(20, 481)
        words, step_y = jittered_mesh(rng, cols, rows, width + 80)
        for _ in range(6):
            ys = rng.randrange(step_y // 3, (rows - 1) * step_y - step_y // 3)
            frags = line_fragments(words, cols, rows, 17, 23, ys, width)
            count = [0] * width
            for x, _ in frags:
                count[x] += 1
            check(max(count) <= 1, "pixel covered twice by a flat mesh")
            covered = [x for x in range(width) if count[x]]
            check(covered == list(range(covered[0], covered[-1] + 1)) if covered else True,
                  "gap between triangles of a flat mesh")
            lines += 1
    return lines


def test_records(rng):
    for _ in range(20000):
        acc = [rng.randrange(1 << 27, 1 << 35), rng.randrange(-(1 << 20), 1 << 38),
               rng.randrange(-(1 << 20), 1 << 37)]
        other = [rng.randrange(1 << 27, 1 << 35)] + acc[1:]
        q1 = sat(rnd(acc[0], 12), 1 << 15, (1 << 23) - 1)
        q2 = sat(rnd(other[0], 12), 1 << 15, (1 << 23) - 1)
        k1 = record_key(make_record(0, acc))
        k2 = record_key(make_record(1, other))
        if q1 < q2:
            check(k1 <= k2, "depth key not monotone")
        if q1 * (1 - 2 ** -14) > q2:
            check(k1 > k2, "depth key loses order")
        fields = record_fields(make_record(1, acc))
        check(fields["back"] == 1 and fields["e"] <= 7, "record fields")
        check(((0x8000 | fields["qm"]) << fields["e"]) <= q1 < ((0x8000 | fields["qm"]) + 1) << fields["e"],
              "mantissa and exponent of 1/w")

    # resolve keeps the first of the largest keys
    for _ in range(2000):
        frags = [(rng.randrange(8), (rng.randrange(2) << 54) | (rng.randrange(4) << 35) | rng.randrange(1 << 20))
                 for _ in range(rng.randrange(1, 30))]
        kept = resolve(frags, 8)
        for x in range(8):
            mine = [rec for fx, rec in frags if fx == x]
            if not mine:
                check(kept[x] is None, "uncovered pixel holds a record")
                continue
            best = max(record_key(rec) for rec in mine)
            first = [rec for rec in mine if record_key(rec) == best][0]
            check(kept[x] == first, "resolve does not keep the earliest nearest fragment")
    check(readout_word(None) == 0, "uncovered word")


def test_history():
    def run(first, last, key):
        return [(x, key << 35) for x in range(first, last + 1)]

    empty = [[]]
    near, far = run(0, 7, 20), run(0, 7, 10)
    other = run(64, 71, 30)

    # two runs over one word pair, and a run over words of the same slots between them
    check(history_fill_reads([run(0, 7, 10), run(0, 7, 20)]) == [0, 0, 0, 0], "folded run spared")
    check(history_fill_reads([run(0, 7, 10), other, run(0, 7, 20)]) == [2, 2, 2, 2], "slot taken between")
    check(history_fill_reads([run(0, 7, 10), run(68, 68, 30), run(0, 7, 20)]) == [1, 0, 0, 0],
          "one pixel of bank 0 in the slot of word 1")
    check(history_fill_reads([run(0, 7, 10), run(128, 135, 30), run(0, 7, 20)]) == [2, 2, 2, 2],
          "two slots further round")
    check(history_fill_reads([run(0, 7, 10), run(8, 71, 30)[:56], run(0, 7, 20)]) == [0, 0, 0, 0],
          "other slots between")

    # the window reaches HISTORY_WINDOW spans past the fragment and before its pixel's winner
    check(history_fill_reads([run(0, 7, 10), near] + empty * (HISTORY_WINDOW - 1) + [other]) == [2, 2, 2, 2],
          "slot taken within the window after")
    check(history_fill_reads([run(0, 7, 10), near] + empty * HISTORY_WINDOW + [other]) == [0, 0, 0, 0],
          "slot taken past the window after")
    check(history_fill_reads([other] + empty * (HISTORY_WINDOW - 1) + [run(0, 7, 10), near]) == [2, 2, 2, 2],
          "slot taken within the window before")
    check(history_fill_reads([other] + empty * HISTORY_WINDOW + [run(0, 7, 10), near]) == [0, 0, 0, 0],
          "slot taken past the window before")

    # a losing fragment leaves the window at the last winner
    losing = [near, other] + empty * HISTORY_WINDOW + [far] + empty * HISTORY_WINDOW + [run(0, 7, 30)]
    check(history_fill_reads(losing) == [4, 4, 4, 4], "window from the last winner")
    winning = [far, other] + empty * HISTORY_WINDOW + [near] + empty * HISTORY_WINDOW + [run(0, 7, 30)]
    check(history_fill_reads(winning) == [2, 2, 2, 2], "window from a later winner")

    # the count takes the reads in place of the pixels
    reads = history_fill_reads([run(0, 7, 10), other, run(0, 7, 20)])
    check(line_time_count(0, [6, 6, 6, 6], [6, 6, 6, 6], 16, drain=[0, 0, 0, 0], reads=reads)
          == LINE_START + 2 + 6 + LINE_FINISH, "line count with the history's reads")
    check(line_time_count(0, [6, 6, 6, 6], [6, 6, 6, 6], 16, drain=[0, 0, 0, 0], pixels=[4, 4, 4, 4])
          == LINE_START + 2 + 6 + LINE_FINISH, "line count with the pixels")


def test_readout(rng):
    worst = [0, 0]
    width = 1920
    for _ in range(3000):
        u = rng.randrange(0, 65536)
        v = rng.randrange(0, 32768)
        tri = []
        for _ in range(3):
            aq = rng.randrange(1 << 16, 1 << 22)
            tri.append((rng.randrange(0, 800 * 256), rng.randrange(0, 64 * 256), aq,
                        rnd(u * aq, 13), rnd(v * aq, 13)))
        ylist = [p[1] for p in tri]
        if max(ylist) == min(ylist):
            continue
        ys = rng.randrange(min(ylist), max(ylist))
        for x, rec in span_fragments(span_setup(tri[0], tri[1], tri[2], ys, width)):
            word = readout_word(rec)
            check(word >> 32 == 1, "covered flag")
            got_u = (word >> 15) & 0xFFFF
            got_v = word & 0x7FFF
            worst[0] = max(worst[0], abs(got_u - u))
            worst[1] = max(worst[1], abs(got_v - v))
    check(worst[0] <= READOUT_TOLERANCE and worst[1] <= READOUT_TOLERANCE,
          "readout error %d, %d LSB over a constant u and v" % tuple(worst))
    return worst


READOUT_TOLERANCE = 2


def test_page_edges(rng):
    # spans that end on a u = 0 or v = 0 edge, with the last pixel centre just inside it
    below_zero = 0
    for _ in range(3000):
        edge = rng.randrange(300, 1000) * 256 + 128 + rng.randrange(1, 4)
        far = edge - rng.randrange(200, 1100) * 256
        q_edge, q_far = rng.randrange(1 << 18, 1 << 21), rng.randrange(1 << 18, 1 << 21)
        u_far = rng.randrange(20000, 65536)
        top, bottom = 100 * 256, 108 * 256
        a = (edge, top, q_edge, 0, 0)
        c = (edge, bottom, q_edge, 0, 0)
        b = (far, top, q_far, rnd(u_far * q_far, 13), rnd(u_far * q_far, 13) >> 1)
        d = (far, bottom, q_far, rnd(u_far * q_far, 13), rnd(u_far * q_far, 13) >> 1)
        ys = 104 * 256
        for tri in ((a, c, d), (a, d, b)):
            span = span_setup(tri[0], tri[1], tri[2], ys, 2048)
            for (x, acc), (_, rec) in zip(span_steps(span), span_fragments(span)):
                below_zero += rnd(acc[1], 12) < 0 or rnd(acc[2], 12) < 0
                word = readout_word(rec)
                check((word >> 15) & 0xFFFF <= u_far + 2 and word & 0x7FFF <= u_far // 2 + 2,
                      "u or v wraps near a page edge at pixel %d" % x)
    check(below_zero > 0, "no span stepped below zero, the clamp is untested")
    return below_zero


def small_scenario(body):
    regs = default_registers()
    regs[REG_MESH] = 0x0101
    regs[REG_WIDTH] = 16
    regs[REG_Y0] = 4 * 16
    ops = [{"op": WAIT, "arg": 20}]
    ops += [{"op": RING_WRITE, "addr": addr, "data": value} for addr, value in sorted(regs.items())]
    ops += [{"op": RING_WRITE, "addr": REG_CONTROL, "data": 1}, {"op": WAIT, "arg": 50},
            {"op": FIELD}, {"op": COMMIT_WAIT, "arg": 20000}, {"op": MESH, "mesh": 0, "count": 4},
            {"op": MESH_WAIT}, {"op": WAIT, "arg": 100}, {"op": FIELD}, {"op": WAIT, "arg": 4200}]
    mesh = [vertex_word(1, 2 * 256, 0, 0), vertex_word(0, 40 * 256, 0, 0),
            vertex_word(0, 2 * 256, 40 * 256, 0), vertex_word(0, 40 * 256, 40 * 256, 0)]
    return run_scenario(ops + body + [{"op": END}], {0: mesh})


def test_scenario():
    line = {"op": LINE}
    gap = {"op": WAIT, "arg": 3051}

    # two strobes held while the stream is stopped, a third dropped
    result = small_scenario([{"op": ADR_READY, "arg": 2}, line, gap, line, gap, line, line, line,
                             {"op": ADR_READY, "arg": 0}, {"op": DRAIN, "arg": 60000}])
    check(len(result["entries"]) == 4 * 16, "held and dropped strobes: %d words" % len(result["entries"]))
    check(result["entries"][0] == 0 and result["entries"][4] >> 32 == 1, "covered pixels of the test mesh")

    # LINE_LAST reads 0 until a line finishes, and a commit clears LINE_MAX but not LINE_LAST
    read_last = {"op": RING_READ, "addr": REG_LINE_LAST}
    read_max = {"op": RING_READ, "addr": REG_LINE_MAX}
    commit = [{"op": RING_WRITE, "addr": REG_CONTROL, "data": 1}, {"op": WAIT, "arg": 50},
              {"op": FIELD}, {"op": COMMIT_WAIT, "arg": 20000}]
    result = small_scenario([read_last, line, gap, read_last, read_max] + commit + [read_last, read_max])
    masks = [result["reads"][position][1] for position in sorted(result["reads"])[-5:]]
    check(masks == [0xFFFF, 0, 0, 0, 0xFFFF], "LINE_LAST and LINE_MAX masks %s" % masks)

    # a core reset makes the open lines a prefix block
    result = small_scenario([line, gap, {"op": DRAIN, "arg": 60000}, line, {"op": WAIT, "arg": 300},
                             {"op": CORE_RESET, "arg": 33}, {"op": WAIT, "arg": 20}])
    marker = result["entries"][16]
    check(marker >> 39 == 1 and marker & 0xFFFF == 16 and len(result["entries"]) == 33,
          "reset marker before the cut line")

    # a bank-bound line's slow fill is a bank's longest busy time, a setup-bound one's its setup
    stats = {"banks": [1350, 1125, 1125, 1125], "bank_wins": [1350, 1125, 1125, 1125], "triangles": 450}
    check(fill_time_bounds(stats) == (2400, 5180) and bank_fill_time_bounds(stats) == (2400, 3380),
          "bank-bound fill bounds %s" % (bank_fill_time_bounds(stats),))
    stats = {"banks": [100, 90, 90, 90], "bank_wins": [60, 90, 90, 90], "triangles": 930}
    check(bank_fill_time_bounds(stats) == (4960, 5640), "setup-bound fill bounds %s" % (bank_fill_time_bounds(stats),))

    # a write during a pending commit must be refused
    try:
        small_scenario([{"op": RING_WRITE, "addr": REG_CONTROL, "data": 1},
                        {"op": RING_WRITE, "addr": REG_DU, "data": 5}])
        check(False, "write during a pending commit accepted")
    except ScenarioError:
        pass


def selftest():
    rng = random.Random(20240611)
    steps = [
        ("rounding and shifts", lambda: test_rounding()),
        ("RECIP16 over every mantissa", lambda: "worst %.3f ulp" % test_recip16()),
        ("RECIPN", lambda: test_recipn(rng)),
        ("vertex transform", lambda: test_xform(rng)),
        ("span covers the pixel centres", lambda: "%d spans" % test_span_cover(rng)),
        ("shared edges on random meshes", lambda: "%d lines" % test_shared_edges(rng)),
        ("records and resolve", lambda: test_records(rng)),
        ("fill reads with the write history", lambda: test_history()),
        ("readout of constant u and v", lambda: "worst u %d, v %d LSB" % tuple(test_readout(rng))),
        ("page edges at u = 0 and v = 0", lambda: "%d steps below zero" % test_page_edges(rng)),
        ("scenario strobes, resets, commits", lambda: test_scenario()),
    ]
    failed = 0
    for name, step in steps:
        try:
            note = step()
            print("selftest %-34s pass%s" % (name, "  (%s)" % note if note else ""))
        except (SelfTestFailure, ValueError, ScenarioError) as problem:
            print("selftest %-34s FAIL  %s" % (name, problem))
            failed += 1
    print("SELFTEST %s" % ("PASS" if failed == 0 else "FAIL (%d)" % failed))
    return failed == 0


# Accuracy against exact perspective-correct interpolation

def exact_attributes(screen, ys_px, x_px):
    """Perspective-correct (u, v) in pixels at a screen point, from exact vertex data."""
    (x0, y0, q0, u0, v0), (x1, y1, q1, u1, v1), (x2, y2, q2, u2, v2) = screen
    det = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    b1 = ((x_px - x0) * (y2 - y0) - (x2 - x0) * (ys_px - y0)) / det
    b2 = ((x1 - x0) * (ys_px - y0) - (x_px - x0) * (y1 - y0)) / det
    b0 = 1.0 - b1 - b2
    q = b0 * q0 + b1 * q1 + b2 * q2
    return (b0 * u0 * q0 + b1 * u1 * q1 + b2 * u2 * q2) / q, \
        (b0 * v0 * q0 + b1 * v1 * q1 + b2 * v2 * q2) / q


def accuracy(step=2):
    import gen_cases

    points, matrix = gen_cases.page_curl()
    cols, rows, du, dv, width = 32, 16, gen_cases.DU_PAGE, gen_cases.DV_PAGE, 1920
    tiles = [xform_vertex(matrix, x, y, z) for x, y, z in points]
    m = [value / 65536.0 for value in matrix]
    m[8:11] = [value / 2 ** 24 for value in matrix[8:11]]

    # exact screen data per vertex, from the tile words and from the real transform
    quantised, ideal, saturated = [], [], []
    for i, (x, y, z) in enumerate(points):
        c, r = i % cols, i // cols
        u, v = min(c * du, 65535) / 16.0, min(r * dv, 32767) / 16.0
        sx, sy, aq = tile_fields(tiles[i])
        quantised.append((sx / 256.0, sy / 256.0, aq / 2.0 ** 19, u, v))
        px, py, pz = x / 256.0, y / 256.0, z / 256.0
        big_x = m[0] * px + m[1] * py + m[2] * pz + m[3] / 256.0
        big_y = m[4] * px + m[5] * py + m[6] * pz + m[7] / 256.0
        big_w = m[8] * px + m[9] * py + m[10] * pz + m[11]
        ideal.append((big_x / big_w, big_y / big_w, 1.0 / big_w, u, v))
        saturated.append(abs(sx) >= (1 << 19) - 1 or abs(sy) >= (1 << 19) - 1)

    index = {}
    for r in range(rows - 1):
        for c in range(cols - 1):
            a, b = r * cols + c, r * cols + c + 1
            lower, d = (r + 1) * cols + c, (r + 1) * cols + c + 1
            for tri in ((a, lower, d), (a, d, b)):
                index[tuple(vertex_attributes(tiles[k], k % cols, k // cols, du, dv) for k in tri)] = tri

    errors = {"datapath": [[], []], "end to end": [[], []]}
    skipped = 0
    lines = 0
    for y0 in range(0, 1080, step):
        ys = line_ys(y0 * 16, 0, 0)
        kept = [None] * width
        for tri in triangles_for_line(tiles, cols, rows, du, dv, ys):
            for x, rec in span_fragments(span_setup(tri[0], tri[1], tri[2], ys, width)):
                if kept[x] is None or record_key(rec) > record_key(kept[x][0]):
                    kept[x] = (rec, index[tri])
        for x, entry in enumerate(kept):
            if entry is None:
                continue
            rec, tri = entry
            if any(saturated[k] for k in tri):
                skipped += 1
                continue
            word = readout_word(rec)
            got_u, got_v = ((word >> 15) & 0xFFFF) / 16.0, (word & 0x7FFF) / 16.0
            for name, table in (("datapath", quantised), ("end to end", ideal)):
                want_u, want_v = exact_attributes([table[k] for k in tri], ys / 256.0, x + 0.5)
                want_u = min(max(want_u, 0.0), 65535 / 16.0)
                want_v = min(max(want_v, 0.0), 32767 / 16.0)
                errors[name][0].append(abs(got_u - want_u) * 16)
                errors[name][1].append(abs(got_v - want_v) * 16)
        lines += 1
        if lines % 60 == 0:
            print("accuracy %d lines done" % lines, flush=True)

    depth = [2 ** 19 / tile_fields(t)[2] for t in tiles]
    print("accuracy over the page-turn workload: %d lines, DY = %d, w %.3f to %.3f, %d pixels"
          % (lines, step, min(depth), max(depth), len(errors["datapath"][0])))
    print("accuracy %d covered pixels skipped (their triangle has a vertex saturated off screen)" % skipped)
    for name in ("datapath", "end to end"):
        for axis, label in ((0, "u (12.4)"), (1, "v (11.4)")):
            values = sorted(errors[name][axis])
            mean = sum(values) / len(values)
            p999 = values[int(len(values) * 0.999)]
            print("accuracy %-10s %-8s worst %6.3f LSB  mean %6.3f LSB  99.9%% %6.3f LSB"
                  % (name, label, values[-1], mean, p999))
    return errors


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(0 if selftest() else 1)
    if "--accuracy" in sys.argv[1:]:
        accuracy(1 if "--both-fields" in sys.argv[1:] else 2)
        sys.exit(0)
    print("usage: wae_model.py --selftest | --accuracy [--both-fields]")
    sys.exit(2)
