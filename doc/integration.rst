Integration notes
=================

``wae`` is one flat hard macro on IHP SG13G2, 2900.16 x 2071.44 um, with six
SRAM macros inside, routed on Metal1 to TopMetal1. TopMetal2 is left to the
chip, which carries the supply grid over the block and feeds its TopMetal1
straps. These notes are for the chip team that places the block.

Unless a table names another source, the figures come from the release 2.3
layout, built at commit ``5bde25b``. Release 2.4's moved figures are in the
section Changes in release 2.4. Outline, pins, supplies and scan chains
are fixed by the floorplan and the frozen netlist. The figures that routing
moves, such as clock insertion, static drop and metal density, are kept in
the tables marked "layout figures". A few figures come only from a whole
sign-off or from a check run on its layout: power and static drop, the
reference registers of the port budgets, the abstract's antenna data, DRC
and LVS, metal density and timing with the fill. Each paragraph that gives
one of them names its run, which for most is release 2.3's whole run, the
whole sign-off of commit ``5bde25b`` with the checks that follow it.
``runs/integration_figures.py`` reads the figures of these notes from a
build folder, its sign-off and the whole run's output, and prints each with
the file and line or report key that it comes from.
``runs/integration_figures_2_3.txt`` is its output for release 2.3.

Changes in release 2.4
----------------------

Release 2.4 is a new layout of changed RTL behind release 2.3's ports,
pins, pin order and outline. The abstract keeps its outline, pins, supply
straps and blockages, and the feed points and the keep-out are unchanged, so
your floorplan, your TopMetal2 grid over the block and your routing to its
pins need no change. Sign-off's ``frozen`` check compares the ports, the pin
shapes, the pin order and the outline with the release 2.3 layout (``make
release-2.3`` rebuilds it). Replace every view with release 2.4's, since the
netlist, the placement and the routing are new. The design has 15,657 flops
against 13,897, every one of them on a scan chain, so the chains are longer
(see Scan) and release 2.3's test patterns do not apply.

At the ports only the timing of the address stream changes. Every line sends
the same words in the same order as on release 2.3. Each resolve bank keeps
a write history of 16 slots, and a fragment to a pixel that the bank wrote
lately skips its fill read (specification, section Resolve bank). Lines that
fold back over a few pixels of one bank take fewer cycles: the bench case
``folded_runs``, 15 quads over the same 21 pixels in each row pair, took
2,692 cycles and about 107 more on each later line on release 2.3 and takes
2,433 on release 2.4, so the strobes after it are no longer held. The worst
page turn's lines take 1,770 to 1,807 cycles, as on release 2.3.

Folds that the history serves give a bank's port a write in every cycle, as
the skips of release 2.3 do, so the address stream can pause within a line
while drain reads wait (238 cycles in the bank unit test's
``history_fold``, 474 in ``r1_packing``). The specification (section Line
time) gives the condition for a line to meet 3,052 cycles, and a legal line
outside it can still miss it by a few cycles. Such a line holds the next
strobe and sets ``STATUS.overrun``, and loses no word.

Layout figures that release 2.4's whole run moved, from its sign-off and
the checks in the same run. The sections below keep release 2.3's figures
and were not brought up to release 2.4, so take this table where the two
differ:

==================================  =========================  =========================
Item                                Release 2.3                Release 2.4
==================================  =========================  =========================
registers                           13,897                     15,657
cells after routing                 122,903                    129,233
setup at slow, func                 1.580 ns                   1.331 ns
hold at fast                        0.076 ns                   0.081 ns
setup at slow, shift                12.790 ns                  11.456 ns
fill grounded, setup and hold       0.984 and 0.067 ns         0.684 and 0.074 ns
power, workload at typical          25.51 mW                   27.11 mW
clock network power                 8.54 mW                    9.36 mW
static drop                         0.064%                     0.070%
clock skew, sign-off                0.224 ns                   0.268 ns
port registers from the mean, clk   0.087 ns                   0.121 ns
metal density, Metal2 and Metal3    35.34% and 35.36%          34.62% and 34.29%, under
                                                               the kit's 35%
==================================  =========================  =========================

The metal density of release 2.4's GDS misses the kit's 35% on Metal2 and
Metal3. The fill of commit ``6674d98`` gives 36.14% on both on the same
routed layout but has not been through a whole run, so the GDS of that
commit has not had DRC.

Changes in release 2.3
----------------------

Release 2.3 is a new layout of changed RTL behind release 2.2's ports, pins,
pin order and outline. The abstract (``wae.lef``) keeps its outline, pins,
supply straps and blockages, and the 532 feed points of each net and the
keep-out are unchanged, so your floorplan, your TopMetal2 grid over the
block and your routing to its pins need no change. The abstract is still a
new file, because the routing inside the block changed the antenna figures
of 142 of its 161 pins, and only those lines differ from release 2.2's
``wae.lef`` (see Antennas), so take the new ``wae.lef`` for your antenna
check. Sign-off's ``frozen`` check compares the ports, the pin shapes, the
pin order and the outline with the release 2.2 layout (``make release-2.2``
rebuilds it), and in release 2.3's whole sign-off it found 0 changes in
each.

Replace every other view with release 2.3's. The netlist, the placement and
all of the routing are new, so the GDS, both netlists, the SPEF, the Liberty
models, the plain SDC and ``wae_reference.tsv`` are new as well. The design
has 13,897 flops against 11,817, every one of them on a scan chain, so the
chains are longer (see Scan) and release 2.2's test patterns do not apply.

At the ports only the timing of the address stream changes. Every line sends
the same words in the same order as on release 2.2. Two mends of the RTL
bring lines of legal input that overran on release 2.2 back within 3,052
cycles (design review, section Release 2.3 plan), so the strobes after them
are no longer held or dropped:

* The walker numbers the triangles of a line from 0 with ten bits, which
  never wrap, and the lanes compare the numbers directly. No triangle waits
  any longer for an old span to end, so short spans run in the free lanes
  beside a long one. The bench case ``long_span``, a span of 1,739 pixels
  with 230 short spans over pixels 8 to 127 behind it, takes 3,161 cycles a
  line on release 2.2's RTL, about 113 more on each later line, and 2,154 on
  release 2.3's (specification, section Line time).
* Each resolve bank keeps a written flag for every word of the line being
  filled, and the first fragment to each pixel skips the fill read. The
  bench case ``spread_runs``, 224 runs that each start on bank 0 after a
  line that wrote every group, needs 3,168 accesses of bank 0 a line on
  release 2.2 and takes 2,772 cycles on release 2.3 (specification, section
  Line time).

