Release 2.2
===========

Release 2.2 mends four faults of release 2.1's function that a mesh of legal
input shows at the ports: two of them hang the block or send a wrong address,
and two let lines of legal input miss the 3,052-cycle line time. Each needs
an RTL change, so the release is a new layout of the changed RTL behind
release 2.1's ports, pins, pin order and outline. Each fault has a bench
case that fails on release 2.1's RTL and passes on release 2.2's. The
twelve locked cases are unchanged and pass.

Faults and fixes
----------------

Order of spans far apart
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane took another span as older when its sequence number was 1 to 31
behind modulo 64. The walker numbers empty triangles too and handed them out
with no bound on the distance to the oldest live span, so two live spans
could be 32 or more apart and were then ordered the wrong way round. On a
512-pixel line whose three spans at crossing triangles 1, 22 and 45 cover the
whole line among 43 empty ones, each span waited for another and no address
came. A back face 33 triangles after a front face at equal 1/w replaced it
from pixel 177 (``0x18a3a8080`` instead of ``0x100458080``).

The walker now holds the next triangle while any live span, in any lane and
slot, is 32 or more numbers behind it, so every two live spans are at most 31
apart. An assertion in each lane checks the distance in every simulation.
The hold costs time only on lines like these, where a long span stays live
while 31 triangles pass: the tie case's first line takes 1,104 cycles
instead of 779.

Search behind a heavy line
~~~~~~~~~~~~~~~~~~~~~~~~~~

The look-ahead search read the tile only while the walker was idle. A line of
about 4,700 fragments ends its walk near the end of its fill, so the next line
started before its search had finished and was walked in full through twelve
row pairs that reach it only in their last quad. From then on every line
started late and unsearched, and the lag grew by about 400 cycles a line.

The search now reads the tile in every cycle that the walk leaves free, and
the walk keeps its own copy of the crossing columns, taken at its start, so
the search for the next line runs during the walk of this one. The walk's
reads go first, so no line is slower.

Runs that start on one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line of 145 runs of 33 pixels that each start on bank 0 gives that bank
1,305 of 4,785 fragments. With every fragment winning and the previous line's
480 drain reads, bank 0 needed 3,090 port accesses a line, more than the line
has, and each line started later than the one before.

Each bank now keeps a written flag for every group of 16 words in each half.
A drain read of a group that its line never wrote returns the empty record
without using the port, so the drain costs 16 accesses for each group the
line wrote. The specification's line-time count (section Line time) counts
drain reads that way and gives the condition for a line to meet 3,052
cycles.

Row pairs at whole pixels
~~~~~~~~~~~~~~~~~~~~~~~~~

The row ranges kept whole pixels of SY and the walker compared YS with them at
whole pixels, so a line walked in full read every row pair whose range ends
in the pixel row of YS, up to 960 cycles on a line that crosses nothing. The
row ranges now keep all 20 bits of SY and the pair test is exact.

Line times
----------

