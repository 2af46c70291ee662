Timing correlation of the layout flow with sign-off
===================================================

The layout stages time the block with two corners (slow and fast) and report
the extracted timing in ``build/final/timing.rpt``. On the routed layout of
the last whole sign-off (``build/route/wae.def``, the same file that sign-off
exported), the flow read a worst setup slack of 0.259 ns at the slow corner
where sign-off read 1.463 ns. An earlier layout showed 0.322 against 1.743 ns.
Hold agreed within 34 ps at the fast corner and 98 ps at the slow one. Placement density, the strip beside the tiles
and the west routing blockage were chosen on the flow's figures, so the gap
was traced arc by arc and the flow's timing set-up was corrected.

Worst path side by side
-----------------------

The flow's worst setup path runs from ``u_walk.mask[10]`` to
``u_walk.addr_bottom[8]``. Sign-off's whole run reports only its five worst
paths in each group, so the sign-off column comes from OpenSTA run on
sign-off's own database, Liberty and slow-corner SPEF with
``constraints/func.sdc``. That session reproduces sign-off's worst path (from
``vtx_valid`` to ``u_xform.vy[4]``) to the picosecond, at 1.4635 ns. Delays
are in ns at the slow corner. "Before" is the flow's set-up on the flow's
extraction, and "After" is the corrected set-up on the same extraction.

=====================================  ================  ========  ========  ========
Arc (to pin)                           Cell                Before     After  Sign-off
=====================================  ================  ========  ========  ========
Launch clock latency                                        2.935     2.998     3.016
``u_walk.mask[10]$_DFFE_PP0P_/Q``      sg13g2_sdfrbpq_1     0.643     0.472     0.468
``_095493_/X``                         sg13g2_or2_1         0.325     0.237     0.236
``_095494_/Y``                         sg13g2_nor2_1        0.250     0.178     0.174
``_111575_/Y``                         sg13g2_nand3_1       0.231     0.158     0.157
``_126564_/Y``                         sg13g2_nand2_1       0.162     0.127     0.124
``fanout51461/X``                      sg13g2_buf_1         0.354     0.253     0.248
``_126923_/X``                         sg13g2_and2_1        0.318     0.239     0.240
``rebuffer13821/X``                    sg13g2_buf_1         0.367     0.273     0.270
``_126924_/Y``                         sg13g2_inv_2         0.402     0.277     0.266
``_138521_/Y``                         sg13g2_nor2_1        0.668     0.412     0.397
``_156566_/Y``                         sg13g2_a22oi_1       0.365     0.244     0.236
``_156567_/X``                         sg13g2_and4_1        0.296     0.237     0.234
``_161138_/Y``                         sg13g2_nand4_1       0.097     0.077     0.076
``rebuffer16175/X``                    sg13g2_buf_1         0.304     0.233     0.229
``_163460_/X``                         sg13g2_xor2_1        0.308     0.256     0.255
``_163461_/Y``                         sg13g2_nor2_1        0.157     0.128     0.125
``_163462_/X``                         sg13g2_or2_1         0.214     0.182     0.181
``_163476_/Y``                         sg13g2_a21oi_1       0.321     0.240     0.237
``_163477_/Y``                         sg13g2_a21oi_1       0.169     0.135     0.133
``_163478_/X``                         sg13g2_xor2_1        0.235     0.192     0.188
``_163479_/X``                         sg13g2_and2_1        0.228     0.191     0.188
``_163480_/X``                         sg13g2_a21o_1        0.190     0.156     0.153
``_163552_/Y``                         sg13g2_a22oi_1       0.202     0.144     0.142
``_163553_/Y``                         sg13g2_nor2_1        0.214     0.164     0.162
``_163592_/Y``                         sg13g2_a21oi_1       0.128     0.103     0.102
``_163593_/X``                         sg13g2_or2_1         0.260     0.216     0.214
``_163594_/Y``                         sg13g2_o21ai_1       0.142     0.116     0.114
``_163614_/Y``                         sg13g2_a22oi_1       0.254     0.202     0.197
``_163616_/Y``                         sg13g2_a21oi_2       0.191     0.156     0.154
``_163620_/Y``                         sg13g2_nand2_1       0.180     0.146     0.144
``_163623_/X``                         sg13g2_xor2_1        0.223     0.188     0.187
``_163624_/Y``                         sg13g2_a22oi_1       0.185     0.153     0.151
``_163625_/Y``                         sg13g2_inv_1         0.111     0.093     0.092
``u_walk.addr_bottom[8]$_DFFE_PP_/D``  sg13g2_sdfrbpq_1     0.056     0.000     0.000
Capture clock latency                                       2.603     2.716     2.739
Reconvergence credit                                        0.262     0.226     0.226
Library setup                                              -0.327    -0.324    -0.324
Uncertainty                                                -0.300    -0.300    -0.300
Slack                                                       0.259     2.449     2.559
=====================================  ================  ========  ========  ========

