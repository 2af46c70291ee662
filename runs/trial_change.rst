Trial metal-only change: back-face cull
=======================================

This change is the trial that proves the metal-only stage of release 2.1 on
the spare cells. It is never released. The released RTL and design file stay
as they are, and ``eco/trial/rtl.patch`` makes patched copies of the RTL
(``make trial-rtl``, in ``build/trial/rtl``). It adds one field to the live
set. With ``CULL`` set, the span lanes drop every triangle whose screen
winding makes it a back face, so each pixel shows the nearest front face
behind it, or goes out uncovered. This serves a page-turn that must show
one side of the page only and let the layer below show through where the
page turns away.

Interface change
----------------

``CULL`` is bit 15 of ``WIDTH``, which becomes this row of the register
table in the interface specification (section Registers):

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 50 12

   * - Address
     - Name
     - Bits
     - Meaning
     - Default
   * - 0x1D
     - ``WIDTH``
     - 11:2
     - pixels per line / 4 (1 to 512)
     - 480
   * -
     -
     - 15
     - ``CULL``: 1 drops back-facing triangles
     - 0

Like every field of a staging register, ``CULL`` has a staging copy in the
ring domain without reset, and a read of ``WIDTH`` returns it, so bit 15
reads what was last written there. A commit copies it into the live set with
the rest, and a core reset sets the live copy to 0. Bits 1:0 and 14:12 of
``WIDTH`` still read as 0. ``CULL`` belongs to the line geometry and applies
from the field action that applies the commit, when the lanes are idle.

While the live ``CULL`` is 1, a triangle whose winding sets the back flag
(``back = area > 0``, section Span setup of the specification) still goes
through its span setup, but its
span is dropped when setup ends instead of stepping. It writes no fragment,
and it holds back no younger fragment once its setup has ended. A pixel
that only back faces cover goes out uncovered (all zeros). A pixel where a
back face was nearest shows the nearest front face, with that face's u and
v. A pixel whose nearest surface is a front face is unchanged, and no word
of the stream has the back flag set. A dropped span still takes its setup
time. Software that never writes bit 15 as 1 before a commit sees the
released behaviour.

Changed registers and outputs
-----------------------------

``make trial-changed`` synthesizes the released and the patched RTL flat, as
``make synth`` does, and compares the two netlists with
``eco/trial/compare_netlists.py``. Register outputs, macro outputs and input
ports are free inputs with the same 65,536 random values under their names
in both netlists, and every register input pin and output port is compared.
``eco/trial/changed.txt`` holds the result, which must match. No output port
changes, because the ring output is registered.

====================================  ========  ===================================  ===========  =========
Register                              Change    Next state                           Cone cells   New cells
====================================  ========  ===================================  ===========  =========
``g_lane[0].u_lane.ready_valid``      changed   ``~(cull & back)`` at a capture      17           3
``g_lane[1].u_lane.ready_valid``      changed   same                                 19           3
``g_lane[2].u_lane.ready_valid``      changed   same                                 20           3
``u_ctrl.cull``                       added     ``stage_data`` bit 15 of 0x1D, on    0            0
                                                the live set's gate, reset 0
``u_ring.stage[29].value[15]``        added     ``ring_in_data[15]``, on staging     0            0
                                                register 0x1D's gate, no reset
``u_ring.out_data[15]``               changed   read of 0x1D gains bit 15            97           8
====================================  ========  ===================================  ===========  =========

A cone is counted from register outputs and ports. New cells are those of a
cone whose values no net of the released netlist carries, either way round,
which is where the metal-only stage stops copying. The 17 new cells are
three A21O, one A221OI, two A22OI, one AND4, one INV, one NAND2, two NAND3,
one NAND3B, two NAND4 and three O21AI. Flat synthesis uses kinds that the
spare groups lack, so the restricted synthesis of the metal-only stage will
give somewhat more gates. ``u_ctrl.cull`` drives the three lanes directly.

