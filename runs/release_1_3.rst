Release 1.3
===========

Release 1.3 gates the core's clocks to lower the workload's power. The
function, the ports, the pin shapes and order and the outline are release
1.2's, and the bench and its twelve cases are unchanged. The RTL is frozen
at commit ``ecb646f``. The layout is built from commit ``b1a5e62`` on the
outline, floorplan, pins, power grid and clock structure of release 1.2.

Whole run
---------

The whole run ran from a clean clone of commit ``b1a5e62`` on a new build
folder, with ``make signoff RECORD=1 THREADS=8 ROUTE_THREADS=8``. It built
the layout from synthesis, rebuilt the release 1.2 layout (``make
release-1.2``, byte for byte the released DEF) as the start of the
``frozen`` check, and ended in ``SIGNOFF PASS`` with the lock compared. DRC
ran the main and the extra rules on the filled GDS and ended last:

::

    PASS  size         2 of 2 items passed, 18 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  slack        39 of 39 items passed
    PASS  frozen       4 of 4 items passed, 526 s
    PASS  power        4 of 4 items passed, 608 s
    PASS  mutants      2 of 2 items passed, 1013 s
    PASS  lvs          11 of 11 items passed, 1530 s
    PASS  drc          3 of 3 items passed, 4665 s
    SIGNOFF PASS wae: 31 passed; not applicable: levels, faults, record

The first attempt of this run was killed by the machine's memory after LVS,
because a run of the density deck went beside it (see Density deck). The
second attempt reused the built stages, whose stamps had not changed, and
ran the sign-off and the own checks anew. ``signoff/pending`` was empty.
Every own check and twin passed but ``sdc-check`` and its twin:

::

    PASS check-floorplan (utilization 45.01%, fill 1144511 shapes)
    PASS Metal2: worst tile 75.0%, none over 90%
    PASS antenna_strict: 0 markers in 31 antenna rules
    views-check: func at slow: 314 port slacks compared, largest difference +4.5 ps (vtx_data[31] hold)
    PASS setup/func/slow: worst slack 0.308 ns with the fill grounded
    PASS hold/func/fast: worst slack 0.070 ns with the fill grounded
    FAIL reference/func/fast/ring_clk: the head of wae_func_fast.sdc gives
         ('u_ring.stage[8].value[15]$_DFF_P_/CLK', 0.421, 0.381), the reference table
         ('u_ring.stage[8].value[15]$_DFF_P_/CLK', 0.4206, 0.3805)

The SDC read-back compared the reference register's arrival in the file's
head, written to 1 ps, with the reference table, written to 0.1 ps, within
0.5 ps. The early arrival of ``ring_clk`` at fast lies on a rounding edge
(0.381 against 0.3805 ns), so both the check and its twin failed on the
check's own bound, with every endpoint slack equal to sign-off's. Commit
``5ff554e`` allows the 0.55 ps that the two roundings can give, and
``sdc-check`` and ``sdc-check-bad`` then passed on the same build
(every mode and corner read back within 0.00 ps of sign-off). That rerun
redid the layout stages first, because a new flow script changed their
stamps, and gave the same filled DEF byte for byte. The whole run was not repeated on that commit.

The second attempt took 154 minutes from the sign-off to the last own check. ``make equiv-routed`` proved the routed netlist equal to the RTL.

Release run
-----------

``signoff run signoff/wae.toml --release -j 6 --out build/signoff/release``
ran on the same build folder and commit while the own checks went on, and
compared the recorded figures. It took 29 minutes and left out the kit's
extra DRC rules, as a release of this size does:

::

    PASS  frozen       4 of 4 items passed, 510 s
    PASS  drc          3 of 3 items passed, 1498 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wae: 32 passed; not applicable: levels, faults

Clock gates
-----------

