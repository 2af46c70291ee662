Verification
============

The testbench ``tb/wae_tb.sv`` (module ``wae_tb``) checks ``wae`` at its
ports. It is written from the interface specification and never looks inside
the design. Each run plays one test case: a script of stimulus steps, the
meshes it sends, and the address stream that the reference model
(``model/wae_model.py``) computes for the same script. The bench drives the
steps, compares every address word with the model's in order, checks the
port rules of the interface specification as it goes, and ends with
``BENCH PASS`` only when nothing failed.

Testbench
---------

The bench instantiates ``wae dut`` with its default parameters and holds the
scan inputs at 0 (``scan_en``, ``test_mode``, ``scan_in``).

=====================  =======================================================
Part                   Job
=====================  =======================================================
Clocks                 ``clk`` at the period given by ``+period_ns`` (default
                       9.708 ns), ``ring_clk`` at 40 ns with an unrelated
                       phase (its first edge comes 13.7 ns late)
Script interpreter     reads the case, runs its steps in order, prints one
                       progress line per group of like steps
Vertex driver          sends a mesh file on the vertex stream in the
                       background, keeping ``vtx_valid`` and ``vtx_data``
                       still while ``vtx_ready`` is low
Address sink           drives ``adr_ready`` high, random or low as the script
                       asks, and feeds every accepted word to the comparator
Comparator             checks each accepted word against ``expect.hex`` in
                       order and prints the first eight mismatches
Ring master            sends two-word frames with hop count 0 on
                       ``ring_clk`` and checks the frame that comes back
Strobes                one-cycle pulses on ``strb_field`` and ``strb_line``
Resets                 pulses ``rst_n`` and ``ring_rst_n`` at a random phase
                       of their clock, never shorter than 320 ns
Port checks            the interface rules listed under Assertions
Watchdog               fails a run that overruns its cycle budget
=====================  =======================================================

The tasks that drive inputs and sample outputs work on the falling edge of
their clock, half a cycle from the edge that the design uses. That keeps the
result independent of how a simulator orders events within one time step.

With ``ADR_READY`` mode 1 the vertex driver also leaves random gaps of one to
six cycles between vertex words, so one mode gives backpressure on both
streams. The power-up reset pulses both resets together for 320 ns before the
first step.

Case files
----------

A case is the folder ``tests/cases/NAME/``. The bench reads its files with
``$readmemh``, from the project's root.

================  ============================================================
File              Contents
================  ============================================================
``script.hex``    one step a line, 16 hex digits: opcode in bits 63:56,
                  arguments in 55:0
``expect.hex``    the whole address stream, one entry a line, 10 hex digits
``meshK.hex``     the vertex words of mesh ``K`` (``K`` in decimal), 16 hex
                  digits a line
================  ============================================================

An ``expect.hex`` entry with bit 39 clear holds an address word in bits 32:0.
An entry with bit 39 set is a cut marker: bits 15:0 give a count N, and the
next N words may arrive only in part, as a prefix, because a core reset cuts
them off. The block ends at the next core reset. A marker of length 0 is
ignored. Write at most one marker for each core reset, and cover every line
that the reset cuts with it.

Script steps
~~~~~~~~~~~~

======  ======================  ====================================  ===============================================
Opcode  Step                    Arguments                             What the bench does
======  ======================  ====================================  ===============================================
01      ``RING_WRITE``          address 23:16, data 15:0              writes the register and fails if the write is
                                                                      refused
02      ``RING_WRITE_REFUSED``  address 23:16, data 15:0              writes the register and fails unless the write
                                                                      is refused
03      ``RING_READ``           mask 39:24, address 23:16, value      reads the register and fails if the value
                                15:0                                  differs from the expected one in a masked bit
04      ``MESH``                count 31:16, mesh 15:0                starts sending the first ``count`` words of
                                                                      ``meshK.hex``; waits first for the previous
                                                                      mesh to be accepted in full
05      ``MESH_WAIT``                                                 waits until the mesh has been accepted in full
06      ``FIELD``                                                     pulses ``strb_field`` for one cycle
07      ``LINE``                                                      pulses ``strb_line`` for one cycle
08      ``WAIT``                cycles 31:0                           waits that many ``clk`` cycles
09      ``CORE_RESET``          cycles 15:0                           pulses ``rst_n`` low for that many ``clk``
                                                                      cycles, and at least 320 ns
0A      ``RING_RESET``          cycles 15:0                           pulses ``ring_rst_n`` low for that many
                                                                      ``ring_clk`` cycles, and at least 320 ns
0B      ``DRAIN``               entries 55:32, timeout 31:0           waits until the comparator has taken that
                                                                      many ``expect.hex`` entries, or with entries
                                                                      0 until the stream is quiet; fails after the
                                                                      timeout in ``clk`` cycles
0C      ``ADR_READY``           mode 1:0                              sets ``adr_ready``: 0 high, 1 random, 2 low
0D      ``FIGURE_LINES``                                              reads ``LINE_MAX`` and prints the figure
0E      ``COMMIT_WAIT``         timeout 31:0                          reads ``CONTROL`` until bit 0 is clear, and
                                                                      fails after the timeout in ``clk`` cycles
10      ``SWEEP_COMMIT``        reset kind 1:0, unit 4, offset        writes 1 to ``CONTROL``, pulses ``strb_field``
                                23:8, field delay 31:24               the field delay in ``clk`` cycles after the
                                                                      launch, and resets at the offset (see Reset
                                                                      sweep)
11      ``SWEEP_STATUS``        reset kind 1:0, unit 4, offset        reads ``STATUS``, resets at the offset, and fails
                                23:8, mask 39:24, value 55:40         on a value other than the one before the reset
                                                                      or, after a core reset, 0
12      ``COMMIT_OUTCOME``      allowed 1:0 (bit 0 cancelled, bit 1   reads ``LINE_MAX`` and fails if the last commit
                                applied)                              went a way that is not allowed
18      ``LINE_RANGE``          low 47:32, high 15:0                  reads ``LINE_MAX``, prints it, and fails unless
                                                                      it lies from low to high
19      ``LAST_RANGE``          relative 55, low 47:32, high 15:0     reads ``LINE_LAST``, prints it, and fails unless
                                                                      it lies from low to high; with relative set,
                                                                      low and high are signed offsets from the value
                                                                      that the previous ``LAST_RANGE`` read
FF      ``END``                                                       drains, then checks that the whole stream has
                                                                      arrived and nothing more
======  ======================  ====================================  ===============================================

The following rules complete the table.

* A ``CORE_RESET`` directly followed by a ``RING_RESET``, or the other way
  round, asserts both resets together. Each is held for its own length, and
  the step ends when both are released.
* A reset step returns two edges of its clock after the release. The next
  step therefore acts in the first cycle after the synchronised release, for
  example a line strobe or a ring frame.
* The stream is quiet when 6,000 ``clk`` cycles have passed without an
  address word offered, a strobe or a core reset. ``END`` waits for that, so
  that a word sent after the expected stream is seen, and allows 50,000
  cycles. A ``DRAIN`` with an entry count also fails as soon as the stream
  goes quiet short of the count, and a ``DRAIN`` that meets ``adr_ready``
  held low fails at its timeout. Entries count markers and the words of
  blocks skipped at a reset.
* At a core reset the comparator skips the rest of the cut block that it has
  entered. If it has entered none since the previous core reset and its next
  entry is a marker, it skips that block only if a line strobe came after the
  last ``DRAIN`` and after the stream was last quiet. A block should
  therefore hold every word since the last ``DRAIN`` or core reset, and a
  core reset that cuts nothing should follow a ``DRAIN`` with no line strobe
  between them.
* Vertex words of a mesh in progress are held through a core reset and sent
  on afterwards. The design accepts them and drops them, because none of them
  has the ``first`` bit.
* A ring read sends a random data word, which the node replaces.
* An opcode that the table does not list, a step after ``END``, a
  ``LAST_RANGE`` word with bits set outside its fields and a relative
  ``LAST_RANGE`` with no earlier one each fail the run.

Runs
----

``design.json`` lists the runs, one ``+test=NAME`` each. The cases are
generated with the model (see Bench cases). The review items
are those of the Design review whose cover is a bench case.

=================  ===========================================================  ==========
Run                Covers                                                       Review
=================  ===========================================================  ==========
``workload``       the page-turn workload: eight lines of a full-roll curl,     R11
                   held to 3,052 cycles, then the eight worst lines of the
                   worst curl past 90 degrees with both faces overlapping, in
                   perspective, 1,920 pixels strobed every 3,052 cycles with
                   ``adr_ready`` high; prints the line-time figure
``synthetic``      a line of 4,800 fragments, every one nearer than the one     R1, S5
                   before it, repeated eight times; prints the figure; then
                   the same runs over 32 columns, so that one line crosses
                   930 triangles and overruns, then two empty lines strobed
                   on time behind it, both held, each line's ``LINE_LAST``
                   held to its bound