Most lines take fewer cycles than before, because a line now makes a fill
read only for a fragment to a pixel that it has already written. The longest
line of the workload, which sign-off's bench reports, takes 1,807 cycles
against 2,344 in release 2.2's whole run. Release 2.2's four mends of
release 2.1 stay, among them the written flag of each 64-pixel group, with
which a drain read of a group that the line never wrote skips the SRAM port.

The address stream can now pause in the middle of a line. A run of winning
fragments that skip their fill reads gives a bank's port a write in every
cycle, the drain reads that feed the stream wait until the run ends, and
``adr_valid`` stays low meanwhile (specification, section Resolve bank). The
bank unit test shows such a pause of 474 cycles. The pause adds no access to
the specification's line-time count. Your filter must take a line's words
with gaps between them, as the valid/ready rule allows, and a chip test must
not expect release 2.2's cycle counts or the words of a line without gaps.
The specification (section Line time) gives the condition for a line to meet
3,052 cycles. A line outside it still overruns, holds the next strobe and
sets ``STATUS.overrun``.

Layout figures of both releases, each from its whole run and the layout that
it signed off (*Release 2.2* and release 2.3's whole run). The sections
below name the file of each release 2.3 figure. Idle power was not measured
on release 2.2, so its row gives release 2.1's figure, and release 2.3's
comes from its power record, which ran on the sign-off folder of the whole
run of commit ``99da011``, whose routed netlist and extraction the release
shares (only the fill differs):

==================================  =========================  =========================
Item                                Release 2.2                Release 2.3
==================================  =========================  =========================
registers                           11,817                     13,897
clock gates                         261 (194 of the design,    386 (318 of the design,
                                    67 spare)                  68 spare)
spare cells                         7,902 in 300 gate, 65      7,808 in 296 gate, 66
                                    flop and 2 ring flop       flop and 2 ring flop
                                    groups, 86,062 um2         groups, 85,255 um2
cell-free strip east of the tiles   40 um                      60 um
utilization at the floorplan        47.59%, and 1.46 points    50.94%, and 1.44 points
                                    of spares                  of spares
cells after routing, area           110,762, 1,723,214 um2     122,903, 1,950,863 um2
utilization after routing           52.19%                     56.04%
scan chains 0 to 6, chain 7         1,623 or 1,624 flops, 455  1,920 or 1,921 flops, 455
``clk`` mean arrival, slow / fast   2.863 / 1.221 ns           2.798 / 1.203 ns
``clk`` skew, slow / fast           0.279 / 0.143 ns           0.225 / 0.099 ns
``clk`` SRAM lead at slow           0.923 to 1.082 ns          0.893 to 1.059 ns
``ring_clk`` mean arrival, slow     0.946 / 0.414 ns           1.052 / 0.461 ns
and fast
worst gate enable setup at slow     1.690 ns                   1.802 ns
setup at slow / hold at fast        1.586 / 0.083 ns           1.580 / 0.076 ns
longest workload line, bench        2,344 cycles               1,807 cycles
power, workload at typical          26.23 mW                   25.51 mW
clock network's share               6.94 mW                    8.54 mW
SRAMs' share                        7.87 mW                    5.50 mW
power, idle with clocks running     not measured (release      8.38 mW
                                    2.1: 6.80 mW)
static drop, VDD / VSS              0.048% / 0.042%            0.064% / 0.064%
Metal2 / Metal3 over the outline    36.02% / 36.28%            35.34% / 35.36%
abstract (``wae.lef``)              outline, pins and straps   outline, pins and straps
                                    unchanged, antenna         unchanged, antenna
                                    figures new                figures new on 142 pins
other views (GDS, Liberty,          all new                    all new
netlists, SPEF, SDC)
port budgets and mode files         unchanged                  unchanged
==================================  =========================  =========================

Changes in release 2.0
----------------------

Release 2.0 has the function, the ports and the port budgets of release
1.3, on a smaller outline. Its RTL trims registers that release 1.3 held
wider or twice, and each changed unit is proved to act as its release 1.3
RTL at its ports in operation (verification plan, section Equivalence). The
address stream therefore carries the same words at the same cycles for every
input. The netlist has 10,812 registers and 184 clock gates, against 11,905
and 200, and the outline was fixed anew from it at 46% starting utilization
and the same 1.4 aspect.

Every pin keeps its name, direction, layer, shape (0.20 x 0.72 um), edge and
place in the order along its edge, but every pin moves. The macros, the
keep-out, the supply straps and the feed points move with the outline. The
chip must take the new abstract (``wae.lef``) and place the pins at their
new positions, and its TopMetal2 grid must reach the new straps. Replace
every other view with release 2.0's as well. Sign-off's ``frozen`` check
compares the ports and the pin order with the release 1.3 layout (``make
release-1.3`` rebuilds it).

==================================  =======================  =========================
Item                                Release 1.3              Release 2.0
==================================  =======================  =========================
die (um)                            2981.28 x 2128.14        2900.16 x 2071.44
die area                            6,344,581 um2            6,007,507 um2
core (um)                           2961.12 x 2105.46,       2880.00 x 2048.76,
                                    557 rows                 542 rows
utilization at the floorplan        45.01%                   45.94%
tiles' origin, y (x = 10.08 um)     772.56 and 1164.24       746.10 and 1134.00
banks' origin, x                    1362.24 and 2186.72      1281.12 and 2105.60
north banks' origin, y              1780.34                  1723.64
keep-out, lower left corner         1132.51, 1125.48         1100.06, 1094.29
pin names, directions, layers,      release 1.1's            unchanged
shapes, edges and order
vertex stream pins, y               973.98 to 1047.06        1008.42 to 1063.02
address stream pins, y              964.74 to 1039.50        1021.44 to 1050.00
ring and scan chain 7 pins, x       20.64 to 1349.28         627.84 to 663.36
pins between banks 2 and 3, x       2148.96 to 2184.48       2076.48 to 2094.72
pitch of neighbouring pins          two tracks or more       two tracks
TopMetal1 straps (pins) per net     39, up to y = 2117.02    38, up to y = 2060.32
feed points per net                 546                      532
``clk`` mean arrival, slow / fast   2.929 / 1.263 ns         2.820 / 1.222 ns
``clk`` skew, slow / fast           0.252 / 0.171 ns         0.198 / 0.134 ns
``clk`` SRAM lead at slow           0.913 to 1.087 ns        0.907 to 1.066 ns
``ring_clk`` mean arrival, slow     0.901 / 0.401 ns         0.923 / 0.407 ns
and fast
clock gates, worst enable slack     200, 1.660 ns            184, 1.842 ns
at slow
scan chains 0 to 6, chain 7         1,635 flops each, 460    1,479 or 1,480 flops,
                                                             455
abstract (``wae.lef``)              release 1.1's pins       new outline, pin
                                                             positions and straps
other views (GDS, Liberty,          release 1.3              all new
netlists, SPEF, SDC)
port budgets and mode files         release 1.1              unchanged
==================================  =======================  =========================

What stays as it was: the ports and their budgets, the mode files, the clocks
and their periods, the resets and their minimum low time, the scan modes and
chain ports, the layers (TopMetal2 is the chip's), the keep-out's size and
rules, the allowed orientations, and the supply rules (strap widths and
pitches, the first straps' x positions and the 150 um feed pitch with the
same rows of feed points). The scan chains are shorter and hold other flops,
so release 1.3's test patterns do not apply.

Changes in release 1.3
----------------------

Release 1.3 gates the block's clocks and changes nothing at its ports. The
ports, the pin shapes, their order along each edge and the outline are
release 1.2's (and so release 1.1's), as sign-off's
``frozen`` check shows against the release 1.2 layout (``make release-1.2``
rebuilds it). The address stream carries the same words at the same cycles
for every input. Replace every other view with release 1.3's.

==================================  =====================  =======================
Item                                Release 1.2            Release 1.3
==================================  =====================  =======================
power, workload at typical          71.4 mW                26.7 mW
power, idle with clocks running     66.1 mW                6.5 mW
registers behind clock gates        742 of 11,904          11,229 of 11,905
``clk`` mean arrival, slow / fast   2.885 / 1.231 ns       2.929 / 1.263 ns
``ring_clk`` mean arrival, slow     0.991 / 0.431 ns       0.901 / 0.401 ns
and fast
abstract (``wae.lef``), pins        release 1.1            unchanged
abstract, pins' antenna areas       release 1.2's          new on 101 pins
port budgets and mode files         release 1.1            unchanged
==================================  =====================  =======================

The abstract's size, and every pin's direction, use, layer and shape, equal
release 1.2's. The metal areas that the pins' antenna figures give change
with the routing inside the block, so take the new ``wae.lef`` for the
chip's antenna check.

The block's supply current now follows its work, from 6.5 mW in idle to
26.7 mW averaged over the workload. The gates open at the clock edge that
takes a mesh's first vertex or a line start, so the current steps
up from one cycle to the next.

Changes in release 1.2
----------------------

Release 1.2 changes the span lanes and adds one status register. The
abstract is release 1.1's: the ports, the pin shapes, their order along each
edge and the outline are unchanged, as sign-off's ``frozen`` check shows
against the release 1.1 layout (``make release-1.1`` rebuilds it). The
chip's floorplan, its supply grid over the block and its routing to the pins
need no change. Replace every other view with release 1.2's: the GDS,
netlists, SPEF, Liberty models and SDC all come from the new layout.

==================================  =====================  =======================
Item                                Release 1.1            Release 1.2
==================================  =====================  =======================
span setup, take to take            18 cycles              16 cycles
bench's overrun line, 930 crossing  5,610 cycles           4,992 cycles
triangles
register 0x21                       unused, reads 0        ``LINE_LAST``, the own
                                                           time of the last line
                                                           to finish
abstract (``wae.lef``)              release 1.1            unchanged
port budgets and mode files         release 1.1            unchanged
==================================  =====================  =======================

The address stream carries the same words for every input as before. Only
their timing changes, because a line of many short spans now fills within
the specification's count of 16 cycles a span in each lane. A line that
overruns still holds the next strobe and sets ``STATUS.overrun``. Read
``LINE_LAST`` after each line to see that line's own time, since
``LINE_MAX`` keeps only the longest one since the last commit.

Views
-----

``make views`` builds the hand-off views in ``build/views`` from the routed
layout and its extraction, and runs the stages before them where their inputs
changed. The Liberty models are written from flat timing of the routed
netlist, as the section Timing models describes. ``make views-check`` reads
the views back (*Hand-off views read back*).

===============================  ==========================================================
File                             Contents
===============================  ==========================================================
``wae.gds``                      layout with the kit's cells and SRAMs merged in
``wae.lef``                      abstract: outline, signal pins with antenna data, the
                                 TopMetal1 supply straps as pins, Metal4 to TopMetal1
                                 blocked over the whole outline, Metal1 to Metal3 blocked
                                 over all of it but the keep-out
``wae_slow_1p08V_125C.lib``      timing model at slow, 1.08 V, 125 C, both modes
``wae_typ_1p20V_25C.lib``        timing model at typical, 1.2 V, 25 C, both modes
``wae_fast_1p32V_m40C.lib``      timing model at fast, 1.32 V, -40 C, both modes (the
                                 SRAMs' fast model is the kit's -55 C one)
``wae.v``, ``wae_pg.v``          routed netlist, without and with supply connections
``wae.spef``                     parasitics from the flow's extraction at nominal RC
``wae_slow.spef``,               the same with capacitance scaled by 1.12 and 0.88, as the
``wae_fast.spef``                slow and fast timing use it
``wae_MODE_CORNER.sdc``          the block's constraints in each mode (``func``, ``shift``)
                                 at each corner (``slow``, ``typ``, ``fast``), in plain
                                 SDC (see Constraints)
``wae_reference.tsv``            the register that each mode, corner and clock counts its
                                 port budgets from, with its late and early clock arrival
===============================  ==========================================================

The SPEF is OpenROAD's extraction of the routed DEF, with the platform's rules
and the technology LEF's via resistance, which is the file that sign-off
extracts and times. The platform's extraction rules hold one process corner,
so the slow and fast parasitics are scaled copies, not separate extractions.

Place the block unrotated or mirrored (N, FN, S, FS). A turn by 90 degrees
would turn the SRAMs' poly out of the kit's direction and put the TopMetal1
straps parallel to the chip's TopMetal2 grid.

Outline
-------

The die is 2900.16 x 2071.44 um (6,007,507 um2), with its origin at the lower
left corner. The core sits 10.08 um inside the east and west edges and 11.34
um inside the north and south edges, which gives 2880.00 x 2048.76 um in 542
rows. The SRAMs lie along the west, north and south edges, with no pins on
the north edge. The channel between the tiles is 196.56 um high and the gap
between banks 2 and 3 is 40 um wide.

=================================  ======  ================  ===============
Macro                              Orient  Origin (um)       Size (um)
=================================  ======  ================  ===============
``u_tile.tile0.macro``             FS      10.08, 746.10     784.48 x 191.34
``u_tile.tile1.macro``             N       10.08, 1134.00    784.48 x 191.34
``g_bank[0].u_bank.sram.macro``    N       1281.12, 1723.64  784.48 x 336.46
``g_bank[1].u_bank.sram.macro``    N       2105.60, 1723.64  784.48 x 336.46
``g_bank[2].u_bank.sram.macro``    FS      1281.12, 11.34    784.48 x 336.46
``g_bank[3].u_bank.sram.macro``    FS      2105.60, 11.34    784.48 x 336.46
=================================  ======  ================  ===============

Pins
----

The block has 159 signal pins. Each is a shape at the die edge, 0.72 um deep
and 0.20 um wide. West and east pins are on Metal3, south pins on Metal2.
The floorplan places each group below in release 1.3's order along its edge
(``flow/pin_order.txt``), two tracks apart (0.84 um on Metal3, 0.96 um on
Metal2), spread evenly about a centre that it finds from the macros: the
middle of the channel between the tiles, the core's mid-height on the east
edge, the middle of the south edge's stretch west of bank 2, and the middle
of the gap between banks 2 and 3. Positions below are pin centres along the
edge, from the filled DEF (``build/fill/wae.def``). Bits of a bus are not in
index order within their span, so take each pin's position from
``wae.lef``.

West edge, x = 0, Metal3, in the channel between the tiles (centre y =
1035.72 um):

==================  ====  =====  ===================
Pins                Dir   Count  y (um)
==================  ====  =====  ===================
``vtx_data[63:0]``  in    64     1008.42 to 1063.02
``vtx_ready``       out   1      1009.26
``vtx_valid``       in    1      1010.10
==================  ====  =====  ===================

East edge, x = 2900.16, Metal3, between the north and south banks (centre y
= 1035.72 um):

==================  ====  =====  ===================
Pins                Dir   Count  y (um)
==================  ====  =====  ===================
``adr_data[32:0]``  out   33     1021.44 to 1050.00
``adr_ready``       in    1      1030.68
``adr_valid``       out   1      1031.52
==================  ====  =====  ===================

South edge, y = 0, Metal2, west of bank 2 (the ring and scan chain 7, centre
x = 645.60 um):

=======================  ====  =====  ===================
Pins                     Dir   Count  x (um)
=======================  ====  =====  ===================
``scan_in[7]``           in    1      627.84
``ring_in_data[15:0]``   in    16     628.80 to 650.88
``ring_out_data[15:0]``  out   16     638.40 to 660.48
``ring_clk``             in    1      647.04
``ring_in_valid``        in    1      655.68
``ring_out_valid``       out   1      661.44
``ring_rst_n``           in    1      662.40
``scan_out[7]``          out   1      663.36
=======================  ====  =====  ===================

South edge, y = 0, Metal2, in the 40 um gap between banks 2 and 3 (x 2065.60
to 2105.60):

===============  ====  =======  ===============  ====  =======
Pin              Dir   x (um)   Pin              Dir   x (um)
===============  ====  =======  ===============  ====  =======
``rst_n``        in    2076.48  ``scan_in[0]``   in    2086.08
``scan_en``      in    2077.44  ``scan_out[3]``  out   2087.04
``strb_field``   in    2078.40  ``scan_in[2]``   in    2088.00
``strb_line``    in    2079.36  ``scan_in[3]``   in    2088.96
``test_mode``    in    2080.32  ``scan_in[4]``   in    2089.92
``scan_out[1]``  out   2081.28  ``scan_out[5]``  out   2090.88
``scan_out[2]``  out   2082.24  ``scan_out[4]``  out   2091.84
``scan_out[0]``  out   2083.20  ``scan_out[6]``  out   2092.80
``clk``          in    2084.16  ``scan_in[5]``   in    2093.76
``scan_in[1]``   in    2085.12  ``scan_in[6]``   in    2094.72
===============  ====  =======  ===============  ====  =======

Keep-out
--------

The chip places its process and temperature monitor in a keep-out over the
die's hot spot, centred at 40% of the die's width and 55% of its height. The
block puts no cell in it or in its 10 um halo, and no wire on Metal1, Metal2
or Metal3 in it. Metal4 and higher layers of the block pass over it, and the
chip's TopMetal2 may pass over it too. The contents below were read from the
filled DEF (``build/fill/wae.def``), its routing, supply straps and fill.

================================  ==========================================================
Item                              Value
================================  ==========================================================
Keep-out                          1100.06, 1094.29 to 1220.06, 1184.29 um (120 x 90 um)
Halo, no cells                    1090.06, 1084.29 to 1230.06, 1194.29 um
Inside, Metal1 to Metal3          nothing, no cell and no fill
Inside, Metal4                    signal wires, with Via4 cuts up to Metal5
Inside, Metal5                    signal wires, with TopVia1 cuts up to TopMetal1, and
                                  two supply straps (centres at y 1120.27 for VSS and
                                  1169.41 for VDD)
Inside, TopMetal1                 three supply straps (left edges at x 1118.78 for VDD,
                                  1156.58 for VSS and 1194.38 for VDD) and signal wires
Halo                              the block's Metal2 to Metal5 wires pass through it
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
TopMetal1 straps (pins)     38 per net, 2.2 um wide, 75.6 um apart. The pins run from
                            y = 11.12 to 2060.32 um, but for the 17 VSS pins from x =
                            22.58 to 1234.38 um, which run 0.41 um further at each end
                            with their wires. The first VSS strap starts at x = 22.58
                            um and the first VDD strap at x = 60.38 um. The last VDD
                            strap ends at x = 2859.78 um.
Metal5 straps               1.0 um wide, every 98.28 um, halfway between two rails
Metal1 rails                0.44 um, on every row
Over each SRAM              Metal5 straps, 4.0 um wide every 40 um, across the SRAM's
                            Metal4 supply pins
==========================  ==============================================================

The chip's TopMetal2 grid feeds the block. Sign-off assumes horizontal
TopMetal2 straps every 150 um, from y = 85.71 to 2035.71 um, each crossing
every TopMetal1 strap, which gives 532 feed points per net
(``signoff/power_sources.toml``, written by ``flow/feed_points.py`` from the
filled DEF, and compared with the committed copy by sign-off). The drop is
computed with ideal sources at those points. Your grid must therefore reach
every TopMetal1 strap of each net with TopVia2 at least every 150 um along
its length. VDD and VSS straps of TopMetal2 cannot share one height, so each
net needs its own straps at that pitch. The grid is ``flow/pdn.tcl``.

The drop and power below are release 2.3's, from its whole sign-off
(``build/signoff/wae/report.json``), at the workload's power at the typical
corner. Idle power comes from the power record of release 2.3, which
``checks/power_record.sh`` made from the sign-off folder of the whole run
of commit ``99da011``, with the same routed netlist and extraction
(``build/power-record/idle_zero.log``):

=================  ==========================================================
Figure             Value
=================  ==========================================================
Static drop, VDD   0.064% (0.765 mV), limit 3%
Static drop, VSS   0.064% (0.772 mV), limit 3%
Power              25.51 mW, of which the clock network takes 8.54 mW, the
                   registers 8.03 mW, the SRAMs 5.50 mW and leakage 0.030 mW
Power, idle        8.38 mW with both clocks running and every input still
=================  ==========================================================

The VDD worst point lies at a logic cell east of the die centre
(``_093899_``, 1817.28, 967.19 um), and the VSS one at the clock root buffer
at the die centre (1448.40, 1039.11 um).

Drops at the two levels add. The block's share of a 3% rail budget is its
own drop, measured from the feed points down (0.064% in release 2.3), so the
chip's grid from its supply pads to the feed points can take the remaining
2.94%. The check ``check-current`` found the DC current density of every
supply wire and via within the technology LEF's limits in release 2.3's
whole run, the worst at 0.29 of the limit on Metal1.

Clocks
------

``clk`` (103 MHz, 9.708 ns) and ``ring_clk`` (25 MHz, 40 ns) are asynchronous
to each other. Do not balance one against the other, and do not time paths
between them at the chip. Inside the block only the commit and status
handshakes cross, each through a two-flop synchroniser with its held data
word, and each crossing is bounded by ``set_max_delay`` in
``constraints/func.sdc``.

The ``clk`` tree is rooted at the die centre (1450.1, 1035.7 um). A trunk of
five buffers runs from the ``clk`` pin north out of the gap between banks 2
and 3 to the root buffer, which drives the register tree and six branches of
their own to the SRAM clock pins. The SRAM branches reach their pins ahead of
the registers, which helps the SRAM read and the hold at the SRAM inputs. The
``ring_clk`` tree serves only the ring node, which sits in the south-west by
its pins.

The port budgets count from the register nearest the mean clock arrival at
the block's registers, so your clock tree sees the block as a sink with about
the insertion delay below.
The Liberty models carry it in their arcs.

Layout figures, clock arrival from each pin, in ns, from the flow's own
extraction of the filled layout (``build/final/clocks.rpt`` and
``build/final/finish.log``, the mean of early and late arrival at each clock
pin):

===========================================  ===============  ===============
Figure                                       Slow             Fast
===========================================  ===============  ===============
``clk``, mean arrival at registers           2.798            1.203
``clk``, register arrival range              2.693 to 2.918   1.147 to 1.246
``clk``, skew at registers                   0.225            0.099
``clk``, SRAM clock lead on the registers    0.893 to 1.059   0.400 to 0.473
``ring_clk``, mean arrival at registers      1.052            0.461
``ring_clk``, register arrival range         1.018 to 1.081   0.443 to 0.487
``ring_clk``, skew at registers              0.062            0.045
===========================================  ===============  ===============

The typical corner and the port registers (the largest distance of a port
register's arrival from the mean) come from sign-off only. The table below
gives release 2.3's, from its whole sign-off (the ``clocks`` check of
``build/signoff/wae/report.json``), with its mean arrivals for comparison.
Sign-off gave a worst clock slew of 114.2 ps at typical in that run (limit
150 ps).

===========================================  =====  ========  =====
Release 2.3, sign-off                        Slow   Typical   Fast
===========================================  =====  ========  =====
``clk``, mean arrival at registers           2.798  1.781     1.203
``clk``, port registers from the mean        0.087  0.060     0.044
``ring_clk``, mean arrival at registers      1.052  0.678     0.460
``ring_clk``, port registers from the mean   0.033  0.026     0.027
===========================================  =====  ========  =====

Most registers sit behind the design's 318 clock gates, whose trees are
balanced with the rest only coarsely. The 68 spare clock gates are sinks of
the same trees, with their outputs still (see Spare cells and metal-only
changes). The ECO stage evens out the ``clk`` tree on the extracted wires by
resizing its cells (*Skew of clk after routing*). In release 2.3 it resized
589 of the tree's 3,395 cells and took the register range at slow from 0.225
to 0.224 ns (``build/eco/eco.log``). After fill the range of ``clk`` is
0.225 ns wide at slow, against 0.279 ns in release 2.2. The worst setup
slack of an enable over all 386 gates is 1.802 ns at slow
(``build/final/clocks.rpt``), against 1.690 ns over release 2.2's 261.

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
After release               strobes counted from ``clk`` edge    a frame taken if its header comes
                            3 and a vertex accepted from edge    at ``ring_clk`` edge 3 or later
                            4, while the banks are swept for
                            1,024 cycles
Budget inside the block     9.708 ns from the pin, no hold       9.708 ns from the pin, no hold
                            check (20 ns in shift)               check (20 ns in shift)
==========================  ===================================  ===================================

Edge 1 is the first rising edge of the domain's clock after the release.
Each edge named comes one later if the release falls close enough to edge 1
for the synchroniser to take an extra edge. The 320 ns covers both
synchronisers into the other domain and back. What each reset clears is given
in the interface specification (section Resets).
With ``test_mode`` high the synchronisers are bypassed and each reset pin
reaches the clear pins of its whole domain directly.

Port budgets
------------

The budgets are the external delays of ``constraints/func.sdc``. An input
budget is the time your logic may use after the clock edge, and an output
budget the time your logic needs before the next edge. Both count from the
clock arrival at one register of the block, the one nearest the mean arrival
of its clock (see Constraints). Every input is timed as driven by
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

Constraints
-----------

Take the block's constraints from ``build/views/wae_MODE_CORNER.sdc``, one
file for each mode (``func``, ``shift``) and corner (``slow``, ``typ``,
``fast``). Each is ``constraints/func.sdc`` or ``constraints/shift.sdc`` as the
timer read it on the routed layout at that corner, written out again by
``flow/views_sdc.tcl`` in ``make views``. It holds the clocks, their
uncertainty, the 5% derates, the case analysis, the port drivers and loads,
the port budgets, and the bounds on the crossings and resets with their
reasons. It sources no file and uses no variable, so your timer reads it
alone. Times are in ns and loads in pF.

The mode files count each budget from the mean clock arrival at the block's
registers, which sign-off's SDC script turns into the register nearest that
mean once the tree is built. The plain files name that register's clock pin
with ``-reference_pin``. A ``-max`` budget counts from the late arrival of the
clock edge at that register and a ``-min`` budget from the early one. On the
vertex stream, for example, an input may change until 3.9 ns after the late
arrival, and not before the early arrival.
The register is picked afresh at each corner, and is the same in both modes.
The head of each file names it, and ``build/views/wae_reference.tsv`` lists
them all.

Layout figures of release 2.3, with the arrivals from the block's ``clk``
and ``ring_clk`` pins and the 5% derates, in ns:

======  ============  ====================================================  =====  =====
Corner  Clock         Reference register (clock pin), both modes            Late   Early
======  ============  ====================================================  =====  =====
slow    ``clk``       ``g_bank[1].u_bank.last_key[4]$_DFF_P_/CLK``          2.938  2.658
slow    ``ring_clk``  ``u_ring.stage[25].value[2]$_DFF_P_/CLK``             1.104  0.999
typ     ``clk``       ``u_readout.bank[2].slot1[18]$_DFF_P_/CLK``           1.870  1.692
typ     ``ring_clk``  ``u_ring.stage[14].value[6]$_DFF_P_/CLK``             0.712  0.644
fast    ``clk``       ``g_bank[1].u_bank.flags[0].bits[31]$_DFF_PP0_/CLK``  1.263  1.143
fast    ``ring_clk``  ``u_ring.stage[0].value[14]$_DFF_P_/CLK``             0.483  0.438
======  ============  ====================================================  =====  =====

The table gives release 2.3's registers and arrivals, from
``build/views/wae_reference.tsv`` of its whole run, because
only the sign-off's timing picks them. The mean of late and early equals,
within 1 ps, the arrival that sign-off's timing checks of the same layout
give at each corner. Another layout picks other registers, so take each
release's from the head of its files and its ``wae_reference.tsv``.

To time the block flat, read its netlist (``wae.v``), the SPEF of the corner
(``wae_slow.spef``, ``wae.spef`` or ``wae_fast.spef``) and the cell and SRAM
Liberty of that corner, then the file of the mode and corner. The reference
pin lies inside the block, so a timer that sees only the Liberty model cannot
find it. Count the budgets there as the section Timing models describes, since
the arrivals in the table include the driver at the block's clock port.

``make sdc-check`` reads each file back in the timer with the block's netlist,
SPEF and Liberty, and compares the constraints as read, the reference
registers, the worst slack of each check and the slack of every endpoint with
sign-off's timing of the same layout (*Plain constraints read back*). In
release 2.3's whole run it passed in both modes at every corner, and every
endpoint's slack equalled sign-off's to 0.02 ps.

Timing models
-------------

Each Liberty model holds one cell, ``wae``, whose arcs are the block's flat
timing at its ports, so the chip can time the block without its netlist.
``flow/write_model.tcl`` reads the routed netlist, the corner's SPEF and the
cell and SRAM Liberty of the corner in the static timer, one corner and mode
a session. It reads the mode file without its port budgets, loads and data
port drivers, gives every port a zero budget on one clock at a time, and
takes the worst path from or to each port at four input slews and four
output loads. Each corner has a session of its own, because a timer with
several corners loaded can give the fast model the slow clock-to-output,
which would hide hold misses at the chip. It then times each input once more behind the mode's driver
(``sg13g2_buf_4``), and the constraint tables are moved to agree with that
point. ``flow/write_model.py`` joins both modes of a corner into one file.

=======================  =========================================  ==========================
Arc                      Table                                      Counts from the clock pin
=======================  =========================================  ==========================
setup, recovery          constraint against the input's slew,       early capture arrival
                         rise and fall
hold, removal            the same                                   late capture arrival
clock to output, late    delay and slew against the load, SDF       late launch arrival
                         condition ``late``
clock to output, early   the same, SDF condition ``early``          early launch arrival
=======================  =========================================  ==========================

Every arc counts from the clock's arrival at the model's clock pin, so the
insertion delay of the block's tree and its 5% derates are inside the arcs,
and the clock uncertainty is not. Set the cell derate of the ``wae``
instance to 1.0 in your timing, or its arcs are derated twice. Your timer
takes the late clock-to-output arc for setup and the early one for hold. An
input pin's capacitance is that of its whole net inside the block.

Where the two modes time a port differently, each arc between that port and
its clock carries a condition: ``!scan_en & !test_mode`` in operation and
``scan_en & test_mode`` in shift. Set case analysis on both pins as the mode
files do. With the pins free, your timer takes the worse of the two modes.

To give the block's port budgets to a timer that sees only the model, count
each budget from the reference register's arrival (see Constraints). That
arrival is the one at the block's clock pin plus the register's latency
inside the block, which is its late or early arrival in
``wae_reference.tsv`` less the delay of the ``sg13g2_buf_4`` driver at the
block's clock port. In release 2.3's views check, that driver reaches the
model's ``clk`` pin 0.068 ns late and 0.061 ns early at slow, and its
``ring_clk`` pin 0.110 ns late and 0.099 ns early (``make views-check``,
``build/checks/views/check.log``). Those figures load the driver with the
model's pin capacitance, and flat timing loads it with the extracted port
net, which read 4 ps later on ``clk`` in release 1.3 (*Hand-off views read
back*). The block's mean arrival is no stand-in:
in the same run the late arrival at the reference register was 0.140 ns
after it at slow.

The reset pins' bound in the mode files (``set_max_delay -ignore_clock_latency``)
cannot act on a model, because a model's arcs count from its clock pin. The
models carry each reset's true recovery and removal arcs against each clock
instead. Time the resets at the chip against those arcs, with the budget of
your reset driver.

Scan
----

All 13,897 flops of the design are scan flops (``sg13g2_sdfrbpq_1`` or
``_2``). The chains were stitched by location after the first global
placement (``flow/scan_stitch.tcl``), and no chain ends on a synchroniser's
first stage. The netlist sets the chain lengths, while the first and last
flop of each chain follow the placement (``build/place/chains.rpt``). The 136
spare flops are placed after stitching, with their clocks tied, and are on no
chain.

=====  ============  ======  ====================  ======================
Chain  Clock         Length  In                    Out
=====  ============  ======  ====================  ======================
0      ``clk``       1,920   ``scan_in[0]``        ``scan_out[0]``
1      ``clk``       1,920   ``scan_in[1]``        ``scan_out[1]``
2      ``clk``       1,920   ``scan_in[2]``        ``scan_out[2]``
3      ``clk``       1,921   ``scan_in[3]``        ``scan_out[3]``
4      ``clk``       1,920   ``scan_in[4]``        ``scan_out[4]``
5      ``clk``       1,920   ``scan_in[5]``        ``scan_out[5]``
6      ``clk``       1,921   ``scan_in[6]``        ``scan_out[6]``
7      ``ring_clk``  455     ``scan_in[7]``        ``scan_out[7]``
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

The block carries its own metal fill on Metal1 to Metal5 and TopMetal1. The
fill stage (``make fill``) draws it into the database after the ECO stage, so
the routed DEF holds it as fill and ``wae.gds`` holds it on the kit's fill
datatype (22) of each metal, in a cell ``wae_DEF_FILL`` placed once in
``wae``. The fill keeps 0.42 um from the outline on Metal1 to Metal5 and 3 um
on TopMetal1, the kit's fill-to-metal space, so your metal may run right up to
the block's edge. It stays out of the keep-out and its 10 um halo on every
layer, which leaves the monitor's via stacks their room up to TopMetal2. The
block draws nothing on TopMetal2 and no front-end fill. Do not let the chip's
fill tool add metal inside the outline on Metal1 to TopMetal1, which the
abstract blocks anyway.

Layout figures, from ``build/fill/fill.rpt``:

===========  =========  ===========  ==============
Layer        Fill       Fill area    Share of the
             shapes     (um2)        outline
===========  =========  ===========  ==============
Metal1       152,121    1,020,574    16.99%
Metal2       264,270    1,236,795    20.59%
Metal3       190,567    1,042,583    17.35%
Metal4       201,246    1,378,086    22.94%
Metal5       277,981    2,136,622    35.57%
TopMetal1    28,665     1,433,250    23.86%
TopMetal2    none       none         0%
===========  =========  ===========  ==============

The density figures come from ``make metal-density`` in release 2.3's whole
run, on its filled GDS and on the same layout merged without fill. The
windows are every 800 um window wholly inside the outline, stepped by 100 um
from each edge (572 windows).

===========  ===========  ===========  ===========
Layer        Outline,     Outline,     Window min,
             no fill      filled       filled
===========  ===========  ===========  ===========
Metal1       26.86%       43.85%       42.23%
Metal2       14.76%       35.34%       30.65%
Metal3       18.01%       35.36%       28.58%
Metal4       17.41%       40.35%       29.89%
Metal5       10.53%       46.10%       33.58%
TopMetal1    8.73%        32.58%       27.15%
TopMetal2    0%           0%           0%
===========  ===========  ===========  ===========

Every rule is met: at least 35% and at most 60% over the outline and 25%
to 75% in every window on Metal1 to Metal5, and 25% to 70% on TopMetal1.
Metal2 and Metal3 are the closest, 0.34 and 0.36 points over the minimum.
The fill's third pass, of shapes along each layer's routing direction down
to the kit's 1.0 um square, brings them there: release 2.3's registers leave
less room on those layers than release 2.2's, and without it the second
whole run covered 34.63% and 34.94% (``runs/release_2_3.rst``). The lowest
windows of Metal2 to Metal5 all cover the keep-out, which holds no fill.

The kit's density deck ran on the same filled GDS (``signoff run
signoff/wae_density.toml --only drc``, stopped after its density table;
``runs/release_2_3.rst``). It gave the same metal figures over the outline
as ``make metal-density``, and the front end met the GatPoly minimum
(23.85%) and the Activ window rules. Two global rules are left to the chip
by design:

===========  =====================  ===========================================
Rule         Block                  Chip's task
===========  =====================  ===========================================
TM2.c, 25%   0% (nothing drawn)     Bring the die to 25% TopMetal2 with your
                                    grid and fill; the block's outline alone
                                    needs 1,501,877 um2 for it
AFil.g, 35%  33.16% Activ, no fill  Give the rest of the die enough Activ over
                                    35% (Activ fill) to make up the block's
                                    shortfall (1.84% of its outline)
===========  =====================  ===========================================

Sign-off extracts the wires without their fill, so its slack is that of the
unfilled layout. The finish step's extraction of the release 2.3 layout gives
1.580 ns of setup slack at slow and 0.076 ns of hold at fast
(``build/final/finish.log``), and release 2.3's whole sign-off 1.580 ns and
0.076 ns. ``make fill-timing`` times the filled block with every fill shape
counted as grounded metal in sign-off's extraction, which bounds the
floating fill from above. In release 2.3's whole run the fill added
158.04 pF to the 1,067.00 pF of the block's nets at typical. Worst
slack in ns, at each corner with sign-off's scaling of the capacitance:

======  ======  ===========  ==========
Mode    Corner  Setup (ns)   Hold (ns)
======  ======  ===========  ==========
func    slow    0.984        0.204
func    typ     2.765        0.121
func    fast    3.433        0.067
shift   slow    12.022       0.204
shift   typ     15.297       0.121
shift   fast    16.983       0.067
======  ======  ===========  ==========