The workload's power of release 1.2 went mostly into clocking
(``runs/power_release_1_2.rst``). The clock network and the registers took
59.8 of its 71.4 mW, while most register groups loaded in well under a
quarter of the cycles, and the bank stages, the readout's stages and the
crossbar's queue entries loaded every cycle behind valid bits. Release 1.3
puts 169 new clock gates in the RTL, each an instance of
``wae_clock_gate`` (``sg13g2_slgcp_1``) directly on ``clk``, so that no gate
stands behind another. With the 31 gates of release 1.2 (the live registers
and the ring's staging registers) the block has 200, which stop 11,229 of
its 11,905 registers.

=========  =====  ===================  ==============================================
Unit       Gates  Registers behind     Enables
                  gates, of all
=========  =====  ===================  ==============================================
transform  12     790 of 800           first word taken (``vtx_valid`` and
                                       ``vtx_ready``), a vertex started, ``busy``,
                                       one schedule step each
tiles      6      976 of 982           first write into the back tile, row range
                                       writes, a read returning from each tile
walker     14     1,220 of 1,273       ``walk_start``, row pair state, reads in
                                       flight, queue pushes and pops, operand and
                                       quad moves, search and record writes
each lane  25     1,338 of 1,366       a take (``tri_valid`` while the slot is
                                       free), the setup steps that load each
                                       group, the capture into the span register,
                                       a move into the stepping slot, an
                                       accumulator or output word moving on
crossbar   16     1,024 of 1,064       a write into each queue entry
each bank  7      412 of 432           ``q_pop``, the valid bit ahead of each
                                       stage, a fill or drain read in flight
readout    18     815 of 853           ``busy`` or ``drain_start``, a pending read
                                       of each bank, a return into each record
                                       slot, a valid pixel moving into each stage,
                                       a word waiting at the output
=========  =====  ===================  ==============================================

Each gate follows the rules of the design review's release 1.3 plan. Its
enable is the group's own load condition, or the unit's busy state together
with its incoming request, and never the unit's idle state alone. It opens
while the unit's reset is asserted and, through the gate's test pin, in scan
shift. A group that release 1.2 loaded every cycle is stopped only while its
value is not used, which for a stage is while the valid bit behind it stays
low. Every gate stops 16 registers or more. Beside each gate an immediate
assertion states its rule against the registers' release 1.2 load or use,
so every bench run in CI and in sign-off checks all of them on the locked
cases. ``tests/unit/readout/missed_start.sh`` takes ``drain_start`` out of
the readout's line gate in a copy of the RTL and passes only when that
gate's assertion fails, and the lane unit test breaks four gate enables in
turn and sees each gate's rule fail.

Behind a gate whose enable is exactly the group's load condition, the
register loads without its enable multiplexer. Synthesis therefore gives
84,928 cells instead of 99,353. Synthesis infers no gates of its own under
the register policy that sign-off needs (``tools/README.rst``).

The lanes' multipliers and the readout's divider take their operands from
registers that now stand still while their results are not used, so no
separate operand isolation was added. The combinational power fell from
3.75 to 3.33 mW.

Power
-----

Power of the workload at the typical corner, split by
``checks/power_split.py`` from the sign-off's own instance power, in mW.
Release 1.2 is the release run on ``cb3053c``, release 1.3 the ``--only``
run on the layout of ``b1a5e62``, whose filled DEF is byte for byte the one
of the whole run:

===============  ==============  ==============
Unit             Release 1.2     Release 1.3
===============  ==============  ==============
transform        4.948           1.077
tiles            5.215           0.324
walker           6.001           1.352
lane 0 / 1 / 2   7.03 / 7.29     1.60 / 1.69
                 / 7.04          / 1.63
crossbar         5.020           1.303
each bank        4.10 to 4.15    2.98 to 3.01
readout          4.445           1.984
control          1.390           1.605
ring             0.216           0.236
clock head       6.302           1.903
total            71.416          26.700
===============  ==============  ==============

By class, release 1.3 draws 7.17 mW in the clock network (17.26), 8.31 mW
in the registers (42.52), 3.33 mW in logic (3.75), 7.87 mW in the SRAMs
(7.86) and 0.03 mW of leakage. A bank now draws most of its power in its
SRAM. Of the registers' clock power, 10.40 mW in all, 1.17 mW is in groups
that still clock every cycle, most of it the control unit's status word,
line timer and queue ages, which are under 16 registers each or load every
cycle.

An idle block, after reset with both clocks running and every input still
(``checks/power_idle.sh`` on the routed netlist, 4,096 cycles), draws
6.47 mW, against 66.1 mW in release 1.2. From random power-up values it
draws the same 6.47 mW. Most of what is left is the clock head (1.90 mW)
and the control unit (1.70 mW). ``make power-record`` reruns all of these.

Clock tree
----------

The clock tree stage finds every gated net by query, with its depth below
the head, and builds the nets deepest first, one build for each depth,
before the head and ``ring_clk``. All 200 gated nets stand at depth one in
this release. ``build/final/clocks.rpt`` gives each clock's insertion delay
and skew at its registers from the flow's own extraction (the mean of early
and late arrival), and the worst setup slack of the gates' enables at the
slow corner with the constraints' derates and uncertainty. Release 1.2 was
measured with the same script on its rebuilt layout.

