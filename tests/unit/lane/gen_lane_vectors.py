#!/usr/bin/env python3
# Span lane test vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import wae_model as model  # noqa: E402

TAG_LINE = 1
TAG_VERTEX = 2
TAG_FRAGMENT = 3
TAG_TRIANGLE = 5
TAG_GRADIENT = 6
TAG_START = 7
TAG_END = 15

SX_MIN = -(1 << 19)
SX_MAX = (1 << 19) - 1


def clamp(v, lo, hi):
    return max(lo, min(hi, v))


def vertex_word(p):
    sx, sy, aq, au, av = p
    return ((sx & 0xFFFFF) << 94) | ((sy & 0xFFFFF) << 74) | (aq << 51) | (au << 25) | av


def attributes(rng, style):
    # walker range: AQ in [2^16, 2^22], u and v from the mesh steps
    if style == "full":
        aq = rng.choice([0, 1, 1 << 15, (1 << 23) - 1, rng.randrange(1 << 23)])
        au = rng.choice([0, (1 << 26) - 1, rng.randrange(1 << 26)])
        av = rng.choice([0, (1 << 25) - 1, rng.randrange(1 << 25)])
        return aq, au, av
    aq = rng.randrange(1 << 16, (1 << 22) + 1)
    u = rng.randrange(0, 65536)
    v = rng.randrange(0, 32768)
    return aq, model.rnd(u * aq, 13), model.rnd(v * aq, 13)


def random_triangle(rng, ys, width, style):
    """Three vertices around the line, in one of several shapes."""
    span_px = width + 64
    while True:
        kind = rng.choice(["plain", "plain", "plain", "on_line", "flat_top", "flat_bottom",
                           "clip_left", "clip_right", "narrow", "tiny", "huge", "tall", "sliver"])
        points = []
        if kind == "huge":
            xs = [rng.randrange(SX_MIN, SX_MAX + 1) for _ in range(3)]
            xs[rng.randrange(3)] = rng.choice([SX_MIN, SX_MAX])
            ys_list = [rng.randrange(ys - (1 << 18), ys + (1 << 18)) for _ in range(3)]
        elif kind == "tall":
            xs = [rng.randrange(-64 * 256, span_px * 256) for _ in range(3)]
            ys_list = [ys - rng.randrange(1, 1 << 19), ys + rng.randrange(1, 1 << 19), ys + rng.randrange(-4, 4)]
        elif kind == "tiny":
            cx = rng.randrange(-2 * 256, span_px * 256)
            xs = [cx + rng.randrange(-300, 300) for _ in range(3)]
            ys_list = [ys + rng.randrange(-3, 4) for _ in range(3)]
        elif kind == "narrow":
            cx = rng.randrange(0, width * 256 + 256) if width else rng.randrange(0, 4096)
            xs = [cx + rng.randrange(-200, 200), cx + rng.randrange(-200, 200), cx + rng.randrange(-200, 200)]
            ys_list = [ys + rng.randrange(-2000, 2000) for _ in range(3)]
        elif kind == "sliver":
            cx = rng.randrange(0, span_px * 256)
            dx = rng.choice([1, 2, 3, 127, 128, 129, 255, 256, 257, 383, 384, 511, 512, 513])
            xs = [cx, cx + dx, cx + rng.randrange(-2, 3)]
            ys_list = [ys - rng.randrange(1, 5000), ys + rng.randrange(1, 5000), ys + rng.randrange(-5000, 5000)]
        elif kind == "clip_left":
            xs = [rng.randrange(-(1 << 19), 0), rng.randrange(-(1 << 19), 300 * 256), rng.randrange(0, span_px * 256)]
            ys_list = [ys + rng.randrange(-20000, 20000) for _ in range(3)]
        elif kind == "clip_right":
            edge = min(width * 256, SX_MAX - 1024)
            xs = [rng.randrange(edge - 300 * 256, edge + 256), rng.randrange(edge, SX_MAX + 1),
                  rng.randrange(-64 * 256, SX_MAX + 1)]
            ys_list = [ys + rng.randrange(-20000, 20000) for _ in range(3)]
        else:
            xs = [rng.randrange(-64 * 256, span_px * 256) for _ in range(3)]
            size = rng.choice([256, 2048, 20000, 200000])
            ys_list = [ys + rng.randrange(-size, size) for _ in range(3)]
        if kind == "on_line":
            ys_list[rng.randrange(3)] = ys
        if kind == "flat_top":
            ys_list[1] = ys_list[0] = ys + rng.randrange(0, 3000)
            ys_list[2] = ys - rng.randrange(1, 3000)
        if kind == "flat_bottom":
            ys_list[1] = ys_list[0] = ys - rng.randrange(0, 3000)
            ys_list[2] = ys + rng.randrange(1, 3000)
        xs = [clamp(x, SX_MIN, SX_MAX) for x in xs]
        ys_list = [clamp(y, SX_MIN, SX_MAX) for y in ys_list]
        if not min(ys_list) <= ys < max(ys_list):
            continue
        for x, y in zip(xs, ys_list):
            points.append((x, y) + attributes(rng, style))
        order = list(range(3))
        rng.shuffle(order)
        return tuple(points[i] for i in order), kind


