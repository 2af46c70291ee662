Metal fill and density
======================

The release layout carried no metal fill, and every metal of it lay under the
kit's density minimums. The fill stage (``flow/fill.tcl``, ``make fill``) now
runs after the ECO stage and writes ``build/fill``, which extraction, the GDS,
the views and sign-off read instead of ``build/eco``. The figures below come
from the ECO layout of commit ``abc072a``, rebuilt on a fresh machine with
``make eco``, and from the first build of the fill stage on it.

Density before fill
-------------------

``make metal-density`` measures each metal of the GDS over the outline and in
every 800 um window wholly inside it, stepped by 100 um from each edge (616
windows), since the chip's window grid can fall anywhere on the block. Before
fill, every metal missed the kit's global minimum, and Metal2 to Metal5 had
windows far under the 25% that the kit asks in any 800 um window:

===========  =======  ==========  ==========
Layer        Outline  Window min  Window max
===========  =======  ==========  ==========
Metal1       24.44%   20.35%      28.65%
Metal2       13.68%   6.28%       21.17%
Metal3       16.13%   6.81%       24.29%
Metal4       15.89%   4.85%       24.76%
Metal5       9.29%    3.68%       14.48%
TopMetal1    7.60%    5.81%       18.21%
TopMetal2    0%       0%          0%
===========  =======  ==========  ==========

Fill stage
----------

The stage finds the routing layers from Metal1 to TopMetal1 in the technology,
the keep-out as the box blocked on each of its layers, and the halo from the
placement blockage round it (10 um, as the floorplan sets it). It blocks fill
over the keep-out with its halo and round the block's pins on every fill
layer, runs OpenROAD's ``density_fill`` once for each layer from a rules file
that it writes from the platform's ``fill.json``, and takes its blockages
away again. Fill keeps 0.42 um from the outline on Metal1 to Metal5 and 3 um
on TopMetal1 (MFil.c and TM1Fil.c), so the chip's metal may run up to the
block's edge. The stage then counts the fill and stops on any shape in the
keep-out, its halo, an SRAM or the outline's margin, or on any other layer.

The first run took the platform's rules as they stand: one shape (2 x 5 um on
Metal1 to Metal5, 5 x 10 um on TopMetal1), 1.2 um apart and 1.0 um from other
metal. It added 1.40% on Metal1, 10.37% on Metal2, 10.74% on Metal3, 15.80% on
Metal4 and 26.11% on Metal5, and left Metal1 to Metal4 under 35% over the
outline and windows under 25% on every metal from Metal1 to Metal5:

::

    FAIL M2.j: Metal2 24.06% over the outline, limit min 35%, 694,384 um2 short
    FAIL M2Fil.h: Metal2 lowest window 13.56% at 1081 428 um, limit min 25% in 616 windows; 570 windows miss it, the worst by 73,202 um2
    FAIL M5Fil.h: Metal5 lowest window 21.74% at 1081 528 um, limit min 25% in 616 windows; 97 windows miss it, the worst by 20,889 um2

A 1.0 um space to metal leaves no 2 um shape between the rails of a row, and
little beside the dense Metal2 and Metal3 routing. Metal1 to Metal5 therefore
take the kit's own fill-to-metal space of 0.42 um, with the platform's shape
and spacing in a first pass and narrower shapes (1 x 5 and 1 x 2 um, 0.42 um
apart, MFil.a1 and MFil.b) in a second pass that fills what the first left.
The two passes keep to the kit's fill rules, because the second pass holds its
spacing to the first pass's fill too. Closer fill on every metal raised Metal5
to 60.0%, over its 60% maximum, so the platform's 1.2 um between the large
shapes stays. TopMetal1 keeps the platform's rules, which meet its minimum.

The stage took 4 s with 4 threads. From ``build/fill/fill.rpt``:

===========  ==========  ============  ===========
Layer        Shapes      Area (um2)    Of outline
===========  ==========  ============  ===========
Metal1       159,075     1,281,403     20.20%
Metal2       238,418     1,433,477     22.59%
Metal3       203,565     1,332,503     21.00%
Metal4       212,113     1,622,847     25.58%
Metal5       294,374     2,431,423     38.32%
TopMetal1    33,285      1,664,250     26.23%
===========  ==========  ============  ===========

Density after fill
------------------

From ``make metal-density`` on ``build/final/wae.gds`` merged from the filled
DEF, with the unfilled GDS merged from ``build/eco/wae.def`` beside it:

