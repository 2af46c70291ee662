Release 2.3
===========

Release 2.3 mends two line-time faults of release 2.2 that a mesh of legal
input shows at the ports. Both need RTL changes, so the release is a new
layout of the changed RTL behind release 2.2's ports, pins, pin order and
outline. Each fault has a bench case that fails on release 2.2's RTL and
passes on release 2.3's. The twelve locked cases and the five cases of
release 2.2 are unchanged and pass.

Faults and fixes
----------------

Lanes idle behind a long span
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 held the next triangle in the walker while any live span was 32
or more sequence numbers behind it, so that the lanes' modulo-64 age compare
stayed right. A span of 1,739 pixels at triangle 1 stays live for about
1,750 cycles, and from triangle 33 on no lane got a triangle until it ended,
though two lanes were free and the short spans lay far from it. The line of
``long_span`` took 3,161 cycles, and each later line started later (3,952 by
line 7). Release 2.1, which ran the short spans beside the long one, took
2,810 to 2,839.

The walker now numbers the triangles of a line from 0 with ten bits. The
largest mesh has 930 triangles, so the number never wraps within a line, and
the lanes take the smaller number as the older span. The hold is gone. The
walker asserts in every simulation that each live span's number is below the
next triangle's and that the number never wraps. The lanes' order state grows
from 88 to 100 bits.

Runs spread along the line on one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line of ``spread_runs`` has 224 runs of 33 and 9 pixels along the whole
line, each starting on bank 0 and each nearer than the one before. Bank 0
takes 1,344 of the 4,704 fragments, all winning, and after a line that wrote
every group it made 1,344 fill reads, 1,344 writes and 480 drain reads, 3,168
accesses a line. The written groups of release 2.2 save drain reads only where
the previous line left groups unwritten, so every line after the first
overran, by 148 cycles more each line.

Each bank now keeps a flag for every word of the half being filled, set by
each fill write and cleared at a line start and by the sweep. A fragment to
a word that the line has not written yet skips the fill read and meets the
empty record at the compare. Bank 0 of ``spread_runs`` then makes 877 fill
reads instead of 1,344, because its fragments reach 467 of its pixels. A
skipped fragment can follow any write, so the last write's index and key now
have a register of their own for the compare, where release 2.2 read them
from the write buffer. The bank's Murphi model follows the new bank and passes
(13.5 million states), and fails on each of three new faults (the skip blind
to a write in its cycle, a buffered write that sets no flag, a skip that
bypasses forwarding).

Line times
----------

