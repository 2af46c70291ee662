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
helpers, so a top that reads them needs those helpers too.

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