The two whole netlists differ far more than the change: 82,132 against
82,352 cells and 10,812 against 10,814 registers, with the counts of 2,078
cells moved between kinds. Timing-driven synthesis rebuilds logic far from
the change, so the cell count says nothing about the metal-only change.

Released bench
--------------

The locked bench was read to place the field. The bench shadows only bits
11:2 of ``WIDTH``, and it reads a register only under the mask that its
script gives. Across the twelve runs' scripts, every register from 0x00 to
0x1D is written before the first commit. Only the ring case writes 1s to
bits outside the fields (``WIDTH`` bits 15:12 and 1:0 among them), reads
them back under the mask 0x0FFC, and writes the register again before any
commit, so no commit of the bench carries a 1 in bit 15. No script touches
an address above 0x21. A new address was not taken, because the bench never
writes it, so its staging copy would hold an unknown value at every commit.

On the patched RTL all twelve runs pass (``make trial-sim``):

::

    PASS workload
    ...
    PASS reset_sweep
    trial-sim: 0 of 12 runs failed

Sign-off's design and bench checks on the trial configuration pass as well,
with the same figure as release 2.0:

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 25 s
    figures: bench_line_cycles=2344

Own test
--------

``make trial-test`` runs ``tests/unit/trial/trial_tb.sv`` on the patched RTL.
It sends a folded 32 x 16 mesh whose two parts wind in opposite senses and
overlap, nearer in part and further in part, and runs fields of two lines
with ``CULL`` at 0, at 1, at 0 again, and after a core reset with ``CULL`` at
1 live. It checks the read-back of bit 15 from the staging copy, before and
after the commit and after the core reset. It also checks that culling
changes exactly the back-face words, keeps every front-face word, and both
uncovers pixels and shows the faces behind. With ``CULL`` back at 0 the
stream must equal the first field's, and after the core reset back faces
must show again.

::

    trial: field with CULL = 0
    trial: 1100 back-face words, 700 front-face words
    trial: field with CULL = 1
    trial: 700 front words kept, 200 back words now uncovered, 900 now showing the front face, 0 wrong
    trial: 22 passed, 0 failed

``make trial-test-released`` runs it on the released RTL, where it must fail
on the read-back and on the back faces:

::

    FAIL WIDTH reads 0780 after a write of 8780, expected 8780
    FAIL 1100 back-face words with CULL = 1
    trial: 15 passed, 7 failed
    trial-test-released: the test failed as it should on the released RTL

``make trial-changed-bad`` turns one NAND2 of the patched netlist into a
NOR2, and the comparison then lists registers beyond ``eco/trial/changed.txt``.

Sign-off configuration
----------------------

``signoff/trial.toml`` holds the limits of the release, the trial's design
file ``eco/trial/design.json`` (the released design file with the patched RTL,
which ``make trial-rtl`` writes again and compares) and the layout of the
metal-only stage under ``build/trial``. Its ``frozen`` table compares that
layout with the routed layout of release 2.1 and keeps the ports, pins, pin
order, outline and base layers. ``signoff validate`` accepts it.

Layout
------

``make eco-metal`` ran on the routed layout of release 2.1 (commit
``460111d``, the layout of its whole run, whose filled DEF is byte for byte
the one that ``frozen`` starts from). It synthesized the patched RTL flat
(82,346 cells, 10,814 registers) and onto the spare kinds alone (89,439
cells), mapped the six changed registers' cones onto spares and routed
them. The first mapping reused one net in lane 0 that 65,536 random
patterns had not told apart from the patched netlist's, and its SAT proof
refuted it; the second mapping reused 56 nets, each proved equal. An
earlier run without the proofs had taken that net, and sign-off's
equivalence check and the workload on the changed netlist both failed on
lane 0's ``ready_valid``.

=====================  =====  ===================================================
Spare                  Used   Job
=====================  =====  ===================================================
``sdfrbpq_1``          2      ``CULL``'s staging copy (``spare_r001_flop_1``, on
                              ``ring_clk``) and live copy (``spare_f031_flop_0``)
``slgcp_1``            2      their groups' clock gates, enabled by staging
                              register 0x1D's write and by the live set's commit