Each line's time from its strobe, before (release 2.2's RTL, commit
``c782d60``) and after (release 2.3's RTL, commit ``eefa8b5``), from
``tests/probe/line_times.sh``, at three lanes and, in a scratch copy of the
bench that sets ``LANES`` to 5, at five:

=================  =====  ==========================================  =========================================
Case               Lanes  Release 2.2                                 Release 2.3
=================  =====  ==========================================  =========================================
``long_span``      3      3,161, 3,274, 3,387, 3,500, 3,613, 3,726,   2,109, 2,115, 2,154, 2,109, 2,115, 2,154,
                          3,839, 3,952; overrun                       2,109, 2,115
``long_span``      5      2,623 each                                  1,814, 1,872, 1,887, then 1,891 each
``spread_runs``    3      2,727, 3,117, 3,265, 3,413, 3,561; overrun  2,483, 2,736, 2,770, 2,772, 2,769
``spread_runs``    5      2,723, 3,111, 3,257, 3,403, 3,549; overrun  2,434, 2,699, 2,741, 2,752, 2,763
``sequence_hang``  3      1,150, 1,112                                942, 935
``sequence_tie``   3      1,104, 729, 1,080                           777, 729, 741
``bank_runs``      3      2,646, then 2,726 each                      2,628, 2,703, 2,705, 2,713, 2,709, 2,705
``search_lag``     3      2,506, 2,815, 2,872, 2,874, 2,851, 2,838,   2,289, 2,392, 2,395, 2,392, 2,371, 2,358,
                          2,827, 2,818                                2,353, 2,346
=================  =====  ==========================================  =========================================

``spread_runs`` strobes five lines, not eight: the case generator refuses a
case whose address stream would depend on timing, and with the model's
slowest allowed fill (5,160 cycles a line) an eighth line's strobe would be
dropped. ``make bench-more`` plays the seven cases beyond sign-off's twelve;
on release 2.2's RTL ``long_span`` and ``spread_runs`` fail and the other
five pass.

The locked cases' line figures on release 2.3: ``workload`` 1,807 cycles
(2,344 on release 2.2), ``synthetic`` 2,477 (2,805), ``slow_walk`` 2,563
(2,850), the overrun line 4,992 (unchanged). The skipped reads shorten the
lines that the banks bound.

First whole run: congestion beside the lower tile
-------------------------------------------------

The first whole run, on commit ``b0f67ef``, failed the congestion check at
global routing::

    congestion: Metal2: 2256 tiles in the box, mean use 25.4%, 2 over 90%
    congestion:      93.2%  138 of 148 tracks at 806.40 748.80 to 835.20 777.60 um
    congestion:      90.6%  58 of 64 tracks at 792.00 748.80 to 806.40 777.60 um
    FAIL Metal2: 2 tiles over 90%, worst 93.2%

Both tiles lie in the cell-free strip east of the lower tile. The nets that
cross them join cells south of the lower tile, most of them buffers that
repair put on long wires, to the tile channel north of it. Those wires turn
the tile's corner through the strip, where release 2.2 filled 11 to 13 of
each gcell's 15 Metal2 tracks and release 2.3, with 2,080 more registers on
the same outline, 14 to 15. The run was stopped there. Widening the strip
judged at global routing:

===========  ==========  ==========  ==========  ========
Strip        Metal2      Metal3      Metal4      Overflow
===========  ==========  ==========  ==========  ========
40 um        93.2%       74.0%       82.0%       0
60 um        79.7%       71.4%       79.4%       0
80 um        71.9%       72.9%       81.0%       1 gcell
===========  ==========  ==========  ==========  ========

Commit ``99da011`` sets the strip to 60 um. The first run's sign-off
checks that finished before the stop all passed, ``frozen`` against release
2.2 among them.

Second whole run: the fill short of the density
------------------------------------------------

``make signoff RECORD=1 THREADS=8 ROUTE_THREADS=8`` on commit ``99da011``,
which also rebuilt release 2.2 from its commit as ``frozen``'s start, gave::

    PASS  frozen       4 of 4 items passed, 966 s
    PASS  mutants      2 of 2 items passed, 2235 s
    PASS  lvs          11 of 11 items passed, 3168 s
    PASS  drc          3 of 3 items passed, 9634 s
    SIGNOFF PASS wae: 31 passed; not applicable: levels, faults, record

``frozen`` found the ports, pin shapes, pin order and outline of release
2.2, and counted 41,770 cells added, 29,620 removed, 52,198 resized and
75,050 moved, which those items allow. The mutant check caught 28 of 30 and
15 of 20 (17 of 20 on release 2.2). The bank unit test catches the four
bank survivors (verification plan, Surviving mutants). DRC took 161 minutes
on a machine shared with the project's checks.

The project's checks ran in the same call, those on the build beside the
sign-off command (``own checks: 4 failed``). Every check and twin passed but
the metal density check, the power split and their twins. The density::

    FAIL M2.j: Metal2 34.63% over the outline, limit min 35%, 22,382 um2 short
    FAIL M3.j: Metal3 34.94% over the outline, limit min 35%, 3,897 um2 short
    metal-density-bad: expected exit 1 and failures on M3.j M3Fil.h M5Fil.k, got exit 1 and M2.j M3.j M3Fil.h M5Fil.k

The twin fails only because its doctored copy keeps the real layout's
Metal2 miss. The fill's first two passes lay shapes that stand across
Metal3's wires, and few fit the short gaps between Metal2's wire ends, while
release 2.3's 2,080 more registers leave less room for them. Commit
``8356326`` adds a third pass of shapes along each layer's routing
direction, down to the kit's 1.0 um square. On the same routed layout (the
build of ``99da011`` with only the fill and its later stages redone) it adds
43,077 um2 of Metal2 and 25,764 um2 of Metal3 fill, and ``make
metal-density`` passes every rule: Metal2 35.34%, Metal3 35.36%, lowest
window 28.58% (Metal3). ``metal-density`` and its twin stood in
``signoff/pending`` until the release run.

The power split failed before it split anything::

    power_split: FAIL 249218 instances of the power table are not in the layout (first ['FILLER_0_1196', 'FILLER_0_1198', 'FILLER_0_1202']), 245514 of the layout not in the table (first ['ANTENNA_1', 'FILLER_0_1200', 'FILLER_0_1208'])

It writes the layout's connectivity only where its work folder has none,
and release 2.2's run had left one there, dated 04:20 that morning. The
recipe now removes the folder first. On the same sign-off folder the split
then passed, workload 25.508 mW as sign-off reports, with the spares at
0.211 mW and the SRAMs at 5.498 mW, and its twin failed as it should. It
stood in ``signoff/pending`` beside the density until the release run.

The other checks: floorplan (50.94%), congestion (Metal2 to Metal4 79.7,
71.4 and 79.4%), scan shift (13,897 flops on the chains, 136 spare flops
apart), four-state run, current density, the stricter antenna deck (0
markers), views (models within 7.0 ps), SDC read-back (0.00 ps), timing
with the fill grounded (setup 0.997 ns at slow, hold 0.067 ns at fast) and
the idle power check's twin. ``make power-record`` on the same sign-off
folder gives 8.38 mW idle with both clocks running (6.80 mW on release
2.1; release 2.2 was not measured).

During the run a ``make spare-reach`` with another thread count reran the
route and ECO stages of the same build. Their outputs were the same byte
for byte, since the fill stage's input hash did not change and the fill,
GDS and extraction kept their files from before the sign-off command
started.

Third whole run: stopped for memory
-----------------------------------

