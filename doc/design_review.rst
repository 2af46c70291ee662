Design review
=============

The plan was read against the requirements by readers who had no part in it.
Each reading worked concrete cases through the plan and reported only faults
that it could show. The table keeps each finding, its fix and the test or run
that covers it. Bench runs are named as in the verification plan, and
Murphi models as in ``model/murphi``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Worst bank, 1,215 fragments all winning, with the line's drain in raster order: with the drain fixed to one read in four cycles the fill ends at 3,388 cycles; with the drain after the fill the readout ends at 4,351.
     - Port priority writes, drain reads, fill reads. Drain reads run up to two records ahead. A write displaced by a drain read waits in a one-entry buffer that forwards. The line is counted cycle by cycle in the specification.
     - Bench run ``synthetic`` (fails above 3,052 cycles). Bank Murphi model. Bank unit test with 1,215 fragments and 480 drain reads.
   * - R2
     - high
     - A ring reset alone after an odd number of commits makes the core apply the staging values; a core reset mid-staging applies a half-written set; a ring reset near a copy tears it.
     - Four-phase commit and status handshakes. A reset only drops a request, the core copies only while it sees the request, and the copy takes one cycle. Staging registers have no reset.
     - Murphi model ``commit.m`` with either reset at every step. Bench runs ``resets`` and ``reset_both``.
   * - R3
     - medium
     - Fragment B to pixel 100 is read at edge e+2 and A to the same pixel is written at e+3. B compares after A's write has left the pipeline and overwrites A from a stale empty record.
     - The compare forwards from every write made since the fragment's read was issued and from every pending write.
     - Bank Murphi model. Bench run ``order`` (two fragments to one pixel with one to four others between them).
   * - R4
     - medium
     - T(k) waits in lane 0's setup slot while lane 1 steps T(k+1). On a fold T(k+1) reaches the bank first and wins an equal 1/w against walk order.
     - A span in setup blocks every younger fragment. A set-up span waiting for its lane counts from its start x.
     - Bench run ``order`` (folded quad after one long and one short span). Lane unit test with two lanes.
   * - R5
     - medium
     - Row y ranges recorded for the back mesh are used for the front; line 210 skips a row pair. After reset the first field walks a tile never written.
     - Row ranges, mesh size and valid flag belong to each tile and swap with it. Reset clears both valid flags; an invalid front tile issues nothing.
     - Bench run ``mesh`` (rows that move between fields). Front unit test. Four-state run after reset.
   * - R6
     - medium
     - A 512-vertex mesh straddles a commit, so rows 0 to 5 use the old matrix. A stream that stops at vertex 300 shifts every later mesh.
     - A first-vertex flag restarts the back tile and latches the matrix and mesh size. A mesh cut short is discarded and counted.
     - Bench run ``mesh`` (commit during a mesh; a mesh cut short, then a full one).
   * - R7
     - medium
     - The drain of line 537 is held by ``adr_ready``; line 539 overruns and the field strobe sweeps records not yet drained.
     - The field action waits until the last line has drained, and the last line drains without a further strobe. Early strobes are held and counted. A least gap after the field strobe is specified.
     - Bench run ``field_end``. Bank Murphi model (early strobe).
   * - R8
     - medium
     - On a back face a span ending at u = 0 steps u/w below zero and unsigned 12.4 wraps to about 4,095.9. No rule covers w at or below zero.
     - The lane clamps u/w and v/w at 0, and the readout clamps u and v to their ranges, in the model too. w saturates to [1/8, 8).
     - Bench run ``order`` (page edges at u = 0 and v = 0 on a back face). Model self-test.
   * - R9
     - medium
     - Tiles turned 90 degrees put their Metal4 supply pins along the Metal5 straps, and a 75.6 um strap pitch misses the short VDD pins.
     - No macro is turned. Each SRAM gets a Metal5 macro grid with a strap inside its band of short VDD pins.
     - Floorplan check (macro orientation). Sign-off grid and macros checks.
   * - R10
     - medium
     - The scan swap after the floorplan adds about 0.09 mm2, so the placed design starts at 48%.
     - Starting utilization counts the scan-mapped cells and the macros.
     - Floorplan check (utilization at the floorplan).
   * - R11
     - medium
     - A 10-bit tag leaves 53 bits, and fixed-point fields lose about two LSBs of u and v over a 4:1 depth range.
     - A 9-bit tag and a shared exponent for 1/w, u/w and v/w.
     - Model accuracy report over the page-turn workload.
   * - R12
     - medium
     - Balanced clocks need hundreds of hold buffers on the SRAM inputs at the fast corner.
     - Clock the SRAMs about 0.4 ns ahead of the logic.
     - Clock tree run, recorded in ``runs/``.
   * - R13
     - medium
     - The cell limit of 66,000 is twice the 33,000 estimate.
     - Not changed. The limit is a ceiling. ``LANES`` is set at the first synthesis to come nearest 33,000 cells, and the README reports the count.
     - First synthesis record in ``runs/``.

