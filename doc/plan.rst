Mealworm-WAE specification
==========================

Mealworm-WAE is the page-turn and surface-warp address engine of a DVE
channel. Each field, the effects processor streams a deformed mesh of up to
32 x 16 vertices. The engine forward-maps the mesh into source addresses for
the interpolating filter, one address per output pixel in raster order. It is
one flat hard macro, ``wae``, on IHP SG13G2, closed at 103 MHz with about
33,000 standard cells and six SRAM macros. The chip has two of them, one per
effects channel.

The ports, the register map and everything that can be seen at them are in
the interface specification. This document gives the function bit for bit,
the units and their interfaces, the line-time accounting, and the floorplan
and clocking.

Data flow
---------

Vertices enter from the west. The transform (``wae_xform``) applies a 3 x 4
matrix and a reciprocal of w, and writes screen position and 1/w into the
back tile (``wae_tile``). On each line the walker (``wae_walk``) reads the
front tile, finds the triangles that cross the line's sample y and hands them,
in walk order, to ``LANES`` span lanes (``wae_lane``). A lane sets up the
triangle's span on the line and then steps 1/w, u/w and v/w at one fragment
per clock. The crossbar (``wae_xbar``) routes each fragment to resolve bank
x mod 4 (``wae_bank``), which keeps the nearest surface for each pixel. The
readout (``wae_readout``) drains the previous line in raster order, divides
out 1/w and sends the address stream east. ``wae_ctrl`` runs lines and fields,
and ``wae_ring`` is the register ring node.

======================  ============================================================
Module                  Job
======================  ============================================================
``wae``                 top, parameter ``LANES`` (3 to 5)
``wae_xform``           matrix, reciprocal of w, screen position, row y ranges
``wae_tile``            two 512 x 64 tiles in ping-pong with their mesh data
``wae_walk``            triangles that cross the line, in walk order
``wae_lane``            span setup and stepping, order interlock
``wae_xbar``            fragment routing, a 4-entry queue per bank
``wae_bank``            read, compare and write with forwarding, drain, sweep
``wae_readout``         drain in raster order, divide, clamp, address stream
``wae_ctrl``            strobes, line and field control, live registers, status
``wae_ring``            ring protocol, staging registers, commit and status handshakes
``wae_sram_512x64``     tile SRAM wrapper
``wae_sram_1024x64``    bank SRAM wrapper
``wae_clock_gate``      clock gate wrapper
``wae_sync``            two-flop synchroniser
``wae_reset_sync``      reset synchroniser
======================  ============================================================

Only the wrappers name kit cells or macros.

Arithmetic
----------

All arithmetic is on integers. Values are two's complement unless called
unsigned. Every product and reciprocal rounds to nearest, ties up (towards
plus infinity):

.. code-block:: text

   RND(v, s)     = (v + 2^(s-1)) >> s          s > 0, >> is arithmetic (floor)
   SHR(v, s)     = RND(v, s) for s > 0, v for s = 0, v << -s for s < 0
   msb(n)        = position of the leading one of n > 0
   sat(v, lo, hi) = min(max(v, lo), hi)

Normalising shifts (``>>`` without ``RND``) truncate. These are not products,
and truncation keeps the normalised mantissa from overflowing.

Reciprocal
~~~~~~~~~~

``RECIP16(m)`` takes a mantissa 2^15 <= m < 2^16 and returns r, about
2^31 / m, unsigned 17 bits. It is a 128-entry table and one Newton step.

.. code-block:: text

   i  = m[14:8]
   r0 = floor((2^25 + (257 + 2i)) / (2 * (257 + 2i)))     table, 16 bits
   d  = 2^31 - m * r0                                     signed, |d| < 2^23
   r  = r0 + RND(r0 * d, 31)

The table entry is 2^24 / (257 + 2i) rounded to nearest, the reciprocal of
the middle of the entry's interval.

``RECIPN(n)`` takes 0 < n < 2^21 and returns (r, k) with 1/n about
r * 2^-(16 + k):

.. code-block:: text

   k = msb(n)
   m = n >> (k - 15)   if k >= 15,   else n << (15 - k)
   r = RECIP16(m)

Vertex transform
~~~~~~~~~~~~~~~~

Inputs x, y, z are signed 21 bits in units of 2^-8 pixel. The coefficients
are signed 24 bits in the units of the interface specification.

.. code-block:: text

   X  = sat(RND(M00*x + M01*y + M02*z + (M03 << 16), 16), -2^23, 2^23 - 1)
   Y  = sat(RND(M10*x + M11*y + M12*z + (M13 << 16), 16), -2^23, 2^23 - 1)
   W  = sat(RND(M20*x + M21*y + M22*z + (M23 << 16), 16), 2^13, 2^19 - 1)
   k  = msb(W)                                            13 to 18
   m  = W << (15 - k)  if k <= 15,  else W >> (k - 15)
   AQ = RECIP16(m) << (19 - k)                            1/w, unit 2^-19
   SX = sat(RND(X * AQ, 19), -2^19, 2^19 - 1)             unit 2^-8 pixel
   SY = sat(RND(Y * AQ, 19), -2^19, 2^19 - 1)

X and Y are in units of 2^-8 pixel and W in units of 2^-16. w is saturated to
[1/8, 8 - 2^-16], so AQ lies in [2^16, 2^22]. A vertex at or behind the
viewer therefore lands at w = 1/8 and does not wrap. The tile word is

