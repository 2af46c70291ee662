Integration notes
=================

``wae`` is one flat hard macro on IHP SG13G2, 2981.28 x 2128.14 um, with six
SRAM macros inside, routed on Metal1 to TopMetal1. TopMetal2 is left to the
chip, which carries the supply grid over the block and feeds its TopMetal1
straps. These notes are for the chip team that places the block.

Unless a table names another source, the figures come from the release
layout, built at commit ``c32ea5b``, and from its whole sign-off, the third
run in ``runs/signoff_whole.rst`` (``SIGNOFF PASS``). Outline, pins, supplies
and scan chains are fixed by the floorplan and the frozen netlist. The
figures that routing moves, such as clock insertion, static drop and metal
density, are kept in the tables marked "layout figures".

Views
-----

``make views`` builds the hand-off views in ``build/views`` from the routed
layout and its extraction, and runs the stages before them where their inputs
changed. Each Liberty model is written in a session that loads its own corner
alone, from ``constraints/views.sdc``, which holds the clocks, their
uncertainty and the 5% derates but no port driver or load. ``make
views-check`` reads the views back (``runs/views_readback.rst``).

===============================  ==========================================================
File                             Contents
===============================  ==========================================================
``wae.gds``                      layout with the kit's cells and SRAMs merged in
``wae.lef``                      abstract: outline, signal pins with antenna data, the
                                 TopMetal1 supply straps as pins, Metal4 to TopMetal1
                                 blocked over the whole outline, Metal1 to Metal3 blocked
                                 over all of it but the keep-out
