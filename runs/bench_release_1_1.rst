Bench of release 1.2 on release 1.1
===================================

The bench of release 1.2 holds the overrun line of the ``synthetic`` run to
the specification's count for a line bound by span setup, 16 cycles a take,
and reads the new ring register ``LINE_LAST``. It was run on the RTL of
release 1.1 (commit ``360e19a``, whose RTL is unchanged since ``d29da95``)
to see that it fails there. The release 1.1 lane takes a triangle about
every 18 cycles, so the overrun line takes 5,610 cycles, and its ring node
has no ``LINE_LAST``, so address 0x21 reads 0 as an unused address.

The bench, model and cases are those of commit ``b33f357``. They were put
into a tree of commit ``360e19a`` in place of its own ``tb/wae_tb.sv``,
``model/`` and ``tests/cases/``, and the sign-off's bench check was run
there:

.. code-block:: sh

   signoff run signoff/wae.toml --only design,bench -j 4 --out OUT

Result
------

The bench check failed in 28 s, the build included, with ``synthetic`` and
``backpressure`` failing and the ten other runs passing. Every address word
of both runs matched the model. Verilator stops at the bench's ``$error``,
so a failing run prints no wall time. Run alone with the check's own binary,
``synthetic`` took 0.61 s and ``backpressure`` 1.58 s.

The failing lines of ``synthetic``:

.. code-block:: text

   FIGURE line_cycles 2891
   wae_tb: LINE_LAST 0 cycles, bounds 1215 to 3052
   ERROR at 313.214 us: step 59: LINE_LAST 0 outside 1215 to 3052
   wae_tb: LINE_LAST 0 cycles, bounds 4960 to 5002
   ERROR at 505.934 us: step 79: LINE_LAST 0 outside 4960 to 5002
   wae_tb: LINE_LAST 0 cycles, bounds -1132 to -1092 (0 from 0)
   ERROR at 524.854 us: step 83: LINE_LAST 0 outside -1132 to -1092
   wae_tb: LINE_LAST 0 cycles, bounds 2596 to 3052
   ERROR at 546.054 us: step 85: LINE_LAST 0 outside 2596 to 3052
   wae_tb: LINE_MAX 5610 cycles, bounds 4960 to 5002
   ERROR at 566.654 us: step 87: LINE_MAX 5610 outside 4960 to 5002
   wae_tb: 0 mismatches, 0 extra words, 5 errors
   BENCH FAIL

The failing lines of ``backpressure``:

.. code-block:: text

   wae_tb: LINE_LAST 0 cycles, bounds 1 to 3052
   ERROR at 850.134 us: step 122: LINE_LAST 0 outside 1 to 3052
   wae_tb: LINE_LAST 0 cycles, bounds 1 to 3052
   ERROR at 881.374 us: step 127: LINE_LAST 0 outside 1 to 3052
   wae_tb: 0 mismatches, 0 extra words, 2 errors
   BENCH FAIL

The overrun line fails twice: ``LINE_LAST`` reads 0 at step 79, and
``LINE_MAX``, which holds the overrun line's time, reads 5,610 at step 87,
608 cycles over the bound. The second failure does not depend on the new
register, so the bench tells the slower lane apart from the new one on the
line time alone.

Before and after
----------------

===========================================  ============  ============  ===========
Step of ``synthetic``                        Release 1.1   ``912e75a``   Bounds
===========================================  ============  ============  ===========
``LINE_LAST``, eighth 4,800-fragment line    0             2,887         1,215-3,052
``LINE_LAST``, overrun line                  0             4,992         4,960-5,002
``LINE_LAST``, held line                     0             3,875         3,860-3,900
``LINE_LAST``, line after it                 0             2,760         2,596-3,052
``LINE_MAX``, overrun sequence               5,610         4,992         4,960-5,002
run                                          fail          pass
===========================================  ============  ============  ===========

The column ``912e75a`` is the RTL with the span register, in the sign-off's
bench check of the same bench, where all twelve runs pass.

Not checked
-----------

On release 1.1 the relative ``LINE_LAST`` checks that a value is kept
(``synthetic`` step 66 through the commit, ``backpressure`` steps 137 and 140
through the dropped strobe and the ring reset) pass only because the
register reads 0 throughout. They fail on copies of the new RTL with a fault
in the register, as the Verification document's Results section lists, but
not on release 1.1, which has no register to change.
