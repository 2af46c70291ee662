Release 2.0
===========

Release 2.0 takes area out of the logic and fixes a smaller outline at its
own RTL freeze. The function, the ports and the order of the pins along
each edge are release 1.3's, and the bench and its twelve cases are
unchanged. The RTL is frozen at commit ``c389838``, and the layout is built
from commit ``874d845`` on the outline that the frozen netlist gives at 46%
starting utilization, 2900.16 x 2071.44 um. The recovery itself is recorded
in *Area recovery of release 2.0*.

Whole run
---------

The whole run ran from a clean clone of commit ``874d845`` on a new build
folder, with ``make signoff RECORD=1 THREADS=8 ROUTE_THREADS=8``. It built
the layout from synthesis, rebuilt the release 1.3 layout (``make
release-1.3``) as the start of the ``frozen`` check, and ended in ``SIGNOFF
PASS`` with the lock compared. DRC ran the main and the extra rules on the
filled GDS and ended last:

::

    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        16 of 16 items passed, 43 s
    PASS  slack        39 of 39 items passed, 264 s
    PASS  frozen       2 of 2 items passed, 480 s
    PASS  power        4 of 4 items passed, 519 s
    PASS  mutants      2 of 2 items passed, 896 s
    PASS  rtl          7 of 7 items passed, 1057 s
    PASS  lvs          11 of 11 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 4042 s
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS wae: 31 passed; not applicable: levels, faults, record

``signoff/pending`` was empty. ``frozen`` kept ``ports`` and ``pin_order``
(0 changes each), since the outline and the pins' places change by design.
The die-area goal reads 6,007,507 um2 against its maximum of 6,345,000.

The project's own checks then ran on the same build. Every check and twin
passed but ``check-scan-bad``, the twin of the scan shift check:

::

    PASS check-floorplan (utilization 45.94%, fill 1054321 shapes)
    PASS Metal4: worst tile 79.2%, none over 90%
    PASS antenna_strict: 0 markers in 31 antenna rules
    views-check: func at slow: 314 port slacks compared, largest difference +5.0 ps (ring_in_data[14] hold)
    sdc-check: func/slow: 46903 endpoint slacks compared, largest difference 0.00 ps
    make_cut_netlist: \g_lane[0].u_lane.operand_b1[4] reaches 0 scan inputs at flop 667
    FAIL check-scan-bad

The twin cuts chain 3 at its middle flop in a copy of the routed netlist,
and finds that flop by walking the chain from its scan input through
buffers. Timing repair had put a pair of inverters on the chain after
``operand_b1[4]`` of lane 0, so the walk stopped before the cut and the twin
could not run, while the scan shift check itself passed on every chain.
Commit ``aab7e00`` lets the walk pass pairs of inverters, and
``check-scan-bad`` then passed on the same build (chain 3 cut at flop 741 of
1,480, and the shift check failed on chain 3 as it should). The whole run was
not repeated on that commit. With every fill shape grounded, setup at slow
is 1.090 ns and hold at fast 0.048 ns (``make fill-timing``).

Release run
-----------

``signoff run signoff/wae.toml --release -j 6 --out build/signoff/release``
ran on the same build folder and commit once the sign-off had ended, while
the own checks went on, and compared the recorded figures. It took 28
minutes and left out the kit's extra DRC rules, as a release of this size
does:

::

    PASS  frozen       2 of 2 items passed, 538 s
    PASS  drc          3 of 3 items passed, 1556 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wae: 32 passed; not applicable: levels, faults

Density deck
------------

``signoff run signoff/wae_density.toml --only drc --out
build/signoff/density`` ran the kit's density deck on the filled GDS of the
same build once the release run had ended. Its density table took 1,228 s,
and the run was then stopped, since its main and extra decks repeat the
whole run's. The deck failed the same two rules as in releases 1.1 and 1.3,
both of which are the chip's:

===========  =========  ===========  ===========================================
Rule         Limit      Block        Why
===========  =========  ===========  ===========================================
AFil.g       Activ 35%  32.21%       the block places no Activ fill, which the
                                     chip's fill over the whole die supplies
                                     (release 1.3: 32.30%)
TM2.c        25%        0.00%        TopMetal2 is the chip's, which carries its
                                     supply grid over the block
===========  =========  ===========  ===========================================

Every other density rule passed: GatPoly 25.45%, Metal1 to Metal5 44.80%,
36.88%, 37.24%, 41.00% and 46.42%, TopMetal1 33.07%.

Outline
-------

The floorplan counts the netlist after synthesis with every flop as its
scan twin. At the RTL freeze that count is 1,354,671 um2, and with the six
macros (1,355,989 um2) it fills 45.94% of a 2880.00 x 2048.76 um core, the
nearest whole rows and sites to 46% at a 1.4 aspect. The die adds the fixed
margins. The tiles stay on the west edge either side of a 196.56 um channel,
the banks on the north and south edges, the east pair flush with the east
edge, so the column between the tiles and the banks narrows from 567.68 to
486.56 um. The keep-out moves with the die to 40% of its width and 55% of
its height. The pins keep release 1.3's order along each edge, two tracks
apart from a centre that the floorplan finds from the macros, and the
floorplan's stretch check holds each group to its stretch.