==========================================  ===============  ===============
Figure                                      Release 1.2      Release 1.3
==========================================  ===============  ===============
``clk``, mean insertion delay, slow / fast  2.886 / 1.231    2.929 / 1.263
``clk``, range at slow                      2.840 to 2.954   2.830 to 3.082
``clk``, skew at slow / fast                0.114 / 0.115    0.252 / 0.171
``ring_clk``, mean, slow / fast             0.991 / 0.431    0.901 / 0.401
``ring_clk``, skew at slow / fast           0.058 / 0.043    0.073 / 0.032
clock gates                                 31               200
worst gate enable setup slack, slow         5.818            1.660
==========================================  ===============  ===============

The trees behind the gates are balanced with the ungated registers only
coarsely, so the skew of ``clk`` doubled. It costs no slack that sign-off
sees: setup at slow stays above 1.3 ns and hold repair takes up what is
left. A gate's clock pin is reached about 1.1 ns before its registers at
the slow corner, which the enables' slack includes. ``make gate-enables``
lists the worst enable of each unit. The worst is the tile's row range gate
(1.660 ns), reached from the core reset's synchroniser through the buffered
reset net that now also feeds every gate, and the worst of most other units
comes the same way (2.19 to 3.35 ns). The lanes' take enables pass the order
interlock and keep 1.715 ns. ``vtx_valid`` reaches the transform's gates
with 2.396 ns to spare after its 3.9 ns input budget.

Hold after the ECO
------------------

The first layout of this release ended with 0.025 ns of hold at the fast
corner, where release 1.2 had 0.049. The ECO stage had timed on the router's
own extraction, which read the same layout 0.060 ns and so repaired nothing.
It now times before and after its repair on OpenROAD's extraction of the
DEF, as the finish step and sign-off do, and aims hold repair 30 ps past
zero. On this layout it added 168 delay cells on 327 nets, and hold at fast
went to 0.070 ns. The ECO also compares its port reference at the fast
corner with the register that sign-off takes at that corner alone and widens
its hold aim by the difference (0.010 ns here).

Density deck
------------

``signoff run signoff/wae_density.toml --only drc`` ran the kit's density
deck on the filled GDS of this layout (the same filled DEF as the whole
run). Its density table took 1,636 s. The run was then stopped before its
main and extra decks had ended, because it ran beside the whole run and the
two ran out of memory together (see Whole run); the whole run covers those
decks. The deck failed the same two rules as in release 1.1, both of which
are the chip's:

===========  =========  ===========  ===========================================
Rule         Limit      Block        Why
===========  =========  ===========  ===========================================
AFil.g       Activ 35%  32.30%       the block places no Activ fill, which the
                                     chip's fill over the whole die supplies
                                     (release 1.1: 32.13%)
TM2.c        25%        0.00%        TopMetal2 is the chip's, which carries its
                                     supply grid over the block
===========  =========  ===========  ===========================================

Every other density rule passed: GatPoly 25.48%, Metal1 to Metal5 44.78%,
36.83%, 37.25%, 41.79% and 47.15%, TopMetal1 33.13%.

Before and after
----------------

Release 1.2 is ``runs/release_1_2.rst`` (commit ``cb3053c``). Slack is
sign-off's, in ns. Power comes from sign-off's power check and the split of
``checks/power_split.py``, idle power from ``checks/power_idle.sh``, and the
clock figures from ``build/final/clocks.rpt`` of each layout.

