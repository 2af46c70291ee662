Skew of clk after routing
=========================

Release 1.3 clocks 10,858 of its 11,445 ``clk`` registers through 200 clock
gates. The clock tree stage builds the 200 gated trees first and then the
logic head, which balances the gates' trees against the 587 ungated
registers. At the tree stage the registers' latency spreads by 0.136 ns at
slow (release 1.2: 0.066 ns), and on the routed layout by 0.252 ns, twice
release 1.2's 0.114 ns:

::

    clk slow: registers' latency mean 2.795 ns, 2.722 to 2.858 ns, spread 0.136 ns   (build/cts/clock.rpt)
    clk fast: registers' latency mean 1.218 ns, 1.177 to 1.258 ns, spread 0.081 ns
    clk slow 11445 2.929 2.830 3.082 0.252                                             (build/final/clocks.rpt)
    clk fast 11445 1.263 1.203 1.374 0.171

All figures here come from release 1.3's layout rebuilt at commit
``0008fc8`` with 4 threads, which reproduces release 1.3's reports exactly,
and from the same build after the fix (commit ``9686d9d``). A latency is the
mean of the early and late arrival at a register's clock pin, as in
``build/final/clocks.rpt``.

Where the skew grows
--------------------

Each register's latency was read on the tree stage's layout (placement
estimate), on the global routes and on the routed layout with the final
extraction. The spread is 0.136 / 0.141 / 0.252 ns at slow and 0.081 / 0.096
/ 0.171 ns at fast, so it grows between global and detailed routing. Every
register reaches the same chain of cells at all three stages, so no repair,
hold buffer or ECO cell sits on a clock net, and the gates' own delay moved
by -0.006 to +0.013 ns. What changes is the clock wire. From the tree stage
to the routed layout each register's latency grows by 0.101 to 0.306 ns at
slow (0.013 to 0.152 ns at fast). The growth follows the clock wire on the
register's path (correlation 0.64) and is largest at the die's west and east
edges (0.149 and 0.150 ns on average) and least in the middle (0.125 to
0.128 ns).

The extraction gives the clock nets about twice the resistance of the
estimates that the tree is built and balanced on, at the same capacitance:

=============================  ======================  =====================
Net                            Estimate at the tree    Extraction
=============================  ======================  =====================
``clknet_0_clk_logic``         0.127 pF, 578 ohm       0.125 pF, 1,244 ohm
``clknet_3_1__f_clk_logic``    0.102 pF, 491 ohm       0.113 pF, 807 ohm
``clknet_3_0__f__000555_``     0.057 pF, 270 ohm       0.154 pF, 1,319 ohm
=============================  ======================  =====================

Over 2,661 clock nets the extraction fits 0.68 ohm per um and 346 ohm per
net, while the global routes' estimate gives 0.63 ohm per um of clock wire
in all. The difference is mostly the vias, at 20 ohm each in the technology
LEF. Paths with more wire and more layer changes therefore come
out later, and the head's balance of gated against ungated branches, which
the placement estimate set to 0.136 ns, opens to 0.252 ns.

The earliest and latest registers of release 1.3 are these (places in um):

================================  ==========  ===========================================  =====  =====
Register                          Place       Gate and its place                           Slow   Fast
================================  ==========  ===========================================  =====  =====
``g_lane[2].u_lane.out_data[0]``  2035, 879   ``g_lane[2].u_lane.output_gate``, 1872, 826  2.830  1.214
``g_lane[0].u_lane.shift_a[0]``   1673, 1442  none                                         2.883  1.203
``u_xform.sy[0]``                 373, 1378   ``u_xform.sy_gate``, 366, 660                3.027  1.301
``u_tile.dv1[3]``                 440, 697    ``u_tile.mesh1_gate``, 385, 716              3.082  1.374
================================  ==========  ===========================================  =====  =====

The latest register shows the effect at its worst. Its branch net
``clknet_3_0__f__000555_`` joins a branch cell north of the tile SRAM
``u_tile.tile0.macro`` (334, 983) to a leaf cell south of it (438, 701). The
routed net runs east to x = 800 um around the SRAM and back, and the leaf
cell's delay grows from 0.054 ns at the tree stage to 0.189 ns. The
transform's and tiles' gates sit near 340 to 390, 660 to 720 with registers
up to 890 um away, and their registers are the latest group.

Changes to the tree stage alone were tried first, each with the whole back
end rerun. None brings the routed skew near release 1.2's, because each is
judged on the same estimate:

=========================================  =============  =============  ======  ======
Change                                     Tree stage     Routed         Setup   Hold
                                           slow / fast    slow / fast    slow    fast
