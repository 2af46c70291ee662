Interface
=========

``wae`` has five interfaces: the vertex stream from the geometry block, the
address stream to the interpolating filter, the line and field strobes from
the timing generator, the register ring, and the test port. Every port is
synchronous to ``clk`` except the ring and ``ring_rst_n``, which belong to
``ring_clk``. Widths and number formats are fixed here. The arithmetic behind
the address stream is given bit for bit in the plan (section Arithmetic).

Ports
-----

===================  =====  =====  ======  ==============================================
Port                 Dir    Width  Clock   Function
===================  =====  =====  ======  ==============================================
``clk``              in     1              core clock, 103 MHz
``rst_n``            in     1      async   core reset, active low
``vtx_valid``        in     1      clk     vertex word offered
``vtx_ready``        out    1      clk     vertex word accepted when both are high
``vtx_data``         in     64     clk     vertex word
``adr_valid``        out    1      clk     address word offered
``adr_ready``        in     1      clk     address word taken when both are high
``adr_data``         out    33     clk     address word
``strb_field``       in     1      clk     field strobe, one cycle per strobe
``strb_line``        in     1      clk     line strobe, one cycle per strobe
``ring_clk``         in     1              ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``       in     1      async   ring reset, active low
``ring_in_valid``    in     1      ring    ring word in
``ring_in_data``     in     16     ring
``ring_out_valid``   out    1      ring    ring word out
``ring_out_data``    out    16     ring
``scan_en``          in     1              scan shift enable, 0 in operation
``test_mode``        in     1              test mode, 0 in operation
``scan_in``          in     8              scan chain inputs
``scan_out``         out    8              scan chain outputs
===================  =====  =====  ======  ==============================================

Each cycle in which a strobe input is high counts as one strobe. The timing
generator holds it high for one cycle.

Vertex stream
-------------

A transfer takes place on each rising edge of ``clk`` at which ``vtx_valid``
and ``vtx_ready`` are both high. ``vtx_valid`` and ``vtx_data`` must stay
stable while ``vtx_ready`` is low.

=========  =======  ===========================================================
Bits       Name     Meaning
=========  =======  ===========================================================
63         first    1 on the first vertex of a mesh
62:42      x        signed, 8 fraction bits (pixels)
41:21      y        signed, 8 fraction bits
20:0       z        signed, 8 fraction bits
=========  =======  ===========================================================

A mesh is ``cols`` x ``rows`` vertices in row order, row 0 first and column 0
first within a row, with ``first`` set on the first word only. The mesh size,
the matrix and the steps ``du`` and ``dv`` are taken from the live register
set when the first vertex is accepted and hold for the whole mesh.

* A word with ``first`` set always starts a new mesh. If a mesh is in progress
  it is discarded and counted in ``STATUS.cut``.
* A word without ``first`` while no mesh is in progress is accepted and
  dropped.
* Once the last vertex of a mesh is accepted, ``vtx_ready`` stays low until
  a field action has swapped the tiles (and applied any pending commit). The
  completed mesh is therefore always shown, and the next mesh sees the matrix
  committed for it.
* The back tile counts as complete once the transform has written the last
  vertex, 19 cycles after the vertex is accepted. A field action that follows
  its strobe at once needs the tile complete 2 cycles after the strobe, so the
  last vertex must be accepted at least 17 cycles before the field strobe
  (counted between the ``clk`` edges that take them) for the mesh to be shown
  in that field. Otherwise the field action can find the tile incomplete, set
  ``STATUS.repeat`` and show the mesh from the next field.
* The transform accepts at least one vertex every 32 cycles.
* ``vtx_ready`` is low while the core is in reset.

Address stream
--------------

For each line the block sends one word per pixel, ``x`` = 0 to ``width`` - 1,
in order, lines in the order of their strobes. Transfers follow the same rule
as the vertex stream. ``adr_valid`` is low while the core is in reset.

=========  ========  ==========================================================
Bits       Name      Meaning
=========  ========  ==========================================================
32         covered   1 if some triangle of the front mesh covers the pixel
31         back      1 if the nearest surface is a back face
30:15      u         unsigned, 4 fraction bits, 0 to 4095.9375
14:0       v         unsigned, 4 fraction bits, 0 to 2047.9375
=========  ========  ==========================================================