=========================================  =====================  =====================
Figure                                     Release 1.2            Release 1.3
=========================================  =====================  =====================
power, workload at typical (mW)            71.42                  26.70
  clock network / registers                17.26 / 42.53          7.17 / 8.32
  logic / SRAMs / leakage                  3.76 / 7.87 / 0.02     3.34 / 7.88 / 0.03
  lanes 0 + 1 + 2                          21.35                  4.93
  transform, tiles, walker                 16.16                  2.75
  crossbar, banks, readout                 25.95                  15.25
  clock head                               6.30                   1.90
power, idle with clocks running (mW)       66.10                  6.47
clock gates                                31                     200
registers behind gates                     742 of 11,904          11,229 of 11,905
worst gate enable setup slack, slow        5.818                  1.660
``clk`` insertion, slow / fast, mean       2.886 / 1.231          2.929 / 1.263
``clk`` skew at registers, slow / fast     0.114 / 0.115          0.252 / 0.171
``ring_clk`` insertion, slow / fast        0.991 / 0.431          0.901 / 0.401
``ring_clk`` skew, slow / fast             0.058 / 0.043          0.073 / 0.032
setup, func, slow / typical / fast         1.289 / 2.633 / 3.342  1.316 / 2.808 / 3.472
hold, func, slow / typical / fast          0.213 / 0.111 / 0.049  0.254 / 0.142 / 0.071
setup, shift, slow                         11.518                 10.255
hold, shift, fast                          0.049                  0.071
setup at slow, fill grounded               0.663                  0.308
hold at fast, fill grounded                0.050                  0.070
cells, logic (sign-off's ceiling 99,000)   94,770                 81,797
cells, synthesized in all                  99,353                 84,928
registers                                  11,904                 11,905
cell area at synthesis (um2)               1,395,856              1,277,518
cells after routing                        113,525                103,939
cell area after routing (um2)              1,679,886              1,657,825
utilization, fixed outline                 46.92%                 45.01%
worst crossbar-box tile, Metal2 / 3 / 4    89.2 / 71.4 / 86.1%    75.0 / 73.4 / 81.0%
static drop, VDD / VSS                     0.063 / 0.079%         0.058 / 0.066%
worst page turn, ``workload``              2,344                  2,344
``slow_walk`` figure line                  2,892                  2,892
mutants caught, all / control              27 of 30 / 20 of 20    28 of 30 / 19 of 20
frozen: ports, pins, pin order, outline    0 changes each         0 changes each
DRC markers, whole run                     0 of 862 rules         0 of 862 rules
LVS                                        clean                  clean
models against flat timing, largest        5.0 ps                 4.5 ps
plain SDC against sign-off                 0.0 ps                 0.0 ps
=========================================  =====================  =====================

The cell area at synthesis is synthesis's own figure less the six SRAMs
(1,355,989 um2). The utilization is the floorplan check's, on the cells
after the scan swap. The mutant draw follows the RTL, so the two columns
count different mutants. The routed netlist was proved equal to the new RTL
(``make equiv-routed``, on the layout of the same DEF). ``frozen`` also
reports 44,203 cells added, 53,789 removed, 46,225 resized and 59,680 moved
against release 1.2, which its kept items allow.

What the runs left out
----------------------

* The whole run at the release commit ended with ``sdc-check`` and its twin
  failed on the check's own rounding bound. They passed on the same build
  after the fix, and the whole run was not repeated.
* Setup at slow with every fill shape grounded fell from 0.663 to 0.308 ns.
  The fill's real capacitance lies between that and sign-off's 1.316 ns.
* The SRAMs are black boxes in DRC and LVS, as before.
* Two mutants of this release's draw survive the bench. The lane and bank
  unit tests catch them, and the bench is locked (verification plan).
* The clock gates' assertions that only restate an enable, and the stage
  rules that accept equal data, are listed in the verification plan.
* The idle power rests on the project's own scan flop models for Verilator,
  and the idle script's failure paths were not tried on a bad input.
* The control unit's status word, line timer and queue ages still clock
  every cycle (1.17 mW of register clock power).
