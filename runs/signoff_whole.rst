Whole sign-off runs
===================

``make signoff`` builds every stage from synthesis to GDS and then runs the
sign-off command in full (both modes, the three corners, the one level) and
the project's own checks. The RTL is frozen at commit ``d29da95``. The
outline that 46% starting utilization gives there, counting the scan-mapped
cells and the macros, is 2981.28 x 2128.14 um (width over height 1.4009), a
die area of 6,344,581 um2, with a core of 2961.12 x 2105.46 um. The feed
points are where a TopMetal2 grid at a 150 um pitch crosses the TopMetal1
straps (``signoff/power_sources.toml``, rebuilt by the flow and compared by
the sign-off's ``rebuilt`` check).

First run, density 0.60
-----------------------

The first whole run, on the placement at density 0.60, ended when its
machine stopped during DRC, so DRC had no result. Every other check of the
sign-off passed, apart from pending rows that nothing failed under any more,
which were removed. The project's own checks did not run. Its figures: setup
1.689 ns at slow, hold 0.082 ns at fast, shift setup 14.081 ns at slow,
static drop 0.07% (VDD) and 0.08% (VSS). The crossbar congestion check
failed on Metal3 and Metal4 on that placement (see the crossbar congestion
record).

Second run, density 0.45
------------------------

The second run ran at commit ``7e14ca2`` (placement at density 0.45, no
Metal2 to Metal4 west of the tiles), on 12 threads and with ``RECORD=1``,
which wrote ``runs/signoff.csv``. The build folder had been emptied at the
start of the session, and synthesis came from a first ``make signoff`` in it
with the same inputs, stopped once the placement was changed; the second
run redid every stage from the floorplan on. It ended in ``SIGNOFF PASS wae:
30 passed; not applicable: frozen, levels, faults, record``, and ``own
checks: 0 failed``. The stages from the floorplan to GDS took 3 minutes and
the sign-off 82; DRC with the extra rules ended last, at 4,926 s.

=======================================  ===================================
Figure                                   Value
=======================================  ===================================
setup, func, slow / typical / fast       1.463 / 2.929 / 3.537 ns
hold, func, fast / typical / slow        0.083 / 0.176 / 0.294 ns
setup, shift, slow                       13.414 ns
clk latency at slow, skew, port skew     2.834 ns, 0.172 ns, 0.084 ns
clock slew, worst                        84.0 ps
static drop, VDD / VSS                   0.055% / 0.084% (limit 3%)
power, workload at typical               67.1 mW (clock 15.7 mW)
cells after routing, cell area           119,020, 1,694,780 um2 (48.9% of
                                         the core with the macros)
wire length, vias                        6,748,728 um, 936,962
DRC, LVS                                 0 markers from 862 rules; clean,
                                         the SRAMs as black boxes
bench, coverage                          line_cycles 1,907 (worst 2,896);
                                         lines 98.9%, branches 97.0%
mutants                                  86.7% of all, 75.0% of control
=======================================  ===================================

Report lines, from the run's log:

::

    PASS  bench        15 of 15 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  slack        39 of 39 items passed, 384 s
    PASS  gatesim      22 of 22 items passed, 504 s
    PASS  rtl          7 of 7 items passed, 900 s
    PASS  ir           2 of 2 items passed, 1047 s
    PASS  lvs          11 of 11 items passed, 1285 s
    PASS  drc          3 of 3 items passed, 4926 s
    SIGNOFF PASS wae: 30 passed; not applicable: frozen, levels, faults, record
    PASS check-floorplan
    PASS check-congestion
    PASS check-scan
    PASS check-fourstate
    PASS check-current
    own checks: 0 failed

Third run, release layout
-------------------------

The third run ran at commit ``c32ea5b`` on a new build folder, from a clean
clone, on 10 threads with ``RECORD=1``. Since the second run the flow gained
the fixed outline, the timing set-up that matches sign-off (the placement
keeps its aim, the later stages time by the tables with the capacitance
scaled per corner), the post-route ECO stage and the views' own SDC; the
bench gained ``reset_sweep``, the worst page-turn workload, the overrun line
and the searched line pair. Every stage from synthesis to GDS took 6
minutes, and the ECO found nothing to repair. The sign-off ended in
``SIGNOFF PASS wae: 30 passed; not applicable: frozen, levels, faults,
record``, with DRC last at 4,998 s.

=======================================  =====================  =====================
Figure                                   Second run             Third run
=======================================  =====================  =====================
setup, func, slow / typical / fast (ns)  1.463 / 2.929 / 3.537  1.359 / 2.829 / 3.458
hold, func, fast / typical / slow (ns)   0.083 / 0.176 / 0.294  0.055 / 0.117 / 0.212
setup, shift, slow (ns)                  13.414                 13.140
clk latency, skew, port skew (ns)        2.834, 0.172, 0.084    2.928, 0.177, 0.102
clock slew, worst (ps)                   84.0                   63.7
static drop, VDD / VSS                   0.055% / 0.084%        0.072% / 0.080%
power, workload at typical (mW)          67.1                   68.9
cells after routing                      119,020                109,716
cell area (um2)                          1,694,780              1,618,309
wire length (um), vias                   6,748,728, 936,962     6,605,404, 837,651
DRC markers, LVS                         0 of 862 rules, clean  0 of 862 rules, clean
bench line_cycles                        1,907                  2,351
lines, branches covered                  98.9%, 97.0%           99.1%, 97.2%
mutants, all / control                   86.7% / 75.0%          86.7% / 80.0%
die area (um2)                           6,344,581              6,344,581 (goal met)
=======================================  =====================  =====================

Repair at the tree and after routing now reads what sign-off reads, so it
stops once sign-off's margins are met: 9,300 fewer cells, 0.10 ns less setup
slack at slow and 28 ps less hold slack at fast, all still positive. The
workload's figure rose because the workload is now the worst page turn.

Report lines, from the run's log:

::

    PASS  bench        16 of 16 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 881 s
    PASS  rtl          7 of 7 items passed, 896 s
    PASS  ir           2 of 2 items passed, 1108 s
    PASS  lvs          11 of 11 items passed, 1276 s
    PASS  drc          3 of 3 items passed, 4998 s
    SIGNOFF PASS wae: 30 passed; not applicable: frozen, levels, faults, record
    PASS check-floorplan
    PASS check-congestion
    PASS check-scan
    PASS check-fourstate
    PASS check-current
    PASS check-antenna-strict
    OPEN views-check, listed in signoff/pending
    PASS views-check-bad
    own checks: 0 failed

Every stage and check, the stricter antenna deck and the views included,
took 129 minutes. The views' timing comparison found 218 port slacks beyond
its 50 ps tolerance and stands open (views read-back record).

The release run, ``signoff run signoff/wae.toml --release``, then ran on the
same build folder from a clean clone of commit ``518237f``, which adds to
``c32ea5b`` only the equivalence job, the mutant proofs, the dates of the ECO
stage's outputs, documents and the figures recorded by the third run. It
compared them:

::

    PASS  drc          3 of 3 items passed, 1678 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wae: 31 passed; not applicable: frozen, levels, faults

It took 28 minutes on 10 threads. During the third run's DRC, a make call for
the stricter antenna check started the ECO stage again, because its outputs
then kept the routed files' older dates (since fixed). It was stopped at once, the ECO's DEF, which it had deleted, was copied
back from routing (the two are byte for byte the same), and the ECO's log of
the third run was lost. Its figures are in the run's make log and in
``build/eco/eco.txt``.

What the run left out
---------------------

The sign-off's notes name what it did not judge:

* ``density was not checked``: the block draws no metal fill, and the
  configuration does not ask for the kit's density rules. They are open for
  the chip that places the block.
* ``black boxes, not checked inside``: the kit's two SRAMs, in DRC and LVS.
* ``not a full proof: 265 of 35694 compare points rest on 20000 random
  cycles`` in the RTL against the routed netlist (the lanes' ``blocked``
  registers and 262 more); 267 in the third run. ``make equiv-routed``
  proves the routed netlist equal to the RTL at every output and macro pin.
* ``frozen``, ``levels``, ``faults`` and ``record`` had nothing to judge:
  the configuration freezes nothing, the block holds no hardened partition,
  it lists no fault of its own, and this run wrote the record rather than
  compared it.
* Mutants that survive: four of all and five of the control bar in the
  second run; in the third, two of all and four of the control bar without a
  better test, and two proved equivalent. The verification plan lists them.

The stricter antenna check (``make check-antenna-strict``) was added after
this run started, and ran on the same GDS apart from it, in 35 minutes on
one thread: ``PASS antenna_strict: 0 markers in 31 antenna rules``. Its
doctored twin failed as it should, on the one marker it adds. The same deck
had also given 0 markers on the first run's GDS. Both now run in ``make
signoff``.