These figures hold for the block's own fill. Your TopMetal2 over the block,
wires or fill, adds capacitance to its TopMetal1 wires (the supply straps and
``ring_clk``), which the block's figures do not include.

Antennas
--------

The abstract carries each pin's antenna data: the gate area behind it, the
metal inside the block, and the largest cumulative ratio that the block's
own wiring already reaches (``ANTENNAMAXAREACAR``). Your router must add its
wire to those figures and hold the technology LEF's limits for a net without
a diode, a cumulative ratio of 200 on each metal and 20 on each via layer.
Every output presents its driver's diffusion (1.41 um2), which protects the
net.

Besides the 592 spare diodes, which no net of the design uses, the release
2.3 layout has no diode, because the router added none. The router's antenna
check found no violation after routing and after the ECO stage
(``build/route/checks.txt``, ``build/eco/eco.log``). Layout figures, from
``build/views/wae.lef`` of release 2.3's whole run:

===============================================  ==========  ===============  ==========
Inputs                                           Gate (um2)  Largest ratio    Diode
                                                             inside
===============================================  ==========  ===============  ==========
``scan_in[5]``                                   0.181       11.4             none
96 other inputs                                  0.315       23.6             none
``clk``                                          0.725       103.4            none
``ring_clk``                                     3.869       74.9             none
===============================================  ==========  ===============  ==========

