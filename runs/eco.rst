Post-route ECO stage
====================

``flow/eco.tcl`` runs between detailed routing and extraction (``make eco``,
in ``build/eco``). It extracts the routed layout with the platform's rules, as
``flow/finish.tcl`` does, and times both corners on those wires. Where a setup
or hold check misses, or a slew, capacitance or fanout limit is broken, it
removes the fill, repairs inside an incremental global route, legalises the
new and changed cells while every other cell stays locked, lays the fill
again, takes the wires off every net whose pins or cells changed and routes
those nets again. The router's count, the wiring check, ``check_drc`` and
``check_antennas`` then run afresh, and any fault stops the flow after the
layout is saved. Setup repair first changes a few cells at a time, and runs
in full only where that leaves a miss. It aims 30 ps past zero, because the
rerouted wires come out a little slower than the repair's estimate.

Where the registers of ``clk`` spread by more than 0.10 ns at the slow corner
on the extracted wires, the stage first resizes the clock tree's own cells
towards the mean arrival, from the logic head down, and then puts a delay
cell before every end under 80 ps of hold (``runs/cts_skew.rst``). The
trunk, the heads and the SRAM branches keep their cells.

Where nothing misses, or the repair changes no cell, the stage copies the
routed ``.odb`` and ``.def`` into ``build/eco`` unchanged and says so in its
log. ``build/eco/eco.txt`` holds the figures of each run, and
``build/eco/changes.txt`` lists every cell added, resized, moved or removed
and every net rerouted. Extraction, the GDS, the views, the feed points, the
scan check and sign-off read the ECO's layout.

Release layout
--------------

On the release layout (109,716 cells, the whole sign-off at commit
``c32ea5b``) nothing misses on the extracted wires, with the capacitance
scaled for each corner as sign-off scales it, so the stage changed nothing
and took 5 s with 4 threads:

::

    before the ECO at slow: setup worst 1.283 ns, TNS 0.000 ns, hold worst 0.204 ns, TNS 0.000 ns
    before the ECO at fast: setup worst 3.434 ns, TNS 0.000 ns, hold worst 0.057 ns, TNS 0.000 ns
    before the ECO: 0 slew, 0 capacitance and 0 fanout violations
    eco: nothing misses, so nothing is repaired
    eco: 0 cells changed, 0 nets rerouted
    eco: setup worst 1.283 ns before and after, hold worst 0.057 ns before and after

The handed-on ``.odb`` and ``.def`` are byte for byte those of routing, so
routing's own checks stand: 0 router violations, 0 ``check_drc`` markers, 0
antenna violations and 0 wiring faults. On the layout before it (119,020
cells, commit ``7e14ca2``) the stage changed nothing too.

The first version of the stage copied the routed files with their dates,
older than its own stamp, so make ran it again at every later call. It now
dates its outputs when it writes them.

Degraded copy
-------------

To see the stage repair, a copy of the routed layout was degraded in a
scratch folder and routed clean again. Two cells on the worst setup path were
downsized (``sg13g2_inv_2`` and ``sg13g2_a21oi_2`` to size 1), three hold delay
cells on hold-critical paths became ``sg13g2_buf_1``, and the drivers of the
three largest loads were downsized (one of them an ``sg13g2_buf_8`` on the path
to ``scan_out[2]``). The stage then ran on that copy with 4 threads:

=============================================  ===============  ===============
Figure                                         Degraded         After the ECO
=============================================  ===============  ===============
Setup worst at slow (ns)                       -1.409           0.282
Setup TNS at slow (ns)                         -1.409           0.000
Hold worst at slow (ns)                        -0.008           0.196
Hold worst at fast (ns)                        -0.062           0.049
Hold TNS at fast (ns)                          -0.121           0.000
Slew, capacitance, fanout violations           0, 0, 0          0, 0, 0
Cells changed                                  n/a              397
Nets rerouted                                  n/a              749
Router violations, markers, antennas, faults   0, 0, 0, 0       0, 0, 0, 0
=============================================  ===============  ===============

Of the 397 cells, 200 were added and 197 changed size. Setup repair a few
cells at a time left ``scan_out[2]`` at -1.409 ns, and the full repair that
followed mended it with 196 buffers. Hold repair added 4 hold buffers and
resized 2 cells. The run took 31 s.

An earlier trial with one full setup repair that could also downsize cells
changed 2,015 cells for the same miss and ended at -0.017 ns after rerouting,
which led to the few-cells pass first and the 30 ps aim.

What is unchecked
-----------------

The degraded copy broke no slew, capacitance or fanout limit, so the stage's
``repair_design`` branch has not run, and hold repair left no end for the
delay cells that the stage puts before such ends. The router never stopped on
a pin it could not reach, so the stage has no step that widens the reroute
for that case. The degraded layout was not given to sign-off, and it was
repaired on the nominal extraction at both corners, before the stage took the
per-corner capacitance scaling of ``flow/finish.tcl``.
