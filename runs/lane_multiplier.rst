Lane multiplier as an operator
==============================

Each lane has two multipliers of 26 by 27 bits with a 53-bit addend, six in
the block. Up to commit ``38ae5b3`` each was a hand-written radix-4 Booth
tree whose carry-save rows ran over the full 53 bits, with a carry-select
adder of prefix blocks at the end. By module, the six took 195,143 um2 with
their final adders. A trial of the multiplier alone, with registers on its
operands and product at the core clock, gave 31,220 um2 for the Booth tree and
28,573 um2 for the product and sum written as operators, and nearly the same
at a 20 ns clock, so the gain came from the structure and not from timing.

Commit ``bb79622`` writes the multiplier as ``a * b + c`` with the module's
name, parameters and ports kept. The whole design was then built from both
commits in the same way, each in its own folder, through global routing:

==========================================  ===================  ===================
Figure                                      ``38ae5b3``, Booth   ``bb79622``
==========================================  ===================  ===================
cells after synthesis                       84,294               83,566
standard cells, floorplan count (um2)       1,403,055.6          1,389,378.6
multipliers with final adders (um2)         195,142.7            181,560.2
setup, synthesis's estimate (ns)            0.16                 0.15
setup, placed, sign-off's view (ns)         0.930                0.948
lanes' worst there (ns)                     1.180                1.018
setup, placed, placement's view (ns)        -0.166               -1.997
setup after the clock tree and repair (ns)  1.745                1.363
setup after global routing (ns)             1.397                0.872
hold after global routing, fast (ns)        0.065                0.067
cells after global routing                  99,399               101,196
area after global routing (um2)             1,577,826            1,581,059
==========================================  ===================  ===================

All setup figures are at the slow corner. The floorplan's count, which sets
the outline, falls by 13,677 um2 (1.0%), and every register stays. The
placement's own view reads a worse layout, but its worst path on
``bb79622`` is the transform's input ``vtx_data[9]``, which the change does
not touch, behind a small inverter that drives 0.31 pF. The lanes' worst
there went from -0.166 to -0.537 ns. Placement and the clock tree repaired
more in the new layout, so after global routing it holds 3,233 um2 more cells
than the old one and 0.525 ns less setup slack. That is one placement of
each, and it can move by more than the difference between them.

The new multiplier is proved equal to the Booth tree for every input (the
verification plan, section Lane multiplier). The bench passed with mutants
and coverage, and ``FIGURE line_cycles`` stayed 2,344 for ``workload`` and
2,892 for ``slow_walk``. Detailed routing and sign-off were not run.