.. code-block:: text

   tile word = { SX[19:0], SY[19:0], 1'b0, AQ[22:0] }     bits 63:44, 43:24, 23, 22:0

The vertex with mesh index ``i = r * cols + c`` goes to tile address i.

Attributes
~~~~~~~~~~

The walker gives each vertex of a triangle its three attributes, from the
tile word and its column c and row r:

.. code-block:: text

   U  = min(c * DU, 65535)               unit 2^-4
   V  = min(r * DV, 32767)
   AQ = tile word AQ                     1/w,  unit 2^-19, < 2^23
   AU = RND(U * AQ, 13)                  u/w,  unit 2^-10, < 2^26
   AV = RND(V * AQ, 13)                  v/w,  unit 2^-10, < 2^25

Triangles and walk order
~~~~~~~~~~~~~~~~~~~~~~~~

For quad (r, c), 0 <= r < rows - 1 and 0 <= c < cols - 1, with
A = V(r, c), B = V(r, c + 1), C = V(r + 1, c), D = V(r + 1, c + 1):

.. code-block:: text

   T0 = (A, C, D)        lower triangle, issued first
   T1 = (A, D, B)

Walk order is r ascending, then c ascending, then T0 before T1. A mesh with
fewer than two columns or rows has no triangles.

Line ``L`` samples

.. code-block:: text

   YS = sat((Y0 + L * DY) << 4, -2^20, 2^20 - 1)          unit 2^-8 pixel

A triangle crosses the line if min(SY) <= YS < max(SY) over its vertices.
The walker issues exactly the crossing triangles, in walk order.

Span setup
~~~~~~~~~~

For a triangle (P0, P1, P2), each P with (SX, SY, AQ, AU, AV), and the line's
YS and width W pixels:

.. code-block:: text

   area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
   back = area > 0

   for each edge (P0,P1), (P1,P2), (P2,P0):
       order its ends so that ya <= yb
       skip it unless ya <= YS < yb
       (r, k) = RECIPN(yb - ya)
       T  = min(SHR((YS - ya) * r, k - 8), 2^24)          unit 2^-24
       xc = xa + RND(T * (xb - xa), 24)
       for each attribute j in AQ, AU, AV:
           ac[j] = a[j] + RND(T * (b[j] - a[j]), 24)

Exactly two edges cross. The one with the smaller xc is the left end
(xL, aL), the other the right end (xR, aR); on equal xc the span is empty.
Because an edge is always taken from its lower end, two triangles that share
an edge compute the same crossing, and no pixel is lost or covered twice
between them. Pixel p has its centre at p * 256 + 128:

.. code-block:: text

   xs = max(ceil((xL - 128) / 256), 0)
   xe = min(ceil((xR - 128) / 256) - 1, W - 1)
   empty if xs > xe

   (r, k) = RECIPN(xR - xL)
   F = min(SHR((xs * 256 + 128 - xL) * r, k - 8), 2^24)
   for each attribute j:
       D      = aR[j] - aL[j]
       S[j]   = aL[j] + RND(F * D, 24)
       G[j]   = sat(SHR(D * r, k - 4), -2^39, 2^39 - 1)   step per pixel, unit 2^-12 of a[j]
       ACC[j] = S[j] << 12

Stepping and the record
~~~~~~~~~~~~~~~~~~~~~~~

For x = xs to xe the lane emits one fragment, then adds G[j] to ACC[j]. A
span narrower than one pixel has at most one fragment, so the saturation of
G never takes effect on a stepped value.

.. code-block:: text

   q  = sat(RND(ACC[AQ], 12), 2^15, 2^23 - 1)
   uw = sat(RND(ACC[AU], 12), 0, 2^26 - 1)
   vw = sat(RND(ACC[AV], 12), 0, 2^25 - 1)
   e  = msb(q) - 15                                       0 to 7
   qm = (q >> e) & 0x7FFF
   uq = min(uw >> (e + 1), 2^18 - 1)
   vq = min(vw >> (e + 1), 2^17 - 1)

The clamps at 0 keep u/w and v/w from stepping below zero along a page edge
at u = 0 or v = 0 by rounding. The resolve record is one 64-bit word:

==========  ======  ===========================================================
Bits        Field   Meaning
==========  ======  ===========================================================
63:55       tag     line index / 2; 511 is empty
54          back    back face
53:50       e       shared exponent of 1/w, u/w and v/w
49:35       qm      1/w mantissa below its leading one
34:17       uq      u/w at the shared exponent
16:0        vq      v/w at the shared exponent
==========  ======  ===========================================================

The depth key is ``{e, qm}`` (19 bits, unsigned): the larger key is nearer.

Resolve
~~~~~~~

Per pixel, take the line's fragments in walk order. A fragment is kept if no
fragment is kept yet or its key is larger than the kept one's. On equal keys
the earlier fragment stays. The result does not depend on timing.

Readout
~~~~~~~

For each pixel of the drained line, with the record read from its bank:

.. code-block:: text

   covered = (tag == drain tag)
   r  = RECIP16(0x8000 | qm)
   u  = min(RND(uq * r, 17), 65535)
   v  = min(RND(vq * r, 17), 32767)
   word = covered ? {1, back, u, v} : 0

Accuracy
~~~~~~~~

u and v carry the error of a 16-bit 1/w mantissa and of ``RECIP16``. The
reference model measures the error against exact perspective-correct
interpolation over the 540 lines of the page-turn workload (678,528 pixels,
w from 0.705 to 1.007), with ``make model-accuracy``:

===========================================  ===================  ===================
Compared with exact interpolation from       u, worst / mean LSB  v, worst / mean LSB
===========================================  ===================  ===================
the tile words (the arithmetic alone)        1.47 / 0.31          1.09 / 0.31
the vertices (adds screen rounding)          1.86 / 0.33          5.52 / 0.33
===========================================  ===================  ===================

The worst v error comes from triangles seen edge-on on the curl, where
rounding a vertex to 1/256 pixel moves v by several LSB.

Units
-----

Vertex transform and tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~

The transform is time-multiplexed over one 24 x 24 signed multiplier and
takes at most 32 cycles a vertex. The first vertex of a mesh restarts the
back tile and latches the matrix, ``MESH``, ``DU`` and ``DV`` from the live
set. A mesh cut short is discarded and counted. For each mesh row the
transform records the least and greatest SY of the row's vertices, with all
20 bits. The row ranges, mesh size, ``DU``, ``DV`` and a valid flag belong
to each tile and swap with it. A core reset clears both valid flags. An
invalid front tile issues no triangles, so every line drains with coverage
0.

Walker
~~~~~~

For each line the walker visits the row pairs whose combined y range holds
YS, that is min(SY) <= YS < max(SY) over the vertices of the pair's two
rows, compared with every bit of SY and YS. In a row pair it reads two tile
words a column, keeping the previous column's two, and tests and issues the
quad's two triangles. It reads at most 2 x 32 x 15 = 960 words a line. It
gives each triangle a 10-bit sequence number, counted from 0 at the line's
start, and hands it to the lowest-numbered open lane. A lane is open when it
can take a triangle (``tri_ready``) and has at most 32 pixels, twice the
setup time, still to step ahead of the new span. Those are the pixels left
in its stepping slot, in its span register and in a span that ends its setup
in the same cycle, from the lane's order state. While no lane is open the
triangle waits in the walker. A set-up span that waited in a lane behind a
long span would hold back every younger span over its x range in the other
lanes, while the walker holds back only the triangles behind it. The choice
of lane changes no triangle, order or sequence number.

A line has at most 2 x 31 x 15 = 930 triangles, so the number never wraps
within a line, and a younger span always has the larger number. No triangle
waits for an older span to end, however long it is, so short spans run in
the free lanes beside it.

The walker also searches the front tile ahead for the sample y of the next
line, ``next_ys`` from ``wae_ctrl``. The search reads the tile in every
cycle in which the walk does not, each word once, and records for each row
pair the first and the last quad column where T0 or T1 crosses that y, or
that none does. A quad has a crossing triangle unless its four corners lie
on one side of the line. The search of a 32 x 16 mesh takes about 515
cycles of free tile. It runs during the walk of each line, while the walk
waits for a lane or has its reads in flight, after the walk and during the
sweep after a field action.

When a line starts with the searched y and the same front tile, the walker
copies the search's columns into a table of its own, so that the search can
go on to the next line's y during the walk. It then skips the row pairs that
have no crossing and reads each other row pair from its first crossing
column to the right-hand column of its last. Otherwise it walks every row
pair in range, as above. Either way the triangles, their order and their
sequence numbers are the same. Only reads that would find nothing are left
out. A line walked in full reads two tile words a column, one a cycle, from
the row pairs whose combined y range holds YS and from no other, so it
takes at most 2 x ``cols`` cycles more for each such row pair than the count
of the section Line time.

The search never holds up a line, because the walk's reads always go first.
A line that starts before the search for its y has finished is walked in
full. A change of ``next_ys`` restarts a search in progress, while a
finished search stays valid for its own y, so lines with DY = 0 all use one
search. A tile swap or a reset drops the search, finished or not.

Span lane
~~~~~~~~~

A lane has a setup slot, a span register and a stepping slot. Setup of the
next span overlaps stepping of the current one. With work waiting, a lane
takes a triangle every 16 cycles, counted from one take to the next: the take
starts step 1, and the next take falls in step 16. At the edge that ends step
16 the set-up span is captured whole into the span register (start values,
gradients, both ends, back flag and sequence number), so the next triangle
can be loaded at the same edge. The span register moves to the stepping slot
when that slot is free. If the span register is still full at the end of
step 16, the setup slot stays in step 16 and takes nothing until the span
register moves on, so a set-up span is held and never dropped. An empty span
ends after step 11 without a fragment, and the lane can take again in the
next cycle.

The edge heights and the span's width are read from the vertex entries in
the steps that use them (2, 3 and 10), because those entries do not change
between the step that chose the ends and that use. The y entries and vertex 2's x and u are not read after step 9, so steps 13 to 15
park the gradient work in them: the products behind Gq and Gu, then Gu, in
vertex 2's x and u, and Gq in the first two y entries. The span register
captures all of it at the end of step 16, where a take may load the entries
again. The stepping slot has no output word. Its accumulators hold the
fragment on offer, whose record is formed from them on the way to the
crossbar, and an accept steps them to the next pixel.

Fragments to one pixel must reach their bank in walk order. A lane's
stepping span S, at its next x, may offer a fragment only if, for every other
span O older than S (in any lane and either slot):

* O is not in setup, and
* x < O.cur or x > O.xe, where O.cur is the x of O's next fragment that the
  crossbar has not yet accepted, or O.xs if O is set up and waiting (in step
  16 or in the span register).

A fragment counts as ahead of its span until the crossbar accepts it, not
when the lane offers it. O is older than S when O's sequence number is the
smaller. Using a value of O.cur up to a cycle old is safe, since cur only
grows.

Crossbar
~~~~~~~~

The crossbar routes each fragment to bank x mod 4 with word address x / 4.
Each bank has a 4-entry queue that takes at most one fragment a cycle,
chosen round-robin among the lanes that offer one to it. The queue's ready
is registered. A lane's fragment is accepted in the cycle it is granted.
Each lane's fragments leave in order, and the bank serves its queue in
order.

Resolve bank
~~~~~~~~~~~~

The bank word address is ``{half, x / 4}``, where half is bit 0 of the line
index. Line L fills its half while line L - 1 drains the other. The bank
pipeline is: queue head, read issue, SRAM access with the read data captured
in flops at the macro's pins, compare, write. Read to write is three cycles.
The compare stage checks the tag, takes the newest record for its address
from every write made since its read was issued and from every write still
pending, compares the depth keys and registers the result, all in one cycle.
The 1024 x 64 macro's read takes 7.3 ns at the slow corner, so only the
capture flop sits on its output.

The single port serves, in order of priority: the sweep, a write waiting in
the buffer, a drain read, the pipeline's write and a fill read. Only winning
fragments are written. A write displaced by a drain read waits in a
one-entry buffer, which forwards like the pipeline and goes first in the
next cycle, so it never overflows. Drain reads run up to two records ahead
of the raster output, and their data returns two cycles after the read is
issued.

A fragment makes a fill read only if the bank cannot know its word's record
without one. Each bank keeps a flag for every word of the half being filled,
480 in all, set by each fill write and cleared when a line starts filling
and by the sweep. A fragment whose word's flag is clear meets the empty
record. Each bank also keeps a write history of 16 slots, one for each value
of the word index mod 16. Every fill write stores its word index and key in
its slot, and a line start and the sweep clear every slot. A fragment whose
slot holds its own word meets the key of that word's last write. So does a
fragment whose word is being written in the same cycle, which takes the
key of that write. Each of these fragments skips the port: it moves on to
the compare stage in the next cycle whatever the port does. Any other
fragment waits for a fill read.

The history serves lines that come back to the same pixels soon, such as a
mesh folded back and forth over a few pixels, in which every later fragment
to a word would otherwise need a read. A fragment to a word last written
before another word of the same slot still needs a read, so the slot is
chosen by the low bits of the word index, and words within 64 pixels of each
other never share one.

Skipped fragments that win can give the port a write in every cycle. A
drain read then displaces one write into the buffer, the buffer takes the
next cycle, and the next result is displaced in turn, so drain reads wait
until such a run ends, and the address stream pauses meanwhile (474 cycles
in the bank unit test's ``r1_packing``). The line time counts the same
accesses either way.

Besides the compare's result register and the buffer, the compare must see
the write that lands on the edge after its read or skip. A register keeps
the index and key of the last fill write for that, with a flag that marks it
as valid in the next cycle. The compare takes the newest record for its
word from the result register, then the buffer, then the last write, and
then the key that a skipped fragment carries from the history or a write
in its issue cycle, and only then the captured data, or the empty record
after a skip of an unwritten word. The bank Murphi model shows that this
window is enough.

The sweep writes the empty record ``{511, 55'b0}`` to all 1,024 words, after
a core reset and at each field action.

Each bank keeps a written flag for every group of 16 words in each half, 64
flags in all. Group g of a half holds words 16g to 16g + 15, which are pixels
64g to 64g + 63 of the line. A fill write, from the pipeline or from the
buffer, sets the flag of its word's group. When a line starts filling a half
(``line_start`` from ``wae_ctrl``), the flags of that half are cleared. No
drain needs them then, because a line starts only after the drain of the
line two back is complete. The sweep and the core reset clear every flag.

A drain read of a word whose group flag is clear does not use the port. The
bank acknowledges it in the cycle it is asked and returns the empty record
two cycles later, as it would a read, so the readout sends an uncovered
pixel. The drain of a line therefore costs each bank 16 port accesses for
every group that the line wrote in that bank, and none for the others. The
flags of each half sit behind a clock gate of their own.

Readout
~~~~~~~

The readout drains the line's ``width`` pixels in raster order through a
buffer of two records per bank. It computes ``RECIP16`` and the two products
in a pipeline that takes one pixel a cycle, and holds the address stream to
the valid/ready rule.

Field control and ring
~~~~~~~~~~~~~~~~~~~~~~

``wae_ctrl`` holds the strobe queue, the line index, the live register set
and the status, and starts fills, drains, sweeps and tile swaps. It measures
each line's time and keeps the longest in ``LINE_MAX``.

The commit is a four-phase handshake. The ring side raises ``commit_req``
on a write of 1 to ``CONTROL`` and holds the staging registers still. The
core sees it through a two-flop synchroniser, copies the staging registers
into the live set in one cycle at the next field action, and raises
``commit_ack``. The ring side, seeing the acknowledge, drops the request, and
the core then drops the acknowledge. A commit is pending on the ring side
while either is high. Status crosses the other way with a second four-phase
handshake: the core holds a status word still and raises ``status_req``, and
the ring side copies it and acknowledges.

``rst_n`` is synchronised into ``ring_clk`` and clears the ring side's
handshake flops and status copy. ``ring_rst_n`` is synchronised into ``clk``
and clears the core's handshake flops there, synchronously, so a copy in
progress is never cut. The core copies only while it sees the request high,
and a reset only ever drops the request. Either reset therefore cancels a
commit that has not been copied, and never starts or tears one.

Clocks, resets and modes
------------------------

==============  =========  ==========================================
Clock           Period     Drives
==============  =========  ==========================================
``clk``         9.708 ns   all but the ring node's own registers
``ring_clk``    40 ns      ring node, staging registers
==============  =========  ==========================================

==========  ==============  ======================================
Mode        Clocks          Held
==========  ==============  ======================================
``func``    as above        ``scan_en`` = 0, ``test_mode`` = 0
``shift``   both 40 ns      ``scan_en`` = 1, ``test_mode`` = 1
==========  ==============  ======================================

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Each
asserts asynchronously and releases through ``wae_reset_sync``.
``test_mode`` bypasses the reset synchronisers. Clock gates are
``sg13g2_slgcp_1`` behind ``wae_clock_gate``, opened by ``scan_en``. The
SRAMs' BIST inputs are tied off and ``A_DLY`` is tied high.

Only two things cross between the clocks: the commit and status
handshakes, each with its held data word. The staging registers and the
status word are held still while their request is high, so they are
qualified by the synchronised request.

Unit interfaces
---------------

The signals between units are listed here so that each unit can be built and
tested alone. All are on ``clk`` unless marked. ``LANES`` lanes are numbered
from 0.

Walker to lanes
~~~~~~~~~~~~~~~

====================  =====  ======================================================
Signal                Width  Meaning
====================  =====  ======================================================
``tri_valid[i]``      1      triangle offered to lane i
``tri_ready[i]``      1      lane i takes a triangle offered this cycle
``tri_p0..p2``        114    each vertex ``{SX[19:0], SY[19:0], AQ[22:0], AU[25:0],
                             AV[24:0]}``, broadcast
``tri_seq``           10     sequence number
``walk_done``         1      the line's last triangle has been issued
``order_state_all``   100    per lane, the lanes' order state (below), which the
                             walker reads to choose a lane
====================  =====  ======================================================

Line constants from ``wae_ctrl``, steady during a fill: ``line_ys`` (21 bits,
YS), ``line_width`` (12 bits, pixels), ``fill_half``, ``fill_tag`` (9 bits).
The walker also takes ``next_ys`` (21 bits, the YS of the next line, for its
search) from ``wae_ctrl``.

Lane order state
~~~~~~~~~~~~~~~~

Each lane exports, and every lane reads all lanes', the state of its three
spans: ``{r_valid, r_seq[9:0], r_xs[10:0], r_xe[10:0], a_valid, a_seq[9:0],
a_cur[10:0], a_xe[10:0], b_valid, b_done, b_seq[9:0], b_xs[10:0],
b_xe[10:0]}`` (100 bits), where a is the stepping span, r the span register
and b the span in the setup slot (``b_done`` in step 16, when its ends are
final).

Lanes to crossbar
~~~~~~~~~~~~~~~~~

==================  =====  ======================================================
Signal              Width  Meaning
==================  =====  ======================================================
``frag_valid[i]``   1      lane i offers a fragment
``frag_data[i]``    66     ``{x[10:0], back, e[3:0], qm[14:0], uq[17:0],
                           vq[16:0]}``
``frag_accept[i]``  1      the crossbar takes it this cycle
``lane_idle[i]``    1      no span and no fragment in lane i
==================  =====  ======================================================

Crossbar to banks
~~~~~~~~~~~~~~~~~

==================  =====  ======================================================
Signal              Width  Meaning
==================  =====  ======================================================
``q_valid[b]``      1      queue head of bank b holds a fragment
``q_data[b]``       64     ``{idx[8:0], back, e, qm, uq, vq}``, idx = x / 4
``q_pop[b]``        1      bank b takes the queue head
``xbar_idle``       1      every queue is empty
==================  =====  ======================================================

Banks, readout and control
~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  ====================================================
Signal                  Width  Meaning
======================  =====  ====================================================
``sweep_start``         1      pulse: sweep every word
``line_start``          1      pulse: a line starts filling ``fill_half``
``bank_busy[b]``        1      sweep, pipeline or write buffer not empty
``dr_req[b]``           1      readout asks for a drain read
``dr_addr[b]``          10     ``{half, idx}``
``dr_ack[b]``           1      the bank takes that read this cycle, from the port or
                               as an empty record of an unwritten group
``dr_rvalid[b]``        1      read data returns, in request order
``dr_rdata[b]``         64     the record
``drain_start``         1      pulse: drain a line
``drain_half``          1
``drain_tag``           9
``drain_width``         12     pixels
``drain_busy``          1      the readout has addresses left to send
======================  =====  ====================================================

Tiles and control
~~~~~~~~~~~~~~~~~

``tile_swap`` (pulse at the field action, to the tiles and the walker),
``back_complete`` (the back tile holds a whole mesh), ``mesh_cut`` (pulse
when a mesh is cut short), and the
front tile's ``cols``, ``rows``, ``du``, ``dv``, row ranges and valid flag
towards the walker. The transform reads the live matrix, ``MESH``, ``DU`` and
``DV`` from ``wae_ctrl``. ``walk_start`` (pulse) starts the walker on the
line in ``line_ys``.

Ring and control
~~~~~~~~~~~~~~~~

``stage_data`` (the staging registers, ring domain, held while
``commit_req`` is high), ``commit_req`` (ring domain), ``commit_ack``
(core), ``status_data`` (core, held while ``status_req`` is high),
``status_req`` (core), ``status_ack`` (ring domain).

Line time
---------

A line lasts 3,052 cycles. Each bank has one single-port access a cycle. In
a line it spends one write per winning fragment, 16 drain reads for each of
its 64-pixel groups that the previous line wrote, which is at most
``width / 4`` = 480, and one fill read per fragment whose word's record it
cannot know without one. The first fragment to each pixel skips the port,
and so does a later one whose word the write history still holds (section
Resolve bank). In every cycle in which work waits, the bank either makes an
access or moves a skipping fragment on. It resolves hazards by forwarding
and never by stalling, and writes only winners.

The fill of line L and the drain of line L - 1 share each bank's port. A
line starts when the previous line's fill is complete and the drain of line
L - 2 is complete. A drain starts as soon as its line's fill is complete and
the previous drain is done, so a drain can begin before the next strobe.

A line is counted cycle by cycle for its worst bank, with 32 fixed cycles
around that bank's accesses. A bank that takes f fragments, w of them
winning, r of them needing a fill read, and d drain reads makes r + w + d
accesses. A skip needs no access, but it takes a cycle of its own when no
access waits beside it, for example while a fragment that needs a read holds
up the skips behind it. The bank is therefore busy for at least r + w + d
cycles and at most f + w + d. The count takes the first, with an estimate
of r.

The lanes interleave their spans, so the order in which a bank sees the
fragments is not the walk order, and the count cannot tell exactly which
fragments find their word in the history. It takes a fragment as served
only when no fragment of the spans from 2 x ``LANES`` + 2 before the last
winner at its pixel to 2 x ``LANES`` + 2 after its own reaches another word
of the same slot in that bank. That mostly counts too many reads
(``folded_runs`` counts 588 on bank 0, and the bank makes none), but a long
span that is still stepping in another lane lies outside the window, and
its writes can take slots that the count takes as free. Two more bounds apply to every line. A lane
stepping a span gives a bank at most one fragment in four cycles, so a bank
that takes f fragments needs at least 4f / ``LANES`` cycles. Span setup
bounds a line of many short spans (below). The count is the largest of the
three.

Four lines of about 4,800 fragments, every fragment winning, show it:

* Spread: 4,800 fragments spread by x mod 4. The worst bank sees 1,211 over
  345 pixels, because the spans of one surface tile a contiguous run of the
  line and each run is even across banks to within one fragment. A pixel is
  reached again only a whole surface later, so the history serves none of
  the later fragments. The previous line is the same line and wrote 23
  groups of each bank.
* Folded: a 30 x 6 mesh whose quads fold back and forth over the same 33
  pixels in each row pair, each quad nearer than the one before. The line has
  145 runs of 33 pixels that each start on bank 0, so bank 0 sees 1,305 of
  its 4,785 fragments, over 45 pixels. The previous line is the same line and
  wrote 7 groups of each bank.
* Spread runs: 224 runs of 33 and 9 pixels along the whole line, each
  starting on bank 0 and each nearer than the one before, so bank 0 sees
  1,344 of 4,704 fragments, over 467 pixels. The previous line wrote all 30
  groups.
* Folded runs: a 16 x 16 mesh whose 15 quads in each row pair cover the
  same 21 pixels, each nearer than the one before, so bank 0 sees 1,350 of
  4,725 fragments, 15 on each of its 90 pixels. The previous line wrote all
  30 groups.

====================================  ========  ========  ===========  ===========  ===========================
Step                                  Spread    Folded    Spread runs  Folded runs  Note
====================================  ========  ========  ===========  ===========  ===========================
line strobe to first triangle         11        11        11           11           control, walker start, reads
first span set up                     16        16        16           16           lane setup
crossbar and queue                    2         2         2            2
worst bank's fill reads               866       96        209          588          fragments the history is not
                                                                                    sure to serve
worst bank's writes                   1,211     1,305     1,344        1,350        one per winning fragment
worst bank's drain reads              368       112       480          480          16 per group written by the
                                                                                    previous line
last write after its read             3         3         3            3            pipeline
bank's total                          2,477     1,545     2,065        2,450
lanes' delivery                       1,647     1,772     1,824        1,832        4f / ``LANES`` + 32
span setup                            341       1,590     2,425        2,431        section below
count                                 2,477     1,772     2,425        2,450        the largest
bench run                             2,477     1,943     2,432        2,433        ``synthetic``, ``bank_runs``,
                                                                                    ``spread_runs``,
                                                                                    ``folded_runs``
====================================  ========  ========  ===========  ===========  ===========================

Without the history the last three lines would count 2,709, 2,733 and 3,122
cycles. The count is an estimate of a line's time, not a bound either way.
A line meets 3,052 cycles when, for every bank, f + w + d is at most 3,020,
whatever the history serves. Every line whose banks each take at most 1,270
fragments meets it, whatever the previous line wrote (2 x 1,270 + 480 =
3,020). Above that, a line meets it only where its skips overlap its
accesses, as on the bench's lines but one. There a line took at most 171
cycles more than its
count (``bank_runs``, whose bank 0 gets its fragments in bursts from the
folds), apart from the long span of ``long_span`` (below).

A line above that condition can miss 3,052 cycles with fewer than 3,020
accesses. A fill read that follows a run of skipped winning fragments waits
until their writes are done, and the port then idles while the pipeline
fills behind the read. The bench case ``fold_overrun`` is such a line, a 30 x
10 mesh whose columns sit alternately 200 pixels above and below the line,
so that each of its quads crosses as a pair of triangles over the same 9
pixels, 64 (c + 1) - 4 to 64 (c + 1) + 4 for quad c, in each of 9 row pairs.
The line crosses 522 triangles and has 4,698 fragments. Bank 0 takes 1,566
of them over 87 pixels, 1,265 winning, so f + w + d is 3,311. The count
gives 3,256 cycles, and the line takes 2,820, 3,039, 3,084, 3,124 and 3,168
cycles when repeated. A probe of bank 0's port, run once and not kept,
counted 2,712 to 2,811 accesses a line and 140 to 184 cycles a line in
which work waited and the port was idle.

While the first spans start, the bank can wait a few cycles for work, which
drain reads of the previous line fill when it has any.

Span setup bounds a line of many short spans. A lane with work waiting takes
a triangle every 16 cycles, and the walker gives one triangle a cycle to the
lowest open lane, so lane i takes its first triangle about i cycles after
lane 0. The walker cannot always have a triangle ready, though. It takes a
quad's next words only in the cycle that the quad's last crossing triangle
goes, so the next quad's first triangle goes two cycles after it at the
earliest. At a row pair change the first column's two words carry no
triangle, and the gap is four cycles. A lane that reaches step 16 in such a
gap waits, and so does a lane that opens in the same cycle as a lower one.
Each wait delays all of that lane's later takes. The lanes then settle into
phases in which every step 16 meets a triangle, until a row pair change
upsets them again, so the delay grows with the row pairs rather than with N.

For N crossing triangles the fill of such a line ends at most

    11 + (LANES - 1) + 16 x ceil(N / LANES) + n + 8 + G

cycles after the line strobe, where n is the last span's length in pixels:

====================================  =========  ===========================
Term                                  Cycles     Note
====================================  =========  ===========================
line strobe to first take             11         control, walker start, reads
first take of the last lane           2          ``LANES`` - 1
setups of the busiest lane            16 each    ceil(N / ``LANES``) takes
last span's fragments                 n          one a cycle
capture to the last write             8          span register, stepping slot,
                                                 crossbar, queue, bank
walker's gaps and bank queue, G       7          10 at four lanes, 21 at five
====================================  =========  ===========================

G is the largest delay of the last take over the count's, plus one cycle in
which a last fragment can wait behind another lane's in a bank queue. The
delay is 6, 9 and 20 cycles at three, four and five lanes. It comes from a
cycle-by-cycle model of the walker's issue rule and the lanes' takes, with
the tile words always ready, searched over every line of 1 to 15 row pairs
of 1 to 31 quads each. Every quad gives both triangles, except that the
first and the last quad of a row pair may give one. The model gives each
measured setup-bound line to within the one cycle of the bank queue. Lines
outside it can take longer. They include a row pair whose walked columns
hold a quad with no crossing triangle or, inside the run, with only one,
lanes held by a full span register, and a lane that steps a long span,
which takes no triangle while more than 32 of its pixels are ahead, so that
the other lanes share the setups meanwhile. The bench run ``long_span`` (276
crossing triangles, one span of 1,739 pixels) takes 2,154 cycles against a
count of 1,498.

A line of short spans therefore meets 3,052 cycles with up to 564 crossing
triangles at three lanes when its last span has at most 7 pixels
(11 + 2 + 16 x 188 + 7 + 8 + 7 = 3,043 cycles). The bench's overrun line, 930
crossing triangles in 1,920 pixels whose last span has 5, counts
11 + 2 + 16 x 310 + 5 + 8 = 4,986 cycles and is bounded by 4,993. The worst
page turn that the case generator finds crosses 124 a line.

The setup probe (``tests/probe/setup.sh``, run on ``eefa8b5``) measures
lines with the walker's search finished, on folded meshes of narrow quads
from 60 to 930 crossing triangles over 3 to 15 row pairs. Their fill ends at
most 6, 3 and 20 cycles after the count at three, four and five lanes, and
the overrun line takes 4,992, 3,754 and 3,016 cycles against counts of
4,986, 3,755 and 3,004.

A line whose strobe is held counts from its strobe. Its time is the wait
until it can start, which is the previous line's fill end less this line's
strobe, plus its own count from its start. The line held behind the overrun
line drains the overrun line's 1,920 pixels, so its own count is that of the
drain: 1,920 addresses at one a cycle with ``adr_ready`` high, after at most
40 cycles of pipeline. Its time is therefore about 3,880 cycles. The line
after it waits about 850 cycles for the end of that drain and still meets
3,052 cycles.

The drain reads of the previous line run alongside, ahead of the raster
output, and take whatever slot the fill leaves free.

The first triangle comes 11 cycles after the strobe whenever the walker's
search for the line has finished, because the walk then starts at the first
crossing column. Without the search, row pairs that reach the line only in
their last column cost 64 reads each before the banks get work, far more
than the margin of 110 cycles. The search for a line starts when the line
before it starts and uses every cycle in which that line's walk leaves the
tile free. A walk reads at most 960 words, so a line that starts 3,052
cycles after the one before always finds its search finished. A line that
starts before its search has finished is walked in full, at up to 960 reads.

The count assumes that the worst bank always has a fragment waiting. A line
whose last spans overlap, each nearer than the one before, breaks that
assumption. The order rule lets the youngest span step only behind the
older ones, and a single lane sends each bank a fragment every four cycles.
The bench case ``slow_walk`` ends that way and takes 2,896 cycles at three
lanes. When the walker gave a triangle to any lane with a free setup slot,
a long span waited there behind another for about 200 cycles and held back
the two other lanes over its x range, so that one lane stepped alone and
the line took 3,231 cycles. The bench measures the worst line of the
page-turn workload, of a synthetic 4,800-fragment line and of ``slow_walk``.

Floorplan
---------

The die is a rectangle with its width 1.4 times its height. The core is the
die less a margin on each side. It is sized so that the standard cells after
the scan swap plus the six macros fill 46% of it. The macros take 1,355,990
um2. The outline was sized at the release 2.0 RTL freeze from the synthesized
and scan-mapped cell area and is now fixed: a die of 2900.16 x 2071.44 um
(6,007,507 um2) with a core of 2880.00 x 2048.76 um, 10.08 um in from the
die's east and west edges and 11.34 um from its north and south edges. The
frozen netlist fills 45.94% of that core. The floorplan takes the outline as
a setting and reports the utilization that the netlist it reads gives in the
fixed core, so a new netlist never moves the die, the pins or the supply feed
points.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Object
     - Place
     - Orientation
   * - Tiles, 784.48 x 191.34 um
     - west edge at mid-height, either side of a channel of about 200 um
     - upper N, lower FS (pins face the channel)
   * - Banks 0 and 1, 784.48 x 336.46 um
     - north edge, east of the tiles, flush with the core edge
     - N, pins south
   * - Banks 2 and 3
     - south edge, under banks 0 and 1
     - FS, pins north
   * - Keep-out, 120 x 90 um
     - centred at 40% of the die's width and 55% of its height
     - placement blockage with a 10 um halo, no Metal1 to Metal3

The vertex ports enter the channel between the tiles, where the transform
and walker sit. The lanes lie east of the channel and the crossbar at the
centre. The keep-out, just east of the channel's mouth, splits the lanes'
path to the crossbar. Each bank's resolve logic is a strip along its macro's
pin edge, with the capture flops at the pins. The readout sits east between
the north and south banks, by the address ports. The ring node sits in the
south-west by its pins. The clock, reset, strobe, ring and scan pins enter on
the south edge, west of bank 2 and through the gap between banks 2 and 3.

No macro is turned by 90 degrees, so every SRAM keeps its vertical Metal4
supply pins and its poly in the kit's direction.

Power grid
~~~~~~~~~~

Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which
are the block's supply pins. TopMetal2 is the chip's. Over each SRAM a macro
grid of Metal5 straps crosses its vertical Metal4 supply pins, with one strap
inside the 38.8 um band of short VDD pins at the macro's pin edge. The static
drop limit is 3% per rail. The feed points are where the chip's TopMetal2
grid crosses the TopMetal1 straps.

Clock tree
~~~~~~~~~~

The tree is rooted at the die centre. The SRAMs' clock pins are clocked about
0.4 ns ahead of the logic. That helps the read, which binds, and the inputs'
hold (about 0.4 ns at the fast corner), and the inputs' setup slack of over
5 ns absorbs it. The Liberty fanout limit of 8 binds the tree.

Spare cells
-----------

The base layers carry groups of spare cells, so that a change of function
after the chip's base masks are made needs new metal masks only. Every spare
is named ``spare_`` followed by its group (``g``, ``f`` or ``r`` and a number),
its kind and an index, for example ``spare_g017_nand2_0``. The floorplan
check, the scan shift check and the power split count spares apart from the
design's cells.

.. list-table::
   :header-rows: 1
   :widths: 18 52 14 16

   * - Group
     - Cells
     - Area
     - Pitch
   * - gate
     - 2 NAND2, 2 NOR2, AND2, OR2, XOR2, XNOR2, A21OI, O21AI, A22OI, MUX2,
       2 ``inv_2``, 2 ``buf_4``, 2 ``dlygate4sd3_1``, 2 ``antennanp``, 5 tie-low
     - 246.8 um2
     - 150 um
   * - flop
     - 2 ``sdfrbpq_1``, ``slgcp_1`` on ``clk``, 2 tie-low, 1 tie-high
     - 179.6 um2
     - 300 um
   * - ring flop
     - as the flop group, with the clock gate on ``ring_clk``
     - 179.6 um2
     - 2 groups

The gate kinds are those that make up most of the netlist (A22OI, OAI21,
NAND2 and NOR2 lead it) and those that a late fix needs most. The delay cells
and diodes let the metal-only stage mend hold and antenna misses without new
cells, and the buffers and inverters are of medium drive, since a late change
often has to reach across a unit. Each group's area is the sum of the
Liberty areas of its cells. Both kinds of group sit on two rows, 33.12 um
(gate) or 24.96 um (flop) wide.

Every spare input is tied on its own pin, and no tie cell drives more than 8
pins, the Liberty fanout limit. A gate group has 37 inputs and so five tie-low
cells. The flops' active-low resets are tied high and their clock, data and
scan pins low. Outputs float. The flops are on no chain and no clock, so the
tree's leaf nets keep their fanout and slew. Each flop group's clock gate has
its clock pin on the tree from the start, a sink that the tree builder
balances, with its enable and test enable tied low. A change that uses a spare
flop clocks it from its group's clock gate and connects that gate's enable to
the load condition (or high) and its test enable to ``scan_en`` by metal. The
staging registers are on ``ring_clk``, so a new register field needs a spare
flop there too. Two ring flop groups sit at the ring registers' median place
for that.

The count follows from the reach. A gate group on a square grid of pitch p
leaves every point within p of a group, Manhattan, so a reach of 150 um gives
a 150 um grid, 20 x 14 points on the core. A point that falls on a macro or
its 10 um halo, a blockage, the keep-out and its halo, or within 30 um of a
pin moves by up to 75 um to a free place on two whole rows, or is dropped. A
logic cell still out of reach then gets a group of its own within reach. The
quarter of the grid's inner corners whose four squares hold the most logic
area get one more group each, which halves the reach where the logic is
densest. In the release 2.1 layout those are mostly in the lanes, then the
crossbar and the walker. Flop groups stand on a 300 um grid: a late change
needs a flop far less often than a gate, each flop group adds a clock sink,
and a flop's only wires to the logic are its data pins. The spares must add
under 1.5 points of utilization on the fixed core, 88,506 um2, and the stage
stops above that.

The groups are placed after global placement and before detailed placement,
at fixed places found by query. Gates and ties are dont_touch. The flops and
clock gates are left free, since the tree builder stops on a dont_touch cell
that it has to connect. The release 2.1 layout has 298 gate, 68 flop and 2 ring
flop groups, 7,870 cells and 86,108 um2, 1.46 points of utilization. On the
routed layout every logic cell lies within 150.2 um of a gate group (99%
within 134 um) and within 299 um of a flop group (``make spare-reach``). At
global placement, where the stage measures, 23 cells still sat over the
south banks and their gap, up to 410 um from a group, and legalization moved
them within reach.

Metal-only change
~~~~~~~~~~~~~~~~~

A change of function after release is made by ``make eco-metal`` on the
release's routed database, with the changed RTL as a patch in ``eco/``. The
changed RTL is synthesized flat, which gives the netlist that sign-off
compares, and once more onto the spare kinds alone. The registers whose next
state changes are listed with the patch, and added registers are found by
name. Their fan-in cones in the second netlist are copied into the layout,
and the copy stops at every net that already gives the same function, found
by simulating both netlists on 65,536 random patterns from the same register,
port and macro values. Random patterns can miss a difference that only rare
inputs show, so each reused net is then proved equal to its net of the
changed netlist by SAT on the two cones, and the change is mapped again
without any that fails. Each new gate takes the nearest free spare of its kind
within 300 um, a new register the nearest free spare flop of its clock within
600 um, and a net longer than 500 um gets a spare buffer at its middle. The
stage stops with a plain message when a kind has no free spare in reach, when
the change needs a kind that no group holds, and when a refuted net leaves no
further mapping.

The stage then cuts the ties, connects the spares, destroys the wires of every
touched net and routes them again, the rest kept. Antenna misses get a spare
diode, and hold misses a spare delay cell at their end. No cell is added,
moved or resized, which the stage checks, and sign-off's ``frozen`` check with
``base_layers`` confirms. Fill is redone on the metal layers, and extraction,
timing and the GDS follow as for the release. A used spare flop is left off
the scan chains, and the change lists it as unscanned.

Test
----

Full scan. Flops are swapped for ``sg13g2_sdfrbpq_1`` after the floorplan and
stitched by location after the first global placement. Chains 0 to 6 hold
the ``clk`` flops in balanced lengths, and chain 7 the ring domain. No chain
ends on a synchroniser's first stage.