An uncovered pixel is sent as all zeros. ``u`` and ``v`` are clamped to
their ranges.

Strobes and line order
----------------------

A field strobe marks the start of a field and resets the line index to 0.
Each line strobe starts the next line, whose index counts from 0 within the
field. Line ``L`` samples the mesh at

    ``ys = Y0 + L * DY``

with ``Y0`` and ``DY`` from the live register set. There is no half-line
offset: ``Y0`` is the sample position of line 0, and ``DY`` may be 0. A field
holds at most 1,022 lines, held line strobes included. A further line strobe
of the field is dropped on arrival and sets ``STATUS.overrun``.

The block holds up to two strobes of either kind, in arrival order, while it
is busy. A line strobe that cannot start when it arrives is held and sets
``STATUS.overrun``. A held field strobe sets nothing. A strobe that arrives
while two are held is dropped, sets ``STATUS.overrun`` and uses no line
index. The raster order is always kept. A line starts when
the previous line's fill is complete and the drain of the line before that,
which used the same half of the resolve banks, is complete.

The field action takes place when the field strobe is at the head of the
queue, the last line of the previous field has been sent in full and the
sweep of the previous field action or core reset has ended. The last line
drains without a further line strobe. The field action then:

1. clears the sticky bits of ``STATUS`` (an event in the same cycle leaves
   its bit set), and applies the staged register set if a commit is pending,
   which also clears ``LINE_MAX``,
2. swaps the tiles if the back tile holds a complete mesh; otherwise it keeps
   the front mesh and sets ``STATUS.repeat``,
3. sets the line index to 0,
4. sweeps the resolve banks (1,024 cycles).

The sticky bits clear one cycle before ``LINE_MAX`` clears and ``repeat`` is
set, so a status copy can show the steps apart. For a field that repeats,
``STATUS`` can then read ``repeat`` = 0 until the next copy.

The field strobe must come at least 3,052 cycles (one line time) after the
last line strobe of the field, and the first line strobe of the new field at
least 4,200 cycles after the field strobe, with ``adr_ready`` held high. That
covers the last line's drain (about 1,950 cycles) and the sweep. An earlier
line strobe is held and sets ``STATUS.overrun``.

Line time
---------

With ``adr_ready`` held high, a line of up to 1,920 pixels and 4,800
fragments completes within 3,052 cycles, unless it crosses more triangles
than the lanes can set up in that time, or one bank's fragments, winning
fragments and drain reads of the previous line add up to more than 3,020
(specification, Line time). A line completes when its last
fragment is written and the previous line's last address is accepted. The
address stream can pause within a line, for example while a bank's writes
hold its drain reads back (specification, Resolve bank). ``LINE_MAX`` gives the
longest such time since the last commit.

``LINE_LAST`` gives the time of the last line to finish, counted the same
way from that line's own strobe. It is loaded when the line finishes,
whether or not ``LINE_MAX`` changes, and a commit does not clear it. A line
whose strobe was held counts from the strobe, so its time includes the wait
until it could start. A dropped strobe starts no line and leaves
``LINE_LAST`` unchanged. Both registers reach the ring side with ``STATUS``
up to 0.48 us late (section Registers), so a line's time can be read from
then until the next line finishes.

Register ring
-------------

The ring carries frames of two words on ``ring_clk``: a header and a data
word, on consecutive cycles with ``ring_in_valid`` high. Frames are separated
by at least one cycle with ``ring_in_valid`` low. The node passes every word
on to ``ring_out`` one cycle later. It acts on a frame whose hop count is 0,
and decrements the hop count of every frame, so the ring master addresses a
node by its position on the ring.

=========  =======  ===========================================================
Bits       Name     Header word
=========  =======  ===========================================================
15         write    1 for a write, 0 for a read
14         refused  set by the node when it refuses a write. A node never
                    clears it and acts on a write whatever its value, so the
                    master sends it as 0.
13:10      hop      hop count, decremented modulo 16 by every node
9:8                 ignored and passed on unchanged, sent as 0
7:0        address  register address
=========  =======  ===========================================================