``scan_in[5]`` can take 34.1 um2 more metal before a diode, about 170 um of
minimum-width Metal2, ``clk`` 70.0 um2 (about 350 um), and every other input
at least 55.5 um2. In release 2.2, 14 ``vtx_data`` pins could take only 11.4
to 16.8 um2 and ``clk`` 143.1 um2, so check your routing to ``clk`` again.
Put a diode (``sg13g2_antennanp``) or a buffer next to such a pin on any
longer net, or jump to a higher layer close to the pin. Inside the block, sign-off's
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

Layout figures of release 2.3, from its whole sign-off and ``make
check-antenna-strict`` on the same layout (``build/antenna/strict.lyrdb``):

======================  ===================================================
Check                   Result
======================  ===================================================
DRC                     0 markers from 862 rules
LVS                     clean, 362,611 instances, 122,796 nets and 161
                        ports compared
Antennas, sign-off      0 nets over a rule
Antennas, strict deck   0 markers in 31 rules
======================  ===================================================

Spare cells and metal-only changes
----------------------------------

The base layers of release 2.3 carry 7,808 spare cells in groups spread over
the core, so that a change of function after your base masks are made needs
new metal and via masks only. Each spare's instance name begins with
``spare_``, followed by its group (``g``, ``f`` or ``r`` and a number), its
kind and an index, for example ``spare_g017_nand2_0`` or
``spare_f012_clock_gate``. Counts from the filled DEF (``build/fill/wae.def``)
and ``build/place/spares.rpt``:

