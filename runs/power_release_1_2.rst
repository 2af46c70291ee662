Power of release 1.2
====================

Release 1.2 draws 71.416 mW at the typical corner (1.20 V, 25 C) over the
bench's workload, as the sign-off's release run on commit ``cb3053c``
reports. This record splits that figure by class and by unit, measures how
often each register group loads, and adds the power of an idle block, as the
base for a release with clock gates. Clocking dominates: the clock network
and the registers, whose internal power is mostly their clock pins', take
59.8 mW of the 71.4, and an idle block with both clocks running still draws
66.1 mW.

The RTL of the power branch is that of ``cb3053c`` (no change in ``rtl/``,
``tb/`` or the cases), so the duty probe below runs on the RTL of the
release.

Split by class and unit
-----------------------

``checks/power_split.py`` reads a table of instance power (by default the
sign-off's own, made with the workload activity of the release run) and the
connectivity of the routed layout, which ``checks/power_nets.tcl`` writes
from the layout database or a DEF. It puts every instance into one class:

* clock network: each cell that a clock port reaches on the way to a
  register or macro clock pin, which takes in the clock buffers, the delay
  cells of the SRAM clock lead and the 31 clock gates (2,580 cells, the same
  set as the sign-off's clock group),
* register: the 11,904 scan flops, whose internal power holds the clock
  pin's share, which the library does not give apart from the data pins',
* combinational: every other standard cell, port buffers, ties and physical
  cells included,
* SRAM: the six macros.

Leakage of every class is a column of its own. Registers and macros go to
their unit by the RTL path in their names. A clock cell goes to the unit
whose registers it drives. A clock cell whose subtree reaches registers of
several units goes to the clock head, whole, and is not shared out. The log
gives what a share by sink count would add to each unit instead (for
example 0.89 mW to the walker and 0.82 mW to lane 0). Other cells go to a
unit by their name where it keeps an RTL path (1,248 cells). Otherwise they go
to the unit of the register D pins and macro pins that their outputs reach
through combinational logic (90,044 cells) and, when these lie in several
units, to the unit of the registers that drive them (3,529 cells). 4,050
cells reach only reset and scan pins ("reset and scan"), and 169 cells whose
loads and drivers both lie in several units stay unattributed. A diode goes
with the driver of its net, and fill has no net.

The split fails unless its table adds up to the power table and, for the
sign-off's table, to the report's ``power_mw``. It also fails on a table
line that does not parse, an instance that is in only one of the table and
the layout, a connectivity dump that is cut short or a clock net that
reaches a data pin. Each of these is tried once on a bad input in every
record run. Read from the routed DEF of the fill stage on the kit's LEFs
instead of the release run's database, the layout gives the same table.

Workload, sign-off's release run on ``cb3053c``, mW:

===============  =======  ========  =============  ======  =======  ======  =====
Unit             Clock    Register  Combinational  SRAM    Leakage  Total   Share
===============  =======  ========  =============  ======  =======  ======  =====
transform        0.969    3.428     0.549          0.000   0.001    4.948   6.9%
tiles            1.100    4.019     0.004          0.090   0.002    5.215   7.3%
walker           1.097    4.769     0.134          0.000   0.002    6.001   8.4%
lane 0           1.372    5.088     0.561          0.000   0.003    7.025   9.8%
lane 1           1.626    5.099     0.565          0.000   0.003    7.294   10.2%
lane 2           1.351    5.102     0.579          0.000   0.003    7.035   9.9%
crossbar         0.791    3.861     0.366          0.000   0.001    5.020   7.0%
bank 0           0.339    1.680     0.143          1.942   0.001    4.105   5.7%
bank 1           0.407    1.675     0.107          1.942   0.001    4.133   5.8%
bank 2           0.407    1.679     0.120          1.943   0.001    4.151   5.8%
bank 3           0.397    1.676     0.079          1.945   0.001    4.099   5.7%
readout          0.743    3.230     0.471          0.000   0.002    4.445   6.2%
control          0.236    1.122     0.032          0.000   0.001    1.390   1.9%
ring             0.118    0.093     0.004          0.000   0.001    0.216   0.3%
clock head       6.302    0.000     0.000          0.000   0.000    6.302   8.8%
reset and scan   0.000    0.000     0.000          0.000   0.000    0.000   0.0%
unattributed     0.000    0.000     0.037          0.000   0.000    0.037   0.1%
total            17.255   42.522    3.751          7.863   0.025    71.416  100%
===============  =======  ========  =============  ======  =======  ======  =====

The clock head holds 650 cells with 6.30 mW, 423 of which are leaf cells
(2.56 mW) that drive registers of more than one unit, because the tree
builder groups sinks by place and not by unit. The lanes draw 30% of the
power, and each bank about 4.1 mW, 1.94 mW of it in its SRAM.

``checks/power_report.tcl`` computes the instance power on its own (OpenROAD
with OpenSTA, the sign-off's typical libraries and macro views, the layout,
the typical SPEF, the port constraints and the activity file of the release
run). From the same activity it gives 71.4160 mW, and the split of its table
is the one above. With the kit's SRAM libraries in place of the sign-off's
macro views, the total is 71.280 mW, 0.19% lower, mostly in the switching
power of the macro outputs and the buffers behind them.

Register groups
---------------

A group is a set of registers that load under one condition, read from the
RTL. ``tests/probe/duty_probe.sv`` binds one counting module into each unit
of the RTL, and ``tests/probe/duty.sh`` builds it with the locked bench and
runs ``+test=workload +period_ns=9.708``. The bench still sees only the
ports. Each clock edge out of reset, the probe counts the groups whose load
condition is true and, for registers that load every cycle, the cycles in
which their qualifying valid bit is set. The workload has 87,502 ``clk``
cycles out of reset and 21,234 ``ring_clk`` cycles, over which the duties are
taken. The load conditions are:

================  ===========================================================
Unit              Groups and their load condition (valid bit)
================  ===========================================================
transform         live set ``accept & word_first``, vertex ``start``,
                  schedule ``step`` of a multiplier operand or result
                  (``busy``), product and accumulator every cycle (``busy``),
                  row range ``write``
tiles             row ranges ``row_range_we``, mesh ``wr_en & wr_first``,
                  read capture every cycle (``rd_en`` a cycle before)
walker            line ``walk_start``, address ``state == PAIR | issue &
                  bottom``, read flight every cycle (``issue |
                  flight1_valid``), queue ``pop | push``, operand ``load``,
                  quad ``accept``, search ``search_return``, runs
                  ``record_write``
lane              setup ``take | setting_up``, span register ``capture``,
                  stepping ``move | advance & acc_valid``, output
                  ``advance`` (``acc_valid``)
crossbar          each bank's queue ``push``
bank              issue ``q_pop``; access, compare, result, buffer every
                  cycle (their valid bits); read capture every cycle
                  (``access_valid | drain_access``); last write every cycle
                  (``buffer_valid | result_valid``)
readout           record slots ``dr_rvalid``, stages 1 to 4 ``advance``
                  (``pop``, ``valid_pipe``), output and skid words
control           live set ``copy`` (gated now), status word
                  ``status_load``, line timer every cycle (``timing``),
                  queue ages every cycle (``queue_count != 0``)
ring              staging registers ``act_write`` (gated now), status copy
================  ===========================================================

The clock power of a group now is its registers' internal power in the
workload plus their share of the leaf clock cells that drive them (a leaf
cell's power divided over the pins on its output net). The saving if gated
is that power times one less the gate duty, the lower of the load and the
valid duty, as a gate on the qualified enable would see it. The gate's own
power, its enable logic and the feedback multiplexers that a gate makes
unnecessary are not counted. Lanes, banks and queues are summed, with the
range of their duties. Workload of the release run, duties from the probe:

=========  ==================  ===========  ===========  ===========  =======  =======
Unit       Group               Registers    Load %       Valid %      Now mW   Saving
=========  ==================  ===========  ===========  ===========  =======  =======
transform  live set            329          0.002                     1.789    1.789
transform  vertex              72           1.17                      0.350    0.346
transform  schedule            213          19.94        22.23        1.059    0.848
transform  accumulator         96           100.00       22.23        0.574    0.447
transform  row range           40           1.17                      0.193    0.191
transform  other               50                                     0.255
tiles      row ranges          768          0.037                     3.960    3.958
tiles      mesh                82           0.002                     0.434    0.434
tiles      read capture        126          100.00       13.51        0.620    0.536
tiles      other               5                                      0.022
walker     line                58           0.018                     0.298    0.298
walker     address             48           1.30                      0.234    0.231
walker     read flight         44           100.00       3.46         0.219    0.211
walker     queue               255          4.36                      1.227    1.174
walker     operand             96           2.39                      0.451    0.440
walker     quad                461          2.39                      2.154    2.103
walker     search              45           11.12                     0.206    0.183
walker     runs                165          0.33                      0.802    0.800
walker     other               101                                    0.524
lanes      setup               3 x 768      12.28-13.27               11.030   9.623
lanes      span register       3 x 223      0.57                      3.142    3.123
lanes      stepping            3 x 270      23.41-23.78  34.20-34.59  3.902    2.981
lanes      output              3 x 67       89.01-89.06  33.61-34.02  0.946    0.626
lanes      other               3 x 38                                 0.585
crossbar   queues              4 x 256      17.25                     4.709    3.896
crossbar   other               40                                     0.219
banks      issue               4 x 64       17.25                     1.212    1.004
banks      access              4 x 64       100.00       17.25        1.212    1.003
banks      compare             4 x 64       100.00       17.25        1.210    1.002
banks      result              4 x 64       100.00       13.13        1.214    1.056
banks      buffer              4 x 64       100.00       1.69-2.25    1.219    1.197
banks      read capture        4 x 64       100.00       26.03        1.258    0.931
banks      last write          4 x 28       100.00       14.82        0.537    0.457
banks      other               4 x 20                                 0.440
readout    record slots        4 x 104      8.78                      1.908    1.741
readout    stage 1             68           100.00       35.11        0.320    0.208
readout    stage 2             77           100.00       35.11        0.370    0.240
readout    stage 3             52           100.00       35.11        0.252    0.163
readout    stage 4             33           100.00       35.11        0.160    0.104
readout    output              68           35.11                     0.343    0.223
readout    other               139                                    0.715
control    live set            371          0.002                     0.001    gated
control    status word         48           4.05                      0.240    0.230
control    line timer          16           100.00       37.19        0.083    0.052
control    queue ages          32           100.00       0.52         0.164    0.163
control    other               180                                    0.912
ring       staging             371          0.28                      0.002    gated
ring       status copy         48           16.68        16.67        0.066    0.055
ring       other               41                                     0.069
total                          11,904                                 53.816   44.066
=========  ==================  ===========  ===========  ===========  =======  =======

The registers outside any group (control state, counters, valid bits) are
"other". Together the registers' clock power now is 53.8 mW, and gating
every group at its duty would save 44.1 mW of it. The RTL widths differ from
the register counts where synthesis removed constant bits (768 of 770 setup
bits in each lane, 371 of 480 staging bits).

Idle
----

An idle block is one after reset with both clocks running and every input
still (``adr_ready`` high). ``checks/power_idle.sh`` simulates the routed
netlist of the release run in Verilator with the kit's cell models,
``tests/models/sg13g2_slgcp_1.v`` for the clock gate and two scan flop models
of its own (``checks/power_cells.v``), because the kit's flop models clock
through wires that only a timing check drives, which Verilator leaves
undriven. The bench ``checks/power_idle_tb.sv`` releases both resets, waits
1,000 cycles, records 4,096 ``clk`` cycles to a VCD and fails unless the
block is ready for a vertex and its outputs stayed still. Run on the RTL,
the same bench gives the same port values. ``checks/power_report.tcl`` then reads the VCD
with the same libraries, layout and SPEF, and fails unless every pin took its
activity from it (402,057 pins). Registers without reset keep their power-up
value, so the run is made from zeros and again from random values.

From zeros the block draws 66.10 mW in idle, 93% of its workload power. The
clock network draws what it draws in the workload, and the registers draw
more (48.78 against 42.52 mW): in the typical library a register whose data
stays still draws 4.40 uW of internal power with its clock running, above
the workload's mean of 3.54 uW. Only the macros and the logic fall silent.
From random values the registers draw 0.46 mW more, because still data of
other values changes their state-dependent power, and the transform's
accumulator adds a random product every cycle, because ``acc`` loads every
cycle and the operands hold. That adds 0.19 mW of logic and 0.18 mW in the
transform's registers. By the RTL, the operands also hold the last product of
a mesh after it, so a block that has worked idles in the same way.

=================  ===========  ===========  =============
Class              Workload mW  Idle, zeros  Idle, random
=================  ===========  ===========  =============
clock network      17.255       17.255       17.255
register           42.522       48.783       49.247
combinational      3.751        0.037        0.226
SRAM               7.863        0.004        0.004
leakage            0.025        0.024        0.025
total              71.416       66.103       66.756
=================  ===========  ===========  =============

By unit, idle from zeros, mW:

===============  =======  ========  =============  ======  =======  ======
Unit             Clock    Register  Combinational  SRAM    Leakage  Total
===============  =======  ========  =============  ======  =======  ======
transform        0.969    3.517     0.000          0.000   0.001    4.487
tiles            1.100    4.312     0.000          0.000   0.002    5.414
walker           1.097    5.595     0.000          0.000   0.002    6.694
lane 0           1.372    6.006     0.000          0.000   0.003    7.381
lane 1           1.626    6.005     0.000          0.000   0.003    7.635
lane 2           1.351    6.005     0.000          0.000   0.003    7.359
crossbar         0.791    4.677     0.000          0.000   0.001    5.469
bank 0           0.339    1.899     0.000          0.001   0.001    2.241
bank 1           0.407    1.899     0.000          0.001   0.001    2.308
bank 2           0.407    1.899     0.000          0.001   0.001    2.308
bank 3           0.397    1.899     0.000          0.001   0.001    2.298
readout          0.743    3.752     0.000          0.000   0.002    4.497
control          0.236    1.220     0.033          0.000   0.001    1.490
ring             0.118    0.097     0.003          0.000   0.001    0.219
clock head       6.302    0.000     0.000          0.000   0.000    6.302
reset and scan   0.000    0.000     0.000          0.000   0.000    0.000
unattributed     0.000    0.000     0.000          0.000   0.000    0.000
total            17.255   48.783    0.037          0.004   0.024    66.103
===============  =======  ========  =============  ======  =======  ======

What gating can reach
---------------------

Every group behind a gate on its own enable would save 44.1 mW of the
workload's 71.4 mW, which leaves about 27 mW: the clock head (6.3 mW), the
tree above the gates, the SRAMs (7.9 mW), the logic (3.8 mW) and the cycles
in which the registers load. In idle every enable is low, so the same gates
would take away the 56.5 mW that these groups draw there and leave about
9.6 mW, most of it the clock head. The figures leave out the gates' own
power (about 1.5 uW for a gate on ``clk``, as the live set's draws in the
workload), their enable logic and the enable multiplexers that a gate makes
redundant. The leaf cells of a group go only if the tree builder puts them
behind its gate. The plan, ranked by saving in the workload:

====  ===================================  =====  ===========  =========
Rank  Gate                                 Gates  Enable duty  Saving mW
====  ===================================  =====  ===========  =========
1     lane setup, ``take | setting_up``      3      12.3-13.3    9.62
2     bank stages on their valid bits      28     1.7-26.0     6.65
3     tile row ranges, ``row_range_we``      2      0.037        3.96
4     crossbar queues, each ``push``         4      17.3         3.90
5     lane span register, ``capture``        3      0.57         3.12
6     lane stepping                        3      23.4-23.8    2.98
7     walker quad, ``accept``                1      2.39         2.10
8     transform live set                   1      0.002        1.79
9     readout record slots, ``dr_rvalid``    4      8.78         1.74
10    transform schedule and accumulator   2      19.9-22.2    1.30
11    walker queue, ``pop | push``           1      4.36         1.17
12    walker runs, ``record_write``          1      0.33         0.80
13    readout stages and output            5      35.1         0.94
14    the other 16 groups                  16     0.002-37.2   4.00
      all 73 groups not yet gated          74                  44.07
====  ===================================  =====  ===========  =========

Rerunning
---------

You rerun the whole record on a signed-off layout with:

.. code-block:: sh

   make power-record POWER_SIGNOFF=<sign-off output folder>

which calls ``checks/power_record.sh`` with the output folder of a sign-off
run. Its further arguments name another DEF or layout database, SPEF and
routed netlist than the run's own. The parts run alone as:

.. code-block:: sh

   checks/power_split.py <sign-off folder> --layout <def or odb> --out <folder>
   tests/probe/duty.sh <build folder>
   checks/power_idle.sh <sign-off folder> <folder> [netlist] [def or odb] [spef]
   checks/power_split.py <sign-off folder> --power <folder>/zero/instances.tsv --label idle --out <folder>
   checks/power_split.py <sign-off folder> --duty <build folder>/duty.tsv --out <folder>

The figures of this record other than the sign-off's come from one record
run, ``make power-record`` on the output folder of the release run, which
took 14 min 48 s with four threads (8 min of it the netlist build), on
commit ``98ca0fd``. It ended with:

::

    power_split: workload total 71.4160 mW, sign-off report 71.4160 mW, expected 71.4160 mW, PASS
    power_split: reproduced total 71.4160 mW, sign-off report 71.4160 mW, expected 71.4160 mW, PASS
    duty: over 87502 clk cycles out of reset (87538 in all), the ring over 21234 ring_clk cycles
    idle: vtx_ready 1 adr_valid 0 ring_out_valid 0, 0 output changes while recording
    POWER instances 398522 total_w 0.06610304891684199 unannotated_pins 0
    POWER instances 398522 total_w 0.0667562227453713 unannotated_pins 0
    power_split: clock power of the registers now 53.816 mW, 50.071 mW of it in groups not yet gated, saving if every group is gated at its duty 44.066 mW
       duty: power_split: FAIL no duty for lane 1 stepping
    power_record: done

Every bad input of the probe's table and of the split failed with its own
message.

What was not checked
--------------------

* The clock pin's share of a register's internal power is not separable in
  the library, so the clock power of a group is its registers' whole
  internal power. The figure of 4.40 uW for a still register comes from the
  library's state-dependent tables and was not set against another source.
* The savings are estimates from the duties, not the power of a gated
  layout. The gate overheads above are left out, and rebuilding the tree
  behind the gates will move leaf cells between groups.
* The bank's buffer and last-write registers rely on loading every cycle,
  so that the buffer holds the result displaced in the previous cycle, and
  the read capture flops are the only load of the macro's output, whose read
  takes most of the cycle. Gating them needs a test of the displacement and
  a timing run with the gate's latency on the SRAM read path.
* The valid duty of a stage is that of its own valid bit, which over the run
  equals that of the valid that it loads with. The load conditions were read
  from the RTL and are not proved equal to the synthesized enables.
* The duties come from the workload alone (1,024 vertices in two meshes and
  two commits of the live set). The other cases were not probed.
* The idle runs are zero-delay, so they hold no glitch power, and the two
  scan flop models stand in for the kit's models without a proof that they
  are equal. The idle bench checks only the ports. 4,096 cycles after
  1,000 cycles of settling are recorded, and activity slower than that is
  not covered.
* Only the typical corner was split. With the kit's SRAM libraries in place
  of the sign-off's macro views, the own report gives 71.280 mW.
* The clock head is not shared out to the units, and 169 combinational cells
  (0.037 mW) stay unattributed.