``backpressure``   random ``adr_ready`` and random vertex gaps across the end   R7
                   of a field; then lines in which a setup waits in step 16
                   behind a full span register, with the stream in
                   stretches, then stopped with strobes held and one
                   dropped; ``LINE_LAST`` across the stop, a ring reset and
                   a core reset
``resets``         a core reset during a line and during a mesh, a ring reset   R2, R5, R6
                   during a commit before and after the copy, an access in
                   the first cycle after each reset, a field with both tiles
                   empty
``reset_both``     both resets together at their minimum length in mid-line,    R2
                   then normal traffic
``ring``           every register written and read back, read-only and unused   R2
                   addresses, writes and commits refused while a commit is
                   pending, the default live set
``field_end``      ``adr_ready`` held low across the end of a field, an early   R7
                   line strobe in the sweep, three strobes back to back with
                   the third dropped
``mesh``           a mesh cut short then a full one, a commit during a mesh, a  R5, R6
                   complete mesh waiting for the swap with the next one held
                   behind it, rows that move between fields
``order``          two fragments to one pixel with one to four others between   R3, R4, R8
                   them in the same bank, a folded quad after a long and a
                   short span, equal 1/w from four spans, back faces ending
                   on u = 0 and v = 0; two ramps of near-equal 1/w that the
                   banks read back to back; spans that meet at equal 1/w
``slow_walk``      a 4,800-fragment line whose first row pairs reach the line   (plan,
                   only in their last column; prints the figure; then two       Line time,
                   such lines 1/16 pixel apart in one field, the second on a    Walker)
                   search of its own; then a line walked in full
``extremes``       row pairs that cross the line in bands of columns apart      (plan,
                   from each other, all 15 in one line, with the same and a     Walker,
                   new sample y next; vertices above, below and beside the      Span
                   picture; spans from w = 1/8 to 1/2 with u and v near their   setup)
                   tops; spans of 59 to 112 pixels between w = 4 and 8 with
                   1/w falling along x on two lines and rising on two
``reset_sweep``    ``ring_rst_n``, ``rst_n`` and both at their minimum length   R2
                   in every cycle of a commit and of a status read, each
                   followed by an access in the first cycle after the
                   release, a commit and a checked line
``sequence_hang``  three spans over a 512-pixel line at crossing triangles 1,   F1
                   22 and 45 among 43 empty ones, then a second line and a
                   ``STATUS`` read
``sequence_tie``   a front face and a back face at equal 1/w over the whole     F1
                   line, 39, 31 and 33 crossing triangles apart
``search_lag``     eight 1080i lines of about 4,700 fragments strobed on time,  F2
                   whose first twelve row pairs reach them only in their last
                   quad; prints the figure
``bank_runs``      six lines of 145 runs of 33 pixels that each start on bank   F3
                   0, 1,305 of 4,785 fragments on that bank; prints the figure
``pair_range``     a line walked in full 30 cycles after an empty line, with    F4
                   every row pair's range ending in its pixel row, held to its
                   count; then the same sample y right behind the overrun line
``long_span``      eight lines strobed on time, on which crossing triangle 1    G1
                   spans 1,739 pixels and 274 crossing triangles with short or
                   empty spans follow it; prints the figure, and
                   ``STATUS.overrun`` must stay clear
``spread_runs``    five lines strobed on time, each of 224 runs that start on   G2
                   bank 0 after a line that wrote every group of every bank;
                   prints the figure, and ``STATUS.overrun`` must stay clear
``folded_runs``    eight lines strobed on time, on which the 15 quads of each   H1
                   row pair fold over the same 21 pixels, 1,350 of 4,725
                   fragments on bank 0, after a line that wrote every group of
                   every bank; each line's ``LINE_LAST`` is held to 3,052
                   cycles, it prints the figure, and ``STATUS.overrun`` must
                   stay clear
``fold_overrun``   a known miss of release 2.4, which fails: five lines         R24-1
                   strobed on time, each of 522 triangles in isolated pairs
                   over 9 pixels, 1,566 of 4,698 fragments on bank 0, after a
                   line that wrote every group; each line's ``LINE_LAST`` is
                   held to 3,052 cycles and ``STATUS.overrun`` must stay clear
=================  ===========================================================  ==========

Sign-off's bench check plays at most twelve runs, which the first twelve
cases fill. The last eight run in ``make bench-more``, a step of ``make
test``, on the RTL in the simulator with the same bench. They do not run on
the netlists or under mutants.

The ``fold_overrun`` case is a listed miss and runs only in ``make
bench-misses``, which is not a step of ``make test``. Its line is legal, and
a probe of bank 0's port, run once and not kept, counted 2,712 to 2,811
accesses a line, but the fill reads that follow runs of skipped winning
fragments leave the port waiting, so the line misses 3,052 cycles. In a ``make bench-misses`` run on the release 2.4 RTL its five
lines took 2,820, 3,039, 3,084, 3,124 and 3,168 cycles, and the run ends in
``BENCH FAIL`` with every word correct. The case stays in until the RTL meets
it.

The ``workload`` case is the worst page turn that the case generator finds
on a grid of curls past 90 degrees. The generator counts each line's busiest
bank as the plan's Line time section does, and the simulator decided among
the lines that tie for the worst count. The run's ``line_cycles`` is the
line-time figure of the hand-off, and the run gives the activity for power.
The run leads with the busiest eight lines of a curl rolled a full half turn
(the case before the search), because their keys give bank 1's result compare
the near-equal pairs that kill one mutant. The commit after them clears
``LINE_MAX``, so the figure is the worst page turn's alone.
The run record *Worst page-turn workload* gives the grid, the count and the
measured lines.

The ``slow_walk`` run holds the walker's look-ahead search and its choice of
lane to the line time (design review S3). It fails on a figure over 3,052
cycles like the other figure runs. Its last two lines sample y 1/16 pixel
apart, so the second line starts on the search that ran during the first
line's walk, and a ``LINE_RANGE`` step holds that pair to 3,052 cycles too.
Walked in full, as when the search never runs, the second line takes 3,254
cycles.

The overrun line at the end of ``synthetic`` (design review S5) crosses all
930 triangles of a 32 x 16 zigzag in 4,800 fragments. Its setup alone needs
at least 930 x 16 / 3 = 4,960 cycles at three lanes, so the line strobed
3,052 cycles after it is held until the overrun line's fill ends. The line
strobed another 3,052 cycles later is held too, because it waits for the
overrun line's drain. The bench checks that ``STATUS.overrun`` is set and
that every word of the three lines arrives in order. It reads ``LINE_LAST``
after each line's bound and before the next line can finish, and holds each
line to the count of the specification's Line time section:

=============  ==========================  ==================================================
Line           ``LINE_LAST``               Bound
=============  ==========================  ==================================================
overrun line   4,960 to 5,002              the lanes' setup alone, up to the count
                                           11 + 2 + 16 x 310 + 5 + 8 = 4,986 and a margin
                                           of 16
held line      1,132 to 1,092 less than    its wait, the overrun line's time less 3,052,
               the overrun line's          plus the overrun line's drain, 1,920 addresses
                                           at one a cycle and at most 40 cycles more
line after it  2,596 to 3,052              two drains of 1,920 addresses behind the
                                           overrun line's fill, up to the line time
=============  ==========================  ==================================================

The margin of 16 cycles, one take, allows for the walker's gaps between
quads, which the count leaves out and which add 6 cycles on this line. It is
about a twentieth of the 310 cycles that 17 cycles a span would add. The 40
cycles are the model's bound for the start of a drain. ``LINE_MAX``, which
holds the overrun line's time, must lie from 4,960 to 5,002 as well, in
place of the model's fill bound of 6,822. The three ranges lie apart, so a
read that comes before its line finishes shows the line before it and fails.
Earlier in the run, ``LINE_LAST`` reads 0 after the power-up reset, holds the
eighth 4,800-fragment line to 1,215 to 3,052 cycles, and keeps that value
through the commit that clears ``LINE_MAX``.