============  ======  =========================================  ===============================
Group         Groups  Cells in each group                        Place
============  ======  =========================================  ===============================
``spare_g``   296     2 NAND2, 2 NOR2, AND2, OR2, XOR2, XNOR2,   150 um grid, one more at each
                      A21OI, O21AI, A22OI, MUX2, 2 ``inv_2``,    of the 62 densest inner corners,
                      2 ``buf_4``, 2 ``dlygate4sd3_1``,          and 10 where logic was out of
                      2 ``antennanp``, 5 tie-low (25 cells)      reach
``spare_f``   66      2 ``sdfrbpq_1``, an ``slgcp_1`` clock      300 um grid, and 6 where logic
                      gate on ``clk``, 2 tie-low, 1 tie-high     was out of reach
``spare_r``   2       as ``spare_f``, with the clock gate on     by the ring registers, at
                      ``ring_clk``                               615.6, 111.2 um
============  ======  =========================================  ===============================

The spares take 85,255 um2, 1.44 points of utilization of the core. Every
spare input is tied, each on its own pin of a tie cell, and no tie cell
drives more than 8 pins. Every spare output is left open. The 136 spare
flops have their resets tied high and their clock, data and scan inputs tied
low, and are on no scan chain. Your test patterns therefore see them as
unscanned flops that hold their value, and the chains are those of the Scan
section. Each flop group's clock gate has its clock pin on the clock tree as
a sink (66 on ``clk`` and 2 on ``ring_clk``), with its enable and test
enable tied low, so its output does not toggle. The 68 gates add their pin
load to the clock trees, which the tree builder balances, and their share
of clock power is in the power figures (see Supplies). The power record of
release 2.3 splits sign-off's workload power by unit
(``build/power-record/workload.log``) and gives the spares 0.21 mW of the
workload's 25.51 mW, nearly all of it clock power. Your LVS sees every
spare in the netlists (``wae.v``, ``wae_pg.v``) and the GDS, with its
outputs open.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change makes new masks for Metal1 to TopMetal1, the via layers
between them, and the fill on those metals. Every base layer (wells,
diffusion, poly, implants and contacts) stays as released, and so does every
cell and its place. The change cuts spares from their ties, connects them
and routes the nets that it touches again, and the rest of the routing
stays.

