Release 2.4
===========

Release 2.4 mends one line-time fault of release 2.3 that a mesh of legal
input shows at the ports. The mend is in the resolve banks' RTL, so the
release is a new layout of the changed RTL behind release 2.3's ports, pins,
pin order and outline. The bench case ``folded_runs`` fails on release
2.3's RTL and passes on release 2.4's. The twelve locked cases and the seven
cases of releases 2.2 and 2.3 are unchanged and pass.

Fault and fix
-------------

A 16 x 16 mesh whose 15 quads in each row pair cover the same 21 pixels,
128 r + 56 to 128 r + 76, each quad nearer than the one before, gives a line
of 450 crossing triangles and 4,725 fragments, all winning. Bank 0 takes
1,350 of them, 15 on each of its 90 pixels. Release 2.3 spared the fill read
of the first fragment to each pixel only, so after a line that wrote every
group bank 0 needed 1,260 fill reads, 1,350 writes and 480 drain reads, 3,090
accesses against the 3,020 that a line leaves. Each of those reads fetched a
record that the bank had written a few fragments before. The first line met
3,052 cycles, and each later line took about 107 cycles more than the one
before until strobes were held.

Each bank now keeps a write history of 16 slots, one for each value of the
word index mod 16, with the index and key of the last fill write to it. A
fragment whose word the line has written skips its fill read when its slot
still holds the word, or when the word is written in the cycle it issues.
The compare takes the known key below the forwarding from the result
register, the buffer and the last write, which are newer. A line start and
the sweep clear the slots, and the bank asserts that no fragment is past the
read issue when a line starts. The history adds 440 registers to each bank,
15,657 in all against 13,897.

The specification's count now takes a fill read for a fragment whose pixel
the line has written unless no other word of the same slot lies within 2 x
``LANES`` + 2 spans of it and of that pixel's last winner in walk order,
since the lanes interleave spans. It also takes, as a third bound beside the
bank's accesses and span setup, the lanes' delivery of at most one fragment
to a bank in four cycles per lane. Bank 0 of ``folded_runs`` counts 588 fill
reads and 2,450 cycles. The spread line's split in the specification's table
was wrong, 754 fill reads and 480 drain reads where the model gives 866 and
368, with the same total of 2,477.

The history does not serve a line that comes back to many pixels of one
bank after other words have taken their slots. Such a line can still need
more than 3,020 accesses (specification, Line time), and the interface's
Line time keeps that exception in narrower terms.

Line times
----------

