Worst page-turn workload
========================

The ``workload`` bench run shows the page turn with the longest line that the
case generator finds. Its ``FIGURE line_cycles`` is the line-time figure of
the hand-off and the goal ``bench_line_cycles``. The generator
(``model/gen_cases.py``) builds each curl of a fixed grid as a 32 x 16 mesh,
counts every picture line of it, and takes the eight field lines around the
worst line into the case.

Search
------

The page is 1,920 x 1,080 pixels. It wraps around a roll of the given radius
up to the curl angle and leaves the roll flat along its tangent, so a curl
past 90 degrees folds the turned part back over the page. The grid is
bounded as follows:

==================  ==================================================================
Parameter           Values
==================  ==================================================================
curl angle          95 to 175 degrees in steps of 10 (9 values)
axis direction      0 to 315 degrees in steps of 45 (8 values)
radius              100, 200 and 400 pixels
perspective         viewing distance 1,000, 1,500 and 3,000 pixels, centred on the
                    picture
held fixed          the axis through the picture centre, the page leaning back by
                    0.3 pixel of depth per line, the page's ``DU`` and ``DV``, a
                    1,920-pixel line, three lanes
==================  ==================================================================

Of the 648 curls, 102 bring a vertex nearer than w = 0.25 and are skipped.
The other 546 are screened on all 1,080 picture lines with span ends in
floating point. A line's bound is the count below with every fragment taken
as a winner. The six busiest lines, at least 8 lines apart, of each of the 32
curls with the highest bound are then counted bit-exactly with the reference
model, 192 lines in all. On those lines the screen's bank counts matched the
model's exactly. A wider scratch pass, which counted 15,421 lines in order of
their bound until no line left could beat the worst, found the same worst
count.

Line-time count
---------------

The model counts a line as the specification's line-time table does: 29
cycles to the first fragment, one access a cycle for each read and each
winning write of the busiest bank, 480 drain reads of the previous line and 3
cycles to the last write. Where spans are short, span setup (16 cycles a
triangle over three lanes) gives the count instead. The count was compared
with per-line times from a scratch copy of the bench that prints the
control's line timer at the end of each line, on 1,160 lines of the 32
screened curls with the highest bound:

=========================================  ===========  =====  ==============
Lines                                      Count        Lines  Measured
=========================================  ===========  =====  ==============
two layers, all winning (15 curls)         2,432        1,012  1,956 to 2,354
two layers, half winning (17 curls)        1,952        119    1,693 to 2,089
one layer (6 curls)                        1,472        29     995 to 1,201
earlier case (curl 180, axis 4, radius     1,903 to     8      1,687 to 1,907
200, distance 1,500)                       1,929
=========================================  ===========  =====  ==============

The count ranks the lines by layers and winners, but it is not exact. It
takes every drain read of the previous line into the line, while only the
part of the drain that runs past the strobe lands there, so it stands up to
477 cycles high. It leaves out the lanes' order stalls where spans overlap,
which put one half-winning line 137 cycles above it.

Result
------

The worst count, 2,432 cycles, is reached by 15 curls: the lower half of the
page turned up over the upper half (axis 180 degrees), curl 95 to 115
degrees, radius 100 or 200, at every viewing distance. Each line there
crosses 124 triangles and the turned part lies over the whole line, nearer
than the page and later in walk order, so all 3,840 fragments win. Since the
count cannot separate them, every full-count line of the 15 curls was run in
the simulator (scratch runs, one picture line apart). They measured 2,224 to
2,354 cycles, the most on line 791 of curl 115 degrees, radius 200, viewing
distance 1,000. The generator keeps that curl and line (``TURN_PICK``) and
fails if they stop being among the worst counted.

The ``workload`` case shows field lines 777 to 791 of that curl (w from 0.553
to 1.162), strobed every 3,052 cycles:

=====  ==========  =========  =========  =============  =====  ========
Line   Triangles   Fragments  Busiest    Busiest bank   Count  Measured
                              bank       wins
=====  ==========  =========  =========  =============  =====  ========
777    124         3,840      960        960            2,432  2,038
779    124         3,840      960        960            2,432  2,244
781    124         3,840      960        960            2,432  2,287
783    124         3,840      960        960            2,432  2,304
785    124         3,840      960        960            2,432  2,300
787    124         3,840      960        960            2,432  2,319
789    124         3,840      960        960            2,432  2,334
791    124         3,840      960        960            2,432  2,351
=====  ==========  =========  =========  =============  =====  ========

The first line has no drain of a previous line beside it. The sign-off's bench
run reads the same figure:

::

    PASS  bench        16 of 16 items passed, 30 s
    figures: bench_line_cycles=2351

The worst page-turn line takes 2,351 of 3,052 cycles, 701 cycles (23%) short
of the line time. The run now leads with the busiest eight lines of the
earlier case (curl 180 degrees), held to 3,052 cycles, because one mutant of
bank 1's result compare survived the worst curl alone. The commit after them
clears ``LINE_MAX``, and the figure stayed at 2,351 in the simulator and in
the whole sign-off of commit ``c32ea5b``. The workload run takes 1.4 s in the sign-off's simulator.
The sign-off's power check, run on the existing layout with this run's
activity, gave 68.609 mW, against 67.143 mW with the earlier case. The search
adds about 16 s to the generation of the case.

Not covered
-----------

The search covers the grid above only. Curls with the axis off the centre,
other tilts, pages smaller than the picture and curls that reach a third layer
on one line are not searched, and no page-turn line of the grid reaches the
4,800 fragments of the specification (the ``synthetic`` run covers that).
The measured worst is the worst of the tied lines, not of every line of the
grid, since the simulator ran only those.