``nand2_1``            11     the three lanes' ``ready_valid`` and the read of
``a22oi_1``            8      bit 15 of 0x1D
``o21ai_1``            4
``a21oi_1``            3
``nor2_1``             3
``inv_2``              2
``and2_1``             1
``buf_4``              4      repeaters on the 2,046 um from the staging copy
                              to the live copy
=====================  =====  ===================================================

Each gate sits within 145 um of the middle of what it connects (median
64 um), the live copy 23 um from its place and the staging copy 131 um. The
staging copy takes its clock from ``spare_r001_clock_gate``, whose enable is
the net that already enables staging register 0x1D's own gate, and the live
copy from ``spare_f031_clock_gate``, enabled by the live set's load. Both
gates take ``scan_en`` as their test enable from the nearest leaf of its
tree, and the live copy takes the core reset from the nearest leaf of its
tree. Neither spare flop was put on a scan chain: the two flops are
unscanned, so their stuck-at faults and those of the cones that only they
read are not tested by scan.

The stage touched 146 nets: 40 new ones and 106 that gained or lost pins,
among them the tie nets of the used spares (``build/trial/eco/nets.tsv``).
The router also rewired 8 untouched nets beside them. The change added
582 um of Metal2, 2,203 um of Metal3, 8,118 um of Metal4, 6,743 um of
Metal5 and 779 um of TopMetal1. No antenna violation and no hold miss was
left after routing, so no spare diode or delay cell was needed; the first
run, whose constraints still named the staging copy by its RTL name alone,
had mended two hold misses with spare delay cells. Fill was redone on the
metal layers.

The trial's first sign-off ran in two parts on the changed layout, with
the trial's own synthesis as its netlist: every check but DRC and LVS, then
DRC, LVS and the feed points (below):

::

    PASS  frozen       5 of 5 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=155
    PASS  rtl          7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    ERROR equiv        5 of 6 items passed
            error registers: 842 of 10814 registers' next states are undecided

