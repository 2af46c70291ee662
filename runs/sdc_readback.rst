Plain constraints read back
===========================

The mode files count every port budget from the register nearest the mean
clock arrival, which sign-off's SDC script finds in the timer once the tree is
built. Until now the views handed off copies of the mode files, which need that
script. ``make views`` now writes one plain SDC file for each mode and corner
(``flow/views_sdc.tcl``), with the register named by ``-reference_pin``, and
``build/views/wae_reference.tsv`` with the registers and their arrivals.
``make sdc-check`` reads each file back in the static timer alone, on the
routed netlist with the SPEF and Liberty of its corner, and compares it with
sign-off's timing of the same layout (``checks/sdc_readback.py``).

The run was made on the release layout rebuilt at commit ``abc072a``
(``build/eco/wae.def``, sha256 ``67883362ad48``), against sign-off's timing
checks of it (``signoff run signoff/wae.toml --only timing``, in
``build/signoff/wae``). The writer and both checks ran through ``make views
sdc-check sdc-check-bad`` in a scratch copy of the build that held that DEF,
the extraction of the corrected ``flow/finish.tcl`` and that sign-off run. The
main build's ``make views`` then wrote the same six files and the same
registers.

The flow then moved to the filled layout (``build/fill/wae.def``, sha256
``f0db8c621049``). On it ``make views``, ``make sdc-check`` and ``make
sdc-check-bad`` ran in the main build, with ``SDC_SIGNOFF`` set to a timing run
of sign-off on that DEF (``--only timing``, in a scratch folder). The
registers, arrivals and slacks are the same as below to the last digit, and
the twin failed on the same seven items.

Reference registers
-------------------

The timer picks the register at each corner afresh, so each mode gets one file
a corner. Both modes pick the same register at each corner. Arrivals are in
ns, with the 5% derates.

=====  ======  ==================================================  =====  =====
Mode   Corner  ``clk`` reference register (clock pin)              Late   Early
=====  ======  ==================================================  =====  =====
both   slow    ``u_walk.run_any[2]$_DFFE_PP_/CLK``                 3.074  2.781
both   typ     ``u_xform.acc[31]$_DFF_P_/CLK``                     1.940  1.756
both   fast    ``g_lane[1].u_lane.vertex_x[0][1]$_DFFE_PP_/CLK``   1.299  1.175
=====  ======  ==================================================  =====  =====

The ``ring_clk`` registers are ``u_ring.stage[26].value[0]``, ``stage[19].value[7]``
and ``stage[13].value[1]`` at slow, typical and fast. Every mean of late and
early equals sign-off's reference arrival to the picosecond.

Extraction
----------

The first read-back failed at every corner. The flow's SPEF came from the
router's own extraction, which gives 969.6 pF of wire capacitance against
941.1 pF in sign-off's (3% more, with twice the coupling) and a quarter of its
resistance. The router also timed with a via resistance ten times below the
technology LEF's, because the platform's ``setRC.tcl`` lowers it in the
database. Setting the LEF's via resistance alone moved the worst setup by less
than 1 ps, so the extraction engine itself was the cause. With the router's
SPEF the timer picked other reference registers at every corner (at slow,
``g_lane[0].u_lane.gradient_v[4]`` for ``clk``), and the slacks missed:

::

    FAIL reference/func/slow/clk: g_lane[0].u_lane.gradient_v[4]$_DFFE_PP_/CLK in the views, u_walk.run_any[2]$_DFFE_PP_/CLK at sign-off
    FAIL slack/func/slow: beyond 10 ps: output_setup 1.7402 against 1.7181 ns, recovery 2.5407 against 2.5284 ns, setup 1.2835 against 1.3594 ns, worst_setup 1.2835 against 1.3594 ns
    FAIL endpoints/func/slow: 15465 of 48625 endpoint slacks beyond 10 ps, 0 missing, 0 not at sign-off; such as u_xform.op_b[12]$_DFFE_PP_/D setup read back 2.5373 ns, sign-off 2.7747 ns

``flow/finish.tcl`` now extracts the routed DEF in an OpenROAD session of its
own (``build/final/extract.tcl``), with the technology LEF's via resistance,
the platform's rules and the first model of the rules, which is what sign-off
does. Its SPEF equals sign-off's byte for byte apart from the date, at all
three corners once the capacitance is scaled. The extraction takes about 45 s
on one thread. The writer runs in OpenROAD too, not in the router, because the
11,310 registers lie so close around the mean that a timer which differs by a
picosecond picks another one.

