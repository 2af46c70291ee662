Release 2.1
===========

Release 2.1 puts spare cells into the base layers and adds a metal-only
change stage, proved on a trial change that is not released (*Trial
metal-only change: back-face cull*). The RTL, the function, the ports, the
pins, the pin order and the outline are release 2.0's, so the chip's
abstract does not change. The layout is built from commit ``460111d``; the
RTL is release 2.0's freeze, commit ``c389838``.

Spare cells
-----------

``flow/spares.tcl`` places the groups after global placement and before
detailed placement, as the specification's section Spare cells derives
them. From the release build's ``build/place/spares.rpt``:

================================================  =====  =========  ======================================
Masters                                           Count  Area um2   In each group
================================================  =====  =========  ======================================
``sdfrbpq_1``                                     140    8,890.6    2 a flop group
``slgcp_1``                                       70     2,159.1    1 a flop group, clock pin on the tree
``nand2_1``, ``nor2_1``                           596    4,325.5    2 each a gate group
``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``   298    2,703.5    1 each a gate group
``xor2_1``, ``xnor2_1``                           298    4,325.5    1 each a gate group
``a22oi_1``                                       298    3,244.1    1 a gate group
``mux2_1``                                        298    5,406.9    1 a gate group
``inv_2``                                         596    4,325.5    2 a gate group
``buf_4``                                         596    8,651.1    2 a gate group
``dlygate4sd3_1``                                 596    9,732.4    2 a gate group
``antennanp``                                     596    3,244.1    2 a gate group
``tielo``                                         1,630  11,829.9   5 a gate group, 2 a flop group
``tiehi``                                         70     508.0      1 a flop group
================================================  =====  =========  ======================================

Counts and areas of a row with several masters are each master's.

That is 298 gate groups (246.8 um2 each), 68 flop groups on ``clk`` and 2 on
``ring_clk`` (179.6 um2 each): 7,870 cells and 86,108 um2, 1.46 points of
the core's utilization against the 1.5 points allowed. 224 gate groups
stand on the 150 um grid (56 of its 280 points fell on a macro, a halo, the
keep-out or a pin stretch with no free place within 75 um), 12 more went to
logic left out of reach, and 62 to the densest quarter of the grid's inner
corners, most of them among the lanes (41), then the crossbar (6) and the
walker, the ring and the tiles (3 each). 60 flop groups stand on the 300 um
grid and 8 more were added for reach.

On the routed layout (``make spare-reach``), every logic cell lies within
150.2 um of a gate group (99% within 134.1 um, median 60.7 um) and within
299.1 um of a flop group (99% within 272.2 um). Of the 214 squares of 150 um
that hold logic, the largest distance to a gate group is 150 um or less in
every one (``runs/spare_reach_release_2_1.tsv``).

The spares add 70 clock sinks, the flop groups' clock gates, which the tree
builder balances with the registers. The power split puts 0.105 mW on their
clock pins and 0.190 mW on the spares in all, with their share of the clock
head; their leakage is 0.0011 mW.

Whole run
---------

The whole run ran from a clean clone of commit ``460111d`` on a new build
folder, with ``make signoff RECORD=1 THREADS=8 ROUTE_THREADS=8``. It built the
layout from synthesis, rebuilt release 2.0 (``make release-2.0``) as the
start of ``frozen``, and ended in ``SIGNOFF PASS`` with the lock compared:

::

    PASS  frozen       4 of 4 items passed, 352 s
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed, 659 s
    PASS  rtl          7 of 7 items passed, 784 s
    PASS  ir           2 of 2 items passed, 898 s
    PASS  lvs          11 of 11 items passed, 1105 s
    PASS  drc          3 of 3 items passed, 3322 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS wae: 31 passed; not applicable: levels, faults, record

``signoff/pending`` was empty. ``frozen`` kept ``ports``, ``pins``,
``pin_order`` and ``outline`` against release 2.0, 0 changes each. The
die-area goal reads 6,007,507 um2 against its bounds of 6,007,000 and
6,008,000. The project's own checks then ran on the same build:

::

    PASS check-floorplan
    PASS check-congestion (Metal2 62.5%, Metal3 75.5%, Metal4 85.4%, none over 90%)
    PASS check-scan (10,812 flops of the design on the chains; 140 spare flops on no chain and not shifted)
    PASS check-antenna-strict (0 markers in 31 antenna rules)
    PASS views-check (models within 5.3 ps of flat timing)
    PASS sdc-check (0.00 ps)
    PASS fill-timing (setup 1.019 ns at slow, hold 0.047 ns at fast, fill grounded)
    PASS metal-density (36.63% to 46.41% over the outline, lowest window 28.90%)
    PASS power-split (70 spare clock gates as clock sinks, 0.105 mW)
    FAIL power-split-bad
    PASS power-idle-bad
    own checks: 1 failed

