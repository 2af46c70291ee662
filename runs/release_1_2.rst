Release 1.2
===========

Release 1.2 changes the span lane so that each lane takes a triangle every
16 cycles with work waiting, adds ``LINE_LAST`` to the ring, and keeps the
chip's view of the block. The RTL is frozen at commit ``c462340``. The
layout is built from commit ``cb3053c``, on the outline, floorplan, pins,
power grid and clock structure of release 1.1.

Whole run
---------

The whole run ran from a clean clone of commit ``cb3053c`` on a new build
folder, with ``make signoff RECORD=1 THREADS=8 ROUTE_THREADS=8``. It built
the layout from synthesis, rebuilt the release 1.1 layout (``make
release-1.1``) as the start of the ``frozen`` check, and ended in
``SIGNOFF PASS`` with the lock compared. DRC ran the main and the extra rules
on the filled GDS and ended last, at 4,931 s.

::

    PASS  size         2 of 2 items passed, 22 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  slack        39 of 39 items passed, 349 s
    PASS  frozen       4 of 4 items passed, 622 s
    PASS  mutants      2 of 2 items passed, 1134 s
    PASS  lvs          11 of 11 items passed, 1680 s
    PASS  drc          3 of 3 items passed, 4931 s
    SIGNOFF PASS wae: 31 passed; not applicable: levels, faults, record

Every own check and every twin passed, and ``signoff/pending`` was empty:

::

    PASS check-floorplan (utilization 46.92%, fill 1129823 shapes)
    PASS Metal2: worst tile 89.2%, none over 90%
    PASS antenna_strict: 0 markers in 31 antenna rules
    views-check: func at slow: 314 port slacks compared, largest difference +5.0 ps (vtx_data[58] hold)
    sdc-check: func/slow: 51059 endpoint slacks compared, largest difference 0.00 ps
    PASS setup/func/slow: worst slack 0.663 ns with the fill grounded
    PASS hold/func/fast: worst slack 0.050 ns with the fill grounded
    metal density: 0 rules missed, done in 771 s
    own checks: 0 failed

The whole run took 181 minutes. An earlier whole run at commit ``9043459``
was stopped in its own checks, because ``check-congestion`` failed on one
Metal2 tile at 95.9% (see Placement below).

Release run
-----------

``signoff run signoff/wae.toml --release -j 6 --out build/signoff/release``
ran on the same build folder and commit while the own checks went on, and
compared the recorded figures. It took 30 minutes and left out the kit's
extra DRC rules, as a release of this size does:

::

    PASS  frozen       4 of 4 items passed, 589 s
    PASS  drc          3 of 3 items passed, 1764 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wae: 32 passed; not applicable: levels, faults

Placement
---------

With the span registers, timing-driven placement put 193 cells of the tiles
and the walker south of the lower tile. Their nets end at the tiles' pins in
the channel, so their wires turn the lower tile's corner through the
cell-free strip east of it, and one 4 x 4 gcell tile there used 142 of 148
Metal2 tracks at global routing (95.9%, against 81.2% at worst in release
1.1). Fencing those cells north of the tile packed every other cell south
of it and missed setup by 21 ns. Moving them after global placement piled
them up in the channel, with overflow on three layers. Placing for
routability as well (``flow/place.tcl``) left the tile at 89.2% with no
overflow, and raised setup at the last global route from 0.602 to
1.174 ns. The cells still lie south of the tile, so the margin is small.

Before and after
----------------

Release 1.1 is ``runs/release_1_1.rst`` (commit ``c270070``). Slack is
sign-off's, in ns. Bench figures come from the whole run's bench and from
``tests/probe/run.sh`` (``runs/span_cycles.rst``).

=========================================  =====================  =====================
Figure                                     Release 1.1            Release 1.2
=========================================  =====================  =====================
take to take, lanes 0 / 1 / 2 (cycles)     18.00 / 18.01 / 18.02  16.00 / 16.01 / 16.02
overrun line, 930 crossing triangles       5,610                  4,992 (count 4,986)
held line behind it (``LINE_LAST``)        not readable           3,875
line after that (``LINE_LAST``)            not readable           2,760
worst page turn, ``workload``              2,351                  2,344
``synthetic`` figure line                  2,891                  2,891
``slow_walk`` figure line                  2,896                  2,892
setup, func, slow / typical / fast         1.359 / 2.829 / 3.458  1.289 / 2.633 / 3.342
hold, func, slow / typical / fast          0.212 / 0.117 / 0.055  0.213 / 0.111 / 0.049
setup, shift, slow                         13.140                 11.518
setup at slow, fill grounded               0.982                  0.663
hold at fast, fill grounded                0.056                  0.050
cells, logic (sign-off's ceiling 99,000)   91,657                 94,770
cells, synthesized in all                  96,475                 99,353
registers                                  11,310                 11,904
cells after routing                        109,716                113,525
starting utilization, fixed outline        46.03%                 46.92%
worst crossbar-box tile, Metal2 / 3 / 4    81.2 / 75.4 / 85.8%    89.2 / 71.4 / 86.1%
static drop, VDD / VSS                     0.072 / 0.080%         0.063 / 0.079%
power, workload at typical                 68.9 mW                71.4 mW
mutants caught, all / control              26 of 30 / 16 of 20    27 of 30 / 20 of 20
frozen: ports, pins, pin order, outline    not applied            0 changes each
DRC markers, whole run                     0 of 862 rules         0 of 862 rules
LVS                                        clean                  clean
lowest 800 um window, Metal1 to Metal5     28.52% (Metal3)        28.86% (Metal3)
models against flat timing, largest        5.6 ps                 5.0 ps
plain SDC against sign-off                 0.0 ps                 0.0 ps
=========================================  =====================  =====================

The cell count of release 1.1 in the table is sign-off's size check run on
the rebuilt release 1.1 netlist. The sign-off's ceiling counts cells with
buffers and ties aside (``logic_cells``); counted with them, release 1.2
has 99,353, which is over 99,000, and that count has no limit in sign-off.
The routed netlist was proved equal to the RTL (``make equiv-routed``).
``frozen`` also reports 27,263 cells added, 23,454 removed, 64,016 resized
and 86,199 moved, which its kept items allow.

What the runs left out
----------------------

* The kit's density deck was not run on this layout. Every metal density
  rule of ``make metal-density`` passed.
* Sign-off does not see the fill's capacitance. ``make fill-timing`` stands
  in for it.
* The SRAMs are black boxes in DRC and LVS, as before.
* The overrun line takes 6 cycles more than the specification's count,
  because the walker loads a quad only after both triangles of the last one
  have gone. The bench allows a margin of 16 cycles.
* The crossbar's round-robin mutant still survives (verification plan), and
  267 of 37,476 RTL compare points rest on random cycles.