Worst slack in ns, read back on each extraction, and sign-off:

=====  ======  ======  ===============  ===============  ========
Mode   Corner  Check   Router's SPEF    OpenROAD's SPEF  Sign-off
=====  ======  ======  ===============  ===============  ========
func   slow    setup   1.2835           1.3594           1.3594
func   slow    hold    0.2088           0.2122           0.2122
func   typ     setup   2.8550           2.8289           2.8289
func   fast    setup   3.4885           3.4583           3.4583
func   fast    hold    0.0583           0.0554           0.0554
shift  slow    setup   13.1471          13.1396          13.1396
=====  ======  ======  ===============  ===============  ========

The flow's own figures of the finishing stage moved with it, from 1.283 to
1.358 ns setup at slow and from 0.057 to 0.053 ns hold at fast.

Read-back
---------

With the new extraction every check agrees:

======  ======  ==========================================  ========  ========  =========  =========  =====
Mode    Corner  ``clk`` reference                           Sign-off  Sign-off  Read-back  Read-back  Diff.
                                                            setup     hold      setup      hold       (ps)
======  ======  ==========================================  ========  ========  =========  =========  =====
func    slow    ``u_walk.run_any[2]``                       1.3594    0.2122    1.3594     0.2122     0.0
func    typ     ``u_xform.acc[31]``                         2.8289    0.1167    2.8289     0.1167     0.0
func    fast    ``g_lane[1].u_lane.vertex_x[0][1]``         3.4583    0.0554    3.4583     0.0554     0.0
shift   slow    ``u_walk.run_any[2]``                       13.1396   0.2122    13.1396    0.2122     0.0
shift   typ     ``u_xform.acc[31]``                         15.7642   0.1167    15.7642    0.1167     0.0
shift   fast    ``g_lane[1].u_lane.vertex_x[0][1]``         17.1979   0.0554    17.1979    0.0554     0.0
======  ======  ==========================================  ========  ========  =========  =========  =====

Recovery, removal, output setup and output hold agree as well, and so does
the slack of every endpoint (48,625 a corner in ``func``, 47,292 in
``shift``, largest difference below 0.01 ps). The 930 constraint lines that
the timer holds after reading each file equal those that sign-off holds
after reading the mode file (``effective.sdc``), once both are written in
sign-off's units. ``build/checks/sdc/worst.tsv`` holds every check.

Doctored twin
-------------

``make sdc-check-bad`` (``tests/cases/sdc_bad/make_bad_sdc.py``) moves the
``clk`` reference of ``wae_func_slow.sdc`` to an SRAM's clock pin, about a
nanosecond earlier than the registers, and widens the vertex inputs' budget
of ``wae_shift_fast.sdc`` from 20 to 38 ns. The check fails on exactly the
seven items listed in the case:

::

    FAIL reference/func/slow/clk: the head of wae_func_slow.sdc gives ('g_bank[0].u_bank.sram.macro/A_CLK', 3.074, 2.781), the reference table ('u_walk.run_any[2]$_DFFE_PP_/CLK', 3.0743, 2.7815)
    FAIL slack/func/slow: beyond 10 ps: hold -0.6649 against 0.2122 ns, output_setup 0.6734 against 1.7181 ns, worst_hold -0.6649 against 0.2122 ns, worst_setup 0.6734 against 1.3594 ns
    FAIL slack/shift/fast: beyond 10 ps: setup 0.2931 against 18.2931 ns, worst_setup 0.2931 against 17.1979 ns
    sdc-check-bad: the check failed as it should, on constraints/func/slow constraints/shift/fast endpoints/func/slow endpoints/shift/fast reference/func/slow/clk slack/func/slow slack/shift/fast

The check also fails on ``signoff/layout`` when the sign-off run is not of
the routed DEF as it is now.

What was not checked
--------------------

* The files were not read in a timer other than OpenSTA, so whether another
  tool takes the escaped register names and ``-reference_pin`` alike is open.
* The ECO stage still repairs on the router's extraction, which reads about
  76 ps less setup at slow than sign-off.
* The read-back of the filled layout was compared with a timing run of
  sign-off alone, not with a whole sign-off run.