Every cell arc was 20% to 60% slower in the flow, and the slowest gates
(``_138521_``, a two-input NOR driving five loads, and ``_126924_``) were the
furthest off. Slews and loads agreed within a few percent, so the wires were
not the cause. The capture clock arrived 136 ps earlier than in sign-off,
the reconvergence credit was 36 ps larger, and the last wire carried 56 ps
that sign-off does not see. The data path summed
to 8.753 ns against 6.473 ns.

Diagnosis
---------

Three differences in the set-up account for the gap. Each row below adds one
correction to the one above, on the same layout and extraction, and gives the
worst slack at each corner (ns).

==========================================  ==========  =========  ==========  =========
Set-up                                      Slow setup  Slow hold  Fast setup  Fast hold
==========================================  ==========  =========  ==========  =========
Before                                      0.259       0.196      2.837       0.049
Aim by the tables alone                     1.369       0.243      3.412       0.070
Capacitance scaled at each corner           1.305       0.231      3.476       0.071
Platform cell Liberty (after)               1.452       0.271      3.494       0.094
Sign-off                                    1.463       0.294      3.537       0.083
==========================================  ==========  =========  ==========  =========

The router's sign-off aim, which ``tools/layout_aim.tcl`` sets after the
constraints in every stage, was the main cause. Left at its defaults, it
expects a sign-off timer that reads crosstalk and input stacking, and it adds
a 15% share on late data because the design holds a clock gate
(``u_ctrl.live_gate.gate``). Sign-off times OpenSTA's tables on extracted
wires with its 5% derate and nothing more. That aim took 1.11 ns of setup at
the slow corner and 0.58 ns at the fast one, and 47 ps and 21 ps of hold.

The flow timed both corners on one extraction at nominal capacitance.
Sign-off extracts once with the same rules file and scales capacitance by 1.12
at the slow corner and 0.88 at the fast one (the capacitance unit of its
SPEF files). Resistance is not scaled. The missing scale made the flow 64 ps
optimistic at slow setup.

The flow read the kit's standard-cell Liberty (revision 0.1.4), whose input
pins give their capacitance as a range. Sign-off reads the platform's
Liberty (revision 0.1.3), with one value a pin. The delay tables differ only
in their last digits, but the range loads late edges more and early edges
less. That cost 147 ps of setup and 40 ps of hold at the slow corner, and it
spread the clock's early and late arrivals, which is where the larger
reconvergence credit came from. The SRAM Liberty is the same file in both.

Two small differences remain. The router's extraction gives 918.5 pF of wire
capacitance against 883.7 pF in sign-off's nominal extraction (3.9% more),
and with sign-off's own SPEF files the flow reads 1.497, 0.284, 3.478 and
0.083 ns, so the two timers differ by up to 60 ps. The port budgets' reference
register also differs (``u_xbar.bank[2].entry[0][33]`` in the flow,
``u_walk.quad_c[5]`` in sign-off), which moves port paths by 7 ps. Net
resistance differs most: on four nets of the worst path the router's
extraction gives 60 to 144 ohms where sign-off's gives 356 to 550 ohms.
Sign-off sets 20 ohms on every via from Via1 to Via4, where the technology LEF
has 0.68 ohms on Via3, and how the router's extraction counts vias was not
traced. These nets are short, so the difference is a few picoseconds a net,
but long nets will show more.

Fix
---

* ``tools/layout_aim.tcl`` gives the aim every factor from the tree onward,
  so that those stages time by the tables alone: no share over the tables, no
  coupling, no stacking and no growth of the port budgets. Placement keeps
  the aim's defaults, for the reason given under "Effect on the layout". The
  figures in the next table do not depend on it.