===========  ========  ========  ==============  =====================  ==========
Layer        Before    After     Window min      Lowest window at (um)  Window max
===========  ========  ========  ==============  =====================  ==========
Metal1       24.44%    44.64%    42.04%          1381, 28               47.53%
Metal2       13.68%    36.28%    29.60%          900, 400               39.65%
Metal3       16.13%    37.13%    28.52%          900, 400               42.15%
Metal4       15.89%    41.47%    30.42%          981, 528               45.72%
Metal5       9.29%     47.61%    35.10%          981, 528               53.18%
TopMetal1    7.60%     33.83%    27.29%          0, 700                 35.67%
TopMetal2    0%        0%        0%              n/a                    0%
===========  ========  ========  ==============  =====================  ==========

Every rule on the block's own metal passes, the closest being Metal2's
global minimum (1.28 points over 35%) and Metal3's lowest window (3.52 points
over 25%). The lowest windows of Metal2 to Metal5 take in the keep-out, which
holds no fill, and the dense logic south of it. TopMetal2 is left to the chip, and the script reports
its two rules as the chip's rather than failing on them.

``make metal-density-bad`` takes the Metal3 fill out of a copy of the GDS and
lays a solid 900 um Metal5 fill plate in its lower left corner
(``tests/cases/fill_density_bad``). The script fails on exactly M3.j, M3Fil.h
and M5Fil.k.

Density sign-off
----------------

``signoff run signoff/wae_density.toml --only drc -j 3 --out
build/signoff/density`` ran the kit's DRC decks and its density deck on
``build/final/wae.gds``. The deck measures over the die (6,344,581 um2) and
agrees with the script to the hundredth of a point on every metal. Its
density rules gave:

=====================================  ===========  ========================================
Rule                                   Result       Figure
=====================================  ===========  ========================================
M1.j to M5.j, min 35% (global)         pass         Metal1 44.64% to Metal2 36.28%
M1.k to M5.k, max 60% (global)         pass         highest Metal5 47.61%
M1Fil.h to M5Fil.h, min 25% (window)   pass         no marker
M1Fil.k to M5Fil.k, max 75% (window)   pass         no marker
TM1.c, min 25%, and TM1.d, max 70%     pass         TopMetal1 33.83%
TM2.d, max 70%                         pass         TopMetal2 0%
TM2.c, min 25%                         fail         TopMetal2 0%, 1,586,145 um2 short
AFil.g, min 35% (Activ)                fail         32.13%, 182,159 um2 short
AFil.g1, max 55%; AFil.g2 and g3       pass         no marker
(windows, 25% to 65%)
GFil.g, min 15% (GatPoly)              pass         25.48%
LBE.i, max 20%                         pass         0%
Slt.i, slits in plates over 35 um      pass         no marker on any metal
=====================================  ===========  ========================================

::

    FAIL  drc          3 of 5 items passed, 5263 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1490.64, 1064.07) in wae
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1490.64, 1064.07) in wae
    SIGNOFF FAIL wae_density (not signed off): 0 passed; failed: drc; ...

Both misses are the chip's: the block draws nothing on TopMetal2, which
belongs to the chip, and no front-end fill, and both rules are global over the
die. The same run held the GDS to the database (``gds/wires`` and
``gds/cells`` pass, the fill included) and ran the kit's 862 main and extra
rules on it. None gave a marker, so the fill keeps every fill rule (MnFil.a1,
a2, b, c and d, TM1Fil.a to d).

Routing and GDS
---------------

Before the switch to the filled layout, ``signoff run --only routing -j 4``
on a copy of the configuration that named ``build/fill/wae.def`` passed,
with the fill in its trace of shorts:

::

    PASS  routing      6 of 6 items passed, 335 s

The merged GDS holds the fill on datatype 22 of each metal, in a cell
``wae_DEF_FILL`` placed once in ``wae``: 159,075 shapes on 8/22, 238,418 on
10/22, 203,565 on 30/22, 212,113 on 50/22, 294,374 on 67/22, 33,285 on 126/22
and none on 134/22. ``make check-floorplan`` now reads the filled DEF too and
passes its fill item; ``make check-floorplan-bad`` adds four bad fill shapes
(``tests/cases/fill_bad``) and fails on the fill item with the others.

Extraction
----------

The total capacitance of all 110,196 nets was compared between the unfilled
and the filled layout, in each extraction:

===========================================  ==========  ==========  ======
Extraction                                   Unfilled    Filled      Change
===========================================  ==========  ==========  ======
Sign-off (``--only slack``), OpenROAD        941.09 pF   941.09 pF   none
``flow/finish.tcl``, OpenROAD on the DEF     941.09 pF   941.09 pF   none
The router's own (``flow/eco.tcl``)          969.58 pF   1062.21 pF  +9.6%
OpenROAD with the fill on a ground net       941.09 pF   1088.84 pF  +15.7%
===========================================  ==========  ==========  ======