The lines at the end of ``backpressure`` make a setup wait in step 16 (the
specification's Span lane section). Each line crosses eight spans, all apart
in x. In walk order they are 4 pixels in lane 0, 300 in lane 1, 300 in lane
2, a span A of 100 pixels in lane 0, then four of 4 pixels. The long spans
keep lanes 1 and 2 closed, so the walker gives every short span to lane 0.
Lane 0 opens again when A has fewer than 32 pixels left and takes the first
short span. It takes the second at the end of the first one's step 16, where
the first is captured into the span register, so the second reaches the end
of its own step 16 about 31 cycles after the first was taken, and it is held
there unless A has stepped its last 31 pixels by then. A cannot, because
three spans step at once, every fragment wins and takes a read and a write,
and the stream, low from 2,000 cycles after each strobe until the next,
leaves each line's drain to run on under the next line's fill and take one
bank access in four. The banks then give each of the three spans about half
a fragment a cycle, so A's last 31 pixels take about 60 cycles and the second
short span waits about 30 cycles in step 16. The first line and the two lines
with the stream stopped have no drain under their fill, where two thirds of a
fragment a cycle leaves a wait of about 15 cycles. The bench cannot see the
wait itself. It checks every word of the nine lines against the model, and
against a copy of the RTL that captures at the end of step 16 even with the
span register full, the first short span (pixels 900 to 903) goes missing and
the run fails. With the stream stopped, the sixth line finishes, the seventh
waits for the sixth line's drain, the eighth and ninth are held and a tenth
strobe is dropped. ``LINE_LAST`` must then keep the sixth line's time, and
keep it again after a ring reset, and read 0 after a core reset.

The last line of ``slow_walk`` starts 300 cycles after an empty line, before
the search for its sample y has finished, so the walker reads every row pair
in range in full. Only row pairs 13 and 14 of its mesh hold the line, and
only in their last column. A ``LINE_RANGE`` step holds the line to the plan's
line-time count, which assumes the search (67 cycles), with two tile words a
column added for each row pair in range: 67 + 2 x 64 = 195 cycles. The RTL
takes 161 cycles. A walker that also reads a row pair out of range takes 64
cycles more and fails. The run passes, and such a walker fails, with the
empty line strobed 200 to 450 cycles ahead.

The last two meshes of ``order`` set up meetings whose timing the bench
cannot choose, so each is built to recur on many pixels. In the first, a far
span ends on the first pixel of two ramps of 1/w across 800 pixels and holds
both there until both are set up, so that they then step one pixel apart. The
later ramp runs the other way and is a fraction of a key nearer, so it wins
on some pixels by one key and loses on the rest. Three lines are strobed 100
cycles apart under a random ``adr_ready``, so the drain of the line before
pushes the banks to read a pixel's second fragment in the cycle after its
first, while the first still waits in the result register. The generator
checks that banks 2 and 3 each get at least 20 pixels where the later
fragment wins with a key equal to the first's above bit 8, above bit 4, and
above bit 4 with bits 3:2 deciding. In the second mesh, four spans at one 1/w
overlap in pairs by two pixels, each turned the other way from the one
before. Each younger span starts on a multiple of four pixels and waits there
for the older one, which must keep both shared pixels. Three of the four
spans wait, so every lane holds a waiting span once.

These lines were added for surviving mutants (see Surviving mutants). Their
cost was measured with the sign-off's bench binaries of commit ``a27c6eb``
and of commit ``360e19a``, as the least CPU time of ten runs each, because
the machine was shared. The simulated time does not depend on the load.

=============  ============================================  =============  =============
Run            Lines added                                   Simulated      CPU seconds
=============  ============================================  =============  =============
``order``      near-equal ramps, three lines; spans meeting  519 -> 708 us  0.59 -> 0.69
               at equal 1/w, one line
``slow_walk``  an empty line and a line walked in full       463 -> 612 us  0.56 -> 0.64
=============  ============================================  =============  =============

An earlier set of ten at a lighter load gave 0.45 -> 0.63 s and 0.42 -> 0.61 s.

R11 is covered in the sense that the bench holds the design bit for bit to
the model, whose record format the item fixed. The accuracy figure itself
comes from the model's own test.

Reset sweep
~~~~~~~~~~~

The ``reset_sweep`` run moves a reset through every cycle of the two
transfers between the clocks. Each sweep step sends one ring frame and counts
an offset in ``clk`` or ``ring_clk`` cycles from the ``ring_clk`` edge that
takes the frame's header, one ``ring_clk`` cycle before the launch. At a
random phase of that cycle it asserts its resets together and holds them for
exactly 320 ns, the minimum length. Every offset runs three times: with
``ring_rst_n`` alone, ``rst_n`` alone and both together.

==========  =====================================================  ==================
Transfer    Frame and span                                         Offsets
==========  =====================================================  ==================
commit      a write of 1 to ``CONTROL``, then ``strb_field`` 20    0 to 56 ``clk``,
            ``clk`` cycles after the launch edge. The transfer     0 to 15
            ends when ``CONTROL`` would read 0 again, at most      ``ring_clk``
            240 ns and 26 ``clk`` cycles after the header edge.
status      a read of ``STATUS``. The status handshake runs on     0 to 40 ``clk``,
            its own, and one round takes at most 6 ``ring_clk``    0 to 11
            and 6 ``clk`` edges, after the frame's two cycles.     ``ring_clk``
==========  =====================================================  ==================

The spans were counted from the synchronisers in the RTL, and each sweep runs
two cycles past its end. Because the status handshake is not visible at the
ports, the status sweep covers one whole round of it after the read, so that
every phase of the round meets a reset. That gives 378 steps. After each
step the bench checks the following.

* The frame of the step. A word that was due after ``ring_rst_n`` fell must
  be missing, and every other word must be there and right. The ``STATUS``
  read returns the copy from before the reset, or 0 if a core reset came
  before its data word was taken.
* An access in the first cycle after the release: a ring read of a staging
  register, and after a core reset a field strobe, which must be held through
  the sweep of the resolve banks and then act.
* After a core reset, ``STATUS`` and ``LINE_MAX`` read 0 in the first ring
  frame, ``CONTROL`` reads 0 and the staging register is unchanged.
* After a ring reset alone, ``CONTROL`` reads 0, the staging register is
  unchanged, and ``STATUS`` holds the core's value again.
* Whether an interrupted commit took effect (``COMMIT_OUTCOME``, after a ring
  reset alone).
* A new commit with a random ``Y0`` and a ``WIDTH`` of 8 to 64 pixels, and a
  line under it, checked word by word against the model. A 2 x 2 mesh then
  waits in the back tile for the next step's field action, so every line
  after a ring reset alone shows a mesh and every line after a core reset
  shows both tiles empty.

After a ring reset alone, the interface specification lets an interrupted
commit take effect only if the core had already copied it. The bench tells the
two outcomes apart by ``LINE_MAX``, which an applied commit clears and a line
sets, so it reads 0 exactly when the interrupted commit was applied. The
generator expects the commit cancelled when the reset comes more than 3
``clk`` cycles before the field strobe is sampled, applied when it comes more
than 8 cycles after, and accepts either in between. The specification gives
neither the time from a sampled field strobe to the copy nor the time a ring
reset takes to reach the core, so these two margins are the generator's
choice. After a core reset the commit's outcome cannot be seen, since the live
set returns to its defaults.

The sign-off's bench runs start every register at 0. Within the run each step
starts from the state that the step before left: new staging values, a new
mesh or empty tiles, and a random reset phase. The run was also started from
random register and memory contents in Verilator (``--x-initial unique`` with
``+verilator+rand+reset+2``, seeds 2, 3 and 4) and in the simulator, with
the design's registers drawn at random (seed 2).

The run passes on the RTL in Verilator and in the simulator. In the sign-off's
bench check it simulates 8.0 ms in 12.2 s, of 23.7 s for all twelve runs. Of
the 73 commit steps with a ring reset alone, the generator expects 26
cancelled, 31 applied and 16 open, and in the open ones the design applied 11
and cancelled 5. The run was also made against copies of the RTL with one
fault each:

=========================================================  =================================================
Fault in the copy                                          Result
=========================================================  =================================================
the ring side keeps its ``STATUS`` copy through a core     fails, 41 errors: ``STATUS`` reads 0002 in the
reset                                                      first frame after the release, 0000 expected
neither reset drops the commit request on the ring side    fails, 42 errors: ``CONTROL`` reads 1 after the
                                                           reset, and the next writes are refused
the core copies the staging registers at every field       fails, 26 errors: an interrupted commit is
action                                                     applied where the model expects it cancelled
the core copies without masking the request by the ring    passes: the ring reset clears the request at
reset                                                      once, so the mask changes nothing at the ports
the ring reset alone leaves the request standing           passes: the ring side also drops the request
                                                           while it sees the core in reset, and its own
                                                           reset clears that view
=========================================================  =================================================

Assertions
----------

The checks are written as procedural code in the bench, so that they act in
every simulator without an assertion option. A failed check is counted,
printed with the time, and fails the run.

=====================================================  =========================
Rule                                                   Checked
=====================================================  =========================
``adr_valid`` stays high and ``adr_data`` stays        every ``clk`` edge
still while ``adr_valid`` is high and ``adr_ready``
is low
``vtx_ready`` and ``adr_valid`` are low while          every ``clk`` edge
``rst_n`` is low and at the first edge after its
release
no X on ``vtx_ready`` and ``adr_valid``, nor on        every ``clk`` edge after
``adr_data`` while ``adr_valid`` is high               the first reset
``ring_out_valid`` is low while ``ring_rst_n`` is      every ``ring_clk`` edge
low and at the first edge after its release
no X on ``ring_out_valid``, nor on                     every ``ring_clk`` edge
``ring_out_data`` while it is valid                    after the first reset
a frame returns exactly one cycle later: header        every frame
with hop 15, ``refused`` as expected, bits 9:8 and
the address unchanged, then the data word
(unchanged for a write)
no ring word outside a returning frame                 every ``ring_clk`` edge
every address word as in ``expect.hex``, in order,     every accepted word
none missing, none extra
a ``DRAIN`` finds exactly its entry count, and no      every ``clk`` edge
address word is offered after it until the next
line strobe
=====================================================  =========================

A mismatch is reported as the ``expect.hex`` line, the field, line and pixel,
and the expected and received words. Field and line numbers count the bench's
own strobes, and the pixel counts within a line at the width that the bench
has seen written and committed over the ring (1,920 after a core reset). A
line strobe that the design drops can therefore shift these numbers, but not
the comparison.

Running one run
---------------

Build the bench with Verilator from the project's root, with at most four
build jobs, the kit's models of the two SRAM macros and the project's model
of the clock gate cell, and run one case:

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL --top-module wae_tb -Mdir build/tb \
       tb/wae_tb.sv rtl/*.v tests/models/sg13g2_slgcp_1.v \
       $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
       $SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
       $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
   build/tb/Vwae_tb +test=workload +period_ns=9.708

The bench's own warnings (delays whose value is known only at run time) are
expected. The bench reads ``+test=NAME`` and ``+period_ns=P`` only.

Output
------

A run prints its case, its step count and its watchdog budget, then one line
for each group of like steps with the time and the number of words received,
and at the end a summary and the verdict:

.. code-block:: text

   wae_tb: case NAME, S steps, E expected words, C cut blocks
     T us  steps A-B: LINE xL, WAIT xW (R words in)
   FIGURE line_cycles N
   wae_tb: LINE_LAST N cycles, bounds L to H (D from P)
   wae_tb: R words received, M of E expected words matched, K cut by resets
   wae_tb: 0 mismatches, 0 extra words, 0 errors
   BENCH PASS

``FIGURE line_cycles N`` is the value of ``LINE_MAX``: the longest line since
the last commit, from the line strobe until the line's last fragment is
written and the previous line's last address has been accepted. The limit is
3,052 cycles. The bench prints the figure before it fails a run on it, and
also fails a figure of 0, since then no line was measured. A ``LINE_RANGE``
or ``LAST_RANGE`` step prints the register's value and its bounds, and a
relative ``LAST_RANGE`` adds its offset D from the previous read P. On
failure the verdict is ``BENCH FAIL`` after a ``$error``.

Not checked
-----------

* Anything inside the design: walk order at the banks (the R4 assertion
  belongs to the lane's own tests), forwarding, queue order, and whether a
  setup waits in step 16. The bench sees only their effect on the address
  stream and the line times.
* Ring frames with a hop count other than 0, and rings of more than one
  node.
* How soon ``vtx_ready`` rises after a reset beyond the first edge, and that
  it stays low after the last vertex of a mesh until the field action. The
  stream shows the mesh that was taken, not when.
* Register bits that the model leaves open: a ``RING_READ`` compares only the
  bits under its mask, which the generator sets to the bits that do not
  depend on timing.
* Scan (``scan_en``, ``test_mode`` and ``scan_in`` stay at 0), clock-domain
  crossings beyond their function, and power.
* The accuracy of u and v against exact arithmetic, which is the model's test.

Results
-------

The bench builds and runs in Verilator 5 and in the simulator. Against a
stand-in top with the design's port list (a ring node of one stage, and an
address stream that never starts or that replays ``expect.hex``) it passed
when the stand-in was right. It failed, as it should, on a missing stream, a
changed word, an extra word, ``adr_data`` changing while held, a refused
write that was not refused, a ring frame one cycle late, ``vtx_ready`` high
in reset, a line time over 3,052, a ``LINE_MAX`` of 0, a hung mesh (the
watchdog), a stream that does not drain, and a missing case.

On the RTL with the span register (commit ``912e75a``), every run passes in
Verilator as the sign-off's bench check runs it. The seconds are each run's
wall time, the median of three bench checks on a shared machine, beside the
same for release 1.1 (commit ``360e19a`` with its own bench and cases).
Simulated is the time of the ``END`` step:

=================  =========  =================  ==========  =======  ===============
Run                Result     ``line_cycles``    Simulated   Seconds  Seconds, 1.1
=================  =========  =================  ==========  =======  ===============
``workload``       pass       2,344              849 us      1.23     1.36
``synthetic``      pass       2,891              619 us      1.09     1.03
``backpressure``   pass                          1,023 us    1.80     1.03
``resets``         pass                          960 us      1.44     1.41
``reset_both``     pass                          494 us      0.86     0.83
``ring``           pass                          545 us      0.81     0.89
``field_end``      pass                          454 us      0.68     0.71
``mesh``           pass                          1,047 us    1.93     1.23
``order``          pass                          519 us      0.91     0.92
``slow_walk``      pass       2,892              463 us      0.67     0.83
``extremes``       pass                          783 us      1.38     1.10
``reset_sweep``    pass                          8,015 us    11.03    10.63
=================  =========  =================  ==========  =======  ===============

The bench check took 28.1, 33.5 and 32.2 s of its 40 s, the build included
(27.7, 31.9 and 30.6 s for release 1.1). Only ``synthetic`` (13 us more) and
``backpressure`` (362 us more) simulate longer than before, and the other
runs' seconds move with the load of the machine. The steps that hold a line
time to bounds read:

=================  =====================================  ======  ===========
Run                Step                                   Cycles  Bounds
=================  =====================================  ======  ===========
``workload``       ``LINE_MAX``, full-roll lines          1,840   1-3,052
``synthetic``      ``LINE_LAST``, eighth line             2,887   1,215-3,052
``synthetic``      ``LINE_LAST`` after the commit         2,887   unchanged
``synthetic``      ``LINE_LAST``, overrun line            4,992   4,960-5,002
``synthetic``      ``LINE_LAST``, held line               3,875   3,860-3,900
``synthetic``      ``LINE_LAST``, line after it           2,760   2,596-3,052
``synthetic``      ``LINE_MAX``, overrun sequence         4,992   4,960-5,002
``backpressure``   ``LINE_LAST``, fifth held-step line    492     1-3,052
``backpressure``   ``LINE_LAST``, sixth, stream stopped   398     1-3,052
``backpressure``   ``LINE_LAST`` after the dropped        398     unchanged
                   strobe and after the ring reset
``slow_walk``      ``LINE_MAX``, searched pair            2,802   1-3,052
=================  =====================================  ======  ===========

The overrun line takes 4,992 cycles, 6 more than the count, which the
walker's gaps between quads explain (the specification's Line time section).
On release 1.1 it took 5,610, 18.1 cycles a span. The held line takes 3,875
cycles, 1,117 less than the overrun line, so its own count, the overrun
line's drain, is 1,935 cycles. The line after it takes 2,760 to 2,776
cycles with the seed of the ring's random gaps, which moves its strobe. The
sign-off's own bench run prints the figures of its run, which can differ by a
few cycles with the random phase of the ring clock.

The new checks were also run against copies of the RTL with one fault each:

=========================================================  ===============================================
Fault in the copy                                          Result
=========================================================  ===============================================
a setup is captured at the end of step 16 even with the    ``backpressure`` fails: the held-step lines
span register full                                         lose their first short span (pixels 900 to
                                                           903), and the run's earlier page-turn lines
                                                           and ``workload`` fail on it too
a commit clears ``LINE_LAST``                              ``synthetic`` fails: ``LINE_LAST`` reads 0
                                                           after the commit, 2,887 expected
``LINE_LAST`` is loaded only when ``LINE_MAX`` changes     ``synthetic`` fails: the held line and the
                                                           line after it read 4,992
=========================================================  ===============================================

The bench of release 1.2 fails on release 1.1, on the overrun line among
others, as the run record *Bench of release 1.2 on release 1.1* shows.

The twelve runs take about 24 s together in Verilator, ``reset_sweep`` about
12 s of it. On commit ``a27c6eb`` the sign-off's bench check passed three
times on a shared machine, with 21.7, 25.7 and 23.4 s of simulation for all
twelve runs, against 21.2, 22.4 and 22.1 s for commit ``360e19a`` in runs
interleaved with them. Most of the spread is the machine's load.

Clock gate assertions
---------------------

Every clock gate in the RTL has an immediate assertion beside it that states
when the gate may be shut, against the release 1.2 load condition of its
registers or the valid bit that qualifies their value. Verilator checks them
in every bench run, in CI and in sign-off, and a failed assertion fails the
run. ``tests/unit/readout/missed_start.sh`` shows that they can fail: it
takes ``drain_start`` out of the readout's line gate in a copy of the RTL
and passes only when that gate's assertion fires on the copy and the
readout unit test passes on the RTL. The lane unit test breaks four gate
enables in turn (a setup step, the capture, the idle take and the offered
fragment) and expects each gate's rule to fail.

Some rules can only fail on a wrong hookup of the gate. Where a group's gate
opens exactly on its load, as for the lanes' single-step setup groups, the
transform's schedule and range registers and the tile's row ranges, the
assertion reads the same condition that the enable holds. The stage rules
of the banks and the readout accept a shut gate whose held word equals the
new one, so a miss on equal data goes unseen there. The assertions do not
fail on unknown values, so the four-state check does not trip on them
before the first reset.

Surviving mutants
-----------------

The sign-off's mutant check draws the same 30 mutants of all kinds and 20
control mutants each run. In the whole sign-off of release 1.0
(``runs/signoff_whole.rst``, third run) it caught 26 of 30 and 16 of 20, with
two survivors proved equivalent to the RTL. In the whole sign-off of release
1.2 (``runs/release_1_2.rst``) it caught 27 of 30 and 20 of 20, and the tool
replaced three more as proved equivalent. The clock gates of release 1.3
change the RTL and so the draw. Its run on the release 1.3 layout caught 28
of 30 and 19 of 20 (``runs/release_1_3.rst``). The survivors were the crossbar
mutant and the two that ``make prove-mutants`` proves equivalent, whose
proofs passed again on the release 1.2 lane. Release 2.0 changes the RTL
and the draw again. Its whole run caught 28 of 30 and 19 of 20
(``runs/release_2_0.rst``); the survivors were ``wae_sync.v``'s stage 2,
which ``make prove-mutants`` proves equivalent, lane 1's
``seed_inverted[1]``, which the lane unit test and ``make prove-lane-bad``
catch, and bank 1's ``buffer_valid`` in the buffer hit, which the bank unit
test and ``make prove-units-bad`` catch.

The mutant check on release 2.3's RTL (commit ``eefa8b5``) caught 28 of 30
and 15 of 20. Two survivors are proved equivalent by ``make prove-mutants``,
``wae_sync.v``'s stage 2 and the walker's ``finish`` (now at line 342), and
bank 1's ``buffer_valid`` in the buffer hit survives as before. The other
four are in the banks. One is in the word flags that release 2.3 adds. The
other three are the ``beats_result`` nodes that ``order`` killed up to
release 2.2, which the bench no longer reaches because the fill-read skip
of release 2.3 changed the bank's timing. The bank unit test fails on all
four. ``tests/unit/bank/mutant_kills.sh`` makes a copy of ``wae_bank.v`` for
each with the mutation applied by hand, checks that the copy differs from
the RTL only there, and passes only when the named case fails on every seed
of each copy and passes on the RTL. The function ``key_greater`` serves
four compares, and each of these mutants is in the one for
``beats_result``, so those copies give ``beats_result`` its own copy of the
function with the one node changed.

The write history of the resolve bank has cases of its own in the bank unit
test. The test keeps a shadow of the 16 slots, updated by every fill write
it sees at the macro and cleared at a line start and by the sweep, and fails
on any fill read that the shadow does not predict, on any missing one, and
on a skip whose carried key differs from the shadow's. The same script
breaks the history in eleven more copies of ``wae_bank.v``, one line each,
and each case below fails on every seed of its copies and passes on the RTL.

=========================  ===============================================  ====================================
Case                       Copies that it kills                             Failure seen
=========================  ===============================================  ====================================
``history_fold``           slot valid bit never set                         fill reads in the fold, where none
                                                                            are due
``slot_conflicts``         history hit without the index compare            writes lost
``history_line_change``    slot valid bit kept over a line start            writes lost
``history_sweep``          slot valid bit kept over the sweep               writes lost
``history_priority``       known key ranked above the result register,      wrong writes
                           above the buffer, or above the last write
                           (three copies)
``same_cycle_write``       history's key carried over a write in the same   wrong writes, and a skip that
                           cycle, or that write left out of the known key   waits in the issue register
``history_losers``         known key always beaten, or beaten when equal    wrong writes
=========================  ===============================================  ====================================

In the run of seeds 1 to 3 on commit ``a601294``, ``history_fold`` sent
2,880 fragments a seed with no fill read, where 2,753 to 2,778 of them went
to words that the line had already written, and every one of the 150 to 152
later fragments of ``slot_conflicts`` made a fill read. The bank's Murphi
model follows the history with one slot that both of its words share, and
with 2 slots over 3 words for two lines. Its copies without the index
compare, with the known key above the last write, with the history kept
over a line start and with the history's key over a write in the same cycle
each give a counterexample (Murphi models, Resolve bank pipeline).

The bank unit test's ``near_keys`` case is written for the compare against
the result register. It sends pairs of fragments to a word new to the line,
back to back, so that the second skips the port and meets the first in the
result register. The two keys agree above a random bit, which decides the
compare either way, or they are equal. The case fails unless every key bit
decides at least one such compare each way and an equal pair meets there.
In seeds 1 to 3 each bit decided between 4 and 21 compares each way.

The table lists every mutant that survived a whole run since commit
``7e14ca2``, or the mutant check on release 2.3's RTL, and what became of
it. Line numbers are those of release 1.1's RTL unless the row names a
commit (lane 1's ``span_cur`` is at line 642 and ``same_x`` at line 224 of
release 1.2's ``wae_lane.v``). The kills of the walker's ``above[12]``, lane
1's ``span_cur[1]`` and the three ``beats_result`` nodes were also shown on
copies of the RTL with the mutation applied by hand, where the named run
fails and passes without it. The figures of the crossbar mutant come from
such a copy in Verilator.

=============================================  ===============================================
Survivor                                       What is known
=============================================  ===============================================
``wae_walk.v`` line 302, ``finish`` stuck at   Killed by ``slow_walk``. The walker stays out
0 (control)                                    of idle, so it never searches again, and the
                                               searched pair is walked in full (3,254 cycles).
``wae_walk.v`` line 72, ``above[12]`` stuck    Killed by ``slow_walk``. Its last line is
at 0 in ``pair_hit``                           walked in full and held to the line-time
                                               count plus two tile words a column for each
                                               row pair in range (195 cycles). The walker
                                               then also reads row pair 12, which lies
                                               above the line, and the line takes 226
                                               cycles instead of 161.
``wae_xbar.v`` line 35, round-robin constant   Survives. Bank 1 then grants the lowest
bit inverted for bank 1                        offering lane other than the one after the
                                               last granted, still one grant a cycle while
                                               any lane offers. The order rule keeps the
                                               grant order out of the stream, so only time
                                               changes, and it changes both ways: over 182
                                               random sets of three to eight spans on one
                                               to three lines, ``LINE_MAX`` differed in 54,
                                               from 93 cycles less to 88 more, and the
                                               ``workload`` figure fell from 2,351 to
                                               2,342. A lane waits at most until the spans
                                               in the other lanes end. No rule at the ports
                                               needs round robin, so no case was added.
``wae_lane.v`` line 611, lane 1's              Killed by ``order``. In its last mesh each
``span_cur[1]`` inverted (control)             younger span waits at its first pixel, a
                                               multiple of four, for an older span at the
                                               same 1/w. Lane 1 then checks x + 2 and
                                               passes at once, so its span takes pixels 740
                                               and 741 first. The same inversion in lane 0
                                               or lane 2 fails there too, at pixels 260 and
                                               500.
``wae_bank.v`` lines 37 and 38, one node of    Killed by ``order`` up to release 2.2, with 111
the key compare's prefix tree stuck at 0 in    words wrong for line 38 in bank 3, 106 for line
the result compare of banks 2 and 3 (three     37 in bank 3 and 22 for line 37 in bank 2. The
mutants, control)                              nodes are in ``beats_result``, the compare
                                               against the result register, which a pixel's
                                               second fragment meets when it is read in the
                                               cycle after the first. The near-equal ramps of
                                               ``order`` give banks 2 and 3 such reads on many
                                               pixels where the second fragment wins by a key
                                               that agrees above bit 8 or bit 4. The rows
                                               below give the same nodes at release 2.3.
``wae_bank.v`` line 40 at commit ``eefa8b5``,  Survives the bench since release 2.3. A
the propagate node of key bits 15:8 stuck at   fragment that beats the result register's
0 in bank 3's ``beats_result`` (control)       record by a key that agrees with it in bits
                                               18:8 then loses, and its write is lost.
                                               ``near_keys`` fails on every seed (``line 0:
                                               word 2 holds 006813813de8a7a1, walk order gives
                                               006813ab5c3340a2`` for seed 1), and so do 25 of
                                               the 66 runs of the bank unit test's other
                                               cases, ``back_to_back`` on every seed among
                                               them.
``wae_bank.v`` line 39 at commit ``eefa8b5``,  Survives the bench since release 2.3. A
the generate node of key bits 3:2 stuck at 0   fragment that beats the result register's
in bank 2's ``beats_result`` (control)         record in bits 3:2, with bits 18:4 equal and
                                               bits 1:0 not above the record's, then loses,
                                               and its write is lost. ``near_keys`` fails on
                                               every seed (``line 0: word 39 holds
                                               0008b211ec6c1d83, walk order gives
                                               0008b231badcd026`` for seed 1). Of the 66 runs
                                               of the bank unit test's other cases only
                                               ``ascending`` fails, on its three seeds.
``wae_bank.v`` line 39 at commit ``eefa8b5``,  Survives the bench since release 2.3. A
the term that carries the generate of key      fragment that beats the result register's
bits 3:0 through bits 7:4 stuck at 0 in bank   record in bits 3:0, with bits 18:4 equal, then
3's ``beats_result`` (control)                 loses, and its write is lost. ``near_keys``
                                               fails on every seed (``line 0: word 2 holds
                                               006813813de8a7a1, walk order gives
                                               006813ab5c3340a2`` for seed 1), and so do 24 of
                                               the 66 runs of the bank unit test's other
                                               cases, ``back_to_back`` on every seed among
                                               them.
``wae_bank.v`` line 37, bank 1's               Killed by ``workload``. The worst page turn
``beats_result`` node inverted                 alone does not kill it, so the run leads with
                                               the busiest eight lines of the full-roll
                                               curl, which did.
``wae_lane.v`` line 225, lane 1's ``same_x``   Equivalent to the RTL, proved on ``wae_lane``
stuck at 0                                     (``make prove-mutants``). Equal crossings
                                               already give ``span_xs`` > ``span_xe``, so
                                               ``empty`` is set without ``same_x``.
``wae_sync.v`` line 16, ``core_sync.stage2``   Equivalent to the RTL, proved on ``wae_ring``
never reset                                    (``make prove-mutants``) for a ring reset of
                                               at least 8 ``ring_clk`` cycles. ``stage1``
                                               is held at 0 in reset, so ``stage2`` loads 0
                                               at the first edge.
``wae_lane.v`` line 777, lane 1's              Survives the bench since release 1.3. The
``seed_inverted[1]`` stuck at 1 in             lane unit test (``tests/unit/lane``) fails on
``operand_b0``                                 it, with a span register that differs from
                                               the model. The bench is locked, so no case
                                               was added there.
``wae_bank.v`` line 127 at commit              Survives the bench since release 1.3, where
``5a21822`` (line 154 at ``eefa8b5``), bank    the buffer stage's gate holds the last record
1's ``buffer_valid`` stuck at 1 in             instead of loading every cycle. It shows only
``hit_buffer`` (control)                       when the first record of a line or field has
                                               the held record's index and a key at or below
                                               its key, and the write is then lost. The bank
                                               unit test's ``stale_buffer`` case fails on it
                                               (``tests/unit/bank/buffer_hit_miss.sh``); the
                                               bench is locked.
``wae_walk.v`` line 346 at commit              Equivalent to the RTL, proved on ``wae_walk``
``a69d40d``, ``finish`` stuck at 0 in the      (``make prove-mutants``) with scan shift off.
logic of ``state`` (control)                   The walker stays in FLUSH with ``walk_done``
                                               set where it would go idle. Nothing reads
                                               the idle state, because the search runs in
                                               every cycle the walk leaves the tile free,
                                               and a walk start sets the state from either.
                                               The proof takes the walker's products as
                                               free values, equal where their operands are.
``wae_bank.v`` line 379 at commit              Survives the bench since release 2.2. The
``fa7312b``, bank 2's ``flags[0].set`` stuck   flags of half 0 are set by every cycle's
at 1                                           group, so drain reads of unwritten groups
                                               use the port. The words sent are the same
                                               and only time changes, by 16 reads a group
                                               on lines that leave groups unwritten. The
                                               bank unit test's ``sparse_packing`` case
                                               fails on the same change made in every
                                               bank (drain reads of unwritten groups on
                                               the port); the bench is locked.
``wae_bank.v`` line 469 at commit              Survives the bench since release 2.3. Word 23
``eefa8b5``, bank 1's flag of word 23          is taken as written once the line writes any
(``words[1].bits[7]``) set by every write to   word from 16 to 31, so its first fragment in a
words 16 to 31                                 line makes a fill read instead of skipping the
                                               port. The bench sees the same words, and only
                                               the port's use and the time change. The bank
                                               unit test's rule that no fill read goes to a
                                               word the line has not written fails on it in 19
                                               of the 66 runs of its other cases,
                                               ``reused_words`` on every seed (``cycle 1187:
                                               fill read of word 23, which the line has not
                                               written`` for seed 1).
=============================================  ===============================================

Checks on the netlist and the layout
------------------------------------

Besides the sign-off command, ``make signoff`` runs the project's own checks
on what it built. Each has a twin, named with ``-bad``, that feeds it a
doctored input and passes only if the check fails on it.

========================  ==============================================================
Check                     What it holds
========================  ==============================================================
``check-floorplan``       the placed layout against the floorplan's settings:
                          starting utilization and outline, the keep-out, its halo and
                          its Metal1 to Metal3 blockage, macro orientation and edges,
                          port edges, the eight scan chains and their balance and ends,
                          and the routing layers
``check-congestion``      no tile of 4 x 4 gcells over 90% of the tracks that the
                          router may fill on Metal2 to Metal4, between the tiles'
                          channel and the banks' pin edges, after global routing
``check-scan``            a shift through every chain of the routed netlist in the
                          simulator, with a pattern that finds a broken, short or
                          swapped chain
``check-fourstate``       no control output unknown after reset, in the simulator's
                          four-state run of the RTL from an unknown start
``check-current``         DC current density of every supply wire and via of the
                          sign-off's current report against the technology LEF
``check-antenna-strict``  no antenna marker in the GDS under a deck derived at run time
                          from the kit's, which counts a diode only where each layer's
                          ratio sees it
========================  ==============================================================

Equivalence
-----------

``make equiv`` proves the last netlist equal to the RTL. That is the placed
netlist with its scan chains once placement exists, and the synthesized one
before. ``make equiv-routed`` proves the routed netlist, the one that sign-off
reads, written from the routed database with the fill cells left out. Run it
after routing, because it takes the database as it stands. Both run the
equivalence checker on a reference of the RTL, and only exit 0 passes.

The claim holds at the 52 outputs and at the pins of the six SRAM macros,
which are compared as boxes. It rests on these conditions:

* ``scan_en`` is held at 0 and ``scan_out`` is taken off both sides, so
  operation is proved and shift is not.
* Registers are free, that is, not paired one to one, and the RTL may power
  up in whatever state serves. A register that differs but never reaches an
  output or a macro pin is not found, and reset behaviour is left to the
  simulations.
* The RTL leaves two values open in ``wae`` (an ``x`` constant and an index
  out of range), so an ``x`` of the RTL may match any value.
* Both clocks are listed, so glitches on clocks and resets are not looked for.
  Sign-off's crossings check covers the crossings.
* One netlist cell that only loads a net is let off.

``make equiv-routed-bad`` is its twin. It swaps the XNOR gate that drives the
D pin of ``u_xform.product[20]`` for an XOR in a copy of the routed netlist
(``tests/cases/equiv_bad/make_bad_netlist.py``) and passes only if the proof
finds a difference.

=========================  ============================================  ==================  ====
Run                        Netlist                                       Result              Time
=========================  ============================================  ==================  ====
``make equiv-routed``      ``build/route/wae.odb`` of 16:28 UTC, 1,857   equivalent, exit 0  81 s
                           compare points (52 outputs, 1,712 macro
                           pins, 93 more register inputs)
``make equiv-routed-bad``  the same with the XOR                         different, exit 1   96 s
=========================  ============================================  ==================  ====

Both runs were made on 2026-12-23 on three threads, against the routed layout
before the post-route ECO. ``ROUTED_DB`` now names ``build/eco/wae.odb``, so
rerun both once the ECO has written it. The twin's difference showed at
``u_tile.tile0.macro.A_DIN[7]`` after 33 cycles. ``make equiv`` was not rerun
on this layout.

Sign-off's own RTL check pairs the registers one to one and gives each compare
point 3,000 SAT conflicts. In the second whole sign-off run (commit
``7e14ca2``), 265 of 35,694 compare points were left undecided and rest on
20,000 random cycles there. None of them is unmatched or renamed, so no
``[[retimed]]`` entry is justified. Their cones are arithmetic: the
``u_xform.product`` multiplier, the walker's records and adders
(``u_walk.quad_b``, ``u_walk.quad_d`` and others), the readout's Newton steps
(``u_readout.s2_d``, ``s3_r``, ``s4_word``) and the compares behind the three
lanes' ``blocked`` registers. The routed-netlist proof does not decide these
points one by one. It covers their cones wherever they reach an output or a
macro pin.

Mutant proofs
~~~~~~~~~~~~~

``make prove-mutants`` proves the three surviving mutants of ``wae_sync.v``,
``wae_lane.v`` and ``wae_walk.v`` equivalent to the RTL, and
``make prove-mutants-bad`` checks that the same proofs find a difference in
three mutants that are wrong.
``tests/equiv/prove_mutants.py`` applies each case's patch to a second copy of
the sources, builds a Yosys miter of the two flattened copies, starts both in
one arbitrary state and proves with SymbiYosys that the outputs stay equal.
Each case in ``tests/cases/mutant_*/`` holds the patch, its settings
(``case.json``, with the time limit ``timeout_s``) and its assumptions
(``environment.svh``). A case that runs out of time fails.

The ``wae_sync.v`` cases run on ``wae_ring``, with ``test_mode`` and
``scan_en`` at 0 and ``ring_clk`` toggling. ``ring_rst_n`` is low at the start
and rises only after at least 8 rising edges of ``ring_clk``, the minimum
reset of the interface specification. ``clk`` and the other inputs are free.

The ``wae_lane.v`` cases run on ``wae_lane`` alone (``LANES`` 3, ``INDEX`` 1)
with every input free after a first cycle in reset. Each clock gate is taken
as the enable that it is with ``scan_en`` at 0, by the same rewrite as in the
lane proof (``clock_gates`` in ``case.json``), and the gates' own assertions
are left to the simulator. The patch is written against ``wae_lane.v`` as it
stands and is applied before the rewrite. The two multipliers of
each copy are cut to free products (``multiplier_cut.v``), and a product is
assumed equal in both copies only when its operands are. This abstraction is
sound, because the real multipliers meet the assumption, so any difference
of the design is also one of the abstraction. Without the cut, induction
stalled on the two copies' identical multipliers and reachability gave no
answer in an hour. The induction also asserts that every register pair but
``same_x`` stays equal, and that ``same_x`` at step 10 comes with an empty
span. The bad lane case, ``same_x`` stuck at 1, drops that invariant for the
mutated copy.

The ``wae_walk.v`` cases run on ``wae_walk`` alone (``LANES`` 4) with a first
cycle in reset, ``scan_en`` at 0 and every other input free. The walker's own
assertions carry an else action, which the Yosys Verilog frontend does not
read, so these cases read the sources with the slang frontend (``frontend`` in
``case.json``) and drop the assertions, which are left to the simulator. The
clock gates are taken as enables as in the lane cases. The five products
``au_product``, ``av_product``, ``u_product``, ``v_product`` and ``pair_base``
are cut to free values (``cut`` in ``case.json``) and assumed equal in both
copies where their operands are, which is sound for the same reason. Without
the cut, 1-induction gave no answer in 30 minutes. The induction asserts that
every register pair but ``state`` stays equal, and that the two ``state``
registers are equal, or the original's is IDLE and the mutant's is FLUSH with
``done`` set in both. The bad walker case keeps the state change and loses
``done <= 1'b1`` when the walk finishes, so ``walk_done`` stays low.

==========================  ==============================  =======  ====================  =======
Case                        Method                          Limit    Result                Time
==========================  ==============================  =======  ====================  =======
``mutant_sync_stage2``      property-directed reachability  900 s    equivalent            208 s
``mutant_lane_same_x``      3-induction, multipliers cut    2,400 s  equivalent            1,333 s
``mutant_walk_flush``       1-induction, products cut       600 s    equivalent            38 s
``mutant_sync_stage1_bad``  property-directed reachability  900 s    different at step 8   55 s
``mutant_lane_same_x_bad``  16-induction, multipliers cut   2,400 s  different at step 12  649 s
``mutant_walk_flush_bad``   12-induction, products cut      1,800 s  different at step 11  467 s
==========================  ==============================  =======  ====================  =======

These are the runs of both targets on 2026-12-26, on the RTL of commit
``95827ee``, one case at a time with up to two threads and side by side with
other work. The lane case took 912 s and its bad twin 380 s in a run on
2026-12-25. Reachability took 96 s, 133 s and 235 s in
earlier runs of the stage2 case. The bad lane case differs first in the
register ``empty``, on a trace from reset that the base case found. The bad
walker case differs first in ``walk_done``, which the original sets at the end
of the walk and the mutant leaves low, on a trace from reset that the base
case found. Its base case must reach the end of a walk, so it is 12 steps
long, where the equivalent walker case needs one.

The lane cases were written against release 1.1's lane and still applied to
release 1.2's. Release 1.3 moved the span ends behind a clock gate, so the
patches no longer applied and the proof had no way to take a gated register.
The patches now make the same change in the gated block, and the induction
is one step deeper: at depth 2 the lane case gave no answer within 1,200 s,
and depth 3 closed in 1,067 s in a trial and in 912 s and 1,333 s in later runs.

Note that the lane proof shows the mutant equal to the RTL only at the ports
of the lane, and that the proof's preparation models the lane's asynchronous
reset as a synchronous one. The mutation does not touch the reset.

Transform, control and ring against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 trims registers that release 1.3 held wider or twice. Each unit
so changed is proved to act as its release 1.3 RTL at its ports with
``make prove-field``. The equivalence checker cannot make these proofs,
because it pairs registers by name or behaviour and leaves a register
without a partner free: on the trimmed transform it reported differences at
the row range outputs and the tile address, which rest on the 68 registers
that have no partner. ``tests/equiv/prove_field.py`` therefore takes the
unit's files at the release 1.3 commit as one copy and the working tree's as
the other, builds a Yosys miter of the two flattened copies without their
assertions and proves with SymbiYosys, by induction, that the outputs agree.
Registers of one name and width in both copies power up alike and are
asserted equal in every cycle, except those that the unit's
``environment.svh`` relates itself, together with the changed registers and
the outputs. The unit's ``case.json`` in ``tests/equiv/UNIT/`` lists those
registers, the depth and the time limit, and any multiplier that is cut to
a free product, tied between the copies as in the lane's mutant proof.

The transform's proof starts in reset with ``clk`` toggling and
``scan_en`` at 0, and every other input free. The tile word is compared
where ``wr_en`` is high and the row range where ``row_range_we`` is high,
because the tile reads them only then. Outside those cycles the two copies
can differ after a reset and before the first vertex, since the datapath
loads unknown values while the reset holds its gates open. The invariants
state the step schedule (a busy step is 0 to 18, an idle one 0 or 19), the
control flags around a complete mesh, the next position as a function of
the last one, and, by step of the schedule, from which step each datapath
register holds the same value in both copies. A copy in which the
mantissa's second case took ``w[16:1]`` was not proved (the induction
failed), which shows the proof can fail.

