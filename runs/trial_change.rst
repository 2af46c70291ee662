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

.. note::

   To be filled from the metal-only stage's run: spares used by kind, the
   wires added, setup and hold at both corners with and without fill, the
   antenna and hold repairs, and the sign-off figures against release 2.1.

Not checked
-----------

The comparison of the netlists rests on random values, so an unchanged
point is not proved unchanged. A paired equivalence run of the two netlists
gave no answer, because the two added registers have no partner. The
trial's ``lock`` check fails on ``signoff/wae.limits.toml``, whose locked
copy holds the release 2.0 die-area goal. Main at the branch point has the
same copy, so that failure is not the trial's. The restricted synthesis,
the layout and every other sign-off check of the trial were not run here.
The trial's own test and the interface change were not added to the model,
which has no ``CULL``.
