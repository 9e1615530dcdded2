=========================
Rosebay-VRC specification
=========================

Rosebay-VRC finds the first visible voxel along the ray of each pixel in a
32x32-pixel tile and merges it with the tile's rasterized opaque depth. One
block sits in each shader engine of a tile-based deferred GPU, four to a chip,
and serves terrain and medical volume display. It is built on ASAP7 for a core
clock of 1.05 GHz (0.952 ns) as four identical hardened partitions
(``vrc_part``) around a shared top (``vrc_top``), with about 295,000 cells and
56 SRAM macros. Every cell of the function serves it. The spare cells of
release 1.3 are physical ECO provisions like tap, fill and decap cells, and
are counted apart (Production base: spare cells and decap (release 1.3)).

The ports, word formats, registers and the outcome of each conflict at the
ports are specified in *Rosebay-VRC interface*. The requirements are those of
the statement of work.

Tile processing
===============

A tile passes through three phases.

Fill
   The fill stream broadcasts the tile's volume to all four partitions. It
   carries 128 beats of brick map and then two beats for each occupied brick,
   at most 255 bricks. Each partition writes the map and the bricks into its
   macros and builds its occupancy bits. The depth stream loads the tile's
   1,024 opaque depths into the top's tile buffer at the same time.

March
   Rays are accepted after the last fill beat. The first two wait in the top's
   skid buffer until every partition has written the fill, and the rest are
   then accepted one a cycle. The top sends each
   ray to a partition, where a march lane steps it through the volume until it
   hits a voxel, leaves the volume, passes the far plane or reaches the step
   limit. Each ray returns one hit message (a miss included), and the top
   merges each hit into the tile buffer.

Results
   When all rays of the tile are resolved and all of its depth is written, the
   top streams the tile buffer out in pixel order, four pixels a beat.

The bricks and the map are single-buffered, so the next tile's first fill beat
waits until all rays of the current tile are resolved and no partition is busy.
The tile buffer holds one tile, so the next tile's first depth beat waits until
the last result beat of the current tile has been read from it. The result
phase of a tile therefore overlaps the fill and the start of the march of the
next.