For a read, the node replaces the data word with the register's value. For a
write, it stores the data word and passes it on unchanged. A write to a
staging register or to ``CONTROL`` is refused while a commit is pending: the
register keeps its value and the header leaves the node with ``refused`` set.
Reads of an unused address return 0, and writes to one are ignored.

While the ring side is in reset, ``ring_out_valid`` is low and incoming words
are dropped.

Registers
---------

The staging registers live in the ``ring_clk`` domain and have no reset. A
commit copies all of them into the live set, which the core uses. Each matrix
coefficient is signed 24 bits, held in a pair of registers: ``_LO`` holds bits
15:0 and bits 7:0 of ``_HI`` hold bits 23:16.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 50 12

   * - Address
     - Name
     - Bits
     - Meaning
     - Default
   * - 0x00 - 0x17
     - ``Mrc``
     - 24
     - matrix, ``_LO`` of coefficient (r, c) at address 2 * (4r + c), ``_HI`` at the next
     - see below
   * - 0x18
     - ``MESH``
     - 4:0
     - columns - 1 (a mesh has 1 to 32 columns)
     - 31
   * - 
     - 
     - 11:8
     - rows - 1 (1 to 16 rows)
     - 15
   * - 0x19
     - ``DU``
     - 15:0
     - u step per column, unsigned, 4 fraction bits
     - 0
   * - 0x1A
     - ``DV``
     - 15:0
     - v step per row, unsigned, 4 fraction bits
     - 0
   * - 0x1B
     - ``Y0``
     - 15:0
     - sample y of line 0, signed, 4 fraction bits
     - 0
   * - 0x1C
     - ``DY``
     - 15:0
     - sample y step per line, unsigned, 4 fraction bits
     - 0x0010
   * - 0x1D
     - ``WIDTH``
     - 11:2
     - pixels per line / 4 (1 to 512)
     - 480
   * - 0x1E
     - ``CONTROL``
     - 0
     - write 1: request a commit; read: commit pending
     - 0
   * - 0x1F
     - ``STATUS``
     - 0
     - ``overrun``, sticky
     - 0
   * - 
     - 
     - 1
     - ``repeat``, sticky
     - 0
   * - 
     - 
     - 2
     - ``cut``, sticky
     - 0
   * - 
     - 
     - 15:8
     - meshes cut short, saturating at 255
     - 0
   * - 0x20
     - ``LINE_MAX``
     - 15:0
     - longest line time in cycles, saturating
     - 0
   * - 0x21
     - ``LINE_LAST``
     - 15:0
     - time of the last line to finish, in cycles from its strobe, saturating
     - 0

``STATUS``, ``LINE_MAX`` and ``LINE_LAST`` are read only: writes to them are
taken and ignored. They are copied from the core in the background through
a four-phase handshake and can be up to 12 ring cycles (0.48 us) old. Each of
the handshake's four crossings takes at most three cycles of the receiving
clock, so a round takes at most 6 ring and 6 ``clk`` cycles, and a copy
reaches the ring side at most 3 ring cycles after the core takes it. A read
just before a copy therefore returns values taken up to 9 ring and 6 ``clk``
cycles (418 ns) earlier. Allow one more ring cycle for the strobe's input
registers and the node's read of the copy. The sticky bits cover the current field, since each
field action clears them. The count of meshes cut short clears only on a core
reset. ``WIDTH`` bits 11:2 of 0 mean 512 quads (2,048 pixels, the bank's
size); values above 512 are not supported. Bits of a register outside its
fields read as 0.

Matrix coefficient formats (``r`` is the row, ``c`` the column):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Coefficient
     - Unit
     - Default
   * - ``M00`` to ``M02``, ``M10`` to ``M12``
     - 2^-16 (pixels per pixel)
     - ``M00`` = ``M11`` = 0x010000, others 0
   * - ``M03``, ``M13``
     - 2^-8 pixel
     - 0
   * - ``M20`` to ``M22``
     - 2^-24 (w per pixel)
     - 0
   * - ``M23``
     - 2^-16
     - 0x010000