Each line's time from its strobe, before (release 2.3's RTL, commit
``eefa8b5``) and after (release 2.4's RTL), from
``tests/probe/line_times.sv`` bound into the bench, at three lanes and, in a
copy of the RTL with ``LANES`` set to 5, at five:

=================  =====  ==========================================  =========================================
Case               Lanes  Release 2.3                                 Release 2.4
=================  =====  ==========================================  =========================================
``folded_runs``    3      2,692, 3,065, 3,167, 3,270, 3,377, 3,484,   2,433 each
                          3,595, 3,706; overrun
``folded_runs``    5      2,695, 3,075, 3,166, 3,258, 3,354, 3,450,   1,620, 1,661, then 1,664 each
                          3,550, 3,650; overrun
``bank_runs``      3      2,713 at worst                              1,943 at worst
``bank_runs``      5      2,701 at worst                              1,446 at worst
``spread_runs``    3      2,772 at worst                              2,432 at worst
``spread_runs``    5      2,763 at worst                              1,915 at worst
``search_lag``     3      2,395 at worst                              2,395 at worst
``long_span``      3      2,154 at worst                              2,154 at worst
=================  =====  ==========================================  =========================================

A line's time on release 2.3 grows by about 107 cycles a line at three lanes,
not the 124 that the fault's first description gave, and the first lines
differ by a few cycles from it too (2,692 and 3,065 against 2,689 and
3,077). The vertices are placed through the model's screen mapping, which
puts each column's edge within 16/256 pixel of the stated place. The cause of
the difference was not looked into further.

The locked cases' line figures on release 2.4: ``workload`` 1,807 cycles,
``synthetic`` 2,477 and the overrun line 4,992, each as on release 2.3, and
``slow_walk`` 2,480 against 2,563, because its folded spans now skip reads.
The worst page turn's eight lines take 1,770 to 1,807 cycles, each as on
release 2.3. ``make bench-more`` plays the eight cases beyond sign-off's
twelve; on release 2.3's RTL ``folded_runs`` fails and the other seven pass.

``folded_runs`` strobes eight lines 3,052 cycles apart. The case generator
runs it with a slow fill bound of 200 cycles plus the busiest bank's
fragments, winning fragments and 480 drain reads, the specification's upper
bound of a bank's busy time, since the generator's general slow bound (200 +
2 x worst bank + 480 + 4 x triangles) would hold and drop strobes and make
the stream depend on timing.

First layout: slew misses after the ECO
---------------------------------------

The first layout of the changed RTL reached global routing with no overflow
and 0.804 ns of setup slack at slow, and detailed routing with no violation.
The floorplan check's sanity bound on utilization after the RTL freeze
failed at 53.20% against 52%, and commit ``c910441`` raised it to
55% with the reason. The ECO stage then left 8 slew violations and 0.378 ns
of setup at slow, against 1.129 ns before it::

    layout: after the ECO at slow: setup worst 0.378 ns, TNS 0.000 ns, hold worst 0.237 ns
    layout: after the ECO: 8 slew, 0 capacitance and 0 fanout violations

The worst path ran through a net of 0.261 pF from an ``a21oi_1`` south of the
lower tile to three loads in the tile channel, with 3.34 ns of slew against
a limit of 2.51 ns. The routed layout had taken it over the tile on
TopMetal1, about 400 um. The ECO's incremental route took 961 nets off
(``DRT-9862``), and this one came back round the tile's east end, about 1.3
mm. Two more nets from the same place did the same. The ECO stage was run
five times on the same routed layout:

===========================================  =============  ===========  ==========
ECO                                          Setup at slow  Slew misses  Run
===========================================  =============  ===========  ==========
as release 2.3                               0.378 ns       8            first
repair with a 40% slew margin                0.379 ns       8            second
drivers over 60% of the limit upsized first  0.413 ns       10           third
global route stage's layer cuts in the ECO   0.378 ns       8            fourth
buffer beside each driver that misses,       1.332 ns       0            fifth
after rerouting
===========================================  =============  ===========  ==========

The repair times nets by its estimate, and the detour came only with the
reroute, so neither a margin nor an earlier upsizing reached it, and two of
the three drivers have no stronger size. The layer cuts made no difference
and were taken back. The ECO stage now buffers each net that misses slew
on the extraction after rerouting with a ``buf_4`` beside its driver, and
routes those nets again. In the fifth run that buffered three nets and
rerouted six.

Whole run
---------

``make signoff RECORD=1 THREADS=8 ROUTE_THREADS=8`` on commit ``2d205cd``,
on the layout of the fifth run copied into the build folder, so the flow's
stages were up to date and the run went straight to release 2.3's rebuild
(``make release-2.3``, whose stages were up to date too) and its checks. It
took 3 hours 10 minutes and gave::

    PASS  frozen       4 of 4 items passed, 1023 s
    PASS  mutants      2 of 2 items passed, 2668 s
    PASS  ir           2 of 2 items passed, 2711 s
    PASS  lvs          11 of 11 items passed, 3024 s
    PASS  drc          3 of 3 items passed, 10033 s
    SIGNOFF PASS wae: 31 passed; not applicable: levels, faults, record

``frozen`` found release 2.3's ports, pin shapes, pin order and outline. DRC
ran the main and extra rules, 862 in all, on the filled GDS and found no
marker. LVS was clean. The mutant check caught 28 of 30 and 14 of 20. The
new survivor holds the gate of history slot 8 in bank 3 shut, which the
bench sees only as fill reads within its line bounds. The bank unit test's
``history_fold`` kills it on every seed (``mutant_kills.sh``).

The project's checks in the same call gave ``own checks: 2 failed``. The
metal density missed the kit's 35% on two layers::

    FAIL M2.j: Metal2 34.62% over the outline, limit min 35%, 22,651 um2 short
    FAIL M3.j: Metal3 34.29% over the outline, limit min 35%, 42,843 um2 short

and its twin failed with it, since it keeps the real layout's misses. Every
other check and twin passed: floorplan (53.20%), congestion (86.5, 74.9 and
80.4%), scan shift (15,657 flops), four-state, current density, the stricter
antenna deck (0 markers), views (models within 5.7 ps of flat timing), SDC
read-back (0.00 ps), timing with the fill grounded (setup 0.684 ns at slow,
hold 0.074 ns at fast) and the power split (27.114 mW, equal to sign-off's).
The idle power and the kit's density deck were not run.

The fill's first pass put the platform's 2 x 5 um shapes 1.2 um apart.
Commit ``6674d98`` packs that pass on Metal2 and Metal3 at the kit's 0.42 um
fill spacing. On the same routed layout ``make metal-density`` then gives
36.14% on both layers, lowest window 28.98% (Metal3), highest 39.58%, and
``make fill-timing`` 0.682 ns of setup and 0.074 ns of hold with the fill
grounded. That fill has not been through a whole run, so DRC has not seen
it, and ``signoff/pending`` lists the metal density.

Against release 2.3
-------------------

==================================  ============  ============
Figure                              Release 2.3   Release 2.4
==================================  ============  ============
setup at slow, func                 1.580 ns      1.331 ns
hold at fast                        0.076 ns      0.081 ns
setup at slow, shift                12.790 ns     11.456 ns
registers                           13,897        15,657
cells without buffers and ties      91,804        95,414
cells after routing                 122,903       129,233
utilization at the floorplan        50.94%        53.20%
power, workload at typical          25.51 mW      27.11 mW
static drop                         0.064%        0.070%
clock skew, sign-off                0.224 ns      0.268 ns
congestion, Metal2 to Metal4        79.7, 71.4,   86.5, 74.9,
                                    79.4%         80.4%
metal density, Metal2 and Metal3    35.34, 35.36% 34.62, 34.29%
worst page-turn line                1,807         1,807
``synthetic``, ``slow_walk``        2,477, 2,563  2,477, 2,480
==================================  ============  ============

Release 2.4's setup slack gives back 0.249 ns of release 2.3's, more than
the 0.1 ns that the ECO stage aims to keep. The worst path runs from the
control unit's line position into the walker's search, past the lower tile.
