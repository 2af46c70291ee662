#!/usr/bin/env python3
# Lane takes of a setup-bound line
#
# The walker's issue rule, cycle by cycle, with the tile words always ready: the crossing
# triangles of a quad go one a cycle to the lowest open lane, the next quad's first triangle
# can go two cycles after the quad's last, or four cycles after it at a row pair change, and a
# lane is open again 16 cycles after its take. Cycles count from the line strobe, the first
# take at 11. A row pair is given as the crossing triangles of each quad it walks.

import argparse
import sys

FIRST_TAKE = 11
SETUP = 16
QUAD_GAP = 2
PAIR_GAP = 4

# Capture of the last span to its last write, after its fragments
TAIL = 8

# Tile limits: row pairs of a line and quads of a row pair
MAX_PAIRS = 15
MAX_QUADS = 31


def count_take(lanes, triangles):
    """Last take of the count: lane i first takes at 11 + i and every lane 16 cycles apart."""
    return FIRST_TAKE + (lanes - 1) + SETUP * (-(-triangles // lanes) - 1)


def count(lanes, triangles, last_span):
    return count_take(lanes, triangles) + SETUP + last_span + TAIL


def pair_takes(lanes, ready, quads):
    """Takes of one row pair from the cycle its first triangle can go, with each lane open from
    its ready cycle. Returns the last take and the lanes' ready cycles after it."""
    gaps = []
    for triangles in quads:
        gaps += [1] * (triangles - 1) + [QUAD_GAP]
    ready = list(ready)
    cycle = 0
    free = 0
    last = 0
    for gap in gaps:
        while True:
            lane = next((lane for lane in range(lanes) if ready[lane] <= cycle), None)
            if cycle >= free and lane is not None:
                break
            cycle += 1
        ready[lane] = cycle + SETUP
        free = cycle + gap
        last = cycle
        cycle += 1
    return last, ready


def pair_shapes(max_quads, ends):
    """Row pairs of 1 to max_quads quads, every quad whole, or with ends the first and the last
    quad crossed by one triangle or two."""
    shapes = []
    for count in range(1, max_quads + 1):
        edges = (1, 2) if ends else (2,)
        if count == 1:
            shapes += [[edge] for edge in edges]
        else:
            shapes += [[first] + [2] * (count - 2) + [last] for first in edges for last in edges]
    return shapes


def line_take(lanes, pairs):
    """Last take of a line, with each row pair's quads as crossing triangles."""
    ready = [0] * lanes
    start = FIRST_TAKE
    last = start
    for quads in pairs:
        relative = [max(r - start, 0) for r in ready]
        last, relative = pair_takes(lanes, relative, quads)
        ready = [r + start for r in relative]
        last += start
        start = last + PAIR_GAP
    return last


def walker_allowance(lanes, ends=True, max_pairs=MAX_PAIRS, max_quads=MAX_QUADS, report=None):
    """Largest delay of the last take over the count's, over every line of 1 to max_pairs row
    pairs with 1 to max_quads quads each, shaped as pair_shapes gives. Lines that leave the lanes in the same phase, with the
    same triangle count modulo lanes, differ only in time, so each such state keeps its latest
    start less 16 cycles per full round of takes. Returns the largest delay for each number of
    row pairs."""
    shapes = pair_shapes(max_quads, ends)
    states = {(tuple([0] * lanes), 0): FIRST_TAKE}
    worst = []
    best = None
    for pairs in range(1, max_pairs + 1):
        following = {}
        for (relative, remainder), start in states.items():
            for quads in shapes:
                last, ready = pair_takes(lanes, relative, quads)
                rounds, left = divmod(remainder + sum(quads), lanes)
                delay = start + last - SETUP * rounds - count_take(lanes, left)
                best = delay if best is None else max(best, delay)
                shift = last + PAIR_GAP
                key = (tuple(max(r - shift, 0) for r in ready), left)
                value = start + shift - SETUP * rounds
                if following.get(key, value - 1) < value:
                    following[key] = value
        states = following
        worst.append(best)
        if report:
            report("  %d lanes, up to %2d row pairs: %2d cycles, %d lane states" % (lanes, pairs, best, len(states)))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lanes", type=int, nargs="+")
    parser.add_argument("--whole", action="store_true", help="every quad crossed by both triangles")
    args = parser.parse_args()
    for lanes in args.lanes:
        walker_allowance(lanes, ends=not args.whole, report=lambda text: print(text, flush=True))
    return 0


if __name__ == "__main__":
    sys.exit(main())