Every check and twin passed but ``power-split-bad``, the twin of the power
split. Its generator adds synthetic spare groups to the connectivity dump,
and on a layout that already holds spares it gave ``spare_f000_flop_0``
twice, so the split stopped on the duplicate before the bad run. The split
itself passed. Commit ``1990702`` takes the layout's own spares where it has
them, and ``power-split`` and ``power-split-bad`` then passed on the same
build (the bad run stops on the spare flop whose prefix it drops).

The whole run was repeated from a clean clone of commit ``b353436``, which
holds that fix, the trial's splice and the register groups brought to the
present RTL, on another new build folder with the same command. Its layout
came out as the release commit's: the filled DEF equal byte for byte, and
the GDS equal but for its time stamps. Sign-off ended in ``SIGNOFF PASS wae:
31 passed`` with the lock compared, DRC with 0 markers (3,694 s) and LVS
clean, and every figure of ``runs/signoff.csv`` came out unchanged. Every own
check and twin passed:

::

    PASS check-congestion (Metal2 62.5%, Metal3 75.5%, Metal4 85.4%)
    PASS check-scan (10,812 flops on the chains, 140 spare flops counted apart)
    PASS check-antenna-strict (0 markers in 31 antenna rules)
    PASS views-check (5.3 ps)
    PASS sdc-check (0.02 ps)
    PASS fill-timing (setup 1.019 ns at slow, hold 0.047 ns at fast)
    PASS metal-density (lowest window 28.90%, Metal3)
    PASS power-split (25.7807 mW against sign-off's 25.7807 mW)
    PASS power-split-bad
    PASS power-idle-bad
    own checks: 0 failed

Release run
-----------

``signoff run signoff/wae.toml --release -j 6 --out build/signoff/release``
ran on the same build folder and commit once the sign-off had ended, while
the own checks went on, and compared the recorded figures. It took 23
minutes and left out the kit's extra DRC rules, as a release of this size
does:

::

    PASS  frozen       4 of 4 items passed, 369 s
    PASS  lvs          11 of 11 items passed, 1213 s
    PASS  drc          3 of 3 items passed, 1214 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wae: 32 passed; not applicable: levels, faults

``make equiv-routed`` proved the routed netlist, spares included, equal to
the RTL (equivalent in mode replace, the six SRAMs compared at their pins).

Density deck
------------

The kit's density deck ran on the filled GDS of the same build
(``run_drc.py --density_only``, 805 s), beside the release run and the own
checks' stricter antenna deck, two decks at once against the team's rule for
memory; both finished with about 33 GB free. It failed
the same two rules as release 2.0, both of which are the chip's:

===========  =========  ===========  ===========================================
Rule         Limit      Block        Why
===========  =========  ===========  ===========================================
AFil.g       Activ 35%  32.44%       the block places no Activ fill, which the
                                     chip's fill over the whole die supplies
                                     (release 2.0: 32.21%)
TM2.c        25%        0.00%        TopMetal2 is the chip's, which carries its
                                     supply grid over the block
===========  =========  ===========  ===========================================

Every other density rule passed: GatPoly 25.16%, Metal1 to Metal5 44.62%,
36.63%, 37.00%, 40.76% and 46.41%, TopMetal1 32.79%.

Two runs before it
------------------

Two whole runs came before the release commit. The first, from commit
``8608abd``, also ended in ``SIGNOFF PASS wae: 31 passed``, but the crossbar
congestion check failed on one tile: 45 of the 48 free Metal4 tracks
(93.8%) of the box's east edge column at mid-height, where vertical wires
pass the east banks' west edge. Global routing kept 0.15 of Metal4 there. At
0.1 (commit ``3615bf0``) the worst crossbar tiles are 62.5%, 75.5% and 85.4%
on Metal2 to Metal4, and setup at slow after the last global route rose from
1.394 to 1.584 ns.

The same first run drew 26.27 mW on the workload, against the 26.0 mW
allowed. The clock network took 7.38 mW against release 2.0's 6.58 mW: the
spares' clock gates with their share of the head about 0.19 mW, and the
rest mostly the ECO stage's trim of the ``clk`` tree, which had upsized 34
buffers of the control unit's tree to ``buf_16``. A trim that only makes
cells smaller (commit ``460111d``) gave 25.78 mW on the same routed layout,
with 0.200 ns of skew at slow against 0.173 ns. The second whole run, from
commit ``3615bf0``, was stopped during its sign-off for that change.

Before and after
----------------

Release 2.0 is *Release 2.0* (commit ``874d845``). Slack is sign-off's, in
ns. Power comes from sign-off's power check and the split of
``checks/power_split.py``, idle power from ``checks/power_idle.sh`` on the
whole run's sign-off (6.800 mW from zeros, 6.801 mW from random values; the
clock runs on, so the spares' clock gates and their share of the tree add to
it), and the clock figures from
``build/final/clocks.rpt`` of each layout.