Second review
-------------

A second reading of the plan and the requirements found four more cases, and
writing the reference model showed a fifth (S5).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A complete mesh waits for the swap while the last line drains. The next mesh's first vertex, accepted meanwhile, restarts the back tile, so the front mesh repeats every field.
     - After a mesh's last vertex, ``vtx_ready`` stays low until the field action has swapped the tiles and applied a pending commit.
     - Bench run ``mesh`` (a mesh completed early).
   * - S2
     - medium
     - Lane 1's older fragment at x = 100 loses the crossbar's round-robin to lane 3; lane 0's younger fragment at x = 100 then enters the queue first and wins the tie.
     - A fragment counts as ahead of its span until the crossbar has accepted it.
     - Bench run ``order`` (equal 1/w under crossbar contention).
   * - S3
     - medium
     - Row pairs that reach the line only in their last column make the walker read 256 words before the banks get work; the line ends near 3,100 cycles.
     - While idle, the walker searches the front tile for the next line's y and then reads each row pair only across its crossing columns. The bench line's walk falls from about 600 reads to 74. The walker then gives a triangle only to a lane with at most 32 pixels still to step ahead of it (from release 1.2, in its stepping slot, its span register and a span in step 16), and otherwise holds it. A long span had waited about 200 cycles in a setup slot behind another and held back the two other lanes over its x range, so the line took 3,231 cycles at three lanes. It now takes 2,896.
     - Bench run ``slow_walk`` (fails above 3,052 cycles). Front unit test (reads of every line, searches cut short by a line start, swaps before the walk, rows that move, the lane taking each triangle under random and long stepping spans).
   * - S4
     - medium
     - The live set has no value after power-up, and a core reset near a copy can tear it.
     - A core reset loads defaults into the live set. A ring reset acts on the core synchronously. The copy takes one cycle and the reset forces every live register at once.
     - Bench runs ``ring`` (defaults after reset) and ``resets``. Murphi model ``commit.m``.
   * - S5
     - medium
     - A lane sets up one span in 16 cycles. A line that crosses many small triangles is limited by setup: a 32-column zigzag crossing 930 triangles needs at least 4,960 cycles at three lanes.
     - Open. Three lanes set up at most 572 spans a line by the specification, about 506 as measured. The worst page turn crosses 124 triangles a line. The limit is stated in the specification, and a line beyond it overruns with the overrun reported.
     - Bench run ``synthetic`` (its last line crosses 930 triangles in 4,800 fragments). The line takes 5,610 cycles (``LINE_MAX``), the next strobe is held and sets ``STATUS.overrun``, and no word of that line or the next is lost, added or reordered. At 18.1 cycles a span, three lanes set up about 506 spans a line, not 572.

Release 1.1 plan
----------------