A change is made with ``make eco-metal`` on the released routed database,
with the changed RTL as a patch in ``eco/`` and a sign-off configuration of
its own, as ``signoff/trial.toml`` is for the trial change (*Trial
metal-only change: back-face cull*). The stage synthesizes the changed RTL
onto the spare kinds alone, copies the cones of the registers whose next
state changes onto the nearest free spares, routes them, mends antenna and
hold misses with spare diodes and delay cells, and then redoes fill,
extraction and the GDS. The change's sign-off runs on the changed layout
against the same limits, and its ``frozen`` check compares it with the
release's layout and keeps the ports, the pins, their order, the outline and
the base layers. Its equivalence check reads the release's netlist with the
changed registers' cones of the change's own synthesis spliced in (``make
trial-splice``), which is proved equal to the changed RTL (``make
trial-splice-equiv``). Against a fresh synthesis of the changed RTL, whose
nets are all named anew, that check leaves the lanes' multiplier registers
undecided.

When you receive a metal-only change of release 2.3:

===================================  ================================================
View                                 With the change
===================================  ================================================
``wae.gds``                          new, with release 2.3's base layers
``wae.v``, ``wae_pg.v``              new, with the used spares connected
``wae.lef``, pins, outline, straps,  unchanged
feed points and keep-out
===================================  ================================================