=========================================  =============  =============  ======  ======
none (release 1.3)                         0.136 / 0.081  0.252 / 0.171  1.316   0.070
skew bound 0.05 ns instead of 0.15         0.113 / 0.086  0.231 / 0.126  1.279   0.045
sink clusters of 60 um at most             0.157 / 0.116  0.269 / 0.173  1.036   0.091
gates moved to their registers' median     0.161 / 0.112  0.210 / 0.142  0.637   0.038
=========================================  =============  =============  ======  ======

Moving the gates lengthens their enables' paths (worst enable setup 0.637 ns).
The place-and-route tool's own tree repair on the routed layout, with the
LEF's resistance, read 0.269 / 0.136 ns on the final extraction and moved the
logic 0.05 ns towards the SRAM pins, so it was not used.

Fix
---

The ECO stage already times on the same extraction as sign-off, so it now
evens out ``clk`` there. Ahead of its repairs it lists the tree builder's own
cells of ``clk`` level by level from the logic head, passing through the
gates, and resizes each cell whose registers stray from the mean arrival to
the buffer or inverter size that brings them nearest it, at both corners.
The trunk, the heads, the delay cells and the SRAM branches are never
touched, so the SRAM lead stays as built. A size that costs worst setup or
hold slack is taken back, and leaves keep a slew limit of 0.18 ns at slow.
Since resizing moves capture clocks, every end under 80 ps of hold then gets
a delay cell. The resized cells' nets are rerouted with the ECO's other
changes.

::

    eco: clk registers spread 0.251 ns at slow, 0.171 ns at fast
    eco: resized 446 of 2493 clk tree cells, 6 sizes taken back for slack
    eco: clk registers spread after resizing 0.210 ns at slow, 0.115 ns at fast
    eco: 28 delay cells put before ends that hold repair left
    clk slow 11445 2.933 2.797 3.004 0.208
    clk fast 11445 1.259 1.191 1.306 0.115

Resizing ahead of the repairs matters, because the repairs time new wires by
estimate. Two sweeps after the repairs read 0.202 / 0.105 ns, but with setup
1.309 ns. Counting the fast corner twice gave 0.224 / 0.109 ns, and resizing
only the leaves 0.233 / 0.107 ns. Aiming the ECO's hold repair at 70 ps
instead of patching ends took 1,754 hold buffers.

The clock tree stage also gives a buffer to every gated net that its build
leaves on the gate's own output, before the head is built. Release 1.3
needs none (``0 gated nets buffered after their build``). A scratch run that
left one gated net of 16 registers out of its build got its buffer.

Results
-------

=============================================  ===================  ===================
Figure                                         Release 1.3          Resized in the ECO
=============================================  ===================  ===================
``clk`` skew at slow / fast (ns)               0.252 / 0.171        0.208 / 0.115
``clk`` insertion delay at slow / fast (ns)    2.929 / 1.263        2.933 / 1.259
``clk`` range at slow (ns)                     2.830 to 3.082       2.797 to 3.004
SRAM lead at slow (ns)                         0.913 to 1.087       0.915 to 1.091
SRAM lead at fast (ns)                         0.413 to 0.480       0.408 to 0.476
``ring_clk`` skew at slow / fast (ns)          0.073 / 0.032        0.073 / 0.032
setup worst at slow (ns)                       1.316                1.343
hold worst at fast (ns)                        0.070                0.078
worst gate enable setup at slow (ns)           1.660                1.719
hold buffers and delay cells                   259                  119
cells after the ECO                            103,939              103,799
cell area after the ECO (um2)                  1,657,825            1,647,756
worst ``clk`` pin slew at typical (ns)         0.084                0.117
=============================================  ===================  ===================

The hold cells are those of the tree stage (60), global routing (31) and the
ECO (168 before, 28 after). Release 1.2 read 0.114 / 0.115 ns of skew, so the
fast corner is back and the slow one is halfway. The earliest registers
after the fix are ``u_walk.run_last[*]`` at 38, 1571 behind
``u_walk.record_gate`` (2.797 ns at slow), whose leaves sit at their slew
limit, and the latest is the ungated ``u_tile.read_bank`` at 326, 1094
(3.004 ns), on a leaf cluster 508 um wide that no size makes earlier.

Not checked
-----------

Sign-off was not run, neither whole nor in part. All figures are the flow's
own extraction, which is the one sign-off times. The typical corner's clock
pin slew was read in a scratch session with the typical Liberty and the
final extraction, not by sign-off's clock check. The bench, the equivalence
check and the views were not rerun on the new layout. ``ring_clk`` is not
resized. The slow corner's skew stays 0.094 ns above release 1.2's.