Rays do not wait for depth as far as the block can hold them. The merge holds a
hit whose pixel has no depth yet, and the messages behind it keep their rays'
places. The block therefore always takes ``22 + 8 x NUM_LANES`` rays of a tile
ahead of its depth in each partition (8 in the ray FIFO, 2 in ray setup, 8 in
each lane, 4 in the hit queue and 8 in the partition's hit FIFO in the top) and
2 in the top's skid buffer, 186 at the built 3 lanes. You can send a tile of up
to that many rays before its depth, but the depth of a larger tile must not wait
for its rays beyond the 186th.

A ray is resolved when its hit message leaves the merge's write stage. A tile is
resolved when its last ray (``ray_last``) has been accepted and all of its rays
are resolved.

Units
=====

The top holds the units that see the block's ports and the tile buffer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``vrc_dispatch``
     - Ray input skid buffer, ray credits of each partition, choice of the
       partition with the fewest rays in flight
   * - ``vrc_fill_bcast``
     - Fill input and its registered broadcast to the four partitions
   * - ``vrc_depth_in``
     - Depth input and the depth writes into the tile buffer
   * - ``vrc_merge``
     - Arbitration among the four partitions' hit FIFOs and the
       read-modify-write pipeline of the tile buffer
   * - ``vrc_tile_buffer``
     - ``u_depth0`` to ``u_depth3`` and ``u_record0`` to ``u_record3``
   * - ``vrc_result_out``
     - Result reads and the result output
   * - ``vrc_tile_ctrl``
     - Tile phases, ray and hit counts, the tile counters and the error flags
   * - ``vrc_apb_regs``
     - APB4 slave, registers, configuration transfer into ``clk`` and
       snapshot reads of core values
   * - ``vrc_tap``
     - IEEE 1149.1 TAP
   * - ``vrc_mbist``
     - Memory BIST engine, one in the top and one in each partition

The partition holds the march.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``vrc_part_ports``
     - Boundary registers, input FIFOs for rays and fill (8 entries each) and
       the credit returns
   * - ``vrc_ray_setup``
     - Initial DDA state of each ray (three pipelined multipliers) and the
       choice of lane
   * - ``vrc_fill_write``
     - Writes map and brick beats into the macros and builds the occupancy bits
   * - ``vrc_occupancy``
     - 64 occupancy bits at the 16-voxel level and 512 at the 8-voxel level
   * - ``vrc_lane``
     - One march lane of eight rays. There are ``NUM_LANES`` of them.
   * - ``vrc_xbar``
     - Lane-to-bank and lane-to-map crossbars and their arbitration
   * - ``vrc_hit_queue``
     - Collects hit messages from the lanes and sends them to the top
   * - ``vrc_mbist``
     - Memory BIST engine of the partition's 12 macros

``NUM_LANES`` is a constant of the package ``vrc_pkg``, 3 in the built design,
set after trial synthesis from the planned 4 (2 to 5 can be set). ``vrc_top`` has
no parameter. ``vrc_part`` takes the constant as the default of its parameter
``NUM_LANES``, which the top does not override. Figures in this document are
for 4 lanes unless they say otherwise.

SRAMs, clock gates, the test clock mux, synchronizers and lockup latches are
used only through one-module wrappers: ``vrc_sram_256x64``
(``fakeram_256x64``), ``vrc_sram_256x32`` (``fakeram7_256x32``),
``vrc_clock_gate`` (ICG with test enable), ``vrc_clock_mux``, ``vrc_sync``
(two-flop synchronizer), ``vrc_reset_sync`` and ``vrc_lockup``.

The march
=========

Number formats
--------------

A time is an unsigned 24-bit value in units of 2\ :sup:`-16` voxel (Q8.16)
and saturates at ``T_INF = 24'hFFFFFF``. Below, ``sat(v) = min(v, T_INF)``, and
sums and products are formed in full before they are saturated. The ray word
gives the origin as unsigned Q7.6 and the inverse of the unit direction as a
sign and a Q13.12 magnitude for each axis (*Rosebay-VRC interface*, Ray word).

Ray state
---------

Each lane holds eight rays in its ray table. A ray's entry contains:

- the voxel ``c = (cx, cy, cz)``, signed, inside the volume when each is 0 to 63
- for each axis, the direction ``pos`` (1 for a positive direction), the step
  ``tD`` between boundaries and the time ``tM`` of the next boundary
- ``t_cur``, the time at which the ray entered its current voxel
- the brick slot and its valid bit
- the word cache (one 64-bit bank word, its sub-cube tag and a valid bit)
- the counters ``steps`` (9 bits, wrapping), ``samples`` (9 bits), and
  ``skips``, ``lookups`` and ``replays`` (8 bits each, saturating)

Ray setup
---------

``vrc_ray_setup`` computes the entry from the ray word. For each axis, let
``o`` be the origin (13 bits, 1/64 voxel), ``g`` the inverse magnitude (25
bits, 1/4096) and ``neg`` the sign bit.

1. The start voxel is ``c = o >> 6``, less one when ``neg`` is set and
   ``o[5:0] == 0``. A ray on a voxel face that moves in the negative direction
   therefore starts in the voxel below the face.
2. If any ``c`` is outside 0 to 63, the ray is outside the volume. It takes one
   issue slot that counts as nothing and retires as a miss with reason 1 and
   all counters at zero.
3. The distance to the first boundary, in 1/64 voxel (1 to 64), is
   ``d = (c + 1) * 64 - o`` for a positive direction and ``d = o - c * 64`` for
   a negative one.
4. An axis whose ``g`` is all ones is inactive, with ``tD = tM = T_INF``. This is
   exact, because a boundary is at least 1/64 voxel away and no path in the
   volume is longer than 111 voxels.
5. Otherwise ``tD = sat(g << 4)`` and ``tM = sat((d * g) >> 2)``, where the
   shift takes the floor of the exact product.
6. ``t_cur`` is 0, the slot and the word cache are invalid and the counters are
   zero.

The step loop
-------------

A lane issues at most one step a cycle, round robin among its ready rays (the
pointer moves past the winner). A step passes through seven stages.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - S0 issue
     - Pick a ready ray and read its table entry
   * - S1 classify
     - Read the occupancy at the 16- and 8-voxel levels, test the slot and the
       word cache, form the boundary times ``tL`` of the step's level
   * - S2 select
     - Compare the three ``tL`` and select the axis, in one cycle
   * - S3 advance
     - Form the new voxel on the selected axis and its ``tM``, test for exit,
       form the bank and map requests
   * - S4 request
     - Crossbar arbitration, macro address and enable
   * - S5 data
     - Macro read data through the return crossbar
   * - S6 write back
     - Density test, outcome, table update, hit message to ``vrc_hit_queue``

A ray issued in cycle *t* can issue again in cycle *t* + 7 at the earliest. A
lone ray in a lane therefore steps once in seven cycles, and with eight ready
rays each steps once in eight while the lane issues in each cycle.

Classify
--------

The step's kind and level ``L`` follow from the first line of this table that
holds.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Condition
     - Kind
     - ``L``
   * - 16-voxel occupancy bit of ``c >> 4`` is clear
     - skip
     - 16
   * - 8-voxel occupancy bit of ``c >> 3`` is clear
     - skip
     - 8
   * - the slot is not valid
     - lookup
     -
   * - the slot is ``8'hFF`` (empty brick)
     - skip
     - 4
   * - otherwise
     - sample
     - 1

For each axis, ``m = (pos ? ~c : c) & (L - 1)`` is the number of voxels left in
the ``L``-cell along that axis, and ``tL = sat(tM + m * tD)`` is the time at
which the ray leaves the cell across that axis. For a sample ``m`` is 0 and
``tL`` equals ``tM``.

Select
------

The selected axis ``a`` has the smallest ``tL``. Ties go to the lowest axis in
the order x, y, z. The step's exit time is ``t_new = tL[a]``.

Advance
-------

Skips and samples advance the ray to a new voxel ``c'``. A lookup does not
advance.

- On the selected axis, the new voxel is ``(c | (L - 1)) + 1`` for a positive
  direction and ``(c & ~(L - 1)) - 1`` for a negative one, and the new
  ``tM = sat(tL + tD)``.
- On each other axis ``b``, let ``R = t_new - tM[b]`` as a signed value. The
  number of its boundaries that the ray crosses before ``t_new`` is ``j = 0``
  when ``R <= 0``, and otherwise ``j = floor((R - 1) / tD[b]) + 1``. The new
  voxel is ``c[b] + j`` for a positive direction and ``c[b] - j`` for a negative
  one, and the new ``tM[b] = sat(tM[b] + j * tD[b])``.
- The ray exits when the new voxel on the selected axis is outside 0 to 63.

Because ``tL[b]`` is at least ``t_new``, ``j`` is at most ``m[b]``, so the
new voxel stays in the ``L``-cell and ``j - 1`` fits in four bits. The reference
model asserts this. For a sample ``j`` is always 0, so only skips need the
division. Skips read no macro, so the division can be spread over S3 to S6, one
or two quotient bits a stage, without delaying a memory request. A level change
needs no direction vector, because the boundary times at the coarser level are
formed from ``tM`` and ``tD`` as above.

Sample and lookup
-----------------

A sample tests the current voxel ``c`` (before the advance). With
``l = c & 3`` on each axis, the voxel lies in sub-cube
``q = {lz[1], ly[1], lx[1]}`` of its brick, at byte ``{lz[0], ly[0], lx[0]}``
of that sub-cube's 64-bit word. The word comes from the word cache when the
cache is valid with tag ``q``, and otherwise from a read of bank
``q ^ hs(slot)`` at address ``slot`` (see Memories). The sample hits when
``cfg_density_lo <= density <= cfg_density_hi``.

When the new voxel is inside the volume and in another brick
(``c' >> 2 != c >> 2``), the same step reads the map entry of brick ``c' >> 2``
in S4 beside its bank read. A brick map lookup therefore takes no issue slot of
its own, except after a skip or for a new ray. A lookup step reads the map entry
of brick ``c >> 2`` and does not advance.

Outcome
-------

A step that lost arbitration in S4 is cancelled at write-back. Its entry stays
as it was except that ``replays`` is incremented, and it does not count as a
step.

Any other step first updates the counters, ``steps`` by one and ``samples``,
``skips`` or ``lookups`` by one according to its kind. This includes the step
on which the ray retires. The first of these rules that applies then decides
the step.

1. A sample that hits retires the ray as a hit, with ``t = t_cur``, voxel ``c``,
   the density and reason 0.
2. An advance that exits retires the ray as a miss with reason 1.
3. An advance with ``t_new >= cfg_t_far`` retires the ray as a miss with
   reason 3.
4. When ``steps`` (after its increment, 9 bits) equals ``cfg_step_limit``, the
   ray retires as a miss with reason 2. A limit of 0 means 512.
5. Otherwise the entry is written back.

On write-back an advance sets ``c``, ``tM`` and ``t_cur = t_new``. A lookup sets
the slot to the entry read and marks it valid. A sample into another brick does
the same with the entry read beside it, and a sample within its brick keeps its
slot. A skip invalidates the slot. After a bank read the word cache holds that
word with tag ``q``, and it is invalidated whenever the slot changes or becomes
invalid.

A miss carries ``t = T_INF`` and a voxel and density of zero. A ray crosses at
most 190 voxels (3 x 64 - 2), so ``samples`` cannot wrap, and a ray retires
by its 512th step at the latest. Only samples count toward throughput. Skips,
lookups and replays are counted apart and reported per tile (*Rosebay-VRC
interface*, APB registers).

The retiring step sends the ray's hit message to ``vrc_hit_queue``. The ray's
table entry is freed when the queue accepts the message, so a full queue holds
the ray in the lane.

Arbitration and replay
----------------------

A step needs its bank when it samples without a cache hit, and its map macro
when it looks up or samples into another brick. Skips and cached samples need
no macro and are not cancelled.

``vrc_xbar`` keeps one rotating lane priority for each cycle, shared by the
eight bank arbiters and the four map arbiters. The lanes are considered in
priority order, and a lane is granted when all macros its step needs are still
free. A lane that is not granted reserves nothing, and its step is replayed. The
pointer advances by one lane each cycle.

In each cycle with a request, the first requesting lane in priority order finds
its macros free and is granted. A ray retires within 512 steps, so the
number of granted steps of a tile is bounded, and no step can be replayed
without end. A lane holds no macro while it waits for another, so two
lanes cannot block each other.

Fill writes and BIST have the macros to themselves while they run. No ray marches while a fill
is in progress, so they do not meet a lane request.

Dispatch
--------

The top sends a ray to the partition with the fewest rays in flight (rays sent
less hit messages received) among those that have a ray credit. Ties go to the
lowest partition number. Inside the partition, a ray leaving setup goes to the
lane with the fewest rays, ties to the lowest lane, and waits when all lanes
hold eight. A partition starts a ray only after it has written the tile's last
fill beat. Sending each ray where the fewest rays are in flight shortens the
tail of the tile.

Merge and results
-----------------

``vrc_merge`` takes one hit message at a time from the four partitions' hit
FIFOs, in turn, and passes it through a read-modify-write of the pixel's depth
and record words. A hit replaces the stored pixel only when it is nearer, by the
rule in *Rosebay-VRC interface*, Results. Miss messages write nothing but pass
the pipeline so that they count as resolved. A hit whose pixel has no depth in
this tile yet waits at the head of its FIFO while the other FIFOs go on. The
order of the tile-buffer accesses is given in *Rosebay-VRC interface*,
Conflicts and order.

The result read starts when the tile is resolved, all 128 depth beats are
written and the merge pipeline is empty. It reads address 0 to 255 of all eight
tile-buffer macros, one address a beat.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 50

   * - Instance
     - Macro
     - Count
     - Content
   * - ``u_bank0`` to ``u_bank7`` in each partition
     - 256x64
     - 32
     - Bricks. Slot ``s`` at address ``s``, one 2x2x2 sub-cube a word
   * - ``u_map0`` to ``u_map3`` in each partition
     - 256x32
     - 16
     - Brick map, 4,096 entries of 8 bits, four to a word
   * - ``u_depth0`` to ``u_depth3`` in the top
     - 256x32
     - 4
     - Opaque depth of the tile
   * - ``u_record0`` to ``u_record3`` in the top
     - 256x32
     - 4
     - Hit records of the tile

Each is single-ported. Inside its wrapper the macro instance is ``u_macro``.

Brick map
---------

Brick ``(bx, by, bz)`` (each 0 to 15) has its entry in map macro
``m = bx[1:0] ^ by[1:0] ^ bz[1:0]``, at address ``{bz, by}``, in byte
``bx[3:2]`` of the word (bits ``8*bx[3:2]+7`` to ``8*bx[3:2]``). An entry holds
the brick's slot, 0 to 254, or ``8'hFF`` for an empty brick.

The map is hashed with the brick coordinates because lookups are made by
coordinates, and because neighbouring bricks along any axis then fall in
different macros, which spreads the lookups of neighbouring rays. A map beat
carries 32 entries, two rows of 16 bricks (``by = 2*(k%8)`` and
``2*(k%8) + 1`` of ``bz = k/8`` for beat ``k``), so it writes one word into each
map macro for each row. That is two writes a macro, so map beats are written
one every second cycle.

Brick banks
-----------

Within a brick, local voxel ``(lx, ly, lz)`` (each 0 to 3) lies in sub-cube
``q = {lz[1], ly[1], lx[1]}`` at byte ``{lz[0], ly[0], lx[0]}`` (bits
``8*byte+7`` to ``8*byte``). Sub-cube ``q`` of slot ``s`` is stored in bank
``q ^ hs(s)`` at address ``s``, where
``hs(s) = s[2:0] ^ s[5:3] ^ {1'b0, s[7:6]}`` folds the slot index.

The bank hash uses the slot index and not the brick coordinates, because the
fill delivers bricks in slot order without their coordinates (the map gives the
slot of a brick, not the brick of a slot). Neighbouring bricks hold different
slots, so the sub-cubes that rays of neighbouring pixels need at one time spread
over the eight banks, where without a hash an axis-aligned view would send each
partition's rays to four banks. An XOR with one value per slot keeps the eight
sub-cubes of a brick in eight different banks.

Brick beat ``h`` of a slot carries the 32 voxels with ``lz[1] = h``, which are
four sub-cubes in four different banks, one word each. Brick beats are
therefore written one a cycle. The fill writer reorders the bytes, since byte
``b`` of the beat is voxel ``lx = b[1:0]``, ``ly = b[3:2]``, ``lz = {h, b[4]}``
(*Rosebay-VRC interface*, Fill beats).

Occupancy
---------

Occupancy bit ``occ8[{z8, y8, x8}]`` (512 bits, ``x8 = cx[5:3]`` and so on) is
set when any of the eight bricks of that 8-voxel cell has a map entry other than
``8'hFF``. ``occ16[{z16, y16, x16}]`` (64 bits) is the OR of its eight ``occ8``
bits. The bits are flops, cleared by the first fill beat of each tile and built
from the map beats.

Tile buffer
-----------

Pixel ``p`` (0 to 1,023) has its depth in ``u_depth[p[1:0]]`` and its record in
``u_record[p[1:0]]``, both at address ``p[9:2]``. A depth beat carries eight
pixels, two for each macro, so depth beats are written one every second cycle,
and the same writes clear the pixels' records. A result beat reads one address
of all eight macros, which gives four pixels.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.952 ns
     - Core, partitions, BIST. 10 ns in scan shift.
   * - ``pclk``
     - 10 ns
     - APB registers, asynchronous to ``clk``
   * - ``tck``
     - 20 ns
     - TAP, asynchronous to both

Each domain crosses into another only through ``vrc_sync`` or a
request/acknowledge handshake whose data is held stable. Configuration goes
from ``pclk`` to ``clk``, snapshots of core values from ``clk`` to ``pclk``,
``test_mode`` and ``bist_run`` from ``tck`` to ``clk``, and the BIST status from
``clk`` to ``tck``.

The block is closed in four timing modes, each for setup at SS and for hold at
SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Conditions
   * - ``func``
     - All clocks from their pins. ``test_mode`` is 0.
   * - ``shift``
     - ``clk`` at 10 ns (100 MHz) on the ``clk`` pin, ``scan_en`` high, the TAP
       holding ``SCAN_MODE``. The ``pclk`` domain runs from ``clk``.
   * - ``capture``
     - ``clk`` at 0.952 ns, ``scan_en`` low, the TAP holding ``SCAN_MODE``,
       ``tck`` stopped. Broadside (launch-off-capture) pairs are timed here.
   * - ``mbist``
     - ``clk`` at 0.952 ns, the TAP holding ``MBIST_RUN``. The engines run the
       macros at speed.

In ``shift`` and ``capture`` the ``pclk`` domain is clocked from ``clk`` through
the test clock mux (``vrc_clock_mux``, selected by the synchronized
``test_mode``), so the ``pclk`` paths must also meet 0.952 ns. ``tck`` stays a
separate clock in all modes. The mux is not glitch-free, so you select and
leave ``SCAN_MODE`` only while the block is idle, and you apply all three resets
after leaving it.

Resets
======

There is one asynchronous active-low reset for each clock domain. The top
synchronizes ``rst_n`` and ``presetn`` in their domains with
``vrc_reset_sync`` (asynchronous assertion, release on the second edge). The
core reset reaches each partition as a synchronous ``rst_n``, registered once
more near the partition and again at its boundary. ASAP7 has no scan flop with
an asynchronous reset, so all flops except the reset synchronizers and the TAP
flops named below use a synchronous reset or none. Each ready output
(``ray_ready``, ``fill_ready``, ``depth_ready`` and ``pready``) is ANDed with the
raw reset of its domain, so no port accepts a transfer in the cycle in which its
reset arrives. A reset does not clear the contents of the macros.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles (15.2 ns)
     - The ``pclk`` side must sample the core reset through its two-flop
       synchronizer to stall APB and restart the configuration transfer, which
       takes one ``pclk`` period (10 ns) plus the capture window. The length also
       lets each credit and message that is in flight across a partition
       boundary (about four register stages) land while both ends are in reset.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - The flops of the domain see the reset on at least two edges, and the
       core side drops the acknowledge of an abandoned transfer (within a few
       ``clk`` cycles) before the ``pclk`` side leaves reset with its
       synchronizers at zero.
   * - ``trst_n``
     - 1 ns, with no ``tck`` edge needed
     - The TAP flops are reset asynchronously. The length is the flops' minimum
       reset pulse with margin. Tests hold it for 2 ``tck`` cycles.

Core reset
----------

``rst_n`` alone clears the core. Tiles, rays in flight, the partitions, the hit
FIFOs, the tile-buffer control, the tile counters, the BIST engines and the
core's working copy of the configuration return to their reset state, and the
credits return to full at both ends of each partition boundary.

- ``ray_ready``, ``fill_ready`` and ``depth_ready`` fall in the cycle in which
  ``rst_n`` falls.
- Rays, fill beats and depth beats already accepted, the hits of the tile and
  its results are lost. A result beat can still be taken in the cycle in which
  the reset arrives. The rest of the tile is not sent, and the next result beat
  after the reset is beat 0 of a new tile.
- The ``pclk`` side holds ``pready`` low from the time it sees the core reset
  (within three ``pclk`` cycles) until the reset has ended. A transfer that
  meets the reset waits and then completes.
- After release, the core asks the ``pclk`` side for the configuration. The
  ready outputs stay low, and nothing is sent to a partition, until the
  configuration has arrived (``STATUS`` bit 1 then reads 1).
- A BIST run stops, and the engines return to idle with done and fail cleared.
  If ``MBIST_RUN`` is still the TAP instruction, the run starts again when the
  reset ends.

APB reset
---------

``presetn`` alone returns the registers to their reset values and clears
``irq``.

- ``pready`` falls at once. A transfer in progress is abandoned, and you repeat
  it after the reset.
- A configuration transfer or snapshot read in flight is abandoned, and the core
  side of the handshake returns to idle. The values of an abandoned
  configuration write may already have reached the core. They then stand until
  the reset configuration arrives, a few ``pclk`` cycles after the release, so a
  tile whose first fill beat comes before that may run with them.
- The core keeps its pending events (a tile done, an error) until the status
  handshake takes them, so an event while ``presetn`` is low sets its bits in
  ``IRQ_STATUS`` and ``ERROR`` after the reset ends. An event that the core has
  already put into an answer in the first cycles of the reset is lost.
- After release the ``pclk`` side sends the reset configuration to the core.
  A tile whose fill has started goes on with its working copy, and the reset
  values apply from the next tile.

TAP reset
---------

``trst_n`` alone puts the TAP into Test-Logic-Reset with ``IDCODE`` as the
instruction, and sets ``test_mode`` and ``bist_run`` to 0. The TAP controller
state, the instruction register and the ``test_mode`` and ``bist_run`` flops are
reset directly by ``trst_n``, so ``tck`` need not run. The ``tdo`` flop is not
reset and changes only on the falling edge of ``tck``. After power-up or
``trst_n``, ``tdo`` keeps its value until ``tck`` falls. A running BIST stops and
its engines return to idle. Done and fail keep their values until the next run.
Functional traffic is not affected.

Resets together
---------------

At power up you assert all three, and ``trst_n`` must have been low for at
least two ``clk`` cycles, with ``clk`` running, before you release ``presetn``.
Until ``trst_n`` the TAP's flops have no value, and ``test_mode`` may select
``clk`` for the APB domain at the test clock mux, which is not glitch-free
(Clocks and modes). ``trst_n`` clears ``test_mode``, and the test mode
synchronizer passes that on within two ``clk`` cycles, so the mux returns to
``pclk`` while ``presetn`` still holds the APB domain in reset. After that the resets can be asserted and
released in any order and can overlap. When ``rst_n`` is released while
``presetn`` is still asserted, the core waits with its readies low until the
``pclk`` side leaves reset and sends the configuration. From any start state,
the resets applied in this order bring all controlling flops to a known state.
The macros keep arbitrary contents, which the tile sequence does not read
before it writes them.

Floorplan
=========

The outline is about 430 x 310 um (1.4:1). A horizontal spine about 60 um tall
runs from the west edge to the east edge between the two rows of partitions and
holds the top's logic and its eight macros. The macros stand in the middle of
the spine as four facing pairs, two on each side of a 16 um gap at the spine's
centre, where the clock H's centre buffer sits (Clock tree). Each partition is about
210 x 125 um, and the channel between west and east partitions is 10 um wide,
for routing and repeaters only. There is no channel between a partition and the
spine.

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 18 14

   * - Instance
     - Place
     - Lower left (um)
     - Size (um)
     - Orientation
   * - ``u_part2``
     - SW
     - (0, 0)
     - 210 x 125
     - R0
   * - ``u_part3``
     - SE
     - (220, 0)
     - 210 x 125
     - MY
   * - spine
     -
     - (0, 125)
     - 430 x 60
     -
   * - ``u_part0``
     - NW
     - (0, 185)
     - 210 x 125
     - MX
   * - ``u_part1``
     - NE
     - (220, 185)
     - 210 x 125
     - R180

The partition has all of its pins on its north edge, in its own frame, and the
orientations turn that edge toward the spine in all four places. In its own
frame the 12 macros stand in one row along the south edge, away from the spine,
in facing pairs that share a pin channel (the macros' pins are on one side, on
M4). The crossbar sits above the macro row, the lanes above the crossbar, and
ray setup, fill writing and the port logic along the north edge. The partition's
clock pin is at the middle of its north edge.

The top's pins follow the data flow. Rays and depth enter at the west end of the
spine, where they are registered next to their pins, and results leave at its
east end in the same way. Fill enters at the middle of the north edge and runs
down on M7 over the inner corners of the north partitions to the spine centre,
where it is registered and fanned out. APB, TAP and scan come up from the south
edge the same way and are registered first in the spine, with repeaters in the
channel.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 44

   * - Edge
     - Groups
     - Pins
     - Placement
   * - W
     - rays, depth
     - 390
     - Within the spine's 60 um, on M4 and M6
   * - N
     - fill
     - 259
     - Middle of the edge, on M7, about 33 um
   * - E
     - results
     - 259
     - Within the spine's 60 um, on M4 and M6
   * - S
     - APB, TAP, scan
     - 513
     - Middle of the edge, on M7, about 66 um
   * - SW corner
     - ``clk``, ``rst_n``
     - 2
     - South edge at its west end, on M7

Partitions route on M1 to M6. The top routes signals up to M7 and crosses a
partition only on M7, which runs vertically. M8 and M9 carry power only.

Clock tree
==========

``clk`` enters at the SW corner. The top carries it on M7 up to the spine
(about 125 um), along the spine on M6 to its centre (about 215 um), and from
there as a balanced H to the four partition clock pins (about 110 um on each arm
and about 30 um to the pin). The trunk is therefore about 480 um. Each
partition is at the same distance from the centre, so the partition far from
the entry corner costs no more insertion than the near one.

The trunk has four buffer stages: an entry buffer at the spine's south edge,
one buffer half way to the centre, the H's centre and one buffer at each end of
the bar. They are the strongest clock buffers in SLVT (``BUFx16f``), about
125 um apart, and the trunk and H are routed at double width and spacing. On
this kit a buffer stage costs more than 100 um of such wire, so fewer, longer
hops give the shorter insertion. The partitions' clock pins then arrive at
about 245 ps at SS.

The H's centre buffer must stand on the bar. With the tile buffer's macro pairs
abutted across the spine's centre, the legalizer put it 22 um north of the bar,
above the macros, which lengthened the trunk's last hop and both halves of the
bar by that much; the partitions' clock pins then arrived at 250.4 to 254.4 ps
(run 09), over the top's 250 ps share. The floorplan therefore leaves a gap
between the middle two pairs, and the tree holds the centre buffer on the row
of the bar in that gap.

The top's registers hang on the same H and are balanced to the partitions'
insertion delay, taken from their timing views. The planned insertion at SS is
about 250 ps in the top and at most 350 ps in a partition, against the 650 ps
limit, and the skew is at most 120 ps over all flops and latches of the block.
Capture mode uses the same tree. Clock gates sit at the level of a lane, a ray
table entry or a wide datapath register, not at single flops, so the gated and
free branches stay few.

The SRAM clock pins are clocked ahead of the registers on purpose. An SRAM clock
pin loads the tree as much as about 60 registers (25 fF), and its inputs need
about 50 ps of hold. Each level therefore builds its tree without the SRAMs and
then drives each SRAM clock pin from a buffer of its own beside the pin, taken
from the branch that arrives nearest 60 ps (SS) before the mean of that level's
registers, with wire length counted against the branch. The early clock removes
most of the hold buffers on the SRAM inputs and gives the read path more of the
cycle. Paths into the SRAM inputs lose the same time and still meet setup.
Because the lead is deliberate, the 120 ps skew limit is checked over flops and
latches, and the SRAM clock pins are measured apart. The insertion limit counts
every clock pin, the SRAMs included.

The table gives the clock at SS in functional mode, from flat timing of the
routed block of commit ``66a6ffd`` (run 10, ``make clock-check``). The lead is
taken against the flops and latches of the SRAM's own level. With the SRAM
clock pins counted, the spread also stays within 120 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Figure
     - Pins counted
     - Measured
   * - Insertion, latest pin
     - 74,674 flops and latches and 56 SRAM clock pins
     - 540.1 ps
   * - Skew
     - 74,674 flops and latches
     - 54.7 ps (485.5 to 540.1 ps)
   * - Skew with the SRAMs
     - 74,674 flops and latches and 56 SRAM clock pins
     - 104.0 ps (436.1 to 540.1 ps)
   * - SRAM lead in a partition
     - 12 SRAM clock pins against the partition's 16,766 flops and latches
     - 49.3 to 75.1 ps before their mean, 23.5 to 49.4 ps before the earliest
   * - SRAM lead in the top
     - 8 SRAM clock pins against the top's 7,610 flops and latches
     - 43.0 to 66.2 ps before their mean, 19.2 to 42.4 ps before the earliest

The port budgets assume that the neighbouring units' clocks arrive with the same
insertion delay as this block's port registers. That is why the neighbouring
engines share the 650 ps limit.

Power and IR drop
=================

VDD and VSS bumps lie on a 50 um grid over the whole block, alternating in a
checkerboard, so each rail has about 24 bumps. Each bump is modelled as the M9
straps under a 20 um pad. The top's grid runs on M7 to M9 and reaches the
partitions' grid, which ends on M6 with the partitions' supply pins.

The top's drop analysis charges each partition's power to the partition's M6
supply pins, fed on its vertical centre line. Over the partitions the top's M7
straps therefore come in VSS and VDD pairs 0.7 um apart, with one pair astride
that line, so the current climbs to M7 where it enters. With the core grid's
straps alone, the nearest VDD strap stood 5 to 6 um from the line, the current
ran along the 0.288 um pins at about 1.3 ohm/um, and the top read 2.39% at VDD.

The static IR drop limit is 3% per rail at 1.25 times the dense-march power. The
drop is linear in current, so at the dense-march power itself the budget is
3% / 1.25 = 2.4%. It is shared as 0.5% inside a partition and 1.9% in the top,
because the drops of the two levels add. At 0.63 V these are 3.2 mV and
12.0 mV.

The dense-march power is taken at SS over the dense-march window of the
workload run (between the ``dense_start_ns`` and ``dense_end_ns`` figures), so
idle phases do not dilute it. The SRAMs' Liberty charges about 2.8 mW for each
macro at full rate, so 1.2 mW is added to each 256x64 to reach the 4 mW that the
statement of work gives, and each 256x32 stays above its 2 mW. The block draws
an estimated 0.6 A, about 25 mA for each VDD bump, and the widths and pitches of
the straps on M7 to M9 are derived from that current and the 12.0 mV share. The
SRAM powers, the current and the drops rest on a typical-only SRAM model and an
estimated activity, so they are estimates until the IR runs measure them.

Test
====

Scan
----

Full scan uses muxed scan flops, stitched in placement order into chains of at
most 400 flops whose lengths are within 5% of each other at each level. Each
partition has 48 chains and the top 22, so the block has 214 scan inputs and
outputs. A lockup latch (``vrc_lockup``) is placed wherever a chain crosses a
partition boundary or a clock domain. The reset synchronizers, the two flops of
the test mode synchronizer and all ``tck`` flops are left out of the chains.
The test mode synchronizer selects the APB clock at the test clock mux, so it
must hold its value while the chains shift; in a chain it would take the
shifted data and stop the APB registers' clock. Shift on the ``clk`` pin does not move the
``tck`` flops, and the TAP, as the test controller, is tested through its own
port. Clock gates take ``scan_en`` on their test enable, so all gated clocks
run in shift. During shift and capture you hold ``rst_n`` and ``presetn``
high.

The scan ports are timed in every mode with the shift mode's budgets. Outside
``shift`` their paths are bounded to ten core cycles (9.52 ns), the most that
fit in a 10 ns shift cycle, and this bound is safe for two reasons. Each
``scan_in`` port reaches only the scan input of its chain's first flop (through
buffers, and at the top through the partition's ``scan_in`` pin), and in
``func``, ``capture`` and ``mbist`` ``scan_en`` is low, so that flop takes its
functional input and the value on ``scan_in`` reaches no register. Each
``scan_out`` port is driven only by the lockup latch at its chain's tail, and
the tester strobes it only while shifting, at least one shift cycle after the
last capture edge, since ``scan_en`` must rise first. The chains end on lockup
latches that open half a core cycle late, so ``scan_out`` could not meet a
single core cycle.

TAP
---

The TAP follows IEEE 1149.1, with a 4-bit instruction register and the
instructions ``BYPASS``, ``IDCODE``, ``SCAN_MODE``, ``MBIST_RUN`` and
``MBIST_STATUS`` (*Rosebay-VRC interface*, TAP). The block has no pads, so it
has no boundary-scan register. ``SCAN_MODE`` drives ``test_mode`` and
``MBIST_RUN`` drives ``bist_run``, both synchronized into ``clk``.

Memory BIST
-----------

Each ``vrc_mbist`` engine runs March C- on all of its macros in parallel at
``clk``: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
down (r0), with all-zero and all-one words. A read is compared one cycle later
and a mismatch sets the macro's sticky fail bit. The engines start on the rising
edge of the synchronized ``bist_run``, hold their macros while ``bist_run`` is
high, and set done when finished. The port readies stay low while ``bist_run``
is high. You run BIST with no traffic at the ports and apply ``rst_n`` before
functional use.

ECO 1: tie rule option
======================

Release 1.1 is release 1.0 with ECO 1, which lets a voxel hit win a tie against
the opaque depth. The register ``MERGE`` at ``0x034`` holds the bit
``HIT_WINS_TIE``, which travels to the core with the rest of the configuration
and follows the working-copy rule (*Rosebay-VRC interface*, MERGE). With the
bit at 0 the block behaves as release 1.0, except that an access to ``0x034``
completes without ``pslverr``. Only the top changes: the partition's RTL,
netlist, layout and views are the released ones, and no port of either level
changes. ``ID`` reads as in release 1.0.

The change is made as a production block owner makes a late functional change.
The released RTL, testbench, model and scripts stay as they are, so ``make``
still rebuilds the release 1.0 databases. The RTL, testbench and model changes
are patches in ``eco/``, which ``make eco-sources`` applies to a copy under
``build/eco1/src``. The patched top is synthesised with the release top's script
and settings, and the ECO stage (``flow/vrc_top_eco1/eco.tcl``) edits the routed
release top:

1. The fan-in cones of the registers in ``eco/registers.txt`` are read from the
   patched netlist, up to register outputs, macro pins and ports.
2. The new registers are made as scan flops under their synthesis names, and
   the cones are copied in as new cells. The changed registers take their new
   cones, and the old gates that then drive nothing are swept.
3. Each new cell is placed among what it connects to, off the macros and their
   halos. Fill is removed around those places, every other cell is locked, and
   the new cells are legalized.
4. Each new register joins the clock leaf net and scan enable of the nearest
   scan flop of its own synthesised clock, and is stitched into that flop's chain
   right after it, so that no chain changes clock domain and no lockup latch is
   added.
5. The wires of every net with a new, moved or lost pin are removed and routed
   again, incrementally, and the rows are filled again under the prefix
   ``eco1_FILLER_``.
6. The extracted wires are timed in every mode, and the stage stops on a failing
   path.

The registers whose next state changes are the MERGE read data
(``prdata[0]``), ``pslverr``, ``pready_q``, the transfer's ``cfg_dirty`` and
``cfg_wait``, and the merge's ``s4_replace``. The new ones are
``hit_wins_tie`` (``pclk``), its bit of the transfer on each side
(``fwd_hold[49]`` in ``pclk``, ``dst_fwd_data[49]`` in ``clk``) and the working
copy ``work_hit_wins_tie`` (``clk``). Equivalence of the ECO netlist with the
patched RTL shows that no other register changed.

The ECO's own sign-off configuration, ``signoff/vrc_top_eco1.toml``, includes
the top's locked limits and keeps, against the release top, the ports, pins,
pin order, outline, placement and clock tree. Its exceptions are the four new
registers, which join the clock tree, and the 110 swept gates. Fill is removed
and placed again, and the placement check leaves it out. The goals below were
set from one trial round on a scratch copy of the release database, before the
first recorded run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Trial round
     - Goal
   * - cells added
     - 238
     - at most 260
   * - cells removed
     - 110
     - at most 120
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - 818
     - at most 900

In the trial round the cones held 234 gates behind 157 boundary nets, and the
four new flops and the gates landed within 1.45 um of their computed places.
3,292 fill cells were removed, 249 nets were released for routing and the
router also moved the wires of 569 neighbouring nets. The flow's timing was the
release's: setup +11.7 ps and hold +6.2 ps in ``func``.

Why not a metal-only change
---------------------------

A metal-only change keeps the base layers, so every new gate and flop must
already stand in them as a spare cell. Release 1.0 has none: all 33,748 cells
of the top serve the function, as the statement of work asks, and its
remaining sites hold only fill and tap cells. ECO 1 needs four new flops, two
on each clock, and the synthesised cones bring 234 gates, so it must add
cells. A later release that wants metal-only changes needs the following.

- Spare groups along the spine, for example one every 50 um beside the APB
  registers, the configuration transfer and the merge. A group of two scan
  flops, two each of NAND2, NOR2, AOI22 and INV, an XOR2 and an AO22 takes
  1.52 um2, so ten groups cost 15 um2 of the top's 150,324 um2.
- Spare flops on the clock tree of each domain (``clk`` and ``pclk``) and in
  the scan chains, with their inputs tied and their outputs open, kept by
  ``dont_touch`` after global placement (a ``dont_touch`` flop stops the clock
  tree builder, so the flops stay free and the gates are held).
- A patch cut at nets that equivalence proves equal between the old and new
  netlists, so that a change such as ECO 1 comes to about 15 gates instead of
  whole cones, which ten spare groups can serve.
- An exception in the statement of work for cells that do not yet serve the
  function.

Release 1.3 builds these spare groups into both levels of the 1.10 GHz grade
(Production base: spare cells and decap (release 1.3)).

Speed grade 1.10 GHz
====================

Release 1.2 is the release 1.1 function closed at 1.10 GHz, with ``clk`` at
0.909 ns in ``func``, ``capture`` and ``mbist``. Shift stays at 10 ns on the
core clock pin, and ``pclk`` (10 ns) and ``tck`` (20 ns) stay asynchronous.
Every other target of release 1.0 stands: setup at SS and hold at SS and FF in
every mode with 30 ps and 8 ps of uncertainty and 5% OCV, the port delays in
picoseconds, insertion, skew, the SLVT share, IR drop at the grade's own power,
chains, lockups, BIST and the throughput in cycles.

The grade is a new implementation of both levels from synthesis, not an ECO,
and it is pin- and footprint-compatible with release 1.0. A chip floorplanned
for release 1.0 takes it unchanged: the partition (222.264 x 133.380 um) and
top (456.732 x 329.130 um) outlines, every pin's layer, shape and place, the
macro places, the power grid and the clock H are those of release 1.0.

Sources and builds
------------------

``make grade-sources``, which every grade target runs first, copies the
release sources to ``build/grade1100/src`` and applies the ECO 1 patches, then
any patch in ``grade/``. ``make grade`` builds both levels to GDS. Release 1.1 keeps its
own copy under ``build/eco1/src`` with the ECO 1 patch alone, and ``make``
still builds release 1.0 from ``rtl/``. The grade's levels build in
``build/vrc_part_1100`` and ``build/vrc_top_1100`` with the release levels'
flow scripts; module, port, clock and mode names are unchanged, and the
grade's top places the grade's own partition. The testbench, its cases and the
ECO 1 bench patch are used as they stand. Eleven of the twelve bench runs take
``+period_ns=0.909``. The twelfth is ``+test=workload`` alone, because the
locked power workload names that run and adds the period itself, and the
design check allows twelve runs. The bench check runs it at the bench's
default period, and the power and IR checks run it at 0.909 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.0 and 1.1
     - Grade
   * - sign-off configurations
     - ``vrc_part``, ``vrc_top``, ``vrc_top-eco1``
     - ``vrc_part_1100``, ``vrc_top_1100``
   * - constraints
     - ``constraints/vrc_*``
     - ``constraints/grade/``
   * - synthesis leakage price
     - 0.3
     - 0.1
   * - partition core
     - sized from the netlist
     - held at 490 rows of 4,116 sites

The grade's constraints differ from the release's in the period, in the bounds
of one core period on the crossings between ``clk``, ``pclk`` and ``tck`` and
on ``rst_n`` (909 ps), in the scan port bounds of ten core cycles (9,090 ps),
and in the partition's port split below.

Port split
----------

Every partition pin is registered on both sides of the boundary, so a
crossing holds the partition's port register and its wire to the north edge,
the top's channel wire and register, and the skew between the two trees. In
release 1.0 the top took 300 ps of the cycle and the partition the rest less
uncertainty. At 0.909 ns that would leave 909 - 300 - 30 = 579 ps, and no
room for what neither level's own run can see. Flat timing sees it: in
release 1.0 the crossing from ``u_part1`` ``hit_data[77]`` to
``u_merge.arrive_data[173]`` read +43.7 ps in the top's sign-off with the
partition's views and +14.7 ps in flat timing, 29.0 ps less. The top's own
flow, which extracts the wires as flat timing does, read +14.0 ps on the same
path, so 0.7 ps of the difference is the views' clock and OCV model and 28.3 ps
is sign-off's extraction against the flow's.

The grade keeps a term of 30 ps for both and takes it from the partition's
share.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Share of a crossing
     - Release 1.0 (ps)
     - Grade (ps)
   * - cycle
     - 952
     - 909
   * - setup uncertainty
     - 30
     - 30
   * - top: channel wire, register and skew
     - 300
     - 300
   * - flat against the levels' runs
     - 0
     - 30
   * - partition: port register and wire to the pin
     - 622
     - 549

The partition's port delays are therefore 330 ps in every mode, and its
sign-off configuration holds them to at least 330 ps. Flat timing of the grade
judges every crossing, and the ``hit_data`` to ``u_merge.arrive_data``
crossing's slack is given for each run in the run records.

Synthesis and utilization
-------------------------

First placement of a partition must land within the project's band around
62%. Release 1.0 placed at 61.8%, and each 1% of added cell area raises that by
about 0.38 points, so the grade's synthesis may add at most about 3% of cell
area over release 1.0's first synthesis. A lower leakage price lets synthesis
reach for the faster thresholds where the shorter cycle needs them.

The grade's first synthesis against release 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - First synthesis
     - Partition, 1.0
     - Partition, grade
     - Top, 1.0
     - Top, grade
   * - cells
     - 58,918
     - 57,856
     - 26,035
     - 25,801
   * - cell area (um2, SRAMs included)
     - 16,357.0
     - 16,259.3 (-0.6%)
     - 6,692.3
     - 6,686.9 (-0.1%)
   * - SLVT cells
     - 2.4%
     - 9.3%
     - 0.4%
     - 1.2%
   * - first placement
     - 61.8%
     - 61.6%
     -
     -

The partition's core is held at release 1.0's 490 rows of 4,116 sites. Its
netlist alone would have asked for 489 rows of 4,101 sites.

Closure
-------

The levers were taken in this order: threshold voltage, then sizing and
buffering of the spine and of the partition's long nets, then placement of the
port registers, and only then an RTL stage on the top's hit path. No stage may
add latency in the lane step loop.

The first lever was enough. With leakage priced at 0.1 instead of 0.3,
synthesis met the 909 ps estimate with 10 ps to spare at a smaller area, and
the layout's repair then took the remaining paths with sizing alone. Neither
level needed new buffering of the spine, a port register moved, or an RTL
change, so ``grade/`` holds no patch. Run 12 gives the figures stage by stage.

Production base: spare cells and decap (release 1.3)
====================================================

Release 1.3 is release 1.2, the 1.10 GHz grade, built again with spare cells
and decap in both levels, so that its base layers can go to production and a
later fix can be made as a metal-only change. The function, the RTL (the
grade's copy of the release 1.1 sources), the constraints
(``constraints/grade/``), the period of 0.909 ns and every target of the grade
stand unchanged: setup at SS and hold at SS and FF in every mode with 30 ps
and 8 ps of uncertainty and 5% OCV, the clock at the partition pins,
insertion and skew, the SLVT share, IR drop, chains and lockups, BIST, the
first placement's utilization band and the throughput in cycles. It is pin-
and footprint-compatible with release 1.0 exactly as the grade is.

Sources and builds
------------------

The sign-off configurations are ``vrc_part_1100_spare`` and
``vrc_top_1100_spare``, each with its own locked limits, whose bars are the
grade's. ``make spare`` builds both levels into
``build/vrc_part_1100_spare`` and ``build/vrc_top_1100_spare``; the release's
top places the release's own partition. Both levels start from the grade's
synthesized netlists, copied with the same SHA-256, and from the grade's
database after scan insertion, which holds the grade's floorplan, grid, pins
and scan flops. The layout is new from global placement on. Each stage runs
the level's own script of the grade; ``flow/spare/place_global.tcl``,
``repair.tcl`` and ``route.tcl`` source it with the spare groups, the spare
flops' hold after the tree and the decap added (``flow/spare/spare.tcl``). Releases 1.0, 1.1 and 1.2 build from the same
checkout with their DEFs unchanged, and ``make release-defs`` compares all
five with the digests that runs 11 and 12 signed off.

Spare cells are not cells of the function
-----------------------------------------

Every cell of the function serves it, as the statement of work asks. Spare
cells are physical ECO provisions, like tap, fill and decap cells: they are
not logic of the function, functional mode never reads them, and they are
counted apart. The cell targets (65,000 a partition, 35,000 in the top,
295,000 in all) are compared with the function's cells alone, and no size
figure rests on the spares. The spares stay under 2.5% of each level's cells.

Groups
------

A group holds 14 cells of the regular threshold, in two abutting rows:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Cells
     - Master
     - Connection
   * - 2 scan flops
     - ``SDFHx1_ASAP7_75t_R``, the design's flop cell
     - D tied low; CLK, SI and SE as on the neighbouring registers
   * - 2 NAND2, 2 NOR2, 2 INV, 1 XOR2
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``XOR2x1``
     - every input on the group's TIEHI, output open
   * - 2 AOI22, 1 AO22
     - ``AOI22x1``, ``AO22x1``
     - every input on the group's TIELO, output open
   * - 1 TIEHI, 1 TIELO
     - ``TIEHIx1``, ``TIELOx1``
     - drive the group's own inputs only

A group is 3.62 um wide and two rows (0.54 um) high, 1.85 um2 of cells. Group
N's cells are ``spare_gN_*`` (``spare_gN_ff0``, ``spare_gN_nand2_1``, ...), and
its tie nets ``spare_gN_hi`` and ``spare_gN_lo``.

Places. The groups are placed after the first global placement, in this order:

1. A grid over the bounding box of the level's rows: C columns and R rows of
   places, each pitch at most 25 um, and half the two pitches together at most
   22.5 um. A point between four places is then within 22.5 um of a place,
   and within about 24 um of every cell of its group, whose cell centres
   lie within 1.5 um across and 0.14 um up or down of the group's centre as
   drawn. Legalization may later move a cell of a group by a few sites, so
   the check measures the reach from the cells' final places. A place that
   lies in
   no free row space moves to the nearest free space of two abutting rows
   within 10 um, or is skipped.
2. One group at the mouth of each SRAM pin channel, where the hold buffers of
   the SRAM inputs sit, unless a grid group stands within 8 um of it. Neither
   level's pin channels hold rows (the rows begin at the macros' halo), so the
   group stands in the first rows beyond the channel's end.
3. More groups wherever a sample point of the row space (every um of every
   second row) still lies farther than 24 um from all of one group.
4. In the top, after the chains are stitched, the group beside the TAP, with
   its flops on ``tck``. The TAP's 74 cells spread over the spine, so the
   group stands at the TAP cell that has the most other TAP cells within
   25 um.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Partition
     - Top
   * - row space
     - 222.26 x 88.02 um above the SRAM row
     - the spine, 454.57 x 58.05 um, less the tile buffer
   * - grid
     - 10 x 4 places, 22.23 x 22.00 um, all placed
     - 19 x 3 places, 23.92 x 19.35 um; 53 placed, the 4 middle places over
       the tile buffer skipped, the other places there moved onto the rows
       beside its macros
   * - pin channel mouths
     - 6 groups, above the six channels
     - 1 group; a grid group serves the other 3 within 8 um
   * - added for reach
     - none
     - 2
   * - beside the TAP
     - none
     - 1, flops on ``tck``
   * - groups, cells
     - 46 groups, 644 cells
     - 57 groups, 798 cells
   * - share of the level's cells
     - 0.94% of 68,642 (cap 2.5%)
     - 2.33% of 34,272 (cap 2.5%)

The plan expected about 41 groups a partition and 47 in the top. The
partition's figure is 46 because a 25 um grid with the groups' own extent
needs 10 columns, not 9, and its six pin channel mouths each get one. The
top's is 57 because the places over the tile buffer move onto the narrow
rows beside its macros instead of being dropped, so that those rows stay in
reach, and two more groups close the last gaps. The channels between
partitions hold no rows, so no group stands there.

Connections and clocks. Every input of a spare gate is tied to its group's
TIEHI or TIELO, and every output stays open. The gates and ties, and their tie
nets, are held by ``dont_touch`` from global placement on. The spare flops are
held only from the first repair after the clock tree, since a ``dont_touch``
flop stops the tree builder, and a repair left free upsized three of them in
the first build. A spare flop's clock is the clock that most of the eight
registers nearest its group take, followed up through the clock gates to an
ungated net. Where the registers hang on more than one clock, as in the top,
the level is placed once more for timing before the groups go in, so that
the registers stand about where they end; the check asks that at least three
of the eight registers nearest each spare flop take its clock. The clocks are
``clk`` in a partition, and in the top ``clk`` or the APB clock after its
multiplexer (``u_pclk_mux``, ``pclk`` in functional mode). The tree
builder then hangs it on an ungated branch, and a metal-only change that uses
it needs no change to the tree. Its SE is on
``scan_en``, and the stitching, which orders the flops by place, puts it in a
chain like any other flop, so that its QN drives only the next scan input.
The two flops beside the TAP are on ``tck`` with SI and SE tied low and QN
open, out of the chains as the TAP's own flops are. The groups stand firm
through both global placements and are then placed like any cell, so that
legalization can move one off a cell that a later stage fixes in place (the
clock H's centre buffer took a place of the top's grid).

No timing exception covers a spare cell. In the top, a chain may end on a
spare flop on the APB clock beside the APB registers, as it may end on an APB
register, and the sign-off configuration lists that crossing to ``scan_out``
with theirs. Equivalence proves both final netlists equal to the grade's RTL
with the spares in them. It counts the spare flops among the registers that
the RTL lacks, but does not name them; their outputs reach only scan inputs,
which ``scan_en`` held low never selects.

Closing the route
-----------------

The route stage of each level first routes any net that its last repair left
without a wire, then times the routed wires with each mode's case analysis on
the ports, as the constraints give it. Where setup
still fails, ECO rounds on the routed database follow, with the database
before them kept as ``route_before_eco``. A round moves each buffer of a
failing path that stands more than 10 um off the box of its driver and loads
to the middle of that box, or else routes again each net of a failing path
whose wire is longer than 1.5 times its pins' span plus 10 um, or else repairs
setup by sizing and buffering. The rows are filled again before each routing
pass. A stage that still fails setup after four rounds stops with an error.
Then each net that drives a pin past its slew limit is routed again where its
wire runs far longer than its pins' span, or else repaired by sizing and
buffering, in up to three rounds, and a net still past the limit stops the
stage.
In the release's build the partition needed no round. The top's route left
setup 88.9 ps short on nets that the router had taken around the tile buffer,
two to five times their pins' span, and one round routed six of them again
and met setup (run 13).

Base layers and metal-only changes
----------------------------------

The base layers are every device layer, the local interconnect, V0 and M1,
with every cell, fill and decap cell in its place. A later metal-only change
keeps them and changes only V1 and the metals above; its own sign-off
configuration holds them with a ``[frozen]`` table against this release's
routed databases. Every spare pin that such a change rewires is reached from
M2 and above: the signal pins of the nine spare masters lie on M1, where a V1
via from M2 lands, and D, SI and SE of the flop and both inputs of the XOR2
reach M2 themselves. To use a spare input, the change cuts its M2 or V1
connection to the tie net, which the router drew above M1, and wires the new
net in V1 and above.

One group can build, for example:

- a two-input function of two existing nets into a new register: NAND2 or
  NOR2 (with INV for AND or OR, XOR2 for a compare) into a spare flop's D;
- a gated hold of one register: AO22 as a 2:1 multiplexer on its D (INV for
  the select's complement), the register's own output fed back;
- a two-bit compare of two pairs of nets: two XOR-like terms from XOR2 and
  AOI22 with INV, joined in a NOR2;
- up to two new registers, each with a 2:1 multiplexer or a two-input
  function ahead of it.

The largest change is bounded by the groups within 25 um of the place where
it is needed. The spare check counts them at every row site of both levels:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Site
     - Partition
     - Top
   * - fewest groups in reach (worst site)
     - 1 (beside the west edge, at (0.03, 46.84) um)
     - 1 (at (301.83, 186.44) um, in the rows beside the tile buffer)
   * - lower left corner
     - 2 groups, the nearest wholly within 23.22 um
     - 1 group, wholly within 23.11 um
   * - middle of the lower edge
     - 4 groups
     - 1 group
   * - largest reach to a nearest group
     - 24.46 um
     - 23.38 um

Where one group is in reach, the largest change is one group: two flops and
ten gates, for example two new registers with a two-input function each, or
one gated hold and one compare. Where four are in reach, four times that.
Most sites have two groups in reach. The share of row sites with one, two,
three and four or more groups in reach is 9.0, 65.5, 22.6 and 2.9% in the
partition and 15.9, 60.4, 21.3 and 2.4% in the top. The gates are x1 cells of
the regular threshold and a group holds no buffer, so a change that drives a
long net, or lands on a path with a few picoseconds of slack, may not meet
timing with the cells in reach. Every change is timed in its own sign-off.

The kit's ``TIEHIx1`` and ``TIELOx1`` layouts carry four markers of the rule
``LIG.LISD.S.7`` each, in the local interconnect, and some SLVT cells beside
decap cells give ``GATE.ACTIVE.S.4`` markers. Sign-off does not judge these
rules, which stock blocks break too, and a metal-only change cannot remove
them, since they lie in the base layers.

Decap
-----

Decap fills the rows. Every free row space that takes a decap cell gets the
widest that fits (``DECAPx10``, ``x6``, ``x4``, ``x2``, ``x1``: 22, 14, 10, 6
and 4 sites), and plain filler (2 and 1 sites) takes only the gaps too narrow
for one. Each fill cell takes the threshold of its neighbour. Decap goes in
before detailed routing: each detailed placement of the routing stage first
takes fill and decap out, so that repairs find room, and puts them back, and
each detailed route fills whatever is still free first.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Partition
     - Top
   * - decap cells
     - 41,185
     - 61,913
   * - decap area
     - 7,107.1 um2
     - 15,816.3 um2
   * - plain fillers
     - 37,486
     - 22,997

The kit's Liberty has no decap cells, so the power figure leaves their
leakage out, and the kit gives no capacitance for them, so no dynamic drop
analysis is made. Static drop does not depend on decap. Sign-off reads
0.128% at VDD and 0.126% at VSS in a partition (limit 0.5%) and 1.50% and
1.65% in the top (limit 1.9%), at 69.9 mW a partition and 316.8 mW for the
block (run 13).

Checks
------

``make spare-check`` reads both routed DEFs. It lists every spare cell (level,
group, instance, cell, place, orientation, clock) in ``spare_list.tsv``,
which the hand-off carries, counts the groups and their share of the level's
cells, measures the reach from every row site to every group, and checks the
connections above and the decap. It fails on a spare gate input that is not on
its group's tie, a spare gate output that drives a net, a spare flop connected
otherwise than above, a clock through a gate, a row site outside the channels
between partitions farther than 25 um from all of one group, or a fill run
that holds plain filler where a decap cell fits, any row site without a
cell, or a wire of a spare net on M1. ``make spare-check-bad`` runs it on
copies of both routed levels with one fault each (a spare gate input off its
tie, a gate output on a net, a flop's D tied high, a flop's SE tied low),
where it must fail, and ``tests/test_spare_check.py`` runs it on a small
drawn design with each fault. Every project check of the grade runs on the
release's databases (``make spare-project-checks``), and ``make signoff-1.3``
signs off both levels and runs them all.

Sizes and margins
=================

Partition area
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count x size
     - Area (um2)
   * - scan flops
     - 12,000 x 0.36
     - 4,320
   * - other cells
     - 53,000 x 0.08
     - 4,240
   * - 256x64 macros (16.72 x 42 um)
     - 8 x 702.2
     - 5,618
   * - 256x32 macros (8.36 x 42 um)
     - 4 x 351.1
     - 1,404
   * - total
     -
     - 15,582

At 62% this needs 15,582 / 0.62 = 25,132 um2. The planned 210 x 125 um is
26,250 um2, which the estimate fills to 59%. The size is corrected from the
first synthesis, so that placement starts at 62%. The macro row is
8 x 16.72 + 4 x 8.36 = 167 um long and 42 um tall, which leaves about 43 um of
the 210 um for the six shared pin channels and the macro halos.

The floorplan sizes the core from the synthesized netlist. It counts what first
placement holds: the cells, their scan twins, the SRAMs, a ``BUFx3`` at each of
the 653 signal ports, four taps a row, and 3.7% of the cell area for the
buffers that repair adds (what the first placement of the previous outline
added). It keeps the planned 210 x 125 aspect.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item at the floorplan
     - Area (um2)
   * - cells and scan twins
     - 10,696.0
   * - SRAMs
     - 7,022.4
   * - port buffers, repair and taps
     - 510.1
   * - total, at 62%
     - 29,401

The core is 222.264 x 132.300 um. With the 1.08 um pin strip above it the
partition is 222.264 x 133.380 um, 29,646 um2 (1.67:1), within the 30,000 um2
that the outline allows. First placement reads 61.8% (run 09).

Outline
-------

The width is two partitions and the channel, 2 x 210 + 10 = 430 um. The height
is two partitions and the spine, 2 x 125 + 60 = 310 um, and 430 / 310 is 1.39.
The spine's height is set by the 42 um tall macros that stand in it (eight of
them, 67 um of its length) and by the east-west buses, not by the area of the
top's 35,000 cells. The cells add up to 4 x 65,000 + 35,000 = 295,000.

Built from the 222.264 x 133.380 um partitions, with a 10.044 um channel, a
60.210 um spine and a 1.08 um margin on every side, the outline is
456.732 x 329.130 um, 150,324 um2 (1.39:1), within the 152,000 um2 allowed.

On the west edge, 390 pins share the spine's 60 um, a pitch of about 0.15 um,
which fits with one pin on every third track of M4 (48 nm) and M6 (64 nm). The
south edge's 513 pins take about 66 um at one pin on every second M7 track.

Clock
-----

The insertion split is 250 ps in the top plus at most 350 ps in a partition,
600 ps against the 650 ps limit, which leaves 50 ps. Run 09 reads 250.4 to 254.4 ps
at the partition clock pins, so the top's share is missed by up to 4.4 ps, and
195 to 289 ps in a partition, 544.3 ps in all. The trunk's 480 um sets the
top's share.

Port timing
-----------

At 0.952 ns less 30 ps of setup uncertainty, the ray ports leave 542 ps after
their 380 ps budget and the depth and result ports 447 ps after their 475 ps,
each for a path to a register next to its pins. The fill ports leave about
490 ps after their 430 ps, for about 150 um from the north edge to the spine
register on M7 with repeaters.

IR drop
-------

3% at 1.25 times the dense-march power is 2.4% at that power, shared as 0.5% in
a partition and 1.9% in the top (3.2 mV and 12.0 mV at 0.63 V). At about 25 mA a
VDD bump, the top's grid must keep the drop from a bump to the partitions' M6
pins within 12.0 mV. These figures are estimates (see Power and IR drop). The
whole sign-off runs of commit ``ab652db`` read 0.13% in a partition and 1.38%
(VDD) and 1.48% (VSS) in the top, with each partition drawing 66 mW.

Throughput
----------

Each lane samples at most one voxel a cycle, so the block peaks at
4 x ``NUM_LANES`` samples a cycle, 16 at 4 lanes. The throughput tile has 1,024
rays averaging 48 samples, 49,152 samples, which take 49,152 / 16 = 3,072 cycles
at the peak rate. Each step takes an issue slot, so lookups (at least one for
each ray, 64 cycles over the tile), skips and replays add to this, as do the
ramp at the start (rays arrive one a cycle, so all lanes hold eight rays only
after 128 cycles) and the tail, in which a lane with one ray left steps it only
once in seven cycles. The goal is 4,000 cycles at 4 lanes, scaled by
4 / ``NUM_LANES``, from the last fill beat accepted to the first result beat
valid, so the product of tile cycles and lanes must be at most 16,000. The cycle
count expected for the tile comes from the reference model's cycle estimate, and
the workload run measures it.

The top-level testbench's run ``+test=workload`` loads the throughput tile and
then a dense-march tile in which every lane samples every cycle as far as bank
conflicts allow. It prints these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Meaning
   * - ``FIGURE lanes``
     - ``NUM_LANES``, read from the ``ID`` register
   * - ``FIGURE tile_cycles``
     - Cycles of the throughput tile from its last fill beat accepted to its
       first result beat valid
   * - ``FIGURE tile_samples``
     - ``TILE_SAMPLES`` of the throughput tile, at least 49,152, checked against
       the reference model
   * - ``FIGURE dense_start_ns``, ``FIGURE dense_end_ns``
     - The dense-march window, over which power and IR drop are taken

The partition is tested where it stands, by this testbench.

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - fill of a full tile
     - 128 map beats at one every second cycle on average plus 510 brick beats
       at one a cycle, which the writer takes in 766 cycles. With the skid
       buffer two beats ahead of it, the 638 beats sent with ``fill_valid``
       held high are taken within 764 cycles.
   * - depth of a tile
     - 128 beats at one every second cycle on average, which the writer takes
       in 256 cycles. With the skid buffer two beats ahead of it, the 128
       beats sent with ``depth_valid`` held high are taken within 253 cycles.
   * - results of a tile
     - 256 beats, at least 256 cycles
   * - BIST
     - 10 operations an address x 256 addresses = 2,560 cycles plus start-up,
       against the 50,000-cycle limit
   * - partition scan chains
     - 12,000 / 48 = 250 flops a chain, against 400
   * - top scan chains
     - 22 chains of about 355 flops hold the top's 7,807 scan flops
   * - SLVT cells
     - at most 28% at each level
   * - timing
     - setup uncertainty 30 ps, hold 8 ps, 5% OCV

Timing through the macros rests on the typical-only SRAM model, so the slack of
the S4 and S5 paths and of the tile buffer at SS and FF is an estimate.