def coverage(tri, ys, width, span, counts, every_fragment=True):
    """Count the corners of the arithmetic that a triangle reaches."""
    def bump(name):
        counts[name] = counts.get(name, 0) + 1

    ends = []
    for pa, pb in ((tri[0], tri[1]), (tri[1], tri[2]), (tri[2], tri[0])):
        if pa[1] > pb[1]:
            pa, pb = pb, pa
        if pa[1] <= ys < pb[1]:
            r, k = model.recipn(pb[1] - pa[1])
            if model.shr((ys - pa[1]) * r, k - 8) > (1 << 24):
                bump("T clamped")
            if k < 8:
                bump("edge shift left")
            if ys == pa[1]:
                bump("vertex on the line")
            ends.append(model.edge_crossing(pa, pb, ys)[0])
    ylist = sorted(p[1] for p in tri)
    if ylist[0] == ylist[1] or ylist[1] == ylist[2]:
        bump("horizontal edge")
    if span["back"]:
        bump("back face")
    area = (tri[1][0] - tri[0][0]) * (tri[2][1] - tri[0][1]) - (tri[2][0] - tri[0][0]) * (tri[1][1] - tri[0][1])
    if area == 0 and not span["empty"]:
        bump("zero area")
    if span["empty"]:
        bump("empty")
        return
    count = span["xe"] - span["xs"] + 1
    if count == 1:
        bump("one fragment")
    x_left = min(ends)
    r, k = model.recipn(max(ends) - x_left)
    if model.shr((span["xs"] * 256 + 128 - x_left) * r, k - 8) > (1 << 24):
        bump("F clamped")
    if k < 4:
        bump("span shift left")
    if span["xs"] == 0:
        bump("starts at 0")
    if span["xe"] == width - 1:
        bump("ends at the width")
    for g in span["g"]:
        if g in (-(1 << 39), (1 << 39) - 1):
            bump("G saturated")
    # the accumulators are linear in n, so their extremes lie at the ends
    for n in (range(count) if every_fragment else sorted({0, count - 1})):
        acc = [(span["s"][j] << 12) + n * span["g"][j] for j in range(3)]
        q = model.rnd(acc[0], 12)
        if q < (1 << 15):
            bump("q below 2^15")
        if q > (1 << 23) - 1:
            bump("q above 2^23 - 1")
        if model.rnd(acc[1], 12) < 0 or model.rnd(acc[2], 12) < 0:
            bump("u or v below 0")
        if model.rnd(acc[1], 12) > (1 << 26) - 1:
            bump("u above 2^26 - 1")
        if model.rnd(acc[2], 12) > (1 << 25) - 1:
            bump("v above 2^25 - 1")
        if q == (1 << 15) - 1:
            bump("q at 2^15 - 1")
        e = model.msb(model.sat(q, 1 << 15, (1 << 23) - 1)) - 15
        bump("e = %d" % e)
        uw = model.sat(model.rnd(acc[1], 12), 0, (1 << 26) - 1)
        vw = model.sat(model.rnd(acc[2], 12), 0, (1 << 25) - 1)
        if (uw >> (e + 1)) > (1 << 18) - 1 or (vw >> (e + 1)) > (1 << 17) - 1:
            bump("uq or vq clamped")