Control and the ring node are proved together, joined as in the top by
``tests/equiv/field/field_pair.v``, because bits 7:3 of the status word are
0 only from the core's first load of the word on, and the ring node's copy,
which no longer holds them, takes the word only after that load. Control
keeps its whole 48-bit word, so that the status crossing leaves from the
registers that the constraints and the crossing list name. The proof starts with both
resets low, lets both clocks run freely and compares every port in every
cycle. Its invariants relate the trimmed registers to release 1.3's and tie
a status word that has never been loaded to an idle handshake. A copy in
which the line's fraction bits repeated bit 4 was not proved (the induction
failed, and the base case found no trace within the limit).

=============  =======================================  =====  ==========  ====
Unit           Method                                   Limit  Result      Time
=============  =======================================  =====  ==========  ====
transform      8-induction (4 cycles), multiplier cut   900 s  equivalent  11 s
control, ring  12-induction, both clocks free           900 s  equivalent  50 s
=============  =======================================  =====  ==========  ====

Note that these proofs hold at the ports of each unit alone. The locked bench
and the unit tests cover the units together.

Lane against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 takes registers out of the span lane without moving a cycle, and
``make prove-lane`` proves the lane equal to release 1.3's (commit
``0008fc8``) at its ports, once for each lane index of three.
``tests/equiv/prove_lane.py`` builds a miter of the two lanes, each inside
``tests/equiv/lane_ports.v``, and proves it by 3-induction. The case
``tests/equiv/lane_release_1_3.json`` names the registers that only one lane
holds, and ``lane_release_1_3.svh`` states where each of them agrees with
the other lane's registers: the heights and span width in steps 2, 3 and 10,
the parked gradient work from step 13 on, and the older lane's output word
and accumulator stage against accumulators that hold the fragment on offer.
Every other register is asserted equal in both lanes.

