Hand-off views read back
========================

The sections below were first written on the layout of the second whole
sign-off (commit ``7e14ca2``); the last section gives the release layout's
read-back. ``make views`` wrote the views of the routed block in a scratch
copy, and ``make views-check`` read them back. The timing models now come from
``constraints/views.sdc``, which holds the clocks, margins and derates of
``constraints/func.sdc`` and no port driver, load, budget or case analysis.
Before, the models came from ``func.sdc``, whose ``sg13g2_buf_4`` on the
``clk`` port was counted into every arc. Each corner is written in a session
of its own. The session also records the mean clock arrival at the registers
(``build/views/wae_CORNER_arrival.tcl``), because the block's port budgets
count from it:

::

    mean arrival of clk at the slow corner: 2.6284 ns
    mean arrival of clk at the typ corner: 1.6830 ns
    mean arrival of clk at the fast corner: 1.1423 ns

The three sessions took 49 s in all on 2 threads, and the check 8 s.

Parasitics and constraints
--------------------------

The platform's extraction rules (``rcx_patterns.rules``, the same file as the
kit's ``IHP_rcx_patterns.rules``) hold one process corner, so the flow extracts
one nominal SPEF, and ``build/views/wae.spef`` is the only one handed off.
There is no minimum or maximum RC extraction to write. Sign-off instead scales
the capacitance of its own extraction by 1.12 at the slow corner and 0.88 at
the fast one, so the slow and fast models are built on lighter and heavier
wires than sign-off's. The constraints go out as ``wae_func.sdc`` and
``wae_shift.sdc``, copies of the two mode files. They source sign-off's SDC
script, so a top that reads them needs that script too.

Abstract
--------

The abstract was read in OpenROAD on the platform's technology LEF and compared
with the pins of the routed DEF. All 161 pins agree in name, direction, use,
layer and every shape, with 66 on the left edge, 35 on the right, 58 on the
bottom and the two supplies over the core on TopMetal1. Metal1 to TopMetal1 are
blocked over the whole die, which are exactly the layers that carry shapes in
the routed block, and TopMetal2 is left to the chip. ``make views-check-bad``
moves ``adr_data[0]`` by 10.08 um along its edge
(``tests/cases/views_bad/make_bad_views.py``), and the check fails on that pin
alone:

::

    FAIL pin/adr_data[0]: shapes differ: abstract [('Metal3', 2980.56, 1045.28, 2981.28, 1045.48)], routed [('Metal3', 2980.56, 1035.2, 2981.28, 1035.4)], edges right against right
    views-check-bad: the check failed as it should, on pin/adr_data[0]

Timing
------

Each model was timed in a wrapper that instantiates ``wae`` once, in the
static timing tool, with the budgets of ``func.sdc``. The wrapper's clock port
gets the ``sg13g2_buf_4`` driver, so the budgets count from the arrival at the
block's clock pin plus the recorded mean arrival inside. The cell derates of
``func.sdc`` are set to 1 on the block's cell, since the model carries its own.
The crossing bounds, which name inner cells, are left out. The slacks were
compared with sign-off's flat timing of the same DEF, from the second whole
run (``build/signoff/wae/timing/func/CORNER/sta.tsv``). An output
must agree within 50 ps either way. Sign-off lists only the worst path of each
endpoint, so the figure for an input is an upper bound, and an input fails
only where the model reads more than 50 ps better. The reset ports are exempt.
Their bound ignores clock latency, and a model holds that latency inside its
arcs.

The tables give the worst slack of a selection of interfaces in ns, with the model's
figure first and the difference in ps. A dash marks an input that sign-off
lists as the start of no endpoint's worst path. The flat clock-to-output is
worked out from the output's slack, its budget, the margin and sign-off's
reference arrival.

Slow corner (mean ``clk`` arrival 2.690 ns in the wrapper, 2.834 ns at sign-off):

==================  =====  =======  ======  =====  ===================  =========  ====
Interface           Check  Model    Flat    ps     Clock-to-output      Flat       ps
==================  =====  =======  ======  =====  ===================  =========  ====
vtx_valid           setup  0.970    1.463   -493
vtx_data            setup  1.069    2.016   -947
adr_ready           setup  1.218    1.654   -435
strb_field          setup  3.118    3.031   +87
strb_line           setup  3.094    3.012   +82
scan_in             setup  1.328    1.942   -613
ring_in_data        setup  15.822   17.216  -1394
ring_in_data        hold   0.160    0.317   -157
vtx_ready           setup  4.176    4.469   -293   4.025                3.873      +152
vtx_ready           hold   0.658    0.828   -170   3.394                3.711      -317
adr_data            setup  3.962    4.198   -235   3.739                3.644      +95
adr_data            hold   0.433    0.444   -10    3.170                3.327      -158
scan_out            setup  1.257    1.875   -619   5.991                5.512      +479
ring_out_data       setup  18.654   18.985  -331   1.909                1.677      +232
ring_out_data       hold   0.474    0.436   +38    1.363                1.448      -85
==================  =====  =======  ======  =====  ===================  =========  ====