* ``flow/corners.tcl`` reads the platform's cell Liberty at each corner, the
  files that sign-off reads. The SRAM Liberty still comes from the kit.
* ``flow/corners.tcl`` adds ``read_corner_parasitics``, which writes a copy of
  the extraction for each corner with its capacitance unit scaled (1.12 slow,
  0.88 fast) and reads it for that corner only. It stops with an error on a
  SPEF without a capacitance unit, as a test on such a file showed (with the
  reader stubbed in a plain Tcl shell).
* ``flow/finish.tcl`` times the extraction through ``read_corner_parasitics``.
  It still writes ``build/final/wae.spef`` at nominal capacitance, beside
  ``wae_slow.spef`` and ``wae_fast.spef``.

Results
-------

The extraction stage was rerun on the same routed database in a scratch copy
(``make finish``). Slack is in ns, and the difference is the flow's figure
less sign-off's.

======  =====  ========  ===========  ==========  ==========
Corner  Check  Sign-off  Flow before  Flow after  Difference
======  =====  ========  ===========  ==========  ==========
slow    setup  1.463     0.259        1.452       -0.011
slow    hold   0.294     0.196        0.271       -0.023
fast    setup  3.537     2.837        3.494       -0.043
fast    hold   0.083     0.049        0.094       +0.011
======  =====  ========  ===========  ==========  ==========

Every corner is within the aim of 0.1 ns for setup and 25 ps for hold. The
flow's fast-corner hold is 11 ps optimistic, so treat a fast hold slack under
that as a risk.

Effect on the layout
--------------------

Since every stage sources the aim, the corrected set-up changes what
placement and the repairs see. The chain was rerun in scratch copies twice:
once from placement with the corrected aim in every stage, and once from the
tree with the placement of the signed-off layout and the corrected aim after
it. Each result was timed by sign-off's slack check alone (``--only slack``)
and by ``make check-congestion``.

=========================  ===========  ===============  ===================
Figure                     Signed off   Corrected from   Corrected after
                                        placement        placement (kept)
=========================  ===========  ===============  ===================
Cells                      119,020      110,248          109,716
Cell area (um2)            1,694,780    1,620,791        1,618,309
Sign-off setup, slow (ns)  1.463        0.895            1.359
Sign-off hold, slow (ns)   0.294        0.192            0.212
Sign-off setup, fast (ns)  3.537        3.608            3.458
Sign-off hold, fast (ns)   0.083        0.046            0.055
Flow setup, slow (ns)      0.259        0.823            1.283
Flow hold, slow (ns)       0.196        0.216            0.204
Flow setup, fast (ns)      2.837        3.587            3.434
Flow hold, fast (ns)       0.049        0.057            0.057
Metal4 worst tile          85.4%        92.5% (fails)    85.8%
=========================  ===========  ===============  ===================

The flow's figures on the signed-off layout are those of the old set-up.
On both rerun layouts the flow lies within 76 ps of sign-off for setup and
24 ps for hold, so the correction holds beyond the layout it was made on.
With sign-off's view in placement, the placer weighted other nets and one
Metal4 tile of the crossbar reached 92.5%, which fails the congestion check.
The placement stage therefore keeps the aim's defaults, and only the stages
from the tree onward time as sign-off does. Their repairs no longer buffer
against the 1.1 ns that sign-off never sees, which leaves 9,300 fewer cells.
Setup at the slow corner keeps 1.36 ns, and hold at the fast corner drops from
83 to 55 ps, above the repairs' 50 ps hold margin.

What went unchecked
-------------------

* Only the slack check of sign-off was run on the rerun layouts. Electrical,
  routing, DRC and LVS checks were not run on them. The detailed router
  reported no violations on either.
* Placement kept the aim's defaults in the kept variant, so the flow's
  figures at placement still read about 1 ns of setup that sign-off does not
  see. That the rerun placement in the main build equals the signed-off one
  was not checked; two reruns at 3 threads gave identical global routes.
* The estimates before routing (placement and global routes) are not scaled
  at each corner, so the stages before extraction are still about 12% light
  on wire capacitance at the slow corner. Their agreement with sign-off was
  not measured.
* The shift mode was not compared path by path. Its worst slacks in sign-off
  equal those of the functional mode for hold and are over 12 ns for setup.
* Synthesis and the stages before the tree still read the kit's cell Liberty.