The claim rests on these conditions:

* Both lanes start in reset, and ``scan_en`` is held at 0.
* Each clock gate is taken as the enable that it is with ``scan_en`` at 0, and
  the asynchronous reset as a synchronous one.
* The two multipliers of each lane are cut to free products, equal in both
  lanes for equal operands, as in the mutant proofs.
* The fragment word is compared only while it is offered, because the
  crossbar reads a lane's word only in a cycle where the lane offers it.

``make prove-lane-bad`` sets ``seed_inverted[1]`` of ``operand_b0`` to 1 in a
copy of the current lane and passes only if the proof finds the difference
within 8 cycles of a reset. The equivalence checker's own mode with free
registers gave no answer on the first of these changes, with the reset named,
``scan_en`` held at 0, and registers without a reset chosen after it.

=======================  ============================  ===================  =====
Run                      Lane                          Result               Time
=======================  ============================  ===================  =====
``make prove-lane``      lane 0                        equivalent           615 s
``make prove-lane``      lane 1                        equivalent           626 s
``make prove-lane``      lane 2                        equivalent           632 s
``make prove-lane-bad``  lane 1, ``seed_inverted[1]``  different at step 4  20 s
=======================  ============================  ===================  =====

These are the runs on the RTL of the area recovery's last lane change, one
lane index to a run with the arguments that ``make prove-lane`` gives, each
on one thread beside other work, on 2026-12-24. Note that the proof covers
the lane at its ports. The crossbar's reading of the fragment word only
while it is offered is taken from the RTL of ``wae_xbar``, not proved.