def directed_triangle(rng, corner, ys):
    """A candidate aimed at one corner of the arithmetic."""
    walker = [attributes(rng, "walker") for _ in range(3)]
    if corner == "G saturated":
        # two crossings a few units apart around a pixel centre
        centre = rng.randrange(0, 1900) * 256 + 128
        c = centre - rng.randrange(0, 3)
        d = rng.randrange(1, 5)
        pts = [(c, ys - rng.randrange(1, 4000)), (c, ys + rng.randrange(1, 4000)), (c + d, ys + rng.randrange(-3, 4))]
        attrs = [(rng.randrange(1 << 23), rng.randrange(1 << 26), rng.randrange(1 << 25)) for _ in range(3)]
    elif corner == "F clamped":
        # clipped at 0 and ending just past pixel 0's centre
        far = SX_MIN + rng.randrange(0, 4096)
        pts = [(far, ys - rng.randrange(1, 9000)), (far + rng.randrange(-8, 8), ys + rng.randrange(1, 9000)),
               (129 + rng.randrange(0, 16), ys)]
        attrs = walker
    elif corner == "q at 2^15 - 1":
        pts = [(rng.randrange(-64 * 256, 2000 * 256), ys + rng.randrange(-9000, 9000)) for _ in range(3)]
        attrs = [((1 << 15) - rng.randrange(0, 2), a[1], a[2]) for a in walker]
    elif corner == "zero area":
        # three points on one line, whose two crossings may still differ by rounding
        x0 = rng.randrange(-64 * 256, 2000 * 256)
        y0 = ys - rng.randrange(1, 20000)
        dx = rng.randrange(-3000, 3000)
        dy = rng.randrange(1, 3000)
        steps = sorted(rng.sample(range(1, 40), 2))
        pts = [(x0, y0), (x0 + steps[0] * dx, y0 + steps[0] * dy), (x0 + steps[1] * dx, y0 + steps[1] * dy)]
        attrs = walker
    elif corner in ("q above 2^23 - 1", "u above 2^26 - 1", "v above 2^25 - 1"):
        top = (1 << 23) - 1
        pts = [(rng.randrange(-64 * 256, 0), ys - rng.randrange(1, 90000)),
               (rng.randrange(1800 * 256, 2000 * 256), ys + rng.randrange(1, 90000)),
               (rng.randrange(-64 * 256, 2000 * 256), ys + rng.randrange(-90000, 90000))]
        near = [top - rng.choice([0, rng.randrange(1 << 12), rng.randrange(1 << 20)]) for _ in range(3)]
        if corner == "q above 2^23 - 1":
            attrs = [(near[i], a[1], a[2]) for i, a in enumerate(walker)]
        elif corner == "u above 2^26 - 1":
            attrs = [(a[0], (near[i] << 3) | 7, a[2]) for i, a in enumerate(walker)]
        else:
            attrs = [(a[0], a[1], (near[i] << 2) | 3) for i, a in enumerate(walker)]
    else:
        # u or v stepping below 0 near a page edge at u = 0 or v = 0
        pts = [(rng.randrange(-64 * 256, 0), ys - rng.randrange(1, 90000)),
               (rng.randrange(1800 * 256, 2000 * 256), ys + rng.randrange(1, 90000)),
               (rng.randrange(-64 * 256, 2000 * 256), ys + rng.randrange(-90000, 90000))]
        attrs = [(a[0], rng.choice([0, rng.randrange(64)]), rng.choice([0, rng.randrange(64)])) for a in walker]
    pts = [(clamp(x, SX_MIN, SX_MAX), clamp(y, SX_MIN, SX_MAX)) for x, y in pts]
    if not min(p[1] for p in pts) <= ys < max(p[1] for p in pts):
        return None
    tri = [pts[i] + attrs[i] for i in range(3)]
    rng.shuffle(tri)
    return tuple(tri)


