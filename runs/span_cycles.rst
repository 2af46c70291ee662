Span cycles of the overrun line
===============================

The ``synthetic`` bench run ends with a line that crosses all 930 triangles
of a 32 x 16 zigzag in 4,800 fragments (design review, finding S5). At 16
cycles a span, three lanes would set it up in 4,960 cycles, but the line
takes 5,610 (``LINE_MAX``), about 18.1 cycles a span in each lane. This run
splits each lane's cycles on that line by what the lane was doing, with a
probe inside the design, on the RTL of release 1.1 (commit ``360e19a``, whose
RTL is unchanged since ``d29da95``).

Probe
-----

``tests/probe/span_probe.sv`` is bound into ``wae_lane``, ``wae_walk`` and
``wae_ctrl`` and compiled with the RTL and the unchanged bench in Verilator.
The bench still sees only the ports. Each bound module writes one row a
``clk`` cycle (the control only on line events and in reset) into its own TSV file,
``lane0.tsv`` to ``lane2.tsv``, ``walk.tsv`` and ``line.tsv``, with the values
that the clock edge samples. ``tests/probe/span_cycles.py`` then finds the
line, sorts every lane cycle into one category and prints the table. You run
both from the project's root with:

.. code-block:: sh

   tests/probe/run.sh

An optional argument names another build folder than ``build/probe``. The script
builds with four jobs, runs ``+test=synthetic`` and needs ``BENCH PASS``. From
an empty build folder it took 22 to 26 s, about 17 s of it the build.

The probe reads these signals:

==============  =============================================================
Module          Signals
==============  =============================================================
``wae_lane``    ``take``, ``step``, ``step[11] & empty``, ``slot_state ==
                SLOT_DONE``, ``move``, ``stepping``, ``out_valid``,
                ``blocked``, ``frag_valid``, ``frag_accept``, ``tri_valid``,
                ``tri_ready``, ``line_start``, ``rst_n``
``wae_walk``    ``have``, ``lane_open``, ``tri_valid``, ``tri_ready``
``wae_ctrl``    ``line_in``, ``line_drop``, ``line_push``, ``bypass &
                ~line_full``, ``line_pop``, ``line_start``, ``fill_event``,
                ``line_timer``, ``fill_end``, ``finish``, ``finish_time``,
                ``reset_n``
==============  =============================================================

The overrun line is found in the case first. Its script has one
``LINE_RANGE`` step whose lower bound (4,960) lies above the line time of
3,052 cycles, and the overrun line is the first line strobed after the commit
before that step, strobe 9 of 10 (script step 69). In the design, the line
starts with ``line_start`` and its fill ends at the first cycle of the idle
run that ``fill_event`` confirms ``SETTLE`` cycles later. ``LINE_MAX`` counts
from the strobe, two cycles before ``line_start``. The script fails unless a
line strobe was held during the fill, the line's ``LINE_MAX`` equals the
bench's reading, and the lanes took 930 triangles and sent 4,800 fragments,
as the case generator counts.

Each cycle from the cycle after one take up to and including the next take
falls into exactly one category:

=================================  ==========================================
Category                           Lane state in the cycle
=================================  ==========================================
setup steps, spans                 ``step`` 1 to 16 of a span with fragments
setup steps, empty spans           ``step`` 1 to 11 of a span that stops empty
hand-off, DONE that moves          ``SLOT_DONE`` with ``move``
hand-off, FREE cycle of the take   ``SLOT_FREE`` with ``take``
free, walker supply                free, no take, ``have`` low
free, NEAR rule                    free, ``have`` and ``tri_ready``, but
                                   ``lane_open`` low
free, lower lane first             free, ``lane_open``, a lower lane open
held, order interlock              ``SLOT_DONE``, stepping slot ``out_valid``
                                   and ``blocked``
held, bank                         ``SLOT_DONE``, ``frag_valid`` without
                                   ``frag_accept``
held, stepping a long span         ``SLOT_DONE``, stepping slot busy otherwise
held, stepping slot idle           held with ``stepping`` low, never in 1.1
=================================  ==========================================

A cycle that fits none of them fails the script, and so does a setup of other
than 16 or 11 steps, a count of DONE cycles that move other than the spans
between takes, and categories that do not add up to the cycles between the
first and the last take.

Result
------

Cycles of each lane, with the cycles per take-to-take interval (309 in each
lane) in brackets:

=================================  ===============  ===============  ===============
                                   Lane 0           Lane 1           Lane 2
=================================  ===============  ===============  ===============
takes                              310              310              310
spans                              310              310              310
empty spans                        0                0                0
fragments accepted                 1,601            1,600            1,599
setup steps, spans                 4,944 (16.00)    4,944 (16.00)    4,944 (16.00)
setup steps, empty spans           0                0                0
hand-off, DONE that moves          309 (1.00)       309 (1.00)       309 (1.00)
hand-off, FREE cycle of the take   309 (1.00)       309 (1.00)       309 (1.00)
free, walker supply                0                3 (0.01)         5 (0.02)
free, NEAR rule                    0                0                0
free, lower lane first             0                0                0
held, order interlock              0                0                0
held, bank                         0                0                0
held, stepping a long span         0                0                0
held, stepping slot idle           0                0                0
take to take, total and mean       5,562 (18.00)    5,565 (18.01)    5,567 (18.02)
before the first take              10               11               13
after the last take                36               32               28
=================================  ===============  ===============  ===============