Sign-off's parasitics of the two layouts are the same file but for the date,
and its slack is 1.3594 ns setup and 0.0554 ns hold on both, so sign-off does
not see the fill. The same holds for the flow's finish stage, which now
extracts the DEF in OpenROAD as sign-off does. The router's own extraction,
which the ECO stage still uses, does see it. A sample of nets, in fF:

==================================  ========  =========  ========  ========
Net                                 Sign-off  Grounded   Router,   Router,
                                                         unfilled  filled
==================================  ========  =========  ========  ========
``_022534_``                        0.889     0.936      1.085     1.121
``_083334_``                        0.551     0.574      0.610     0.621
``u_readout.bank[3].slot0[3]``      5.733     6.706      6.117     6.672
``_020272_``                        17.956    20.359     18.260    20.187
``net37186``                        93.195    118.077    93.375    109.319
``net9141``                         120.603   188.538    120.856   158.112
``clk_logic``                       217.892   284.360    237.003   268.428
``ring_clk``                        44.838    63.208     54.663    55.281
==================================  ========  =========  ========  ========

Timing with fill
----------------

Since sign-off times the wires without their fill, ``make fill-timing``
(``checks/fill_timing.py``) bounds it. A first bound per um of wire, from the
high-capacitance variant of the kit's Magic extraction rules, put grounded
fill 0.42 um beside every wire and over and under it on each filled
neighbour layer (0.26 fF/um on Metal1, 0.45 to 0.49 fF/um on Metal2 to
Metal5, 0.29 fF/um on TopMetal1). That added 3,062 pF, more than three times
the extracted wiring, and gave -12.17 ns of setup at slow, because it puts
fill beside, over and under every wire, where most wires have other wires. The check instead
moves every fill shape onto a ground net in a copy of the layout, extracts it
with sign-off's extractor and rules, and raises each net of the flow's SPEF by
its difference (147.75 pF in all, 109,478 nets, the most 67.9 fF on
``net9141`` and 66.5 fF on ``clk_logic``). Grounded fill bounds floating
fill from above. It then times both modes at the three corners, with the
capacitance scaled as sign-off scales it (1.12, 1.0, 0.88), in OpenROAD
sessions that give sign-off's own figures on the unfilled wires (1.3594 ns
setup at slow, 0.0554 ns hold at fast).

Worst slack in ns from ``make fill-timing`` (530 s with 1 thread), beside the
same sessions on the unfilled wires where they were run:

======  ======  ==========  =========  ==========  =========
Mode    Corner  Setup,      Hold,      Setup,      Hold,
                no fill     no fill    with fill   with fill
======  ======  ==========  =========  ==========  =========
func    slow    1.359       0.212      0.982       0.210
func    typ     n/a         n/a        2.681       0.115
func    fast    3.458       0.055      3.371       0.056
shift   slow    n/a         n/a        12.835      0.210
shift   typ     n/a         n/a        15.593      0.115
shift   fast    n/a         n/a        17.103      0.056
======  ======  ==========  =========  ==========  =========

Setup at slow loses 0.38 ns and stays 0.98 ns positive. Hold barely moves,
since the clock and data wires both slow. ``make fill-timing-bad`` multiplies
the fill's capacitance by ten (``tests/cases/fill_timing_bad``) and fails on
setup at slow and typical in the functional mode and on hold in both modes at
every corner.

Open
----

* Sign-off's extraction reads no fill, so its slack check passes on the
  unfilled wires. ``make fill-timing`` and its twin stand in for it among the
  own checks of ``make signoff``, first in the whole run of release 1.1
  (``runs/release_1_1.rst``).
* The density run ends in ``SIGNOFF FAIL`` on AFil.g and TM2.c, which are the
  chip's: the block draws no front-end fill and nothing on TopMetal2. The
  integration notes give the block's figures and the chip's task.
* The check counts the block's fill alone. Fill or wires that the chip lays
  on TopMetal2 over the block add capacitance to its TopMetal1 wires, which
  was not measured.
* This run did not take the filled layout through the whole sign-off, LVS,
  the strict antenna deck or the views' read-back. The whole runs of release
  1.1 (``runs/release_1_1.rst``) and release 1.2 (``runs/release_1_2.rst``)
  did, each ending in ``SIGNOFF PASS`` with every own check passing. The fill
  is floating metal and joins no net.