def triangle_words(tri, span, frags):
    words = [(TAG_TRIANGLE << 124) | len(frags)]
    for p in tri:
        words.append((TAG_VERTEX << 124) | vertex_word(p))
    g = [v & ((1 << 40) - 1) for v in span["g"]]
    words.append((TAG_GRADIENT << 124) | (g[0] << 80) | (g[1] << 40) | g[2])
    start = span["s"][0] | (span["s"][1] << 23) | (span["s"][2] << 49) | ((span["xs"] & 0xFFF) << 74) | \
        ((span["xe"] & 0x1FFF) << 86) | (span["back"] << 99) | ((1 if span["empty"] else 0) << 100)
    words.append((TAG_START << 124) | start)
    for x, rec in frags:
        words.append((TAG_FRAGMENT << 124) | (x << 55) | rec)
    return words


def span_of(rng, ys, width, wanted, tries=200000):
    """A random triangle whose span on the line passes the test wanted."""
    for _ in range(tries):
        tri, kind = random_triangle(rng, ys, width, "walker")
        span = model.span_setup(tri[0], tri[1], tri[2], ys, width)
        if wanted(span):
            return tri, kind, span
    raise SystemExit("lane vectors: no triangle found for a long-short line")


def long_short_lines(rng, lines, triangles):
    """Lines of one long span followed by short ones, again and again."""
    def long_span(span):
        return not span["empty"] and span["xe"] - span["xs"] + 1 >= 600

    def short_span(span):
        return not span["empty"] and span["xe"] - span["xs"] + 1 <= 12

    out = []
    for _ in range(lines):
        ys = rng.randrange(-(1 << 18), 1 << 18)
        width = rng.choice([1920, 2048])
        chosen = []
        while len(chosen) < triangles:
            chosen.append(span_of(rng, ys, width, long_span))
            for _ in range(rng.randrange(3, 12)):
                if rng.randrange(8) == 0:
                    chosen.append(span_of(rng, ys, width, lambda span: span["empty"]))
                else:
                    chosen.append(span_of(rng, ys, width, short_span))
        out.append((ys, width, chosen[:triangles]))
    return out


def long_far_lines(rng, lines, triangles):
    """Lines of one long span and many short ones that pass beside it.

    The short spans lie clear of the long span, except a few over its last
    pixels at numbers 32 to 63 and 96 to 127 after it. These must wait for
    it, and a compare of the numbers modulo 64 takes them as the older."""
    out = []
    for _ in range(lines):
        ys = rng.randrange(-(1 << 18), 1 << 18)
        width = rng.choice([1920, 2048])
        chosen = [span_of(rng, ys, width, lambda span: not span["empty"] and span["xe"] - span["xs"] + 1 >= 900)]
        low, high = chosen[0][2]["xs"], chosen[0][2]["xe"]
        inside = set(rng.sample(range(32, 64), 2) + rng.sample(range(96, min(128, triangles)), 1))

        def clear(span):
            return (not span["empty"] and span["xe"] - span["xs"] + 1 <= 12
                    and (span["xe"] < low or span["xs"] > high))

        def over_end(span):
            return (not span["empty"] and span["xe"] - span["xs"] + 1 <= 12 and span["xs"] >= high - 200
                    and span["xe"] <= high)

        while len(chosen) < triangles:
            chosen.append(span_of(rng, ys, width, over_end if len(chosen) in inside else clear))
        out.append((ys, width, chosen))
    return out


def line_ys_value(rng):
    return rng.choice([rng.randrange(-(1 << 19), 1 << 19), rng.randrange(0, 600 * 256),
                       rng.randrange(-(1 << 19) + 1, -(1 << 19) + 5000), rng.randrange((1 << 19) - 5000, 1 << 19)])