The plan for release 1.1 (timing models, stand-alone constraints and metal
fill) was read once more against the release 1.0 layout and its records before
work began. Each finding is covered by a run of the whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - The wrapper around a timing model counts every port budget from the mean clock arrival that the views recorded. Flat timing counts ``-max`` budgets from the late arrival and ``-min`` budgets from the early arrival at one reference register, with no reconvergence credit. An exact model then reads about 146 ps (slow), 92 ps (typical) and 62 ps (fast) better than flat timing on every port, and only a pessimistic model meets a 10 ps bound.
     - The wrapper counts from the late and early arrival of the same reference register at each corner. Both arrivals are recorded with the views and given in the integration notes.
     - ``make views-check``, both modes at slow, typical and fast, on the same timer as flat timing.
   * - V2
     - high
     - A single resolved SDC for each mode, read at a corner other than its own, is off by about 1.7 ns at fast, since the budgets then start near 3 ns instead of 1.30 ns. The timer also picks a different reference register at each corner.
     - Plain SDC for each mode with ``-reference_pin`` naming the register that the timer chose, one file for each mode and corner where the choice differs. The read-back is an own check of the whole run, with a doctored twin.
     - ``make sdc-check`` and ``make sdc-check-bad`` in ``make signoff``.
   * - V3
     - high
     - The router's stock fill rules place fill up to the outline. The chip's wires run at minimum spacing beside the obstructed block, and the kit asks for 0.42 um between Metal(n) fill and metal and 3 um on TopMetal1, so chip DRC fails along the edges of a macro that the chip cannot edit. Fill over the keep-out on Metal4 to TopMetal1 also leaves no room for the monitor's via stacks.
     - Fill stays at least 0.42 um (Metal1 to Metal5) and 3 um (TopMetal1) inside the outline, and out of the keep-out and its halo on every layer.
     - ``make check-floorplan`` (fill item, with its twin) and the whole run's DRC on the filled GDS.
   * - V4
     - medium
     - The kit's window rules cover Metal1 to Metal5 only. TopMetal1 has a 25% global minimum and Metal1 to Metal5 a 35% one, so a plan that checks windows alone passes a block at 7.6% on TopMetal1. Windows laid from the block's corner at a 400 um step miss the offsets that a chip lays.
     - Over its outline the block meets the global minimums and the window rules as far as fill can reach, with any shortfall stated in um2. Windows are stepped by 100 um or less.
     - ``make metal-density`` and ``make metal-density-bad`` in ``make signoff``, and one sign-off run of the kit's density rules (``runs/fill_density.rst``).
   * - V5
     - medium
     - Fill adds capacitance net by net. A bound applied to today's worst paths misses a scan hop whose capture clock leaf lies in a sparse area that receives dense fill, and hold at fast has only 55 ps. Fill on the clock tree also moves the budgets' reference, so views written before fill are stale.
     - Where extraction does not see fill, every net's wire capacitance is raised by its layers' bound, clock nets included, and every path of both modes is timed at every corner. The views are built from the filled layout.
     - ``make fill-timing`` and ``make fill-timing-bad`` in ``make signoff``: both modes at every corner with every fill shape grounded (``runs/fill_density.rst``).

Release 1.2 plan
----------------