Walker against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change to a unit that is meant to keep every output cycle for cycle is
proved against release 1.3 (commit ``0008fc8``) with ``make prove-release``.
``tests/equiv/prove_release.py`` takes the unit's files from that commit and
from the work tree, builds a Yosys miter of the two flattened copies and
proves with SymbiYosys, by induction, that their outputs stay equal in every
step from a reset. The clock gates are modelled by the project's own model
of the gate cell, so each step is half a clock cycle and ``clk`` toggles in
every step. The unit's own assertions are left out, since the bench checks
them. Every register that both copies hold under one name and width is
powered up alike and asserted equal in every step. The others are listed in
the case as changed, and its ``environment.svh`` states how they relate.
``make prove-release-bad`` runs the same proof on a copy with a fault and
passes only if no proof is found.

The equivalence checker was tried first, in its mode that lets registers
merge and move. It gave no answer on the walker's read metadata, because it
found no relation between a register that holds v and one that holds the
row that v comes from.

The ``walk`` case proves ``wae_walk`` (``LANES`` 3) with every input free
after a start in reset and ``scan_en`` at 0. Release 2.0 carries each tile
word's row through the read pipeline and queue, where release 1.3 carried its
v, and forms v at the operand register. The case asserts that a word in
flight or queued holds the release's bottom flag, first flag, column and
data, and a row whose v is the release's, and that the row pair's top row
gives the release's top and bottom v while a pair is read. The walker of
release 2.0 also keeps no third queue entry: while three words wait, the
third is the last word read, which still stands at ``rd_data`` and in the
second flight stage. The case relates the release's third entry to those,
and asserts that the credits in use equal the words in flight, queued and in
the operand register. It assumes that ``rd_data`` holds while three words
wait, which the tile does because no read can be in flight then, and which
the walker asserts in every bench run. The products are
cut to free values. The two attribute products, the column's u and the row
pair's base address are assumed equal in both copies when their operands are.
Each product of a row and dv is taken from a free table of 16 entries that
holds still while dv does. These abstractions are sound, because the real
multipliers meet them, so any difference of the design is also one of the
abstraction. Without the cuts, the base case of 6 steps had not finished
after 38 minutes. The ``walk_bad`` case drops the bottom row's step from the
row that a read carries.