def main():
    parser = argparse.ArgumentParser(description="write span lane test vectors from the reference model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lines", type=int, default=60)
    parser.add_argument("--triangles", type=int, default=24)
    parser.add_argument("--hunt", type=int, default=30000)
    parser.add_argument("--pattern", choices=["random", "long-short", "long-far"], default="random")
    args = parser.parse_args()

    if args.pattern in ("long-short", "long-far"):
        words = []
        triangles = 0
        fragments = 0
        longest = 0
        make = long_short_lines if args.pattern == "long-short" else long_far_lines
        for ys, width, chosen in make(random.Random(args.seed), args.lines, args.triangles):
            words.append((TAG_LINE << 124) | ((width & 0xFFF) << 32) | (ys & 0x1FFFFF))
            for tri, _, span in chosen:
                frags = model.span_fragments(span)
                words.extend(triangle_words(tri, span, frags))
                triangles += 1
                fragments += len(frags)
                longest = max(longest, len(frags))
        words.append(TAG_END << 124)
        with open(args.out, "w") as handle:
            for word in words:
                handle.write("%032x\n" % word)
        print("lane vectors: %d %s lines, %d triangles, %d fragments, longest span %d -> %s"
              % (args.lines, args.pattern, triangles, fragments, longest, args.out))
        return

    rng = random.Random(args.seed)
    words = []
    triangles = 0
    fragments = 0
    kinds = {}
    corners = {}
    for line in range(args.lines):
        ys = line_ys_value(rng)
        width = rng.choice([1920, 2048, 720, 64, 33, 8, rng.randrange(1, 2049), rng.randrange(2049, 4096), 1, 0])
        style = "full" if line % 5 == 4 else "walker"
        count = rng.randrange(1, args.triangles + 1)
        words.append((TAG_LINE << 124) | ((width & 0xFFF) << 32) | (ys & 0x1FFFFF))
        for _ in range(count):
            tri, kind = random_triangle(rng, ys, max(width, 1), style)
            kinds[kind] = kinds.get(kind, 0) + 1
            span = model.span_setup(tri[0], tri[1], tri[2], ys, width)
            frags = model.span_fragments(span)
            coverage(tri, ys, width, span, corners)
            words.extend(triangle_words(tri, span, frags))
            triangles += 1
            fragments += len(frags)
    # lines aimed at the corners random triangles rarely reach
    for corner in ("G saturated", "F clamped", "q above 2^23 - 1", "u above 2^26 - 1", "v above 2^25 - 1",
                   "u or v below 0", "q at 2^15 - 1", "zero area"):
        ys = rng.randrange(-(1 << 18), 1 << 18)
        width = 2048
        found = []
        for _ in range(args.hunt):
            tri = directed_triangle(rng, corner, ys)
            if tri is None:
                continue
            span = model.span_setup(tri[0], tri[1], tri[2], ys, width)
            hit = {}
            coverage(tri, ys, width, span, hit, every_fragment=False)
            if corner in hit:
                found.append((tri, span))
                if len(found) == 4:
                    break
        print("lane vectors: %d triangles aimed at %s" % (len(found), corner))
        words.append((TAG_LINE << 124) | ((width & 0xFFF) << 32) | (ys & 0x1FFFFF))
        for tri, span in found:
            frags = model.span_fragments(span)
            coverage(tri, ys, width, span, corners)
            words.extend(triangle_words(tri, span, frags))
            triangles += 1
            fragments += len(frags)
        if not found:
            words.pop()
    words.append(TAG_END << 124)

    with open(args.out, "w") as handle:
        for word in words:
            handle.write("%032x\n" % word)
    print("lane vectors: %d lines, %d triangles, %d fragments -> %s" % (args.lines, triangles, fragments, args.out))
    print("lane vectors: shapes " + ", ".join("%s %d" % (k, kinds[k]) for k in sorted(kinds)))
    print("lane vectors: corners " + ", ".join("%s %d" % (k, corners[k]) for k in sorted(corners)))


if __name__ == "__main__":
    main()
