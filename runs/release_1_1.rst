Release 1.1
===========

Release 1.1 mends three faults of the release 1.0 hand-off. The timing
models disagreed with flat timing by up to 2.9 ns, the constraints sourced a
script of the sign-off command that the chip does not have, and the block
drew no metal fill. The RTL stays frozen at commit ``d29da95``, and the
layout up to the ECO stage is that of release 1.0, rebuilt byte for byte on
a new machine (setup 1.3594 ns and hold 0.0554 ns in sign-off's timing of
both builds).

Whole run
---------

The whole run ran from a clean clone of commit ``c270070`` on a new build
folder, with ``make finish`` and then ``make signoff RECORD=1 THREADS=8``. The
stages from synthesis to GDS took 6 minutes. The sign-off ended in
``SIGNOFF PASS wae: 30 passed; not applicable: frozen, levels, faults,
record``, with the lock compared. DRC ran the main and the extra rules on the
filled GDS and ended last, at 4,792 s.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        39 of 39 items passed, 334 s
    PASS  routing      6 of 6 items passed, 957 s
    PASS  lvs          11 of 11 items passed, 1557 s
    PASS  drc          3 of 3 items passed, 4792 s
    SIGNOFF PASS wae: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks then ran on the same build and took 92 minutes,
the stricter antenna deck 35 of them on one thread. Every check and every
twin passed, and ``signoff/pending`` was empty:

::

    PASS check-floorplan (fill: 1140830 shapes outside the keep-out and its halo, 0.42 um and 3.0 um from the outline)
    PASS check-antenna-strict (0 markers in 31 antenna rules)
    views-check: func at slow: 314 port slacks compared, largest difference +5.6 ps (ring_in_valid hold) ... 0 beyond 50 ps, 0 better by over 10 ps, 0 missing, 0 exempt
    views-check: shift at fast: 316 port slacks compared, largest difference +4.5 ps (ring_in_data[1] hold) ...
    PASS views-check-bad (the doctored vtx_valid arcs read +95.9 ps)
    sdc-check: the plain constraints time the block as sign-off does
    PASS sdc-check-bad
    fill timing: 109478 of 110196 nets raised, 147.75 pF over 941.09 pF (15.7%)
    PASS setup/func/slow: worst slack 0.982 ns with the fill grounded
    PASS hold/func/fast: worst slack 0.056 ns with the fill grounded
    PASS fill-timing-bad
    metal density: 0 rules missed, done in 821 s
    metal-density-bad: the check failed as it should, on M3.j M3Fil.h M5Fil.k
    own checks: 0 failed

The whole run, from the first stage to the last own check, took 179
minutes.

A first whole run at commit ``4da1213`` was stopped after LVS. Its
``rebuilt`` check failed, because the committed feed points still named the
ECO stage's DEF in their header while the flow now writes them from the
filled one. The points themselves were the same. Commit ``c270070`` commits
the new header.

Release run
-----------

The release run, ``signoff run signoff/wae.toml --release -j 6 --out
build/signoff/release``, ran on the same build folder and commit while the own
checks of the whole run went on, and compared the recorded figures. It took
35 minutes. A release of this size leaves out the kit's extra DRC rules,
which the whole run ran:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1759 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 1892 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wae: 31 passed; not applicable: frozen, levels, faults

Before and after
----------------

Release 1.0 is the third whole run of ``runs/signoff_whole.rst`` (commit
``c32ea5b``, 10 threads). Slack is sign-off's, in ns.

======================================  =====================  =====================
Figure                                  Release 1.0            Release 1.1
======================================  =====================  =====================
setup, func, slow / typical / fast      1.359 / 2.829 / 3.458  1.359 / 2.829 / 3.458
hold, func, slow / typical / fast       0.212 / 0.117 / 0.055  0.212 / 0.117 / 0.055
setup, shift, slow / typical / fast     13.140 / 15.764 /      13.140 / 15.764 /
                                        17.198                 17.198
setup at slow, fill grounded            not measured           0.982
hold at fast, fill grounded             not measured           0.056
cells synthesized, after routing        96,475, 109,716        96,475, 109,716
fill shapes                             none                   1,140,830
Metal1 density over the outline         24.44%                 44.64%
Metal2                                  13.68%                 36.28%
Metal3                                  16.13%                 37.13%
Metal4                                  15.89%                 41.47%
Metal5                                  9.29%                  47.61%
TopMetal1                               7.60%                  33.83%
lowest 800 um window, Metal1 to Metal5  3.68% (Metal5)         28.52% (Metal3)
DRC markers, whole run                  0 of 862 rules         0 of 862 rules
DRC time, whole run                     4,998 s                4,792 s (8 threads)
DRC time, release run                   1,678 s                1,759 s (6 threads)
LVS                                     clean                  clean
models against flat timing, largest     2.9 ns                 5.6 ps
models, most optimistic                 87 ps                  5.6 ps
plain SDC against sign-off              not written            0.0 ps
======================================  =====================  =====================

Sign-off's timing does not change, because its extraction does not see the
fill. The grounded-fill rows come from ``make fill-timing``, which grounds
every fill shape and extracts again, and so bounds the fill's capacitance
from above (``runs/fill_density.rst``). The densities come from ``make
metal-density``, windows stepped by 100 um, and the model and SDC figures
from ``make views-check`` and ``make sdc-check`` (``runs/views_readback.rst``,
``runs/sdc_readback.rst``).

What the runs left out
----------------------

* The kit's density deck is not part of the whole run. It ran once, on the
  same filled layout built in the working build folder, through
  ``signoff/wae_density.toml``. It failed only on AFil.g (Activ, 32.13%) and
  TM2.c (TopMetal2, 0%), which the chip's whole die must meet
  (``runs/fill_density.rst``).
* Sign-off does not judge the fill's capacitance. ``make fill-timing`` stands
  in for it.
* The SRAMs are black boxes in DRC and LVS, as before.
* The surviving mutants and the undecided RTL compare points are those of
  release 1.0 (README, Open items).