==============  =====================================  =======  =========================  =====
Case            Method                                 Limit    Result                     Time
==============  =====================================  =======  =========================  =====
``walk``        4-step induction, products cut         3,600 s  equivalent                 101 s
``walk_bad``    4-step induction, products cut         1,800 s  no proof (the read's row   24 s
                                                                fails its relation)
==============  =====================================  =======  =========================  =====

These are the runs of both targets on 2026-12-24, one thread each, on a
shared machine. The ``walk`` case proves the walker only at its ports, with
``scan_en`` at 0, so scan shift is not covered. Its base case starts from
reset and is 4 steps long, so a reachable difference that first shows after
two clock cycles is found only as a failed induction, and ``walk_bad`` ends
that way.

Banks, readout and crossbar against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make prove-units`` proves the resolve bank, the readout and the crossbar
each equal to its own release 1.3 RTL, the RTL of commit ``0008fc8``. It
synthesizes the unit as it stands and runs the equivalence checker against a
reference of the release files, with the unit's wrappers, from a reset of
two clock cycles and with ``scan_en`` at 0. Registers are free, so a register
that was taken out or is now derived from others is matched through the
state that it stands for, and an invariant of the reachable states may carry
the proof. The claim holds at the unit's ports and at the SRAM's pins. It
says nothing about scan shift, and the crossbar is proved with the top's
three lanes. The readout counts its drain reads from the records that it
takes, which holds only where each bank returns every read and no other, so
it is proved behind the four banks, hooked up as in the top
(``tests/equiv/wae_drain.v``). ``make prove-units-bad`` runs the bank's
proof on a copy whose buffer hit ignores ``buffer_valid``
(``tests/equiv/units_bad.patch``), the mutant that the bench misses, and
passes only if the proof finds a difference.