The defaults are the identity with w = 1. Note that ``RECIP16`` of 2^15 is
65,535, so w = 1 gives 1/w = 1 - 2^-16 and positions shrink by up to 1/32
pixel at the right edge. A core reset loads the defaults into the live set, so the first field after power-up uses a defined set and shows no
mesh (both tiles are empty, and every pixel goes out uncovered).

Commit
------

To change the live set, write the staging registers and then write 1 to
``CONTROL`` bit 0. The core sees the request two to three ``clk`` cycles
after the ``ring_clk`` edge that takes the data word of the write, and applies
it at the first field action after that. The commit is pending until the
acknowledge of that copy has returned to the ring side, a few ring cycles
after the field action. While it is pending, ``CONTROL`` reads 1 and writes
to staging registers and ``CONTROL`` are refused. The line geometry (``Y0``,
``DY``, ``WIDTH``) applies from that field. The matrix, ``MESH``, ``DU`` and
``DV`` apply from the next mesh whose first vertex is accepted after it, so a
new matrix is seen one field after a new geometry.

Resets
------

``rst_n`` and ``ring_rst_n`` each assert asynchronously and are released
through a two-stage synchroniser in their own domain. Both clocks must run
during either reset. Each reset must stay low for at least 8 cycles of
``ring_clk`` (320 ns). That covers the synchronisers into the other domain
and back.

========================  ===========================  ===========================
                          ``rst_n`` alone              ``ring_rst_n`` alone
========================  ===========================  ===========================
Live register set         defaults                     unchanged
Staging registers         unchanged                    unchanged
Pending commit            cancelled                    cancelled, unless the core
                                                       has already copied it
Tiles                     both empty                   unchanged
Line and field state      idle, strobes ignored        unchanged
Resolve banks             swept (1,024 cycles)         unchanged
Status registers          0                            0 on the ring side, then
                                                       copied again from the core
Vertex stream             ``vtx_ready`` low            unaffected
Address stream            ``adr_valid`` low, line in   unaffected
                          progress lost
Ring                      passes frames                ``ring_out_valid`` low,
                                                       words dropped
========================  ===========================  ===========================

The status registers are ``STATUS``, ``LINE_MAX`` and ``LINE_LAST``.

Count the first rising edge of the domain's clock after a reset pin rises as
edge 1. The core counts a strobe from ``clk`` edge 3 and ignores earlier ones,
and accepts a vertex from edge 4 on. The ring node takes a frame whose header
comes at ``ring_clk`` edge 3 or later and drops an earlier frame whole. Each of
these comes one edge later if the release falls close enough to edge 1 for
the synchroniser to take an extra edge.
While the ring side sees the core in reset, which lasts up to three
``ring_clk`` cycles after ``rst_n`` rises, a write to ``CONTROL`` is refused.
Staging writes are still taken then.
During the sweep that follows, line and field strobes are held as described
above. Line strobes before the first field strobe run as lines of the default
set from line 0. The live set is never partly written: a commit is copied in
one cycle, and a core reset forces every live register to its default at
once.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Two fragments to one pixel
     - The larger 1/w is kept; on equal 1/w the one earlier in walk order is
       kept
   * - Walk order
     - Row pair ascending, column ascending, lower triangle first, then x
       ascending in a span
   * - Write to a staging register or ``CONTROL`` while a commit is pending
     - Refused, ``refused`` set in the header
   * - Commit request while one is pending
     - Refused
   * - Commit request near a field action
     - Applied at that field action or the next (section Commit)
   * - Line strobe during the sweep or a drain
     - Held (up to two strobes), ``STATUS.overrun`` set
   * - Line strobe and field strobe in one cycle
     - The field strobe goes first and the line strobe is held behind it as
       line 0 of the new field, or dropped if the queue is then full. Either
       sets ``STATUS.overrun``, which the field action then clears
   * - Field strobe during a line
     - Held until the last line has been sent
   * - Field strobe during the sweep
     - Held until the sweep ends
   * - Reset during a vertex transfer
     - The mesh in progress is lost
   * - Reset during a ring frame
     - The frame is lost; a write is done only if its data word was taken
       before the reset
   * - First vertex during a mesh in progress
     - The old mesh is discarded and counted