Replace the GDS and the netlists, and keep the abstract and your floorplan.
Then run your own checks of the chip again, because the block's wiring and
its timing at the ports have changed: LVS and DRC of the merged chip, your
antenna check, and your timing with the change's netlist and parasitics. A
register that the change adds is held by a spare flop under the spare's
name, and the change's constraints name the spare beside the register's RTL
name.

A change is limited by the spares that lie in reach. Each new gate takes the
nearest free spare of its kind within 300 um, a new register the nearest
free spare flop of its clock within 600 um, and a net longer than 500 um
gets a spare buffer at its middle. The stage stops on a kind with no free
spare in reach. Distances from each logic cell to its nearest group on
release 2.3's routed layout, from the script of ``make spare-reach``
(Manhattan, cell centre to group centre):

===================  =======  ===============  ========
Group                Median   99th percentile  Largest
===================  =======  ===============  ========
gate groups          62.1 um  134.3 um         148.8 um
flop groups          134.1    270.7            304.2
===================  =======  ===============  ========

Every logic cell therefore lies well within the reach of a new gate and of
a new register. The spare stage measures at global placement
(``build/place/spares.rpt``), where 23 cells still sat 275.8 to 413.2 um
from the nearest gate group (``build/place/spares.log``). They are buffers,
inverters, a multiplexer and a reset synchroniser's flop along the south
edge, from x = 1491 to 2188 um, which detailed placement moved within
reach.
A spare flop that a change uses is left off the scan chains and is listed
as unscanned, unless the change stitches it into a chain in metal. The
Mealworm-WAE specification gives the choice of kinds, the grids and the
reach (section Spare cells).

What was not checked
--------------------

* The whole run does not measure idle power. Release 2.3's power record ran
  ``checks/power_idle.sh`` on the sign-off folder of the whole run of commit
  ``99da011``, whose routed netlist the release shares,
  (8.383 mW from zeros, 8.385 mW from random values), with the project's own
  scan-flop models. Idle power was not measured on release 2.2.
* The proofs of release 2.0 against release 1.3 hold at each unit's ports in
  operation, and say nothing about scan shift.
* The whole sign-off does not run the kit's density deck. It ran on its own
  on release 2.3's filled GDS, as far as its density table, and found only
  the two global rules that are left to the chip (see Fill and density). It
  was not run on release 2.2.
* No metal-only change of release 2.3 has been made. The trial change was
  laid out on release 2.1's layout and signed off on it (*Trial metal-only
  change: back-face cull*).
* Sign-off's extraction does not see the fill. ``make fill-timing`` bounds
  its capacitance with every fill shape grounded.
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
* The Liberty models agree with flat timing of the block within 7.0 ps at
  every port, corner and mode (``make views-check`` in release 2.3's whole
  run, *Hand-off views read back*), at the sign-off
  driver and the 20 fF load only. Other drivers and loads rest on tables of
  four points. The comparison leaves out the crossing bounds, which name
  inner cells, and times the resets against a zero budget.
* In the equivalence of the RTL with the routed netlist, 1,538 of 43,455
  compare points rest on 20,000 random cycles rather than a proof (release
  2.3's whole sign-off, ``rtl`` check).