The aim was a die of at most 5,600,000 um2, which needs about 1,171,800 um2
of cells on the floorplan's count. The best figure of the three attempts in
the area record is 1,354,671 um2, so the die is 6,007,507 um2, 5.3% below
release 1.3's. Half of the remaining area is scan flops of widths and depths
that the specification fixes, and the lanes' multipliers cannot be shared.

Clock tree
----------

The ECO stage now resizes the tree builder's own ``clk`` cells on the
extracted wires, from the head down, towards the registers' mean arrival
(*Skew of clk after routing*). The trunk, the heads and the SRAM branches
stay as built, so the SRAMs keep their designed lead.

==========================================  ===============  ===============
Figure                                      Release 1.3      Release 2.0
==========================================  ===============  ===============
``clk``, mean insertion delay, slow / fast  2.929 / 1.263    2.820 / 1.222
``clk``, range at slow                      2.830 to 3.082   2.707 to 2.905
``clk``, skew at slow / fast                0.252 / 0.171    0.198 / 0.134
SRAM lead at slow                           0.913 to 1.087   0.907 to 1.066
SRAM lead at fast                           0.413 to 0.480   0.410 to 0.478
``ring_clk``, mean, slow / fast             0.901 / 0.401    0.923 / 0.407
``ring_clk``, skew at slow / fast           0.073 / 0.032    0.069 / 0.040
clock gates                                 200              184
worst gate enable setup slack, slow         1.660            1.842
==========================================  ===============  ===============

The skew at slow is about halfway back to release 1.2's 0.114 ns. The
earliest leaves are the walker's record registers, whose leaf cells are at
the slew limit, and the latest is the tile's ungated read bank flag on a long
leaf cluster, which no cell size makes earlier.

Before and after
----------------

Release 1.3 is *Release 1.3* (commit ``b1a5e62``). Slack is sign-off's, in
ns. Power comes from sign-off's power check and the split of
``checks/power_split.py``, idle power from ``checks/power_idle.sh``, the
area from ``make area-split``, and the clock figures from
``build/final/clocks.rpt`` of each layout.

========================================  ==========================================  ===========================
Figure                                    Release 1.3                                 Release 2.0
========================================  ==========================================  ===========================
floorplan count of cells (um2)            1,450,471                                   1,354,671
  scan flops / other cells                756,015 / 694,456                           686,605 / 668,066
  lanes 0 + 1 + 2                         682,793                                     603,762
  walker / transform / banks              170,418 / 95,191 / 140,807                  155,489 / 89,751 / 129,833
die (um)                                  2981.28 x 2128.14                           2900.16 x 2071.44
die area (um2)                            6,344,581                                   6,007,507
utilization at the floorplan              45.01%                                      45.94%
registers                                 11,905                                      10,812
clock gates                               200                                         184
cells, logic (sign-off's ceiling 99,000)  81,797                                      79,056
cells, synthesized in all                 84,928                                      82,126
cell area at synthesis (um2)              1,277,518                                   1,197,431
cells after routing                       103,939                                     95,716
cell area after routing (um2)             1,657,825                                   1,512,778
setup, func, slow / typical / fast        1.316 / 2.808 / 3.472                       1.528 / 2.854 / 3.490
hold, func, slow / typical / fast         0.254 / 0.142 / 0.071                       0.249 / 0.152 / 0.067
setup, shift, slow                        10.255                                      12.580
hold, shift, fast                         0.071                                       0.067
setup at slow, fill grounded              0.308                                       1.090
hold at fast, fill grounded               0.070                                       0.048
``clk`` skew at registers, slow / fast    0.252 / 0.171                               0.198 / 0.134
SRAM lead, slow                           0.913 to 1.087                              0.907 to 1.066
power, workload at typical (mW)           26.70                                       25.46
  clock network / registers               7.17 / 8.32                                 6.58 / 7.80
  logic / SRAMs / leakage                 3.34 / 7.88 / 0.03                          3.19 / 7.87 / 0.02
power, idle with clocks running (mW)      6.47                                        6.53
worst crossbar-box tile, Metal2 / 3 / 4   75.0 / 73.4 / 81.0%                         58.3 / 76.0 / 79.2%
static drop, VDD / VSS                    0.058 / 0.066%                              0.072 / 0.052%
worst page turn, ``workload``             2,344                                       2,344
``slow_walk`` figure line                 2,892                                       2,892
mutants caught, all / control             28 of 30 / 19 of 20                         28 of 30 / 19 of 20
frozen against the release before         ports, pins, pin order, outline: 0 changes  ports, pin order: 0 changes
DRC markers, whole run                    0 of 862 rules                              0 of 862 rules
LVS                                       clean                                       clean
models against flat timing, largest       4.5 ps                                      5.0 ps
plain SDC against sign-off                0.0 ps                                      0.0 ps
========================================  ==========================================  ===========================

The cell area at synthesis is synthesis's own figure less the six SRAMs
(1,355,989 um2), and the floorplan count counts every flop as its scan
twin. The mutant draw follows the RTL, so the two columns count different
mutants.

The routed netlist was proved equal to the new RTL (``make equiv-routed``,
equivalent in mode replace with the six SRAMs compared at their pins).
``frozen`` also reports 18,257 cells added, 26,479 removed, 56,286 resized
and 77,465 moved against release 1.3, which its kept items allow.