==================  ==========================================  ====================================
Unit                Change since release 1.3                    Result
==================  ==========================================  ====================================
``wae_bank``        last write read from the write buffer       equivalent, exit 0
``wae_readout``     none (proved behind the four banks)         equivalent, exit 0
``wae_xbar``        none                                        equivalent, exit 0
bad bank            buffer hit without ``buffer_valid``         different, exit 1, as it should be
==================  ==========================================  ====================================

These runs were made on three threads on 2026-12-25, on the bank change
with the readout as released.

A readout that derived its read counts, its last-pixel flag and half of its
slot count from registers that already hold them (48 flops fewer) passed its
unit test and the bench, but the checker gave no answer on the drain path
after 990 s: it does not find the readout's counting relation, and the
readout alone, with ``dr_rvalid`` free, is found apart because a free input
can drive the counts apart. Without a proof that change was taken back. The
checker also gave no answer within 240 s on a readout whose only change
stored 15 of the 16 bits of each stage's seed (bit 15 of every table entry
is 1), which changes the multipliers' operands, so that change was not made.

Lane multiplier
~~~~~~~~~~~~~~~

The lane multiplier is written as a signed product and a sum, which synthesis
builds itself. ``make prove-multiplier`` proves it equal, for every input, to
release 1.3's radix-4 Booth tree with its carry-select final adder (commit
``0008fc8``). ``tests/equiv/prove_multiplier.sh`` takes the Booth tree from
that commit and synthesizes it alone, and the equivalence checker then proves
two references against that one netlist: first the Booth tree's own RTL, then
the new RTL. The second pass is the hard one, because the two structures have
nothing in common below the outputs. ``make prove-multiplier-bad`` runs the
same proof on a Booth tree whose last row has lost its negation and passes
only on a difference.

The lane unit test compares the two modules in the simulator as well
(``tests/unit/lane/multiplier_compare.sh``), each also against a 64-bit
product worked out in the testbench. It runs every combination of 11 values
of a, 11 of b and 7 of c (zero, one, two, all ones, the largest and the most
negative values, alternating bits), one bit walked through a and b, and one
million random vectors from each of two seeds. The same comparison on the
broken Booth tree must fail.

=============================  ===============  ==============================  =======
Run                            Candidate        Result                          Time
=============================  ===============  ==============================  =======
``make prove-multiplier``      release 1.3      equivalent, 53 of 53 outputs    2,329 s
``make prove-multiplier-bad``  broken last row  different                       6 s
``multiplier_compare.sh``      release 1.3      2,004,026 vectors, none differ  19 s
``multiplier_compare.sh``      broken last row  5,856 of 12,013 vectors differ  1 s
=============================  ===============  ==============================  =======

These are the runs on the RTL of commit ``bb79622``, with three threads beside
other work, on 2026-12-25. The second pass took 1,138 s in an earlier run on
two threads. The reverse proof, the Booth tree's RTL against a netlist of the
new form, also ended equivalent, in about 1,300 s on two threads. Note that
the proof rests on the checker's reading of both RTL forms, and that
``make prove-lane`` cuts the multipliers, so it says nothing about them.