In each lane the 2 cycles before ``line_start``, the cycles before the first
take, the take-to-take intervals and the cycles after the last take add up to
the 5,610 of ``LINE_MAX``. The run printed:

::

    span_cycles: line start at cycle 46881, fill end at cycle 52489, LINE_MAX 5610, 1 strobe(s) held
    span_cycles: the bench read the same LINE_MAX
    span_cycles: 930 triangles and 4800 fragments, as the case generator counts
    span_cycles: PASS

The 2 extra cycles a span are the lane's own hand-off. A set-up span spends a
cycle in ``SLOT_DONE`` even when the stepping slot is idle, because ``move``
is decoded from the registered state, and the slot is then ``SLOT_FREE`` for
a cycle before ``tri_ready`` lets the next take in. So a lane takes a
triangle every 18 cycles, not 16. The walker, the NEAR rule, the order
interlock and the banks cost nothing on this line, because its spans average
5.2 fragments and every stepping slot is empty long before the next setup
ends.
The last 0.1 cycle a span of the 18.1 is the line's head and tail, 43 to 48
cycles a lane. They hold the two strobe cycles and the walker's start before
the first take, and the last span's setup, hand-off, stepping and bank writes
after the last take. Lanes 1 and 2 also waited 3 and 5 cycles for the
walker. The specification's 572 spans a line at 16 cycles therefore come to about 508 at
18, close to the 506 that the 18.1 gave.

The other categories were checked on a line that uses them, line 4 of the
``slow_walk`` run (``span_cycles.py --case tests/cases/slow_walk --strobe
4``). There lane 0 spent 1,980 cycles under the NEAR rule, 124 held behind a
long span, 66 held by the bank and 6 held by the order interlock, and set up
two empty spans in 11 steps each. Lower lane first was not seen on either
line.

Two forms of the lane
---------------------

``run.sh`` reads the lane in either form, picked from ``rtl/wae_lane.v`` by a
``ready_valid`` declaration or ``SLOT_DONE``, and fails on both or neither.
The form with a span register binds ``capture`` and ``ready_valid`` instead
of ``slot_state`` and ``move``. It counts a step 16 with a take as a setup
step and a step 16 without ``capture`` as held by the stepping slot, with
the same split as a held ``SLOT_DONE``.

Release 1.2
-----------

The same probe ran on the release 1.2 RTL, in which a set-up span is captured
into a span register at the end of step 16 and the next take comes in step
16 itself (``tests/probe/run.sh``, commit ``6050af4`` with the release 1.2
bench). The overrun line then takes 4,992 cycles from its strobe:

=================================  ===============  ===============  ===============
                                   Lane 0           Lane 1           Lane 2
=================================  ===============  ===============  ===============
takes and spans                    310              310              310
setup steps, spans                 4,944 (16.00)    4,944 (16.00)    4,944 (16.00)
hand-off, FREE cycle of the take   0                2 (0.01)         3 (0.01)
free, walker supply                0                1 (0.00)         2 (0.01)
every other category               0                0                0
take to take, total and mean       4,944 (16.00)    4,947 (16.01)    4,949 (16.02)
before the first take              10               11               13
after the last take                36               32               28
=================================  ===============  ===============  ===============

Every lane now takes a triangle every 16 cycles. The 5 cycles that lanes 1
and 2 lose come from the walker, which loads a quad only after both triangles
of the previous quad have gone: a lane whose step 16 falls in the cycle after
a quad's second triangle waits one or two cycles and keeps that phase. The
specification's count for the line is 4,986 cycles, and the line takes 6 more
for these waits. The run printed:

::

    span_cycles: line start at cycle 46963, fill end at cycle 51953, LINE_MAX 4992, 1 strobe(s) held
    span_cycles: the bench read the same LINE_MAX
    span_cycles: 930 triangles and 4800 fragments, as the case generator counts
    span_cycles: PASS

Failing checks
--------------

``run.sh`` runs the script on three bad inputs made from the good run, and
each failed as it should:

::

    gap: span_cycles: FAIL lane 1: categories add up to 5564 of 5565 cycles between takes
    unparsed: span_cycles: FAIL unparsed line .../bad_unparsed/lane0.tsv:49687: take = 'z'
    no_overrun: span_cycles: FAIL no overrun line in tests/cases/workload/script.hex: no LINE_RANGE step bounded above 3052 cycles

Not measured
------------

Only the overrun line of ``synthetic`` is tabulated, in Verilator alone, on
the RTL and not on a netlist. The simulator of the sign-off flow did not run
the probe. The cycles before the first take and after the last take are
totals, not split into categories. The second form was run on the release 1.2 RTL (section Release 1.2). It assumes the names ``take``, ``step``, ``empty``,
``capture`` and ``ready_valid``, and that ``capture`` is high for both kinds
of capture, so a rename stops the build and another meaning of ``capture``
would sort step 16 wrongly. Since every cycle gets exactly one category or
the script fails, the add-up check catches rows missing from the files, as
the bad input shows, but not a wrong reading of what a signal means.