========================================  ==========================  ==========================
Figure                                    Release 2.0                 Release 2.1
========================================  ==========================  ==========================
spare cells                               none                        7,870 in 368 groups,
                                                                      86,108 um2
registers of the design                   10,812                      10,812
spare flops / spare clock gates           0 / 0                       140 / 70
clock gates of the design                 184                         184
cells, logic (sign-off's ceiling 99,000)  79,056                      79,056
cells, synthesized in all                 82,126                      82,126
cells after routing                       95,716                      103,382 (95,512 and the
                                                                      spares)
cell area after routing (um2)             1,512,778                   1,600,382
setup, func, slow / typical / fast        1.528 / 2.854 / 3.490       1.588 / 3.187 / 3.678
hold, func, slow / typical / fast         0.249 / 0.152 / 0.067       0.212 / 0.143 / 0.079
setup, shift, slow                        12.580                      11.432
hold, shift, fast                         0.067                       0.079
setup at slow, fill grounded              1.090                       1.019
hold at fast, fill grounded               0.048                       0.047
``clk`` skew at registers, slow / fast    0.198 / 0.134               0.198 / 0.108
``clk`` sinks of the tree                 10,812 registers, 184       10,812 registers, 254
                                          gates                       gates (70 spare)
SRAM lead, slow                           0.907 to 1.066              0.896 to 1.060
SRAM lead, fast                           0.410 to 0.478              0.398 to 0.471
``ring_clk`` skew, slow / fast            0.069 / 0.040               0.073 / 0.046
power, workload at typical (mW)           25.46                       25.78
  clock network / registers               6.58 / 7.80                 6.90 / 7.80
  logic / SRAMs / leakage                 3.19 / 7.87 / 0.02          3.20 / 7.87 / 0.03
  spares                                  none                        0.19
power, idle with clocks running (mW)      6.53                        6.80
worst crossbar-box tile, Metal2 / 3 / 4   58.3 / 76.0 / 79.2%         62.5 / 75.5 / 85.4%
static drop, VDD / VSS                    0.072 / 0.052%              0.085 / 0.060%
worst page turn, ``workload``             2,344                       2,344
``slow_walk`` figure line                         2,892                       2,892
mutants caught, all / control             28 of 30 / 19 of 20         28 of 30 / 19 of 20
frozen against the release before         ports, pin order: 0         ports, pins, pin order,
                                          changes                     outline: 0 changes
DRC markers, whole run                    0 of 862 rules              0 of 862 rules
LVS                                       clean                       clean
========================================  ==========================  ==========================

The worst setup path at slow is a lane 0 operand register. Setup in
shift mode falls by 1.1 ns but keeps 11.4 ns of its 40 ns. ``frozen`` also
reports 13,890 cells added, 6,821 removed, 4,685 resized and 24,185 moved
against release 2.0, which its kept items allow: the spares and the
legalization round them, and the repairs that follow.

The trial
---------

The metal-only stage's trial change, with its sign-off on the changed
layout, is recorded in *Trial metal-only change: back-face cull*: 40 spares
taken, no base-layer cell added, removed, resized or moved, and setup and
hold positive at every corner in both modes, with and without the fill.

Register groups
---------------

The power record's split by register group (``make power-record``) had
stopped since release 2.0 on the lanes' output group, which that RTL
removed. The duty probe (``tests/probe/duty_probe.sv``) and the groups of
``checks/power_split.py`` were brought to the present RTL after the release
commit, and the probe's build now stops on any name that the RTL lacks. On
this run's sign-off folder the record reproduces the workload's 25.781 mW
and the idle 6.800 mW, and splits the registers' clock power as follows:

==========================================  ========  ========
Register clock power, mW                    Workload  Idle
==========================================  ========  ========
all registers, with their leaf clock cells  9.756     3.675
in groups not yet behind a clock gate       1.434     0.881
saving if every group were gated at duty    1.285     0.795
==========================================  ========  ========

The groups not yet gated are the lanes' setup registers (0.25 to 0.27 mW
each), control's status word, line timer and queue ages, and the ring's
status copy. The lanes' figure is high, because twelve of the setup
group's 603 flops clock every cycle and the split then counts the whole
group as ungated. ``span_cur`` stays among each lane's other registers,
since it has a reset and no gate.

Not checked
-----------

The reach of the spares is measured from cell centres to group centres,
Manhattan, which leaves out the wire's detours round macros. The spare
stage's own report measures at global placement, before legalization. The
model has no spares and no metal-only stage. The stage was proved on the one trial change
alone, whose record lists what it left out.