``wae_slow_1p08V_125C.lib``      timing model at slow, 1.08 V, 125 C
``wae_typ_1p20V_25C.lib``        timing model at typical, 1.2 V, 25 C
``wae_fast_1p32V_m40C.lib``      timing model at fast, 1.32 V, -40 C (the SRAMs' fast
                                 model is the kit's -55 C one)
``wae_*_arrival.tcl``            mean clock arrival at the registers for each corner and
                                 clock, which the port budgets count from
``wae.v``, ``wae_pg.v``          routed netlist, without and with supply connections
``wae.spef``                     parasitics from the flow's extraction at nominal RC
``wae_slow.spef``,               the same with capacitance scaled by 1.12 and 0.88, as the
``wae_fast.spef``                slow and fast timing use it
``wae_func.sdc``,                the block's constraints in each mode, copies of
``wae_shift.sdc``                ``constraints/func.sdc`` and ``constraints/shift.sdc``
===============================  ==========================================================

The mode files source sign-off's SDC helpers (``/opt/signoff/sdc.tcl``) for
the mean clock arrival, so a chip flow that reads them needs those helpers
too. The platform's extraction rules hold one process corner, so the slow and
fast parasitics are scaled copies, not separate extractions.

The models already carry the block's 5% derates. Set the cell derate of the
``wae`` instance to 1.0 in the chip's timing, or its arcs are derated twice.
The models read the vertex inputs' setup 2.0 to 2.9 ns worse than flat timing
of the block, and the strobe inputs up to 0.1 ns better. Until the cause is
found, time the vertex stream and the strobes at the chip with the block's
netlist and SPEF rather than with the models (``runs/views_readback.rst``).

Place the block unrotated or mirrored (N, FN, S, FS). A turn by 90 degrees
would turn the SRAMs' poly out of the kit's direction and put the TopMetal1
straps parallel to the chip's TopMetal2 grid.

Outline
-------

The die is 2981.28 x 2128.14 um (6,344,581 um2), with its origin at the lower
left corner. The core sits 10.08 um inside the east and west edges and 11.34
um inside the north and south edges. The SRAMs lie along the west, north and
south edges, with no pins on the north edge.

=================================  ======  ================  ===============
Macro                              Orient  Origin (um)       Size (um)
=================================  ======  ================  ===============
``u_tile.tile0.macro``             FS      10.08, 772.56     784.48 x 191.34
``u_tile.tile1.macro``             N       10.08, 1164.24    784.48 x 191.34
``g_bank[0].u_bank.sram.macro``    N       1362.24, 1780.34  784.48 x 336.46
``g_bank[1].u_bank.sram.macro``    N       2186.72, 1780.34  784.48 x 336.46
``g_bank[2].u_bank.sram.macro``    FS      1362.24, 11.34    784.48 x 336.46
``g_bank[3].u_bank.sram.macro``    FS      2186.72, 11.34    784.48 x 336.46
=================================  ======  ================  ===============

Pins
----

The block has 159 signal pins. Each is a shape at the die edge, 0.72 um deep
and 0.20 um wide. West and east pins are on Metal3, south pins on Metal2.
Positions below are pin centres along the edge. Bits of a bus are not in
index order within their span, so take each pin's position from ``wae.lef``.
Neighbouring pins are at least two tracks apart (0.84 um on Metal3, 0.96 um
on Metal2).

West edge, x = 0, Metal3, in the channel between the tiles:

==================  ====  =====  ===================
Pins                Dir   Count  y (um)
==================  ====  =====  ===================
``vtx_data[63:0]``  in    64     973.98 to 1047.06
``vtx_ready``       out   1      974.82
``vtx_valid``       in    1      975.66
==================  ====  =====  ===================

East edge, x = 2981.28, Metal3, between the north and south banks:

==================  ====  =====  ===================
Pins                Dir   Count  y (um)
==================  ====  =====  ===================
``adr_data[32:0]``  out   33     964.74 to 1039.50
``adr_ready``       in    1      974.82
``adr_valid``       out   1      975.66
==================  ====  =====  ===================

South edge, y = 0, Metal2, west of bank 2 (the ring and scan chain 7):

=======================  ====  =====  ===================
Pins                     Dir   Count  x (um)
=======================  ====  =====  ===================
``scan_in[7]``           in    1      20.64
``ring_in_data[15:0]``   in    16     382.56 to 570.72
``ring_out_data[15:0]``  out   16     492.96 to 592.80
``ring_clk``             in    1      539.04
``ring_in_valid``        in    1      582.24
``ring_out_valid``       out   1      596.64
``ring_rst_n``           in    1      684.00
``scan_out[7]``          out   1      1349.28
=======================  ====  =====  ===================

South edge, y = 0, Metal2, in the 40 um gap between banks 2 and 3 (x 2146.72
to 2186.72):

===============  ====  =======  ===============  ====  =======
Pin              Dir   x (um)   Pin              Dir   x (um)
===============  ====  =======  ===============  ====  =======
``rst_n``        in    2148.96  ``scan_in[0]``   in    2158.56
``scan_en``      in    2149.92  ``scan_out[3]``  out   2159.52
``strb_field``   in    2150.88  ``scan_in[2]``   in    2160.48
``strb_line``    in    2151.84  ``scan_in[3]``   in    2161.44
``test_mode``    in    2152.80  ``scan_in[4]``   in    2162.40
``scan_out[1]``  out   2153.76  ``scan_out[5]``  out   2165.28
``scan_out[2]``  out   2154.72  ``scan_out[4]``  out   2169.12
``scan_out[0]``  out   2155.68  ``scan_out[6]``  out   2172.00
``clk``          in    2156.64  ``scan_in[5]``   in    2183.52
``scan_in[1]``   in    2157.60  ``scan_in[6]``   in    2184.48
===============  ====  =======  ===============  ====  =======

Keep-out
--------

The chip places its process and temperature monitor in a keep-out over the
die's hot spot, centred at 40% of the die's width and 55% of its height. The
block puts no cell in it or in its 10 um halo, and no wire on Metal1, Metal2
or Metal3 in it. Metal4 and higher layers of the block pass over it, and the
chip's TopMetal2 may pass over it too. The contents below were read from
``build/final/wae.gds`` of commit ``7e14ca2``. The wires above the keep-out
follow the routing and were not read again from the release layout; the
floorplan check held the release layout's Metal1 to Metal3 clear of it.

================================  ==========================================================
Item                              Value
================================  ==========================================================
Keep-out                          1132.51, 1125.48 to 1252.51, 1215.48 um (120 x 90 um)
Halo, no cells                    1122.51, 1115.48 to 1262.51, 1225.48 um
Inside, Metal1 to Metal3          nothing, and no cell or device layer
Inside, Metal4                    signal wires, with Via4 cuts up to Metal5
Inside, Metal5                    signal wires and one supply strap
Inside, TopMetal1                 three supply straps (left edges at x 1156.58 for VSS,
                                  1194.38 for VDD and 1232.18 for VSS) and signal wires
Halo                              the block's Metal2 and Metal3 wires pass through it
================================  ==========================================================

Note that the block gives the monitor no pins, no routing channel and no
supply tap. A wire that leaves the keep-out on Metal1 to Metal3 meets the
block's own routing in the halo, and a via stack up to TopMetal2 must find room
between the block's Metal4, Metal5 and TopMetal1 shapes above. Agree the
monitor's connections before you place it. The abstract ``wae.lef`` leaves
Metal1 to Metal3 open over the keep-out, so a placer that reads it can put
the monitor there, and blocks Metal4 to TopMetal1 over the whole outline.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to them inside. The
supply pins are the vertical TopMetal1 straps of the block's grid.

==========================  ==============================================================
Item                        Value
==========================  ==============================================================
TopMetal1 straps (pins)     39 per net, 2.2 um wide, 75.6 um apart, from y = 10.71 to
                            2117.43 um. The first VSS strap starts at x = 22.58 um and the
                            first VDD strap at x = 60.38 um.
Metal5 straps               1.0 um wide, every 98.28 um, halfway between two rails
Metal1 rails                0.44 um, on every row
Over each SRAM              Metal5 straps, 4.0 um wide every 40 um, across the SRAM's
                            Metal4 supply pins
==========================  ==============================================================

The chip's TopMetal2 grid feeds the block. Sign-off assumed horizontal
TopMetal2 straps every 150 um, from y = 85.71 to 2035.71 um, each crossing
every TopMetal1 strap, which gives 546 feed points per net
(``signoff/power_sources.toml``, written by ``flow/feed_points.py`` from the
routed DEF, and compared with the committed copy by sign-off). The drop was
computed with ideal sources at those points. Your grid must therefore reach
every TopMetal1 strap of each net with TopVia2 at least every 150 um along
its length. VDD and VSS straps of TopMetal2 cannot share one height, so each
net needs its own straps at that pitch. The grid is ``flow/pdn.tcl``.

Layout figures, from the sign-off report (``build/signoff/wae/report.json``),
at the workload's power at the typical corner:

=================  ==========================================================
Figure             Value
=================  ==========================================================
Static drop, VDD   0.072% (0.858 mV) at x 1492.46, y 1058.76 um, limit 3%
Static drop, VSS   0.080% (0.961 mV) at x 1490.64, y 1070.13 um, limit 3%
Power              68.9 mW, of which the clock takes 16.8 mW, the SRAMs 7.8 mW
                   and leakage 0.02 mW
=================  ==========================================================

Both worst points lie by the clock root at the die centre.

Drops at the two levels add. The block's share of a 3% rail budget is its
own 0.080%, measured from the feed points down, so the chip's grid from its
supply pads to the feed points can take the remaining 2.9%. The check
``check-current`` found the DC current density of every supply wire and via
within the technology LEF's limits in the same run.

Clocks
------

``clk`` (103 MHz, 9.708 ns) and ``ring_clk`` (25 MHz, 40 ns) are asynchronous
to each other. Do not balance one against the other, and do not time paths
between them at the chip. Inside the block only the commit and status
handshakes cross, each through a two-flop synchroniser with its held data
word, and each crossing is bounded by ``set_max_delay`` in
``constraints/func.sdc``.

The ``clk`` tree is rooted at the die centre. A trunk runs from the ``clk``
pin north out of the gap between banks 2 and 3 to the root buffer, which
drives the register tree and six branches of their own to the SRAM clock
pins. The SRAM branches reach their pins ahead of the registers, which helps
the SRAM read and the hold at the SRAM inputs. The ``ring_clk`` tree serves
only the ring node, which sits in the south-west by its pins.

The port budgets count from the mean clock arrival at the block's registers,
so your clock tree sees the block as a sink with the insertion delay below.
The Liberty models carry it in their arcs.

Layout figures, clock arrival from each pin, in ns:

===========================================  ===============  ========  ===============
Figure                                       Slow             Typical   Fast
===========================================  ===============  ========  ===============
``clk``, mean arrival at registers           2.928            1.848     1.237
``clk``, register arrival range              2.852 to 3.044             1.148 to 1.242
``clk``, SRAM clock lead on the registers    0.919 to 1.054             0.360 to 0.422
``clk``, port registers from the mean        0.102            0.058     0.034
``ring_clk``, mean arrival at registers      0.977            0.628     0.425
``ring_clk``, arrival range, derated         0.878 to 1.070             0.367 to 0.446
``ring_clk``, port registers from the mean   0.058            0.036     0.026
===========================================  ===============  ========  ===============

Mean arrivals and port registers come from the sign-off report. The
register range and SRAM lead of ``clk`` are the flow's own extraction of the
same layout (``build/final/finish.log``, the mean of early and late
arrival), and the ``ring_clk`` range is its clock latency report with the 5%
derates (``build/final/timing.rpt``). Sign-off also gives a clock skew of
0.177 ns for ``clk`` at slow and a worst clock slew of 63.7 ps at typical
(limit 150 ps).

Resets
------

Both resets are active low, assert asynchronously and are released through a
two-stage synchroniser (``wae_reset_sync``) in their own domain. Both clocks
must run during either reset.

==========================  ===================================  ===================================
                            ``rst_n``                            ``ring_rst_n``
==========================  ===================================  ===================================
Domain                      ``clk``                              ``ring_clk``
Minimum low time            320 ns (8 ``ring_clk`` cycles)       320 ns
Release                     synchronised into ``clk``, and into  synchronised into ``ring_clk``, and
                            ``ring_clk`` for the ring side's     into ``clk`` for the core's
                            handshake flops                      handshake flops
After release               first vertex accepted 2 or 3 cycles  first frame taken two ``ring_clk``
                            later, then the banks are swept for  edges later
                            1,024 cycles
Budget inside the block     9.708 ns from the pin, no hold       9.708 ns from the pin, no hold
                            check (20 ns in shift)               check (20 ns in shift)
==========================  ===================================  ===================================

The 320 ns covers both synchronisers into the other domain and back. What
each reset clears is given in the interface specification (section Resets).
With ``test_mode`` high the synchronisers are bypassed and each reset pin
reaches the clear pins of its whole domain directly.

Port budgets
------------

The budgets are the external delays of ``constraints/func.sdc``. An input
budget is the time your logic may use after the clock edge, and an output
budget the time your logic needs before the next edge. Both count from the
mean clock arrival at the block's registers. Every input is timed as driven by
``sg13g2_buf_4`` and every output with a 20 fF load. The minimum delay is 0 on
every port, so the block holds an input that changes at the clock edge, and
its outputs change no earlier than the edge.

=================  =============================================  ============  ========  ========
Interface          Ports                                          Clock         Input     Output
=================  =============================================  ============  ========  ========
Vertex stream      ``vtx_valid``, ``vtx_data`` in,                ``clk``       3.9 ns    3.9 ns
                   ``vtx_ready`` out
Address stream     ``adr_ready`` in,                              ``clk``       4.4 ns    4.4 ns
                   ``adr_valid``, ``adr_data`` out
Strobes            ``strb_field``, ``strb_line``                  ``clk``       4.9 ns
Scan chains 0-6    ``scan_in[6:0]``, ``scan_out[6:0]``            ``clk``       4.854 ns  4.854 ns
Ring               ``ring_in_valid``, ``ring_in_data``,           ``ring_clk``  20 ns     20 ns
                   ``ring_out_valid``, ``ring_out_data``
Scan chain 7       ``scan_in[7]``, ``scan_out[7]``                ``ring_clk``  20 ns     20 ns
=================  =============================================  ============  ========  ========

In shift mode both clocks run at 40 ns and every port has 20 ns in and out
(``constraints/shift.sdc``). ``scan_en`` and ``test_mode`` are held constant
in each mode, so neither is timed.

Scan
----

All 11,310 flops are scan flops (``sg13g2_sdfrbpq_1`` or ``_2``). The chains
were stitched by location after the first global placement
(``flow/scan_stitch.tcl``), and no chain ends on a synchroniser's first stage.
The netlist sets the chain lengths, while the first and last flop of each
chain follow the placement (``build/place/chains.rpt``).

=====  ============  ======  ====================  ======================
Chain  Clock         Length  In                    Out
=====  ============  ======  ====================  ======================
0      ``clk``       1,552   ``scan_in[0]``        ``scan_out[0]``
1      ``clk``       1,552   ``scan_in[1]``        ``scan_out[1]``
2      ``clk``       1,552   ``scan_in[2]``        ``scan_out[2]``
3      ``clk``       1,553   ``scan_in[3]``        ``scan_out[3]``
4      ``clk``       1,552   ``scan_in[4]``        ``scan_out[4]``
5      ``clk``       1,552   ``scan_in[5]``        ``scan_out[5]``
6      ``clk``       1,553   ``scan_in[6]``        ``scan_out[6]``
7      ``ring_clk``  444     ``scan_in[7]``        ``scan_out[7]``
=====  ============  ======  ====================  ======================

==========  ===========  =============  ==================  ==========================
Mode        ``scan_en``  ``test_mode``  Clocks              Use
==========  ===========  =============  ==================  ==========================
``func``    0            0              9.708 ns and 40 ns  operation
``shift``   1            1              both 40 ns          load and unload the chains
==========  ===========  =============  ==================  ==========================

``scan_en`` opens every clock gate and selects the scan input of each flop.
``test_mode`` bypasses the reset synchronisers. Tie both low, or drive them
from your test controller, and keep both low in operation. The check
``check-scan`` (``checks/scan_shift.py``) shifts a pattern through all eight
chains of the routed netlist in the simulator, with both resets high, and
finds a broken, short or swapped chain. No chain crosses between the clocks.

SRAM test pins
--------------

The SRAMs' BIST ports are tied off inside their wrappers
(``rtl/wae_sram_512x64.v``, ``rtl/wae_sram_1024x64.v``) and do not reach the
block's pins. The SRAMs can be reached only through the design's own paths.

=========================================================  ===========
SRAM pin                                                   Tied to
=========================================================  ===========
``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,             0
``A_BIST_WEN``, ``A_BIST_REN``
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``             0
``A_DLY``                                                  1
``A_BM`` (functional bit mask)                             all ones
=========================================================  ===========

Fill and density
----------------

The block draws no metal fill, and its timing was extracted without any.
``make metal-density`` measures the drawn metal of the GDS by layer
(``flow/metal_density.py``), over the whole outline and over windows of 800
um stepped by 400 um, as the kit's local density rule lays them out.

Layout figures, from ``make metal-density`` on ``build/final/wae.gds``:

===========  =======  ===========  ===========
Layer        Outline  Window min   Window max
===========  =======  ===========  ===========
Metal1       24.44%   19.53%       28.64%
Metal2       13.68%   6.53%        20.52%
Metal3       16.13%   7.49%        23.46%
Metal4       15.89%   4.27%        23.93%
Metal5       9.29%    3.66%        13.50%
TopMetal1    7.60%    5.80%        17.15%
TopMetal2    0%       0%           0%
===========  =======  ===========  ===========

The kit's density deck asks 35% to 60% over the chip and 25% to 75% in every
800 um window on Metal1 to Metal5, and 25% to 70% over the chip on TopMetal1
and TopMetal2. Every layer of the block is under each minimum, and many
windows lie wholly inside the outline, so the chip's fill has to cover the
block too. Fill inside the outline adds capacitance that the block's
sign-off did not see. Re-time the block with the fill in its extraction, or
show that the added delay stays within the slack (1.359 ns setup at slow,
0.055 ns hold at fast).

Antennas
--------

The abstract carries each pin's antenna data: the gate area behind it, the
metal inside the block, and the largest cumulative ratio that the block's
own wiring already reaches (``ANTENNAMAXAREACAR``). Your router must add its
wire to those figures and hold the technology LEF's limits for a net without
a diode, a cumulative ratio of 200 on each metal and 20 on each via layer. Every output presents its driver's diffusion
(1.41 um2), which protects the net. No input has a diode except ``ring_clk``,
whose net inside runs on TopMetal1 and carries one.

Layout figures, from ``build/views/wae.lef`` of the layout of commit
``7e14ca2``; they were not read again from the release layout:

===============================================  ==========  ===============  ==========
Inputs                                           Gate (um2)  Largest ratio    Diode
                                                             inside
===============================================  ==========  ===============  ==========
``adr_ready``, ``strb_field``, ``strb_line``,    0.109       63.7             none
``vtx_data[6]``
six bits of ``ring_in_data``                     0.181       23.3             none
87 other inputs                                  0.315       21.1             none
``clk``                                          0.725       2.2              none
``ring_clk``                                     4.352       150.4            2.02 um2
===============================================  ==========  ===============  ==========

The four inputs with 0.109 um2 of gate can take only 15 to 19 um2 more metal
before a diode, about 75 um of minimum-width Metal2 or Metal3. Put a diode
(``sg13g2_antennanp``) or a buffer next to each such pin on any longer net,
or jump to a higher layer close to the pin. Inside the block, sign-off's
antenna check and ``check-antenna-strict`` (``checks/strict_antenna.py``),
which counts a diode only where each layer's ratio sees it, both passed
(see the table under DRC and LVS). Both see the block's nets only up to its
pins.

DRC and LVS
-----------

Sign-off ran the kit's KLayout DRC deck with its extra rules, and LVS, on
``build/final/wae.gds``. Both treated the kit's two SRAMs as black boxes and
did not check inside them. The GDS matches the routed database shape for
shape, and each SRAM matches its own GDS file. Pin shapes are on datatype 2
and labels on datatype 25 of Metal2, Metal3 and TopMetal1, one label for each
of the 161 ports, so your LVS can find the block's ports from the GDS.

Layout figures, from the sign-off report and ``make check-antenna-strict``:

======================  ===================================================
Check                   Result
======================  ===================================================
DRC                     0 markers from 862 rules
LVS                     clean, 396,493 instances, 110,200 nets and 161
                        ports compared
Antennas, sign-off      0 nets over a rule
Antennas, strict deck   0 markers in 31 rules
======================  ===================================================

What was not checked
--------------------

* Sign-off does not judge metal density, and the block has no fill. The
  density of Activ and GatPoly was not measured.
* The insides of the SRAMs were not checked in DRC or LVS.
* Nothing was checked of the monitor in the keep-out, its connections or its
  coupling with the block.
* The drop assumes ideal sources at the feed points, so the chip's TopMetal2
  grid is not in it. Dynamic drop was not analysed, and the power leaves out
  glitches, because the activity came from a run without cell delays.
* The block's extraction contains no chip wire or fill above or inside the
  outline.
* Only the scan shift was timed and simulated. Capture with ``test_mode``
  high and test patterns were not, and there is no memory BIST.
* The Liberty models were not compared with flat timing of the block. They
  leave out exceptions with ``-through`` or ``-to``, which can make them
  tighter than the block. All three share the one extraction at nominal RC,
  while sign-off scaled the capacitance by 1.12 at slow and 0.88 at fast.
* In the equivalence of the RTL with the routed netlist, 265 of 35,694 compare
  points rest on 20,000 random cycles rather than a proof.