Release 1.2 changes the span lane after RTL freeze, because the bench's
overrun line measured 18.1 cycles a span in each lane against the
specification's 16 (finding S5). Its plan was read once for faults against
the release 1.1 RTL, bench and records before the RTL changed. Each finding
is covered by a bench run or a run of the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Holding the line strobed after an overrun to 3,052 cycles fails on any correct RTL. At exactly 16 cycles a take the overrun line's fill ends near cycle 4,990, so the held line starts about 1,940 cycles after its strobe and must still drain the overrun line's 1,920 pixels, about 3,890 cycles in all. ``LINE_MAX`` keeps the longest line, so the bench cannot read that line's own time.
     - ``LINE_LAST`` (0x21) gives each line's own time from its strobe. The held line is held to its own count, the overrun line's fill end less the held line's strobe plus its line count, and the line after it to 3,052 cycles.
     - Bench run ``synthetic``: the overrun line, the held line and the recovered line, each against its bound through ``LINE_LAST``.
   * - E2
     - high
     - A take in step 16 overwrites vertex 2's entries that still hold the finishing span's start 1/w and v/w, and a take that wins over step 16 while the stepping slot is busy loses the set-up span, which then drops out of the order interlock. A ``tri_ready`` that does not match the take lets the walker advance its sequence over a triangle that no lane took.
     - The set-up span is captured whole (start values, gradients, ends, back flag, sequence) into a span register at the edge where the next take happens. A lane takes in step 16 only when that capture happens at the same edge, and otherwise holds step 16. The span register is a third entry of the order interlock. ``tri_ready`` is the take condition itself.
     - Bench run ``backpressure``: a long span followed by short ones with ``adr_ready`` held low, checked word for word against the model. Bench run ``order``. The lane unit test (``tests/unit/lane``).
   * - E3
     - medium
     - A fixed head and tail on 16 x ceil(N / ``LANES``) is not an upper bound. Lane i starts i cycles after lane 0, and the last span's fragments and the bank pipeline come after the last setup, so a last span 60 pixels wide ends some 55 cycles past such a count.
     - The specification counts a setup-bound line as 11 + (``LANES`` - 1) + 16 x ceil(N / ``LANES``) + n + 8, with n the last span's length, and the bench's bound follows it with a stated margin well under the 310 cycles that 17 cycles a span would add.
     - Bench run ``synthetic`` on the release 1.2 RTL passes, and the same bench on the release 1.1 RTL fails on the overrun line (``runs/bench_release_1_1.rst``).
   * - E4
     - medium
     - The bench already has twelve runs, the sign-off's most, and most of its 40 seconds. Tests for the surviving mutants add lines, so the runs' streams cannot all stay as they are. The crossbar's round-robin bit and the walker's ``above[12]`` change only an order or a time that the specification may leave free.
     - Release 1.1's lines keep their words and new lines are checked against the model. Each new case names its run and its seconds. A mutant that changes only what the specification leaves free gets the rule that the function needs, tested at the ports, or stays listed with the reasoning.
     - The verification plan's survivor table and run table, and the whole run's mutant figures (``runs/release_1_2.rst``).
   * - E5
     - medium
     - Rebuilding everything from the new RTL gives a new layout with nothing to show that the chip's view of the block is unchanged, and nothing rebuilds release 1.1 once the head has moved on.
     - ``make release-1.1`` rebuilds the release 1.1 layout from its release commit in a build folder of its own. The flow places every pin where release 1.1 has it (``flow/pins.tcl``), and the sign-off's ``frozen`` check compares the new layout with release 1.1, keeping ports, pins, pin order and outline.
     - ``signoff/wae_frozen.toml`` run with ``--only frozen``, recorded in ``runs/release_1_2.rst``.

Release 1.3 plan
----------------