Typical corner (mean ``clk`` arrival 1.723 ns in the wrapper, 1.785 ns at sign-off):

==================  =====  =======  ======  =====  ===================  =========  ====
Interface           Check  Model    Flat    ps     Clock-to-output      Flat       ps
==================  =====  =======  ======  =====  ===================  =========  ====
vtx_valid           setup  2.198    3.002   -804
vtx_data            setup  2.166    3.348   -1182
adr_ready           setup  2.241    2.939   -698
strb_field          setup  3.566    3.587   -20
scan_in             setup  2.148    3.016   -868
ring_in_data        setup  16.921   18.212  -1291
ring_in_data        hold   0.046    0.176   -130
vtx_ready           setup  4.681    4.876   -195   2.552                2.418      +135
vtx_ready           hold   0.380    0.484   -104   2.151                2.320      -169
adr_data            setup  4.351    4.545   -193   2.382                2.249      +133
adr_data            hold   0.223    0.259   -36    1.994                2.094      -101
scan_out            setup  2.508    2.929   -422   3.772                3.410      +362
ring_out_data       setup  19.107   19.272  -165   1.150                1.036      +114
ring_out_data       hold   0.251    0.243   +8     0.842                0.901      -59
==================  =====  =======  ======  =====  ===================  =========  ====

Fast corner (mean ``clk`` arrival 1.169 ns in the wrapper, 1.197 ns at sign-off):

==================  =====  =======  ======  =====  ===================  =========  ====
Interface           Check  Model    Flat    ps     Clock-to-output      Flat       ps
==================  =====  =======  ======  =====  ===================  =========  ====
vtx_valid           setup  3.274    3.861   -587
vtx_data            setup  3.279    4.110   -831
adr_ready           setup  3.134    3.654   -519
strb_field          setup  3.864    3.896   -32
scan_in             setup  2.988    3.609   -620
ring_in_data        setup  17.850   18.768  -918
ring_in_data        hold   0.019    0.098   -80
vtx_ready           setup  4.958    5.102   -144   1.721                1.603      +118
vtx_ready           hold   0.228    0.296   -68    1.446                1.543      -97
adr_data            setup  4.573    4.708   -135   1.606                1.497      +109
adr_data            hold   0.121    0.154   -33    1.339                1.401      -62
scan_out            setup  3.205    3.537   -332   2.520                2.214      +306
ring_out_data       setup  19.315   19.430  -115   0.763                0.671      +92
ring_out_data       hold   0.140    0.139   +1     0.556                0.590      -34
==================  =====  =======  ======  =====  ===================  =========  ====

``make views-check`` fails. At every corner each of the 60 outputs misses the
tolerance at setup, and 11 to 22 outputs miss it at hold. At the slow corner
``strb_field``, ``strb_line`` and ``scan_in[6]`` read 57 to 87 ps better in the
model than sign-off. Every interface is in ``build/checks/views/check.log``, and the per-port
figures in ``build/checks/views/compare_CORNER.tsv``.

The differences have three known parts:

* The mean ``clk`` arrival in the wrapper is 30 to 140 ps below sign-off's
  (slow corner 2.690 against 2.834 ns). The block's
  budgets count from it, so every output's required time in the wrapper is that
  much earlier. The session times on the nominal extraction with the router's
  own timer. Sign-off extracts afresh and scales the capacitance per corner.
* For the worst port of each interface, the model's clock-to-output is 50 to
  480 ps later at setup, and 34 to 317 ps earlier at hold, than the flat figure. ``scan_out`` shows the largest gap.
  Part of this is in the flat figure itself, which assumes sign-off's
  reference arrival and leaves out its early and late split and reconvergence
  credit.
* The input setup arcs also follow the router's sign-off aim. At the slow
  corner, a model written without it read the inputs 0.09 to 0.43 ns worse
  still, and the outputs the same. A model written without the margins gave the
  same slacks, so the margins are not folded into the arcs.

The model is pessimistic at almost every port, so a top timed with it is safe
but gives away up to 0.6 ns on the outputs and more on the inputs. The three
slow-corner inputs that read better than sign-off are the ones that matter for
safety.

What was not checked
--------------------

* 62 to 63 input setup slacks and 7 or 8 input hold slacks a corner, which
  sign-off lists at no endpoint, so no flat figure exists for them. For the rest
  of the inputs the comparison is one-sided.
* The models against a flat run of the same timer on the same parasitics, which
  would split the model's own error from the differences of timer and
  extraction.
* A doctored Liberty model. Only the abstract was shown to fail on a bad input.
* The shift mode, whose budgets were not timed through the models.