The same command on commit ``5bde25b``, which holds both mends, redid the
fill and every later stage on the same routed layout. Once the filled GDS
was written, the kit's density deck was started beside it (``signoff run
signoff/wae_density.toml --only drc -j 3``), which also started a second set
of the extra rules' decks. With both sign-off commands, the stricter antenna
deck and the project's checks running, the machine ran out of memory 37
minutes into sign-off, and the kernel stopped the sign-off command, which
held 13.8 GiB. Its checks up to ``mutants`` had passed. The project's checks
on the build passed, the metal density and its twin among them (Metal2
35.34%, Metal3 35.36%), and those that read sign-off's report failed for
want of it. The run was made again with nothing beside it.

Whole run
---------

``make signoff RECORD=1 THREADS=8 ROUTE_THREADS=8`` on commit ``5bde25b``,
the release commit, ran on the build that the third run had left, so the
flow's stages were up to date and the run went straight to its checks. It
took 3 hours and gave::

    PASS  frozen       4 of 4 items passed, 972 s
    PASS  mutants      2 of 2 items passed, 2200 s
    PASS  ir           2 of 2 items passed, 2472 s
    PASS  lvs          11 of 11 items passed, 2908 s
    PASS  drc          3 of 3 items passed, 9416 s
    SIGNOFF PASS wae: 31 passed; not applicable: levels, faults, record

``frozen`` again found release 2.2's ports, pin shapes, pin order and
outline. DRC ran the main and extra rules, 862 in all, on the filled GDS
with the third fill pass, and found no marker. LVS was clean. The mutant
check caught 28 of 30 and 15 of 20, as in the second run. Every figure
that the run wrote to ``runs/signoff.csv`` equals the second run's, since
sign-off's extraction does not see the fill.

The project's checks in the same call: ``own checks: 0 failed``. The four
checks that ``signoff/pending`` listed passed, and the file is now empty:

* ``metal-density``: Metal2 35.34%, Metal3 35.36%, every rule met, lowest
  window 28.58% (Metal3); its twin failed on its three doctored rules
  alone.
* ``power-split``: workload 25.508 mW, equal to sign-off's, spares 0.211
  mW; its twin failed on the renamed spare flop.

The rest passed as in the second run: floorplan (50.94%), congestion (79.7,
71.4 and 79.4%), scan shift (13,897 flops), four-state, current density,
the stricter antenna deck (0 markers), views (models within 7.0 ps of flat
timing), SDC read-back (0.00 ps) and the idle power check's twin. With the
fill grounded, setup at slow is 0.984 ns and hold at fast 0.067 ns; the
fill adds 158.04 pF to the 1,067.00 pF of the nets at typical, against
154.64 pF with two passes. The idle power was not measured again: the
power record of the second run (8.38 mW) reads the same routed netlist and
sign-off's extraction, which the fill does not change.

Density deck
------------

The kit's density deck ran on the filled GDS of commit ``5bde25b`` in the
third run above. Its density table took 2,859 s on the shared machine, and
the sign-off command that ran it was then stopped, since its main and extra
decks repeat the whole run's. It failed the same two rules as in releases
1.1, 1.3, 2.0 and 2.1, both of which are the chip's:

===========  =========  ===========  ===========================================
Rule         Limit      Block        Why
===========  =========  ===========  ===========================================
AFil.g       Activ 35%  33.16%       the block places no Activ fill, which the
                                     chip's fill over the whole die supplies
                                     (release 2.1: 32.44%)
TM2.c        25%        0.00%        TopMetal2 is the chip's, which carries its
                                     supply grid over the block
===========  =========  ===========  ===========================================

Every other density rule passed: GatPoly 23.85%, Metal1 to Metal5 43.85%,
35.34%, 35.36%, 40.35% and 46.10%, TopMetal1 32.58%. The metal figures
equal those of ``make metal-density``.

Release 2.3 against release 2.2, each from its whole sign-off:

========================================  ======================  ======================
Figure                                    Release 2.2             Release 2.3
========================================  ======================  ======================
registers                                 11,817                  13,897
cells, logic (sign-off's ceiling 99,000)  82,822                  91,804
cells, synthesized in all                 86,444                  96,189
cells after routing                       110,762                 122,903
cell area after routing (um2)             1,723,214               1,950,863
utilization at the floorplan              47.59%                  50.94%
spare cells, area                         7,902, 86,062 um2       7,808, 85,255 um2
setup, func, slow / typical / fast        1.586 / 2.874 / 3.472   1.580 / 2.947 / 3.539
hold, func, slow / typical / fast         0.222 / 0.163 / 0.083   0.237 / 0.140 / 0.076
setup, shift, slow                        11.682                  12.790
congestion, Metal2 / 3 / 4                68.8 / 75.0 / 81.2%     79.7 / 71.4 / 79.4%
IR drop, worst                            0.048%                  0.064%
power, workload at typical (mW)           26.23                   25.51
DRC markers, LVS                          0, clean                0, clean
line time, ``workload``                   2,344                   1,807
line time, ``synthetic``, ``slow_walk``   2,805, 2,850            2,477, 2,563
========================================  ======================  ======================

The changes add 2,080 registers: 1,920 word flags, 112 for the banks'
last-write registers, 40 for the wider triangle numbers in the walker and
the lanes, and 8 for the banks' skip bits.