Release 1.3 gates the core's clocks to lower the workload's power, with the
function, ports, pins and outline of release 1.2 and the bench unchanged.
Its plan was read once for faults in operation, at limits and mode changes,
and against the budgets, on the release 1.2 RTL, clock tree records and flow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - An enable taken from a unit's own state is low in the cycle that wakes the unit. The transform holds ``ready`` high between meshes, so the cycle that accepts a mesh's first vertex loads the matrix, mesh size and step behind a shut gate, and the vertex is acknowledged and lost. A lane takes a triangle while idle, and the readout starts on ``drain_start`` while not busy.
     - Each unit's enable is its busy state or its incoming request (``vtx_valid`` and ``vtx_ready``, ``tri_valid`` and ``tri_ready``, ``drain_start``, ``q_pop``, the drain request, ``sweep_start``, ``tile_swap``, ``line_start``). These paths are timed into the gates, ``vtx_valid`` with its 3.9 ns input budget.
     - Bench runs ``mesh``, ``workload`` and ``field_end``, and each gate's assertion in every bench run. The gate enables' setup slack at the slow corner (``build/final/clocks.rpt``).
   * - P2
     - high
     - The bench's reset has no falling edge after time zero. A gate that follows a unit's idle state stays shut through reset, its registers keep their start values, and from a random start the readout's ``out_valid`` can stay high.
     - Every gate in the RTL opens while its domain's reset is asserted, as the live registers' gate does.
     - Sign-off's gate simulation from three random starts and all ones, and bench runs ``resets``, ``reset_both`` and ``reset_sweep``.
   * - P3
     - medium
     - A rule that forbids a gate to stop a register in any cycle where release 1.2 loads it forbids the gates this release needs, because release 1.2 loads many registers every cycle and qualifies them with valid bits (each bank's stage data and capture, the readout's stages, a lane's output word).
     - A gate may stop a register only while its value is not used, either while its valid bit is low or while it cannot reach an output or another register's used value before its next qualified load. Each gate's rule is stated in that form, around resets, strobes, a commit and a ring reset too.
     - Each gate's assertion, run by every bench run.
   * - P4
     - medium
     - Gates nested two deep with one tree build for all gated nets leave the child's registers 0.9 ns late at the slow corner (``runs/cts_clock_gates.rst``). A gated net of ten registers or fewer may get no tree.
     - The clock tree stage finds every gated net by query with its depth and builds the nets deepest first, one build for each depth, then the head and ``ring_clk``. Every gate stops 16 registers or more.
     - Insertion delay and skew of ``clk`` and ``ring_clk`` at the slow and fast corners (``build/final/clocks.rpt``), recorded against release 1.2, and sign-off's clock and slack checks.
   * - P5
     - medium
     - An assertion in a unit test runs once on its unit's stimulus and never on the locked cases, so a later edit that drops an enable term still passes CI.
     - Each gate's rule is an assertion in the RTL beside the gate, which every bench run in CI and sign-off checks.
     - The bench in CI and sign-off. ``tests/unit/readout/missed_start.sh`` drops ``drain_start`` from the readout's line gate in a copy of the RTL and passes only if that gate's assertion fails, and the lane unit test breaks four gate enables in turn and sees each gate's rule fail.

Release 2.0 takes area out of the logic and fixes a smaller outline at its
own RTL freeze, with the function, ports, pin edges and pin order of release
1.3 and the bench unchanged. Its plan was read once for faults in operation,
at limits and mode changes, and against the budgets, on the release 1.3 RTL,
floorplan and pin scripts and records.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - high
     - The locked bench misses two mutants of release 1.3 in exactly the registers that this release cuts (a bank's ``buffer_valid`` in the buffer hit, a lane's ``seed_inverted[1]``), so a wrong merge there passes CI and sign-off and sends wrong addresses.
     - Every RTL change passes the unit tests of each unit that it touches, and each cut is proved equal to release 1.3's RTL at the unit's ports. A bank change also passes the bank model.
     - ``make prove-lane`` (the lanes), ``make prove-release`` (the walker), ``make prove-units`` (the banks, the readout behind the banks and the crossbar) and ``make prove-field`` (the transform, control and the ring node), each against release 1.3. ``make prove-lane-bad`` and ``make prove-units-bad`` break the two surviving mutants and see the proof find them. The unit tests, ``make model`` and the bench.
   * - A2
     - high
     - Pins spread over the new edges by scaling release 1.3's positions put the clock, resets, strobes and core scan under a south bank and vertex pins behind the tiles, and release 1.1's absolute positions put the east pins outside a smaller die.
     - Each pin group is placed in release 1.3's order (``flow/pin_order.txt``) at two tracks from a centre that the floorplan finds from the macro placement: the channel between the tiles, the core's mid-height on the east edge, the gap between the south banks, and the ring's stretch west of them.
     - The floorplan's stretch check and ``make check-pins-bad``. Sign-off's ``frozen`` with ``ports`` and ``pin_order`` against the layout that ``make release-1.3`` rebuilds.
   * - A3
     - medium
     - Taking the gate off a group that shrinks below 16 registers brings its enable multiplexers back, and merging it under a neighbour's gate opens it on the other group's load.
     - A group that shrinks keeps its own gate and assertion. The tree stage buffers every gated net that its build leaves on the gate's own output, so a group of ten registers or fewer still gets a tree. A gate whose group is gone entirely goes with it.
     - Each gate's assertion in every bench run, sign-off's clock checks, and the tree stage's count of buffered gated nets.
   * - A4
     - medium
     - Balancing the gated trees with the SRAMs' early clock would undo the designed SRAM lead, and on one placement a balanced tree needed five times the hold buffers and lost most of the SRAM read's slack.
     - Skew is brought back among register leaves only, gated and ungated. The ECO stage resizes the tree's own cells towards the mean arrival on the extracted wires and leaves the trunk, heads and SRAM branches as built.
     - The clock report's skew and SRAM lead at the slow and fast corners (``build/final/clocks.rpt``), recorded against release 1.3.
   * - A5
     - medium
     - Counting the cells that the flow adds after the floorplan, or flops at their plain area, overstates what a cut does to the die. Sharing a lane's multipliers would need 25 cycles a span, and the transform has only one.
     - The target and the area table are kept on the floorplan's count, with the flow's added cells listed apart. Multiplier sharing is struck from the candidates.
     - The area record of release 1.3 (``make area-split``) before any change, and the floorplan's count at the RTL freeze.

Release 2.1 plan
----------------

Release 2.1 puts spare cells into the base layers and adds a scripted
metal-only change stage, proved on a trial change that is not released, with
the RTL, function, ports, pins, pin order and outline of release 2.0. Its
plan was read once for faults in operation, at limits and mode changes, and
against the budgets, on the release 2.0 flow scripts, checks, interface and
records and on the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - Spare scan flops with a tied clock and on no chain fail the floorplan check's chain count, the scan shift check's flop count and the power split's clock trace, and a used spare stitched into a chain breaks the chain balance.
     - Spares carry the prefix ``spare_``. The floorplan check, the scan shift check and the power split count them apart from the design's flops and say so, and a spare on a chain fails the released layout. A trial that stitches a spare states the imbalance it allows.
     - ``make check-floorplan``, ``make check-scan`` and ``make power-split`` on the release 2.1 build, and their bad twins ``check-floorplan-bad``, ``check-scan-bad`` and ``power-split-bad``, each in the whole sign-off's own checks.
   * - M2
     - high
     - One tie cell a group would drive about 36 spare pins against the Liberty fanout limit of 8, and the group is about 386 um2 by the Liberty areas, not 250.
     - No tie cell drives more than 8 spare pins (five tie-low cells a gate group, two tie-low and one tie-high a flop group). Each group's area is the sum of its cells' Liberty areas, and the count follows from the reach, bounded by 1.5 points of utilization, at which the spare stage stops.
     - Sign-off's fanout check on the release 2.1 layout. The spare stage's report of count, area and utilization (``build/place/spares.rpt``) in the release 2.1 record.
   * - M3
     - high
     - A spare flop clocked from the nearest leaf net puts a ninth sink and up to 150 um of wire on a leaf at its fanout and slew limits, and a logic buffer in the clock path eats the skew and hold margin.
     - Each flop group's clock gate has its clock pin on the tree from the start, a sink that the tree builder balances, with its enable and test enable tied low. A used spare flop is clocked from its own group's gate, whose enable and test enable the change connects by metal.
     - The clock report (sinks, skew, SRAM lead) and the power split of the release 2.1 build, and the trial change's timing.
   * - M4
     - medium
     - The metal-only stage cannot mend antenna or hold misses, since the flow's antenna fix adds diodes and the hold cell is missing from the group.
     - Each gate group holds two ``sg13g2_antennanp`` and two ``sg13g2_dlygate4sd3_1``. The metal-only stage leaves layer changes to the router, connects a spare diode to a net still in violation, and mends hold misses with spare delay cells only.
     - The trial change's antenna check and hold at the fast corner, with and without fill.
   * - M5
     - medium
     - The trial's sign-off would compare the trial netlist with the released RTL, and the interface reserves no field, so a control bit in a reserved field does not exist.
     - The trial has its own sign-off configuration (``signoff/trial.toml``) and design file (``eco/trial/design.json``) listing the patched RTL and the locked bench, with its patch in ``eco/trial``. The trial bit is a new field of the live set, with its staging copy, reset value and read-back rule written as a change to the interface specification in the trial's record, and its own test.
     - The trial's sign-off run, ``make trial-test`` and ``make trial-test-released``.

Release 2.2 plan
----------------

Release 2.2 mends four faults of release 2.1's function, each seen at the
ports with a mesh of legal input, and lays the design out anew behind the
same ports, pins and outline. Its changes (a bound on sequence distance in
the walker, the look-ahead search during the walk, exact row ranges, and
written flags in the banks) were read once for faults against the
specification, the RTL and the line-time count.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - Spans 32 or more crossing triangles apart are live at once when many empty triangles follow a long span. Older and younger then read wrong modulo 64: three spans that cover a 512-pixel line at triangles 1, 22 and 45 each wait for another and the line never ends, and a back face 33 triangles after a front face at equal 1/w replaces it.
     - Release 2.2 held the next triangle in the walker while any live span was 32 or more sequence numbers behind it. Release 2.3 numbers the triangles of a line exactly instead, and the hold is gone (G1).
     - Bench runs ``sequence_hang`` and ``sequence_tie`` (spans 31, 33 and 39 apart).
   * - F2
     - high
     - The look-ahead search ran only while the walker was idle. A line of 4,660 fragments ends its walk near the end of its fill, so the next line starts unsearched, is walked in full through twelve sagging row pairs, and each line after it is later (5,335 cycles by line 7).
     - The search reads the front tile in every cycle that the walk leaves free, and the walk keeps its own copy of the crossing columns taken at its start.
     - Bench run ``search_lag``.
   * - F3
     - high
     - 145 runs of 33 pixels that all start on bank 0 give it 1,305 fragments, and with the previous line's 480 drain reads the bank needs 3,090 accesses a line.
     - Each bank keeps a written flag for each 16-word group of each half, and a drain read of an unwritten group returns the empty record without using the port. The line-time count counts drain reads by written group.
     - Bench run ``bank_runs``. Bank unit test (unwritten and written groups, a sparse line of 1,400 winning fragments).
   * - F4
     - medium
     - Row ranges at whole pixels let a line walked in full read every row pair whose range ends in the pixel row of YS, up to 960 cycles on a line that crosses nothing.
     - The row ranges and the walker's pair test keep SY at full precision.
     - Bench run ``pair_range`` (a line walked in full 30 cycles after an empty line).

Release 2.3 plan
----------------

Release 2.3 mends two line-time faults of release 2.2, each seen at the
ports with a mesh of legal input, and lays the design out anew behind the
same ports, pins and outline.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The walker's hold of release 2.2 (F1) stops every lane behind a long span. A line with a 1,739-pixel span at triangle 1 and 230 short spans over pixels 8 to 127 gives no lane a triangle from triangle 33 until the long span ends, and takes 3,161 cycles, growing by about 113 a line.
     - Triangles are numbered from 0 in each line with ten bits, which the 930 triangles of the largest mesh never wrap, and the lanes compare the numbers directly. The hold is gone. The walker asserts that every live span's number is below the next triangle's and that the number never wraps.
     - Bench run ``long_span``. Lane and walker unit tests with spans more than 64 numbers apart.
   * - G2
     - high
     - 224 runs of 33 and 9 pixels spread along the line, each starting on bank 0, give bank 0 1,344 winning fragments, and with the previous line's 480 drain reads the bank needs 3,168 accesses a line. The written flags of F3 do not help when the previous line wrote every group.
     - Each bank keeps a flag for each word of the half being filled, and a fragment to a word that the line has not written skips the fill read. A register keeps the last write for the compare, since a skipped fragment can follow any write. The line-time count takes fill reads only for words already written (467 fewer on bank 0 here).
     - Bench run ``spread_runs``. Bank unit test (skips beside writes and drain reads, no read of an unwritten word). Bank Murphi model with the skip and its faults.

Release 2.4 plan
----------------

Release 2.4 mends one line-time fault of release 2.3, seen at the ports with
a mesh of legal input, by a write history in each resolve bank, and lays
the design out anew behind the same ports, pins and outline. The plan was
read once from outside it, on the changed specification and bank RTL, for
the compare order, the clears, reset and scan, the issue stage's timing,
the cell ceiling and the line-time claim.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - high
     - A 16 x 16 mesh whose 15 quads in each row pair fold over the same 21 pixels, each nearer than the one before, gives bank 0 1,350 fragments over 90 pixels. Only the first fragment to each pixel skipped its fill read, so after a line that wrote every group the bank needed 3,090 accesses, and each line after the first took about 107 cycles more than the one before.
     - Each bank keeps a write history of 16 slots, one for each value of the word index mod 16, with the index and key of the last fill write to it. A fragment whose slot holds its word, or whose word is written in its issue cycle, skips the fill read and carries the known key, which the compare takes below the result register, the buffer and the last write. A line start and the sweep clear the slots.
     - Bench run ``folded_runs``. Bank unit test (folds, slot conflicts, clears, priority, same-cycle writes, losers) and its mutant kills. Bank Murphi model with the history and four failing copies.
   * - R24-1
     - high
     - A 30 x 10 mesh whose quads each cross the line as a pair of triangles over the same 9 pixels, in 9 row pairs (522 crossing triangles, 4,698 fragments, bank 0 1,566 over 87 pixels, 1,258 winning), repeated after a line that wrote every group, takes 2,820, 3,006, 3,041, 3,057 and 3,058 cycles with about 2,700 accesses of bank 0. With 1,265 winning the bench's version takes up to 3,168. The history cannot hold 87 words, and each fill read that follows skipped winners waits for their writes while the issue stage stands.
     - None in this release: more slots cost about 880 cells per 16 slots in each bank against about 3,700 cells left under the ceiling, and a fill read that could pass the pending writes is a change to the port order. The interface's Line time states the sufficient condition (f + w + d at most 3,020 on every bank) in place of an access rule, and the README lists the line.
     - Bench run ``fold_overrun`` in ``make bench-misses``, which fails as a listed miss.
   * - R24-2
     - medium
     - The specification called the count a bound and said that a line whose count passes 3,020 misses. ``bank_runs`` takes 1,943 cycles against a count of 1,772, ``folded_runs`` 2,433 against 2,450, and a variant of the R24-1 line counts 3,220 and takes at most 3,029.
     - The specification calls the count an estimate, keeps f + w + d at most 3,020 as the condition that a line meets the time, and gives the R24-1 line as a line above it that misses.
     - The count against the bench's line times in the specification's Line time table.
   * - R24-3
     - low
     - The count's window of 2 x ``LANES`` + 2 spans misses a long span that is still stepping in another lane. A 32 x 2 mesh with spans over pixels 0 to 999 and 1,000 to 1,499 and 60 fold triangles over 1,500 to 1,508 counts 24 fill reads on bank 0 where the bank makes 54.
     - The specification says that the count can miss reads this way. The line is set up by the lanes long before the bank binds it.
     - The specification's Line time section. No bench run.

The reading also checked, and found sound: the compare order against every
write in flight (the issue cycle's write, the write one cycle later as the
last write, later ones in the result register or the buffer), with eight
one-line mutants of the order, the clears and the same-cycle skip, seven of
which the bank unit test kills with data errors and the eighth of which
changes only speed; the clears at a line start, which the bank now asserts
finds no fragment past the read issue, and by the sweep, which waits for an
empty pipeline; the half bit; words at index 480 and above; the slots' data
flops without reset behind a valid bit with reset, and each slot's gate
opened by ``scan_en``; the issue stage's timing, 0.2 to 0.5 ns less slack
at synthesis on paths with 4.2 ns or more; and the cell count, about 3,500
cells more.