Release layout
--------------

In the whole sign-off of the release layout (commit ``c32ea5b``) the views
were written with the platform's cell Liberty and, at slow and fast, the
extraction with its capacitance scaled by 1.12 and 0.88, as sign-off scales
it; the slow and fast SPEF now go out beside the nominal one. The abstract
leaves Metal1 to Metal3 open over the keep-out. Its read-back passed: all 161
pins agree with the routed DEF, the keep-out is open on Metal1 to Metal3 and
every other part of each used layer is blocked. The doctored twin, which
moves ``adr_data[0]`` and blocks Metal2 over the keep-out again, failed on
both.

The models' timing still differs from sign-off's flat timing of the same
layout beyond the 50 ps tolerance:

::

    views-check: slow: 242 port slacks compared, largest difference 2858 ps, 82 beyond 50 ps
    views-check: typ: 242 port slacks compared, largest difference 2440 ps, 70 beyond 50 ps
    views-check: fast: 242 port slacks compared, largest difference 1470 ps, 66 beyond 50 ps
    views-check: 218 failures

The largest differences are the vertex inputs' setup (model -0.368 ns
against 1.686 ns flat at slow for ``vtx_data``, -0.360 against 2.498 ns for
``vtx_valid``), which the models read pessimistically, and ``scan_out``
(1.294 ns pessimistic at slow). The address outputs differ by 72 to 247 ps,
and the strobes read up to 0.1 ns better in the models than flat. The cause
of the vertex inputs' difference is not found; the item stands open in
``signoff/pending``.


Models from flat timing
-----------------------

This read-back ran on the release layout rebuilt at commit ``abc072a``, with
the fill stage's layout (``build/fill``) and the finishing stage's OpenROAD
extraction. Sign-off's timing run of the same layout before fill
(``build/signoff/wae``) gave the same worst slacks as the flow's timing after
fill (setup 1.358 ns at slow, hold 0.053 ns at fast).

The check now compares like with like. For each corner and mode, a flat
session reads the routed netlist, the views' SPEF of the corner, the cell and
SRAM Liberty of the corner and the mode file in the static timer, and takes
every port's worst setup and hold slack (recovery and removal at the
resets). The wrapper around the model is timed in the same timer with the
same Liberty and the same mode file. Where sign-off names a port at a
worst path, the flat session gives sign-off's slack to the picosecond, for
example ``vtx_data`` setup 1.686 ns and ``scan_out`` setup 1.718 ns at slow.
For ``vtx_valid`` and ``ring_in_data`` sign-off lists only paths better than
the port's worst, so its figure bounds theirs from above.

Both sides count every budget from the reference register of
``build/views/wae_reference.tsv``. The flat session measured which arrival
the timer takes there: the late one for ``-max`` and the early one for
``-min``, on inputs and outputs alike, with no reconvergence credit. At slow,
on ``clk``, that is 3.074 ns for ``-max`` and 2.781 ns for ``-min``. The
release 1.0 wrapper counted both from the mean arrival, 2.928 ns, which
alone put an exact model 146 ps on the better side for setup.

Terms of the flat check
~~~~~~~~~~~~~~~~~~~~~~~

The table takes the functional mode at slow, on the worst vertex input, the
strobe with the least setup slack and the worst scan output, in ns. Each arc
is the model's figure at the slews that the wrapper gives it (input 0.037,
0.101 and ``clk`` 0.107 ns). The flat figure equivalent to an input's setup
arc is the data path plus library setup less the capture latency from the
``clk`` port. For an output it is the arrival less the clock's arrival at the
port. The release 1.0 writer's figures are those of a model written again
from this layout in the same way.

=========================================  ============  ===========  ============
Term                                       vtx_data[63]  strb_line    scan_out[2]
=========================================  ============  ===========  ============
Budget from the reference register (late)  3.074         3.074        3.074
Budget                                     3.900         4.900        4.854
Driver at the port                         0.008         0.070
Data path to the register or port          3.200         0.385        2.843
Clock at the ``clk`` port (driver)         0.069 early   0.069 early  0.076 late
Clock latency past the port                2.732 early   2.696 early  2.991 late
Library setup                              0.341         0.313
Reconvergence credit                       0             0            0
Uncertainty                                0.300         0.300        0.300
Flat slack                                 1.686         3.430        1.718
Flat slack with the derates at 1.0         2.133         3.744        1.853
Flat figure of the arc                     0.809         -1.998       5.834
Arc, release 1.0 writer                    2.737         -1.894       6.334
Arc, release 1.0 writer without its aim    0.799         -1.998       5.571
Arc, new model                             0.809         -1.997       5.834
Slack through the new model                1.682         3.429        1.723
=========================================  ============  ===========  ============

