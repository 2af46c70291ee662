Area recovery of release 2.0
============================

Release 2.0 takes standard-cell area out of the logic and fixes a new
outline from 46% starting utilization at its RTL freeze (commit
``c389838``). The floorplan's count (the netlist after synthesis, every flop
as its 63.504 um2 scan twin) falls from 1,450,471.3 um2 to 1,354,671.0 um2,
95,800.3 um2 or 6.6% less. The aim was about 1,171,800 um2 (19.2% less),
which a die of 5,600,000 um2 needs. The best figure after three attempts
gives a die of 2900.16 x 2071.44 um, 6,007,507 um2, 5.3% below release 1.3's
6,344,581 um2. What limits it is listed at the end.

The figures after the change come from ``make area-split`` on the build of
``c389838`` with the derived outline (the layout that the fixed outline of
``874d845`` repeats), and the figures before from the release 1.3 record.

Attempt 1: registers held twice, wider than their values, or derived
---------------------------------------------------------------------

Each change keeps every output cycle for cycle, keeps the span setup at 16
cycles a span and is proved equal to release 1.3's RTL at the unit's ports
(the verification plan's sections on each unit against release 1.3). Each
also passed its unit tests, the bench with mutants (``make signoff-ci``) and the line times
of release 1.3 (workload 2,344, ``slow_walk`` 2,892 cycles).

==========  ==========================================================  ======  =======
Unit        Change                                                       Flops      um2
==========  ==========================================================  ======  =======
lane (x3)   edge heights and span width read from the vertex entries      -120   -6,662
lane (x3)   gradient work of steps 13 to 15 parked in vertex entries      -372  -22,459
            that are no longer read
lane (x3)   no output word: the accumulators hold the fragment on         -240  -16,858
            offer
lane (x3)   multiplier 0's a operand in 25 bits                             -3   -1,494
walker      each word's row carried in place of its v                      -81   -6,698
walker      third queue entry read from the tile's capture                 -74   -7,488
bank (x4)   last write read from the write buffer                         -112  -10,873
transform   next position, seed, w and sign copies taken out               -78   -5,982
control,    line sample y and the ring node's status copy without          -13     -620
ring        constant or repeated registers
==========  ==========================================================  ======  =======

The area of each row is the floorplan's count of a flat synthesis before
and after the change (for control and the ring, the change of their rows in
the unit table below), so it includes the enable logic and multiplexers that
went with the registers. Synthesis moves a unit's area by about 2,500 um2
between builds of unchanged RTL, so small rows carry that noise. Gates whose
registers were all removed went with them: three in each lane, two in the
transform, one in each bank and one in the walker (200 gates in release 1.3,
184 now). The readout's four address gates now clock 9 registers each and
the walker's row pair gate 4, so the clock tree buffers their nets.

A readout that derived its read counts from registers that already hold
them (48 flops) passed its tests but could not be proved, and was taken
back. Narrower lane gradients and accumulators (about 23 flops a lane) rest
on the reciprocal's accuracy, which no proof shows, and were not made.

Attempt 2: synthesis settings
-----------------------------

These ran on release 1.3's RTL, each as a flat synthesis beside the
project's own.

=====================================  ===================  ===================================
Setting                                Area by synthesis    Note
=====================================  ===================  ===================================
as released                            2,633,507 um2
high effort                            2,633,507 um2        the same netlist was kept
a period of 11 ns in place of 9.708    2,631,766 um2        0.07% less: area is not bought by
                                                            timing at this clock
register policy free                   2,620,946 um2        81 registers dropped, which sign-off's
                                                            RTL check cannot follow
=====================================  ===================  ===================================

Synthesis already trades every spare picosecond for area, so neither effort
nor a looser clock gains anything. The free register policy was not taken:
sign-off pairs netlist and RTL register by register, and the registers that
it drops would have to be listed as retimed by module. The proved RTL
changes of attempt 1 took out the constant and repeated registers that it
found where a unit's owner could show them.

Attempt 3: the lane multiplier's structure
------------------------------------------

The lanes' six multipliers were a hand-written radix-4 Booth tree with
carry-save rows over the full 53 bits. Written as ``a * b + c``, which
synthesis builds itself, the six take 181,346 um2 in place of 195,143 um2 in
the hierarchical synthesis, and the floorplan's count falls by 13,677 um2
(1.0%). ``make prove-multiplier`` proves the two forms equal for every input.
The run record *Lane multiplier as an operator* gives the timing through global routing.

By unit and class
-----------------

=============  ============  ============  ==========  ======
Unit           Release 1.3   Release 2.0   Change      Share
=============  ============  ============  ==========  ======
transform         95,190.7      89,751.1     -5,439.6    6.6%
tiles             79,383.6      79,294.7        -88.9    5.9%
walker           170,417.5     155,488.6    -14,928.9   11.5%
lane 0           226,974.2     201,336.7    -25,637.5   14.9%
lane 1           226,981.4     200,972.0    -26,009.4   14.8%
lane 2           228,837.6     201,452.8    -27,384.8   14.9%
crossbar          76,201.2      91,476.6    +15,275.4    6.8%
bank 0            35,315.5      32,363.5     -2,952.0    2.4%
bank 1            35,132.2      32,430.6     -2,701.6    2.4%
bank 2            35,212.1      32,428.8     -2,783.3    2.4%
bank 3            35,146.7      32,610.2     -2,536.5    2.4%
readout          115,593.6     115,528.3        -65.3    8.5%
control           52,327.3      52,067.8       -259.5    3.8%
ring              36,440.4      36,075.7       -364.7    2.7%
shared             1,317.3       1,393.5        +76.2    0.1%
total          1,450,471.3   1,354,671.0    -95,800.3  100.0%
=============  ============  ============  ==========  ======

The crossbar's rise is attribution, not new logic: each lane now forms its
fragment's record from its accumulators on the way to the crossbar, and
the split gives a cell to the unit whose registers it feeds, so that logic
now counts with the crossbar's queues.

=====================  ============  ============
Class                  Release 1.3   Release 2.0
=====================  ============  ============
scan flops (count)          11,905        10,812
scan flops                756,015.1     686,605.2
clock gates                 6,169.0       5,675.4
multiplexers and ties         254.0         241.3
other combinational       688,033.2     662,149.0
=====================  ============  ============

What limits the figure
----------------------

Half of the area is scan flops, and nearly all that remain hold widths and
depths that the specification or the architecture fixes, each read in
full:

* the crossbar's four 4-entry queues of 64-bit words (1,024 flops, 65,028 um2);
* the ring node's staging registers, the live set and the transform's
  matrix, which the commit rule needs as three copies (947 flops, 60,138 um2);
* the readout's two records a bank, which let drain reads run two records
  ahead (416 flops, 26,418 um2);
* the tiles' row ranges, whose 12 bits each decide which row pairs a line
  reads (768 flops, 48,771 um2);
* each bank's pipeline stages and capture at the macro's pins.

Of the logic, the lanes' six multipliers take 181,346 um2 and cannot be
shared inside a lane or with the transform (design review A5), and three
lanes is the least count the requirements accept. Reaching 1,171,800 um2
would take a further 182,871 um2, more than all the lanes' logic outside
their multipliers, without a change to the function, the specified widths
or the lane structure, none of which this release makes.