``frozen`` kept the ports, pins, pin order, outline and base layers: no
cell added, removed, resized or moved, fill cells included. Every other
check of that run passed, ``rebuilt`` once the trial's feed points had their
own committed copy (they equal the release's but for the title line).

=====================================  ======================  ======================
Figure                                 Release 2.1             Trial
=====================================  ======================  ======================
setup, func, slow / typical / fast     1.588 / 3.187 / 3.678   1.282 / 3.186 / 3.678
hold, func, slow / typical / fast      0.212 / 0.143 / 0.079   0.212 / 0.143 / 0.078
setup, shift, slow                     11.432                  11.322
setup at slow, fill grounded           1.019                   0.257
hold at fast, fill grounded            0.047                   0.047
``clk`` skew at registers, slow        0.198                   0.244
power, workload at typical             25.78 mW                25.78 mW
static drop                            0.085%                  0.085%
registers                              10,812                  10,814
=====================================  ======================  ======================

With every fill shape grounded (``checks/fill_timing.py`` with the
trial's own constraints), the trial keeps 0.257 ns of setup at slow and
0.047 ns of hold at fast, all six corners and modes positive. The worst setup path of the trial is not a new one: control's
``walk_pulse`` reaches lane 1's ``stepping`` through a chain of inverters,
and the change hangs spare inputs on nets of that chain (``net6375``, driven
by ``rebuffer6375``), which slows it to 1.280 ns of slack at slow. The ``clk`` skew rises because the live
copy is clocked through its spare gate, whose clock pin the tree balances as
a sink, so the flop sees the gate's delay on top (2.991 ns at slow against
the design's latest register at 2.944 ns). ``ring_clk`` skew rises from
0.071 to 0.179 ns at slow for the same reason.

The first run's equivalence check compared the changed layout with the
trial's own synthesis, whose internal nets are all named afresh. It left the
lanes' operand registers, whose cones hold the multipliers, undecided
between the two structures (842 registers), and an undecided point fails it.

DRC and LVS
-----------

``signoff run signoff/trial.toml --only drc,lvs,rebuilt -j 6 --out
build/trial/signoff-decks`` ran on the changed GDS after the release run:

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 984 s
    PASS  drc          3 of 3 items passed, 3701 s

DRC ran the main and the extra rules, 0 markers, and LVS found every pin and
port on its net. With the run before it, every group of the trial's
configuration ran on the changed layout, and all passed but ``equiv``.

Spliced netlist
---------------

The change's netlist that sign-off now reads is the release's netlist with
the changed registers' cones spliced in (``make trial-splice``, by
``eco/splice_netlist.py``). Each of the six changed registers takes the
trial synthesis's cone of its data and reset, copied cell by cell down to
nets of the release's netlist with the same function. These are found on
65,536 random patterns and each is proved by SAT, as in the mapping onto
spares. The two new registers are added under their synthesis names, on the
clock gates of the same instance names. Every other cell and net keeps the
release's name, so the equivalence check meets the release's structure
everywhere but in the change.

===========================================  =====
Splice                                       Count
===========================================  =====
cells copied from the trial's synthesis      20
nets of the release's netlist reused         27
registers added                              2
register pins rewired                        12
cells removed, loading nothing afterwards    13
===========================================  =====

The first splice reused, for the staging copy's tied reset, a net that the
random patterns showed constant, and its SAT proof refuted it; a constant
is now copied with its tie cell. The trial's synthesis now builds each
operator as the release's did (its choices file), which gave the same
netlist byte for byte as before. That points to the fresh names, rather
than the structure, as what kept the first run's check from deciding.

The equivalence checker proves the spliced netlist equal to the patched RTL
(``make trial-splice-equiv``, 97 s), and finds the difference once the
first copied gate is turned from a NAND3 into a NOR3 (``make
trial-splice-bad``, at a bank's SRAM address). Sign-off's ``equiv`` then
proves the changed layout equal to the spliced netlist, and ``rtl`` compares
the layout with the patched RTL, so both links of the chain are checked. The
direct proof of the changed layout against the patched RTL (``make
trial-equiv-routed``) still gives no answer within 1,800 s. With the spare
flops named as the registers they hold (``eco/name_registers.py``), every
register pairs, and 13 of the 15 bits of the readout's Newton step
(``u_readout.s3_r``) stay undecided (all 15 in a first run of the same
job). Hints from the trial's own synthesis left 1,133 points undecided.

Whole run
---------

``signoff run signoff/trial.toml --record -j 6 --out build/trial/signoff``
ran every check of the trial's configuration on the same changed layout,
after the splice (commit ``31799b0``), and wrote the trial's row of
``runs/signoff.csv``. A run just before it, without ``--record``, passed the
same 31 checks and failed only ``record``, for want of that row.

::

    PASS  equiv        6 of 6 items passed, 252 s
    PASS  frozen       5 of 5 items passed, 463 s
    PASS  slack        39 of 39 items passed, 333 s
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  rtl          7 of 7 items passed, 1256 s
    PASS  lvs          11 of 11 items passed, 1301 s
    PASS  drc          3 of 3 items passed, 3667 s
    SIGNOFF PASS trial: 31 passed; not applicable: levels, faults, record

``frozen`` reports 0 cells added, removed, resized or moved and 155 nets
rerouted. DRC ran the main and the extra rules with 0 markers. The trial
change is signed off on its changed layout, with the base layers of release
2.1. It is not meant for release.

Not checked
-----------

The netlist comparison that lists the changed registers rests on random
values, so an unchanged point is not proved unchanged. The splice and
sign-off's ``equiv`` still prove every register of the changed layout
against the spliced netlist, which the equivalence checker proves equal to
the patched RTL. In sign-off's ``rtl`` check 1,538 of 34,206 points rest on
random cycles, as in the release's. No antenna or hold miss arose, so the final run did
not use the stage's diode repair, and its delay-cell repair ran only in the
earlier run with the release's constraints. The two spare flops are left
off the scan chains. The trial's own test and the interface change were not
added to the model, which has no ``CULL``.