The release 1.0 models came from the router's own model writer, in a
session that read ``constraints/views.sdc`` and the router's sign-off aim.
``flow/views.tcl`` does not read ``flow/corners.tcl``, so the aim took its
placement defaults (coupling 2, input stacking 1, a 1.04 share for the clock
gate) and not the tables-only settings of the later stages. The model's data
delays therefore count a crosstalk push and input stacking that sign-off's
tables do not have, on top of the 5% derates. The router's own path report
reads the ``vtx_data[63]`` path 4.620 ns long against 3.200 ns flat, and the
model writer added a further 0.46 ns with the aim on. Its capture latency
was within 0.05 ns of flat and its library setup the same. With the aim off, the writer's input arcs agree
with flat within 10 ps, but its clock-to-output arcs leave out the 5% late
derate (``scan_out[2]`` 5.571 ns against 5.834 ns, 263 ps on the better side).
The writer cannot give right arcs for this block either way, so the models
now come from a generator of the project's own (``flow/write_model.tcl`` and
``flow/write_model.py``, described in the integration notes under Timing
models).

Fix
~~~

The generator times every port of the flat block at four input slews and
four output loads, for each clock and mode, and writes setup, hold, recovery
and removal constraints and late and early clock-to-output arcs, all
counted from the model's clock pin. Three faults of the timer shaped it:

* A load set after the SPEF was read is timed with the old reduction, which
  read ``scan_out`` 31 ps early. The generator reads the SPEF again at each
  load.
* An ideal slew at the port times the port's own wire differently from a
  driven port, 17 ps on ``scan_in[4]``, whose port net carries 0.072 pF of
  wire. Each constraint table is moved to agree with a last point behind the
  mode's ``sg13g2_buf_4`` driver (by up to 19 ps at slow).
* An arc without a condition beside conditional arcs between the same pins
  is taken for the default arc and turned off by case analysis, which hid
  the resets' removal arcs. A port and clock pair carries conditional arcs
  for both modes or none.

The reset pins' bound in the mode files ignores clock latency, which a model
cannot, so both sides of the check time the resets against each clock with a
zero budget from its reference register. No port is exempt.

``make views-check`` took 18 minutes with the models rebuilt: the port
timing 852 s in four sessions of one thread at a time, the abstract and
netlists under a minute, and the check itself 245 s on 4 threads.

Results
~~~~~~~

Differences of the model's slack from flat in ps, positive where the model
reads better, over 314 port slacks in operation and 316 in shift at each
corner:

======  =====  =======  =============================  ==============================
Corner  Mode   Largest  Most optimistic                Most pessimistic
======  =====  =======  =============================  ==============================
slow    func   5.6      +5.6 ``ring_in_valid`` hold    -5.2 ``ring_in_valid`` setup
slow    shift  5.6      +5.6 ``ring_in_valid`` hold    -5.2 ``ring_in_valid`` setup
typ     func   5.1      +5.1 ``ring_in_data[0]`` hold  -4.8 ``ring_in_valid`` setup
typ     shift  5.1      +5.1 ``ring_in_data[0]`` hold  -4.8 ``ring_in_valid`` setup
fast    func   4.5      +4.5 ``ring_in_data[1]`` hold  -4.1 ``ring_in_data[6]`` setup
fast    shift  4.5      +4.5 ``ring_in_data[1]`` hold  -4.1 ``ring_in_data[6]`` setup
======  =====  =======  =============================  ==============================

::

    views-check: func at slow: 314 port slacks compared, largest difference +5.6 ps (ring_in_valid hold), most optimistic +5.6 ps (ring_in_valid hold); 0 beyond 50 ps, 0 better by over 10 ps, 0 missing, 0 exempt
    views-check: abstract and models agree with the routed block

What difference remains is mostly the driver's delay at the clock pin, which
the timer works out on the block's extracted port net in flat timing and on
the model's pin capacitance in the wrapper (late at slow, 0.072 ns in the
wrapper against 0.076 ns flat).

``make views-check-bad`` now also makes the slow model's setup arcs of
``vtx_valid`` 100 ps easier (``tests/cases/views_bad/make_bad_views.py``), and
the check fails on them in both modes beside the moved pin and the closed
keep-out:

::

    FAIL slack/func/slow/vtx_valid/setup: model 1.808 ns, flat 1.712 ns, +96 ps better than flat (at most 10 ps)
    FAIL slack/shift/slow/vtx_valid/setup: model 16.000 ns, flat 15.904 ns, +96 ps better than flat (at most 10 ps)

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The models were compared with flat timing at the sign-off driver and the
  20 fF load. Other drivers and loads rest on the tables between four points.
* Both sides leave out the crossing bounds of the mode files, which name
  inner cells, and they time the resets against a zero budget, not the mode
  files' bound.
* The hold of the ports was not compared with sign-off, which lists only each
  endpoint's worst path.
