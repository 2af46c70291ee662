#!/usr/bin/env python3
# Front-end unit test scripts from the reference model

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import wae_model as wm  # noqa: E402


def fields(word):
    # SX, SY and AQ of a tile word, through the model's attribute function
    return wm.vertex_attributes(word, 0, 0, 0, 0)[:3]


def crossing(tri, ys):
    ylist = [p[1] for p in tri]
    return min(ylist) <= ys < max(ylist)


def hexw(v, bits):
    return "%0*x" % ((bits + 3) // 4, v & ((1 << bits) - 1))


def pack_vertex(p):
    sx, sy, aq, au, av = p
    return ((sx & 0xFFFFF) << 94) | ((sy & 0xFFFFF) << 74) | (aq << 51) | (au << 25) | av


def row_bounds(words, cols, rows):
    bounds = []
    for r in range(rows):
        ys = [fields(words[r * cols + c])[1] for c in range(cols)]
        bounds.append((min(ys), max(ys)))
    return bounds


# Transform and tile

def random_matrix(rng, kind):
    if kind == "full":
        return [rng.randrange(-(1 << 23), 1 << 23) for _ in range(12)]
    if kind == "behind":
        mat = [rng.randrange(-(1 << 18), 1 << 18) for _ in range(12)]
        mat[8:11] = [rng.randrange(-(1 << 10), 1 << 10) for _ in range(3)]
        mat[11] = rng.randrange(-(1 << 20), 1 << 13)
        return mat
    if kind == "far":
        mat = [rng.randrange(-(1 << 18), 1 << 18) for _ in range(12)]
        mat[8:11] = [rng.randrange(-(1 << 6), 1 << 6) for _ in range(3)]
        mat[11] = rng.randrange(1 << 22, 1 << 23)
        return mat
    if kind == "edge":
        # w exactly at and around its limits
        mat = [rng.randrange(-(1 << 17), 1 << 17) for _ in range(12)]
        mat[8:11] = [0, 0, 0]
        mat[11] = rng.choice([1 << 13, (1 << 13) - 1, (1 << 13) + 1, 0, -1, (1 << 19) - 1,
                              1 << 19, (1 << 19) + 1, (1 << 23) - 1, -(1 << 23)])
        return mat
    mat = [rng.randrange(-(1 << 17), 1 << 17) for _ in range(12)]
    mat[0] = rng.randrange(1 << 15, 1 << 17)
    mat[5] = rng.randrange(1 << 15, 1 << 17)
    mat[3] = rng.randrange(-(1 << 18), 1 << 18)
    mat[7] = rng.randrange(-(1 << 18), 1 << 18)
    mat[8:11] = [rng.randrange(-300, 300) for _ in range(3)]
    mat[11] = rng.randrange(1 << 14, 1 << 18)
    return mat


def random_coord(rng, kind):
    if kind == "full":
        return rng.randrange(-(1 << 20), 1 << 20)
    if kind == "corner":
        return rng.choice([-(1 << 20), (1 << 20) - 1, 0, -1, 1])
    return rng.randrange(-(1 << 18), 1 << 18)


def raw_rows(mat, x, y, z):
    return [wm.rnd(mat[4 * r] * x + mat[4 * r + 1] * y + mat[4 * r + 2] * z + (mat[4 * r + 3] << 16), 16)
            for r in range(3)]


class XformScript:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.cuts = 0
        self.writes = 0
        self.front = None
        self.seen = {"w below 2^13": 0, "w at 2^13": 0, "w above 2^19 - 1": 0, "x or y saturated": 0,
                     "sx or sy saturated": 0, "vertices": 0}

    def cover(self, mat, coords, words):
        # Count the limits the vertices reach
        for (x, y, z), word in zip(coords, words):
            big_x, big_y, big_w = raw_rows(mat, x, y, z)
            sx, sy, _ = fields(word)
            self.seen["vertices"] += 1
            self.seen["w below 2^13"] += big_w < (1 << 13)
            self.seen["w at 2^13"] += big_w == (1 << 13)
            self.seen["w above 2^19 - 1"] += big_w > (1 << 19) - 1
            self.seen["x or y saturated"] += any(abs(v + 0.5) > (1 << 23) for v in (big_x, big_y))
            self.seen["sx or sy saturated"] += any(v in (-(1 << 19), (1 << 19) - 1) for v in (sx, sy))

    def emit(self, text):
        self.lines.append(text)

    def live(self, mat, cols, rows, du, dv):
        mesh = (cols - 1) | ((rows - 1) << 8)
        self.emit("live " + " ".join(hexw(m, 24) for m in mat) + " %s %s %s" %
                  (hexw(mesh, 16), hexw(du, 16), hexw(dv, 16)))

    def random_live(self):
        rng = self.rng
        mat = random_matrix(rng, rng.choice(["real", "full", "behind", "far", "edge"]))
        self.live(mat, rng.randrange(1, 33), rng.randrange(1, 17), rng.randrange(1 << 16), rng.randrange(1 << 16))

    def vertex(self, first, kind):
        rng = self.rng
        x, y, z = (random_coord(rng, kind) for _ in range(3))
        word = (first << 63) | ((x & 0x1FFFFF) << 42) | ((y & 0x1FFFFF) << 21) | (z & 0x1FFFFF)
        return word, (x, y, z)

    def mesh(self, cols, rows, kind, mat_kind):
        rng = self.rng
        mat = random_matrix(rng, mat_kind)
        du = rng.randrange(1 << 16)
        dv = rng.randrange(1 << 16)
        verts = [self.vertex(1 if i == 0 else 0, kind) for i in range(cols * rows)]
        words = [wm.xform_vertex(mat, *v[1]) for v in verts]
        self.cover(mat, [v[1] for v in verts], words)
        return {"mat": mat, "cols": cols, "rows": rows, "du": du, "dv": dv,
                "stream": [v[0] for v in verts], "words": words}

    def mesh_from(self, mat, coords, cols, rows):
        rng = self.rng
        stream = []
        for i, (x, y, z) in enumerate(coords):
            first = 1 if i == 0 else 0
            stream.append((first << 63) | ((x & 0x1FFFFF) << 42) | ((y & 0x1FFFFF) << 21) | (z & 0x1FFFFF))
        words = [wm.xform_vertex(mat, *v) for v in coords]
        self.cover(mat, coords, words)
        return {"mat": mat, "cols": cols, "rows": rows, "du": rng.randrange(1 << 16),
                "dv": rng.randrange(1 << 16), "stream": stream, "words": words}

    def tie_screen_mesh(self, cols, rows):
        # x * AQ and y * AQ land exactly half way for RND(., 19)
        rng = self.rng
        while True:
            w = rng.randrange(1 << 13, 1 << 19)
            mat = [1 << 16, 0, 0, 0, 0, 1 << 16, 0, 0, 0, 0, 0, w]
            aq = fields(wm.xform_vertex(mat, 0, 0, 0))[2]
            t = (aq & -aq).bit_length() - 1
            if t <= 18:
                break
        mod = 1 << (19 - t)
        base = ((1 << (18 - t)) * pow(aq >> t, -1, mod)) % mod
        coords = []
        for _ in range(cols * rows):
            x = base + mod * rng.randrange(-(1 << 20) // mod, ((1 << 20) - base) // mod)
            y = base + mod * rng.randrange(-(1 << 20) // mod, ((1 << 20) - base) // mod)
            assert (x * aq) % (1 << 19) == 1 << 18
            coords.append((x, y, rng.randrange(-(1 << 20), 1 << 20)))
        return self.mesh_from(mat, coords, cols, rows)

    def tie_sum_mesh(self, cols, rows):
        # Odd x puts every matrix row sum exactly half way for RND(., 16)
        rng = self.rng
        mat = [1 << 15, 0, 0, rng.randrange(-(1 << 20), 1 << 20),
               1 << 15, 0, 0, rng.randrange(-(1 << 20), 1 << 20),
               1 << 15, 0, 0, rng.randrange(1 << 15, 1 << 18)]
        coords = [(2 * rng.randrange(-(1 << 14), 1 << 14) + 1, rng.randrange(-(1 << 20), 1 << 20),
                   rng.randrange(-(1 << 20), 1 << 20)) for _ in range(cols * rows)]
        return self.mesh_from(mat, coords, cols, rows)

    def w_limit_mesh(self, cols, rows):
        # w = z, at and around both of its limits
        rng = self.rng
        mat = [rng.randrange(1 << 15, 1 << 17), 0, 0, 0, 0, rng.randrange(1 << 15, 1 << 17), 0, 0, 0, 0, 1 << 16, 0]
        limits = [(1 << 13) - 2, (1 << 13) - 1, 1 << 13, (1 << 13) + 1, 0, -1, -(1 << 20),
                  (1 << 19) - 2, (1 << 19) - 1, 1 << 19, (1 << 19) + 1, (1 << 20) - 1]
        coords = [(rng.randrange(-(1 << 18), 1 << 18), rng.randrange(-(1 << 18), 1 << 18), limits[i % len(limits)])
                  for i in range(cols * rows)]
        return self.mesh_from(mat, coords, cols, rows)

    def sweep_mesh(self, start):
        # w = z, so 512 mantissas of RECIP16 in one mesh
        rng = self.rng
        mat = [1 << 16, 0, 0, 0, 0, 1 << 16, 0, 0, 0, 0, 1 << 16, 0]
        coords = [(rng.randrange(-(1 << 20), 1 << 20), rng.randrange(-(1 << 20), 1 << 20), start + i)
                  for i in range(512)]
        return self.mesh_from(mat, coords, 32, 16)

    def send_words(self, m, count, chained):
        # The live set changes after the first word, which must not matter
        if not chained:
            self.live(m["mat"], m["cols"], m["rows"], m["du"], m["dv"])
            self.emit("send %s" % hexw(m["stream"][0], 64))
        self.random_live()
        for i in range(1, count):
            self.emit("send %s" % hexw(m["stream"][i], 64))
        self.writes += count

    def check_front(self, m, full=True):
        if m is None:
            self.emit("front 0")
            return
        self.emit("front 1 %s %s %s %s" % (hexw(m["cols"] - 1, 5), hexw(m["rows"] - 1, 4),
                                            hexw(m["du"], 16), hexw(m["dv"], 16)))
        for r, (lo, hi) in enumerate(row_bounds(m["words"], m["cols"], m["rows"])):
            self.emit("range %d %s %s" % (r, hexw(lo, 20), hexw(hi, 20)))
        n = len(m["words"])
        picks = range(n) if full else sorted(set([0, n - 1] + [self.rng.randrange(n) for _ in range(8)]))
        for a in picks:
            self.emit("word %d %s" % (a, hexw(m["words"][a], 64)))

    def finish_mesh(self, m, next_segment=None):
        # A complete mesh holds the stream until the swap
        self.emit("complete_wait")
        self.check_front(self.front, full=False)
        hold = self.rng.randrange(40, 200)
        if next_segment is not None:
            n = next_segment
            self.live(n["mat"], n["cols"], n["rows"], n["du"], n["dv"])
            self.emit("held %s %d" % (hexw(n["stream"][0], 64), hold))
        else:
            junk, _ = self.vertex(0, "real")
            self.emit("held %s %d" % (hexw(junk, 64), hold))
        if self.front is not None:
            # A read issued with the swap returns the old front word
            a = self.rng.randrange(len(self.front["words"]))
            self.emit("readswap %d %s" % (a, hexw(self.front["words"][a], 64)))
        else:
            self.emit("swap")
        self.emit("complete 0")
        self.front = m
        self.check_front(m)
        self.emit("cut %d" % self.cuts)
        if next_segment is None:
            self.emit("idle 30")
            self.emit("writes %d" % self.writes)

            # A second swap without a new mesh keeps the front
            self.emit("swap")
            self.emit("complete 0")
            self.check_front(m, full=False)


def xform_script(seed, count, sweep):
    rng = random.Random(seed)
    s = XformScript(rng)
    s.emit("reset")
    s.emit("case reset-state")
    s.emit("front 0")
    s.emit("complete 0")

    # Words without first are accepted and dropped
    s.emit("case drop-without-first")
    for _ in range(5):
        word, _ = s.vertex(0, "real")
        s.emit("send %s" % hexw(word, 64))
    s.emit("idle 40")
    s.emit("writes 0")
    s.emit("complete 0")
    s.emit("front 0")

    # Mesh sizes, the full 32 x 16 first
    sizes = [(32, 16), (1, 1), (2, 2), (32, 1), (1, 16)]
    sizes += [(rng.randrange(1, 33), rng.randrange(1, 17)) for _ in range(count)]
    kinds = ["real", "full", "behind", "far", "edge"]

    cases = []
    for i, (cols, rows) in enumerate(sizes):
        if i == 3:
            m = s.w_limit_mesh(cols, rows)
        elif i % 7 == 5:
            m = s.tie_screen_mesh(cols, rows)
        elif i % 7 == 6:
            m = s.tie_sum_mesh(cols, rows)
        else:
            m = s.mesh(cols, rows, rng.choice(["real", "full", "corner"]), kinds[i % len(kinds)])
        cut = None
        if i % 3 == 1:
            cut = s.mesh(rng.randrange(2, 33), rng.randrange(2, 17), "real", "real")
        cases.append((m, cut))

    chained = False
    for i, (m, cut) in enumerate(cases):
        s.emit("case mesh-%d-%dx%d%s" % (i, m["cols"], m["rows"], "-after-cut" if cut else ""))

        # A mesh cut short, with a swap attempt inside that must not take
        if cut is not None:
            n = rng.randrange(1, len(cut["stream"]))
            s.send_words(cut, n, chained)
            chained = False
            s.emit("swap")
            s.emit("complete 0")
            s.check_front(s.front, full=False)
            s.cuts += 1

        s.send_words(m, len(m["stream"]), chained)
        s.emit("cut %d" % s.cuts)
        following = None
        if i + 1 < len(cases) and i % 2 == 0:
            nm, ncut = cases[i + 1]
            following = ncut if ncut is not None else nm
        s.finish_mesh(m, following)
        chained = following is not None

    # Every RECIP16 mantissa once
    if sweep:
        for k in range(64):
            s.emit("case recip-sweep-%d" % k)
            m = s.sweep_mesh((1 << 15) + 512 * k)
            s.send_words(m, 512, chained)
            s.finish_mesh(m)
            chained = False

    # Reset in the middle of a mesh
    s.emit("case reset-mid-mesh")
    m = s.mesh(8, 4, "real", "real")
    s.send_words(m, 10, chained)
    s.emit("reset")
    s.writes = 0
    s.cuts = 0
    s.front = None
    s.emit("front 0")
    s.emit("complete 0")
    m = s.mesh(5, 3, "real", "real")
    s.send_words(m, len(m["stream"]), False)
    s.finish_mesh(m)
    s.emit("end")
    print("gen: transform limits reached: " + ", ".join("%s %d" % item for item in s.seen.items()))
    return s.lines


# Walker

def tile_word(sx, sy, aq):
    return ((sx & 0xFFFFF) << 44) | ((sy & 0xFFFFF) << 24) | (aq & 0x7FFFFF)


def clamp(v, lo, hi):
    return max(lo, min(hi, v))


def walk_mesh(rng, cols, rows, kind):
    words = []
    step_x = rng.randrange(16, 80) * 256
    step_y = rng.randrange(8, 80) * 256
    base_y = rng.randrange(-200, 600) * 256
    for r in range(rows):
        for c in range(cols):
            aq = rng.randrange(1 << 16, 1 << 23)
            if kind == "grid":
                sx = c * step_x + rng.randrange(-step_x // 4, step_x // 4 + 1)
                sy = base_y + r * step_y + rng.randrange(-step_y // 3, step_y // 3 + 1)
            elif kind == "fold":
                # rows swing up and down across the columns and overlap
                sx = c * step_x
                sy = base_y + r * step_y // 3 + ((c * 7 + r * 3) % 11 - 5) * step_y // 2
            elif kind == "lastcol":
                # every row reaches the line only at its last column
                sx = c * step_x
                sy = -200 * 256 + r * 64 + (1000 * 256 if c == cols - 1 else 0)
            elif kind == "random":
                sx = rng.randrange(-(1 << 19), 1 << 19)
                sy = base_y + rng.randrange(-40 * 256, 40 * 256)
            else:
                sx = rng.randrange(-(1 << 19), 1 << 19)
                sy = rng.choice([-(1 << 19), (1 << 19) - 1, (1 << 19) - 2, (1 << 19) - 256,
                                 -(1 << 19) + 255, rng.randrange(-(1 << 19), 1 << 19)])
            sx = clamp(sx, -(1 << 19), (1 << 19) - 1)
            sy = clamp(sy, -(1 << 19), (1 << 19) - 1)
            words.append(tile_word(sx, sy, aq))
    return words


class WalkScript:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.front = None
        self.back = None

    def emit(self, text):
        self.lines.append(text)

    def write_mesh(self, m, part=None):
        n = m["cols"] * m["rows"]
        lo, hi = part if part else (0, n)
        for a in range(lo, hi):
            self.emit("wr %d %s %d %d %s %s %s %s" % (
                a, hexw(m["words"][a], 64), int(a == 0), int(a == n - 1),
                hexw(m["cols"] - 1, 5), hexw(m["rows"] - 1, 4), hexw(m["du"], 16), hexw(m["dv"], 16)))
            if (a + 1) % m["cols"] == 0:
                r = a // m["cols"]
                ymin, ymax = m["bounds"][r]
                self.emit("range %d %s %s" % (r, hexw(ymin, 20), hexw(ymax, 20)))

    def new_mesh(self, cols, rows, kind, slack=False):
        rng = self.rng
        words = walk_mesh(rng, cols, rows, kind)
        bounds = row_bounds(words, cols, rows)
        if slack:
            # Wider bounds change the speed, never the triangles
            bounds = [(max(lo - rng.randrange(0, 300 * 256), -(1 << 19)), min(hi + rng.randrange(0, 300 * 256), (1 << 19) - 1))
                      for lo, hi in bounds]
        du = rng.choice([rng.randrange(1 << 16), rng.randrange(1 << 12), 65535])
        dv = rng.choice([rng.randrange(1 << 16), rng.randrange(1 << 12), 65535])
        return {"cols": cols, "rows": rows, "words": words, "bounds": bounds, "du": du, "dv": dv}

    def runs(self, ys):
        # First and last crossing quad column of each row pair, as the search finds them
        m = self.front
        found = []
        if m is None or m["cols"] < 2 or m["rows"] < 2:
            return found
        cols = m["cols"]
        for r in range(m["rows"] - 1):
            hits = []
            for c in range(cols - 1):
                a, b, lower, d = (fields(m["words"][i]) for i in
                                  (r * cols + c, r * cols + c + 1, (r + 1) * cols + c, (r + 1) * cols + c + 1))
                if crossing((a, lower, d), ys) or crossing((a, d, b), ys):
                    hits.append(c)
            if hits:
                found.append((r, hits[0], hits[-1]))
        return found

    def doubles(self, r, ys):
        m = self.front
        cols = m["cols"]
        count = 0
        for c in range(cols - 1):
            a, b, lower, d = (fields(m["words"][i]) for i in
                              (r * cols + c, r * cols + c + 1, (r + 1) * cols + c, (r + 1) * cols + c + 1))
            if crossing((a, lower, d), ys) and crossing((a, d, b), ys):
                count += 1
        return count

    def line(self, ys, name=None, mode="any"):
        # With every lane ready a line takes at most one cycle a tile word, one a visited
        # row pair and one more for each quad that issues both triangles. A full scan reads
        # every row pair in its row range, a line found by the search only its crossing
        # columns.
        m = self.front
        tris = []
        full = {"once": 1, "limit": 12, "reads": 0}
        hit = {"once": 1, "limit": 12, "reads": 0}
        if m is not None:
            tris = wm.triangles_for_line(m["words"], m["cols"], m["rows"], m["du"], m["dv"], ys)
            if m["cols"] >= 2 and m["rows"] >= 2:
                for r in range(m["rows"] - 1):
                    lo = min(m["bounds"][r][0], m["bounds"][r + 1][0])
                    hi = max(m["bounds"][r][1], m["bounds"][r + 1][1])
                    if lo <= ys < hi:
                        full["once"] = 0
                        full["limit"] += 2 * m["cols"] + 1 + self.doubles(r, ys)
                        full["reads"] += 2 * m["cols"]
                for r, first, last in self.runs(ys):
                    hit["once"] = 0
                    hit["limit"] += 2 * (last - first + 2) + 1 + self.doubles(r, ys)
                    hit["reads"] += 2 * (last - first + 2)
        if mode == "full":
            once, limit = full["once"], full["limit"]
        elif mode == "hit":
            once, limit = hit["once"], hit["limit"]
        else:
            once = full["once"] if full["once"] == hit["once"] else 2
            limit = max(full["limit"], hit["limit"])
        code = {"full": 0, "hit": 1}.get(mode, 2)
        self.emit("expect %d %d %d" % (code, hit["reads"], full["reads"]))
        self.emit("line %s %d %d %d %s" % (hexw(ys, 21), len(tris), once, limit, name or "-"))
        for t in tris:
            self.emit("tri %s %s %s" % tuple(hexw(pack_vertex(p), 114) for p in t))

    def words(self):
        m = self.front
        return m["cols"] * m["rows"] if m is not None else 0

    def searched_line(self, ys, name=None):
        # Give the search time for the whole tile first
        self.emit("next %s" % hexw(ys, 21))
        self.emit("wait %d" % (self.words() + 40))
        self.line(ys, name, "hit")

    def scanned_line(self, ys, name=None):
        # Search another y, so that the walk must scan
        other = clamp(ys + self.rng.choice([-1, 1]) * self.rng.randrange(1, 1 << 12), -(1 << 20), (1 << 20) - 1)
        if other == ys:
            other = ys - 1 if ys > 0 else ys + 1
        self.emit("next %s" % hexw(other, 21))
        self.emit("wait %d" % self.rng.randrange(0, self.words() + 60))
        self.line(ys, name, "full")

    def any_line(self, ys):
        # A search for this y that may or may not be finished
        self.emit("next %s" % hexw(ys, 21))
        self.emit("wait %d" % self.rng.randrange(0, self.words() + 20))
        self.line(ys, None, "any")

    def crowded_lines(self, count, least):
        # Lines of the front mesh with at least least triangles
        m = self.front
        sys_ = sorted(fields(w)[1] for w in m["words"])
        picks = []
        for _ in range(20000):
            ys = self.rng.randrange(sys_[0], sys_[-1] + 1)
            if len(wm.triangles_for_line(m["words"], m["cols"], m["rows"], m["du"], m["dv"], ys)) >= least:
                picks.append(ys)
                if len(picks) == count:
                    return picks
        raise SystemExit("gen: no line of %d triangles in the front mesh" % least)

    def lines_for(self, count):
        rng = self.rng
        m = self.front
        if m is None:
            picks = [rng.randrange(-(1 << 20), 1 << 20) for _ in range(count)]
        else:
            sys_ = [fields(w)[1] for w in m["words"]]
            lo, hi = min(sys_), max(sys_)
            picks = []
            for _ in range(count):
                pick = rng.randrange(6)
                if pick == 0:
                    ys = rng.choice(sys_) + rng.choice([-1, 0, 1])
                elif pick == 1:
                    ys = rng.choice([-(1 << 20), (1 << 20) - 1, lo - 1, hi, hi + 300 * 256, lo - 300 * 256])
                else:
                    ys = rng.randrange(lo - 256, hi + 256)
                picks.append(clamp(ys, -(1 << 20), (1 << 20) - 1))
        for ys in picks:
            way = rng.randrange(3)
            if way == 0:
                self.searched_line(ys)
            elif way == 1:
                self.scanned_line(ys)
            else:
                self.any_line(ys)


def moved_rows(base, offsets):
    # The same mesh with each row moved up or down
    m = dict(base)
    cols = base["cols"]
    words = []
    for i, w in enumerate(base["words"]):
        sx, sy, aq = fields(w)
        words.append(tile_word(sx, clamp(sy + offsets[i // cols], -(1 << 19), (1 << 19) - 1), aq))
    m["words"] = words
    m["bounds"] = row_bounds(words, cols, base["rows"])
    return m


def swap_in(s, m):
    s.write_mesh(m)
    s.emit("sync")
    s.emit("swap")
    s.front = m


def search_cases(s):
    rng = s.rng

    # Lines in and out of the mesh, each after a whole search
    s.emit("case search-in-and-out-of-range")
    s.emit("ready 0")
    grid = s.new_mesh(32, 16, "grid")
    swap_in(s, grid)
    sys_ = [fields(w)[1] for w in grid["words"]]
    lo, hi = min(sys_), max(sys_)
    for ys in (-(1 << 20), lo - 300 * 256, lo - 1, lo, (lo + hi) // 2, rng.randrange(lo, hi), hi - 1, hi,
               hi + 300 * 256, (1 << 20) - 1):
        s.searched_line(clamp(ys, -(1 << 20), (1 << 20) - 1))

    # A finished search serves every line at its y, as with DY = 0
    s.emit("case search-same-y-twice")
    ys = rng.randrange(lo, hi)
    s.searched_line(ys)
    s.line(ys, None, "hit")
    s.emit("ready 1")
    s.line(ys, None, "hit")
    s.emit("ready 0")

    # A search for another y is not used
    s.emit("case search-other-y")
    ys = rng.randrange(lo, hi)
    s.emit("next %s" % hexw(ys + 256, 21))
    s.emit("wait %d" % (s.words() + 40))
    s.line(ys, None, "full")

    # next_ys moves during a search, which restarts for the new y
    s.emit("case search-moved-y")
    first = rng.randrange(lo, hi)
    second = rng.randrange(lo, hi)
    if second == first:
        second += 1
    s.emit("next %s" % hexw(first, 21))
    s.emit("wait %d" % (s.words() // 2))
    s.emit("next %s" % hexw(second, 21))
    s.emit("wait %d" % (s.words() + 40))
    s.line(second, None, "hit")
    s.line(first, None, "full")

    # walk_start drops a search in progress, which then starts again
    s.emit("case search-cut-short")
    for cut in (0, 1, 2, 5, 60, rng.randrange(100, 400), s.words() - 12):
        ys = rng.randrange(lo, hi)
        s.emit("next %s" % hexw(ys ^ 0x100, 21))
        s.emit("wait %d" % (s.words() + 40))
        s.emit("next %s" % hexw(ys, 21))
        s.emit("wait %d" % cut)
        s.line(ys, None, "full")
        s.emit("wait %d" % (s.words() + 40))
        s.line(ys, None, "hit")

    # A swap after the search drops it, and the new front is searched
    s.emit("case search-swap-before-walk")
    ys = rng.randrange(lo, hi)
    s.searched_line(ys)
    moved = moved_rows(grid, [rng.randrange(-40, 41) * 256 for _ in range(16)])
    swap_in(s, moved)
    s.line(ys, None, "full")
    s.emit("wait %d" % (s.words() + 40))
    s.line(ys, None, "hit")

    # A swap that keeps the front drops the search too
    s.emit("case search-swap-without-mesh")
    s.searched_line(ys)
    s.emit("swap")
    s.line(ys, None, "full")
    s.emit("wait %d" % (s.words() + 40))
    s.line(ys, None, "hit")

    # Rows that move between fields, under lane backpressure too
    s.emit("case search-rows-move")
    ys = rng.randrange(lo, hi)
    s.emit("next %s" % hexw(ys, 21))
    for field in range(6):
        s.emit("ready %d" % (field % 3))
        kind = "lastcol" if field % 2 else "grid"
        base = s.new_mesh(32, 16, kind)
        if kind == "lastcol":
            # move the sagging corner along the row pairs
            sag = [ys - 100 * 256 + r * 64 + (1000 * 256 if c == 31 - field - r % 3 else 0)
                   for r in range(16) for c in range(32)]
            base["words"] = [tile_word((i % 32) * 40 * 256, clamp(y, -(1 << 19), (1 << 19) - 1), 1 << 19)
                             for i, y in enumerate(sag)]
            offsets = [0] * 16
        else:
            base["words"] = [tile_word(c * 40 * 256, clamp(ys - 400 * 256 + r * 50 * 256, -(1 << 19), (1 << 19) - 1),
                                       1 << 19) for r in range(16) for c in range(32)]
            offsets = [rng.randrange(-60, 61) * 256 for _ in range(16)]
        swap_in(s, moved_rows(base, offsets))
        s.line(ys, None, "full")
        s.emit("wait %d" % (s.words() + 40))
        s.line(ys, None, "hit")
        s.line(ys + rng.randrange(1, 256), None, "full")
    s.emit("ready 0")

    # Small meshes finish their search within a few cycles
    s.emit("case search-small-meshes")
    for cols, rows in ((2, 2), (3, 2), (2, 3), (1, 4), (5, 1), (32, 2), (2, 16)):
        m = s.new_mesh(cols, rows, "grid")
        swap_in(s, m)
        sys_ = [fields(w)[1] for w in m["words"]]
        for _ in range(3):
            s.searched_line(rng.randrange(min(sys_) - 256, max(sys_) + 256))
            s.any_line(rng.randrange(min(sys_) - 256, max(sys_) + 256))


def exact_pair_cases(s):
    # Rows at exactly 5 and 13 pixels, lines on, just inside and just outside
    # both bounds and at every sixteenth of the pixel row above
    s.emit("case exact-pair-range")
    s.emit("ready 0")
    mesh = s.new_mesh(32, 16, "grid")
    mesh["words"] = [tile_word(int((9.5 * c + 0.5) * 256), (5 if r % 2 == 0 else 13) * 256, 1 << 19)
                     for r in range(16) for c in range(32)]
    mesh["bounds"] = row_bounds(mesh["words"], 32, 16)
    swap_in(s, mesh)
    lines = [5 * 256 - 256, 5 * 256 - 1, 5 * 256, 5 * 256 + 1, 13 * 256 - 1, 13 * 256, 13 * 256 + 1]
    lines += list(range(13 * 256 + 16, 14 * 256, 16))
    for ys in lines:
        s.scanned_line(ys)
    s.searched_line(13 * 256 + 16)
    s.searched_line(13 * 256 - 1)


def search_during_walk_cases(s):
    # A long walk under lane backpressure, with the next line's y set at its
    # start as the control does. The search for that y runs during the walk,
    # so the next line, started at once, uses it.
    rng = s.rng
    s.emit("case search-during-walk")
    base = 200 * 256
    later = base + 100 * 256
    words = []
    for r in range(16):
        for c in range(32):
            if r < 12:
                sy = base + (1 if r % 2 else -1) * rng.randrange(20, 40) * 256
            else:
                sy = later - 200 * 256 + r * 64 + (400 * 256 if c == 31 - r % 3 else 0)
            words.append(tile_word(c * 40 * 256 + rng.randrange(-2000, 2000), sy, rng.randrange(1 << 16, 1 << 23)))
    mesh = s.new_mesh(32, 16, "grid")
    mesh["words"] = words
    mesh["bounds"] = row_bounds(words, 32, 16)
    swap_in(s, mesh)
    for first, second in ((base, later), (base + 3 * 256, base + 3 * 256), (base, base - 5 * 256)):
        s.emit("ready 0")
        s.emit("next %s" % hexw(first, 21))
        s.emit("wait %d" % (s.words() + 40))
        s.emit("ready 2")
        s.emit("next_at_start %s" % hexw(second, 21))
        s.line(first, None, "hit")
        s.line(second, None, "hit")
    s.emit("ready 0")


def walk_script(seed, count):
    rng = random.Random(seed)
    s = WalkScript(rng)
    s.emit("reset")

    s.emit("case invalid-after-reset")
    s.emit("ready 1")
    s.lines_for(4)

    # A back tile without its last word does not swap in
    s.emit("case incomplete-back")
    m = s.new_mesh(6, 5, "grid")
    s.write_mesh(m, (0, 20))
    s.emit("sync")
    s.emit("swap")
    s.lines_for(3)

    s.emit("case first-mesh")
    s.write_mesh(m)
    s.emit("sync")
    s.emit("swap")
    s.front = m
    s.lines_for(8)

    kinds = ["grid", "fold", "random", "extreme", "lastcol"]
    sizes = [(32, 16), (2, 2), (1, 5), (7, 1), (32, 2), (2, 16)]
    sizes += [(rng.randrange(1, 33), rng.randrange(1, 17)) for _ in range(count)]
    for i, (cols, rows) in enumerate(sizes):
        kind = kinds[i % len(kinds)]
        nxt = s.new_mesh(cols, rows, kind, slack=(i % 4 == 3))
        s.emit("case mesh-%d-%s-%dx%d-ready%d" % (i, kind, cols, rows, i % 3))
        s.emit("ready %d" % (i % 3))

        # Half the back tile is written while the front one is walked
        n = cols * rows
        s.write_mesh(nxt, (0, n // 2))
        s.lines_for(3)
        s.write_mesh(nxt, (n // 2, n))
        s.emit("sync")
        s.emit("swap")
        s.front = nxt
        s.lines_for(10)

    # Figures for a 32 x 16 mesh, every lane always ready
    s.emit("case figure-flat-32x16")
    s.emit("ready 0")
    flat = s.new_mesh(32, 16, "grid")
    flat["words"] = [tile_word(c * 62 * 256, 100 * 256 + r * 64 * 256, 1 << 19)
                     for r in range(16) for c in range(32)]
    flat["bounds"] = row_bounds(flat["words"], 32, 16)
    s.write_mesh(flat)
    s.emit("sync")
    s.emit("swap")
    s.front = flat
    for ys in (100 * 256 + 32 * 256 + 128, 100 * 256 + 500 * 256 + 77, 100 * 256 + 900 * 256 + 3):
        s.scanned_line(ys, "flat")
    for ys in (100 * 256 + 32 * 256 + 128, 100 * 256 + 500 * 256 + 77, 100 * 256 + 900 * 256 + 3):
        s.searched_line(ys, "flat-search")

    s.emit("case figure-lastcol-32x16")
    worst = s.new_mesh(32, 16, "lastcol")
    s.write_mesh(worst)
    s.emit("sync")
    s.emit("swap")
    s.front = worst
    s.scanned_line(300 * 256, "lastcol")
    s.searched_line(300 * 256, "lastcol-search")

    # A second swap without a new back mesh keeps the front
    s.emit("case swap-without-mesh")
    s.emit("swap")
    s.lines_for(6)

    # A lane stepping a long span takes no triangle while another can start it
    s.emit("case lane-choice-long-span")
    s.emit("busy 2")
    s.lines_for(3)
    s.emit("ready 1")
    s.lines_for(3)
    s.emit("case lane-choice-random-spans")
    s.emit("busy 1")
    for mode in (0, 1, 2):
        s.emit("ready %d" % mode)
        s.lines_for(4)
    s.emit("busy 0")
    s.emit("ready 0")

    s.emit("case figure-fold-32x16")
    fold = s.new_mesh(32, 16, "fold")
    s.write_mesh(fold)
    s.emit("sync")
    s.emit("swap")
    s.front = fold
    ys_all = sorted(fields(w)[1] for w in fold["words"])
    for q in (0.3, 0.5, 0.7):
        s.scanned_line(ys_all[int(len(ys_all) * q)] + 5, "fold")
        s.searched_line(ys_all[int(len(ys_all) * q)] + 5, "fold-search")

    search_cases(s)

    # Spans in the span register and in step 16 count as well, summed over the lane
    s.emit("case lane-choice-summed-spans")
    swap_in(s, s.new_mesh(32, 16, "grid"))
    s.emit("busy 3")
    for mode in (0, 1, 2):
        s.emit("ready %d" % mode)
        s.lines_for(3)

    # Lanes with 31, 32 and 33 pixels ahead, in one to three spans
    s.emit("case lane-choice-near-32")
    s.emit("busy 4")
    for mode in (0, 1, 2):
        s.emit("ready %d" % mode)
        s.lines_for(3)
    s.emit("busy 0")
    s.emit("ready 0")

    # Live spans at any number below the next triangle's, in lines of over
    # 100 triangles, hold no triangle from an open lane
    s.emit("case sequence-distance-free")
    swap_in(s, s.new_mesh(32, 16, "fold"))
    s.emit("busy 5")
    for mode in (0, 1, 2):
        s.emit("ready %d" % mode)
        for ys in s.crowded_lines(2, 100):
            s.any_line(ys)
    s.emit("far_offers")
    s.emit("busy 0")
    s.emit("ready 0")

    exact_pair_cases(s)
    search_during_walk_cases(s)
    s.emit("end")
    return s.lines


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 20
    sweep = "--sweep" in sys.argv[4:]
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "xform.txt"), "w") as f:
        f.write("\n".join(xform_script(seed, count, sweep)) + "\n")
    with open(os.path.join(out, "walk.txt"), "w") as f:
        f.write("\n".join(walk_script(seed, count)) + "\n")
    print("gen: seed %d, scripts in %s" % (seed, out))


if __name__ == "__main__":
    main()