Each line's time from its strobe, before (release 2.1's RTL, commit
``1b00996``) and after (release 2.2's RTL), from
``tests/probe/line_times.sh`` on the bench cases, which prints each line's
time and every pause of more than 20 cycles in the address stream:

================  ======================================  =============================  ===========================
Case              Lines                                   Release 2.1                    Release 2.2
================  ======================================  =============================  ===========================
``sequence_hang`` two lines of 512 pixels                 no address, strobes dropped    1,150 and 1,112
``sequence_tie``  three lines of 512 pixels               779, 730, 743; 670 words       1,104, 729, 1,080; every
                                                          wrong                          word right
``search_lag``    eight lines strobed 3,052 apart         2,506, 2,815, 3,399, 3,800,    2,506, 2,815, 2,872, 2,874,
                                                          4,195, 4,582, 4,961, 5,335     2,851, 2,838, 2,827, 2,818
``bank_runs``     six lines strobed 3,052 apart           2,646, 3,016, 3,108, 3,176,    2,646, then 2,726 each
                                                          3,244, 3,312
``pair_range``    line walked in full 30 cycles after     982                            4
                  an empty line
``pair_range``    same sample y behind the overrun line   5,967; first address 682      5,300; no pause over 20
                                                          cycles after the last of the   cycles
                                                          overrun line
================  ======================================  =============================  ===========================

``STATUS.overrun`` was set in ``search_lag`` and ``bank_runs`` on release
2.1 and reads 0 on release 2.2. ``make bench-more`` plays the five cases;
on a tree with release 2.1's RTL every one of them fails.

The locked cases' line figures on release 2.2: ``workload`` 2,344 cycles
(unchanged), ``synthetic`` 2,805 (2,891 on release 2.1), ``slow_walk``
2,850 (2,892), the overrun line 4,992 (unchanged).

Whole run
---------

``make signoff RECORD=1 THREADS=8 ROUTE_THREADS=8`` on commit ``44133c3``
(RTL of commit ``e9fd38e``), which also rebuilt release 2.1 from its commit
as ``frozen``'s start, ended in::

    PASS  frozen       4 of 4 items passed, 896 s
    PASS  slack        39 of 39 items passed, 668 s
    PASS  lvs          11 of 11 items passed, 2527 s
    PASS  drc          3 of 3 items passed, 8479 s
    SIGNOFF PASS wae: 31 passed; not applicable: levels, faults, record

with ``signoff/pending`` empty. DRC took 141 minutes against release 2.1's
62, on a machine shared with other runs. ``frozen`` found the ports, pin
shapes, pin order and outline of release 2.1, and counted 30,128 cells added,
22,752 removed, 52,967 resized and 74,529 moved, which those items allow.
The mutant check caught 28 of 30 and 17 of 20; the survivors are listed in
the verification plan (Surviving mutants).

The project's own checks then ran in the same call. The four-state check
failed::

    ERROR: rtl/wae_walk.v:236: walk: span register of lane 0 is x numbers behind
    FAIL simulation: exit 1 and '5 passed, 0 failed' against 5 outputs passed

The walker's new assertions on the sequence distance read the lanes' state
before the first reset, when it is unknown, and failed on an unknown result.
Commit ``81608c6`` writes them as the other assertions of the RTL are written,
failing only on a known miss. It changes no logic: synthesis of the new RTL
gave the same netlist byte for byte, and the flow then redid no stage. On
that tree, ``make check-fourstate`` passed (5 passed, 0 failed), and
``signoff run signoff/wae.toml --only
lock,design,size,bench,coverage,mutants,rtl,equiv,gatesim`` passed each
check it ran. With the distance hold removed, the rewritten assertion still
fires in ``sequence_tie`` ("stepping span of lane 1 is 33 numbers
behind"). The whole run was not repeated on the new RTL.

Every other own check and every twin passed in the same run (``own checks:
1 failed``): floorplan (47.59%), congestion (Metal2 to Metal4 68.8, 75.0 and
81.2%), scan shift (11,817 flops on the chains, 134 spare flops apart),
current density, the stricter antenna deck, views (models within 5.4 ps),
SDC read-back (0.00 ps), timing with the fill grounded (setup 1.030 ns at
slow, hold 0.067 ns at fast), metal density (lowest window 28.74%, Metal3),
the power split and the idle power check's twin.

Release 2.2 against release 2.1, each from its whole sign-off:

========================================  ======================  ======================
Figure                                    Release 2.1             Release 2.2
========================================  ======================  ======================
registers                                 10,812                  11,817
cells, logic (sign-off's ceiling 99,000)  79,056                  82,822
cells, synthesized in all                 82,126                  86,444
cells after routing                       103,382                 110,762
cell area after routing (um2)             1,600,382               1,723,214
utilization at the floorplan              45.94%                  47.59%
spare cells, area                         7,870, 86,108 um2       7,902, 86,062 um2
setup, func, slow / typical / fast        1.588 / 3.187 / 3.678   1.586 / 2.874 / 3.472
hold, func, slow / typical / fast         0.212 / 0.143 / 0.079   0.222 / 0.163 / 0.083
setup, shift, slow                        11.432                  11.682
congestion, Metal2 / 3 / 4                62.5 / 75.5 / 85.4%     68.8 / 75.0 / 81.2%
IR drop, worst                            0.085%                  0.048%
power, workload at typical (mW)           25.78                   26.23
DRC markers, LVS                          0, clean                0, clean
line time, ``workload``                   2,344                   2,344
line time, ``synthetic``, ``slow_walk``   2,891, 2,892            2,805, 2,850
========================================  ======================  ======================

The mends add 1,005 registers: 512 for the row ranges' full SY in both
tiles and 16 in the transform, 150 for the walk's copy of the crossing
columns, 63 for the walk's third queued word (a 64th bit is constant), and 66
in each bank for the written flags and their returns.
