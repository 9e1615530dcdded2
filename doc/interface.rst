=====================
Rosebay-VRC interface
=====================

This document specifies what you see at the ports of ``vrc_top`` and at the
boundary of each ``vrc_part``. The function behind the ports, the resets and
the timing modes are in *Rosebay-VRC specification*.

Top ports
=========

Budgets are input and output delays against the clock named in the row. Each
port meets a port register, and the only combinational paths from an input to an
output are the raw resets that gate the ready outputs.

Some input bits are reserved, and the block never reads them: bits [31:24] of
each ``depth_data`` word, ``ray_data[127]``, ``pwdata[31:24]``, ``pstrb[3]``
and ``pprot``. Each is left unconnected inside the block, so its value has no
effect and it has no timing requirement. You can drive these bits to 0 or
leave them at any value.

Clock and reset
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - SW corner
     - 0.952 ns, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - SW corner
     - at least 16 ``clk`` cycles low

Ray ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``ray_valid``
     - in
     - 1
     - ``clk``
     - W
     - 380 ps
   * - ``ray_last``
     - in
     - 1
     - ``clk``
     - W
     - 380 ps
   * - ``ray_data``
     - in
     - 128
     - ``clk``
     - W
     - 380 ps
   * - ``ray_ready``
     - out
     - 1
     - ``clk``
     - W
     - 380 ps

Depth ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``depth_valid``
     - in
     - 1
     - ``clk``
     - W
     - 475 ps
   * - ``depth_last``
     - in
     - 1
     - ``clk``
     - W
     - 475 ps
   * - ``depth_data``
     - in
     - 256
     - ``clk``
     - W
     - 475 ps
   * - ``depth_ready``
     - out
     - 1
     - ``clk``
     - W
     - 475 ps

Fill ports
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - N
     - 430 ps
   * - ``fill_last``
     - in
     - 1
     - ``clk``
     - N
     - 430 ps
   * - ``fill_data``
     - in
     - 256
     - ``clk``
     - N
     - 430 ps
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - N
     - 430 ps

Result ports
------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - E
     - 475 ps
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - E
     - 475 ps
   * - ``res_data``
     - out
     - 256
     - ``clk``
     - E
     - 475 ps
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - E
     - 475 ps

APB ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``pclk``
     - in
     - 1
     -
     - S
     - 10 ns
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - S
     - at least 4 ``pclk`` cycles low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - S
     - 4 ns
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - S
     - 4 ns
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - S
     - 4 ns
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - S
     - 4 ns
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - S
     - 4 ns, ignored
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - S
     - 4 ns
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - ``pclk``
     - S
     - 4 ns
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - S
     - 4 ns

TAP and scan ports
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``tck``
     - in
     - 1
     -
     - S
     - 20 ns
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - S
     - at least 1 ns low
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck``
     - S
     - 8 ns
   * - ``tdo``
     - out
     - 1
     - ``tck``, falling edge
     - S
     - 8 ns
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - S
     - 4 ns in shift
   * - ``scan_in``
     - in
     - 214
     - ``clk``
     - S
     - 4 ns in shift
   * - ``scan_out``
     - out
     - 214
     - ``clk``
     - S
     - 4 ns in shift

There are 48 chains in each partition and 22 in the top, 214 in all (``C`` in
the port declaration). Outside shift the tester must still hold ``scan_in`` to
the shift budget and strobe ``scan_out`` only while shifting
(*Rosebay-VRC specification*, Scan). ``scan_out`` is tied to 0 in the RTL and the chains are
stitched by the flow. ``vrc_top`` has no parameter. The lane count is the
constant ``NUM_LANES`` of the package ``vrc_pkg``, 3 in the built design, which
``vrc_part`` takes as the default of its parameter ``NUM_LANES`` (the top does
not override it) and ``ID`` reads.

Streams
=======

Rays, fill, depth and results are valid/ready streams on ``clk``.

- A beat is transferred on a rising edge of ``clk`` at which valid and ready are
  both high.
- Once the sender raises valid, it holds valid, data and last unchanged until
  the beat is transferred. The block does this on ``res_valid``, and it expects
  the same of the senders of rays, fill and depth.
- Each ready of the block is a flop output ANDed with the raw ``rst_n``.
  It does not depend on valid in the same cycle, and it can fall without a
  transfer.
- Last is read only in a beat that is transferred. It marks the last ray, fill
  beat, depth beat or result beat of a tile.
- Valid can stay low between beats for any number of cycles.

Each input passes a two-entry skid buffer. The three inputs are independent,
and each of them must deliver the whole of its tile. The block always takes
186 rays of a tile ahead of its depth, and a ray beyond those can wait for the
depth of the tile's earlier hits (*Rosebay-VRC specification*, Tile
processing). The depth of a tile must therefore not wait for its rays beyond
the 186th. A tile has at least one ray, and pixels can repeat within a
tile.

Tile order
----------

A tile starts with its first fill beat. The block accepts beats in this order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stream
     - Accepted
   * - fill, first beat
     - when the previous tile is resolved and no partition is busy
   * - fill, other beats
     - when all four partitions have a fill credit. Brick beats can be taken
       one a cycle and map beats one every second cycle on average.
   * - rays
     - after the tile's ``fill_last``, up to its ``ray_last``. The first two go
       into the skid buffer a few cycles after ``fill_last``. The rest are taken
       once every partition has written the fill (16 cycles after
       ``fill_last`` for a full fill sent with ``fill_valid`` held high), then
       one a cycle while some partition has a ray credit.
   * - depth, first beat
     - after the previous tile's last result beat has been read from the tile
       buffer, and at once after reset
   * - depth, other beats
     - one every second cycle on average. The skid buffer takes two beats ahead
       of the writer, so the first three beats of a tile can be taken in
       consecutive cycles, and 128 beats sent with ``depth_valid`` held high
       are taken within 253 cycles.
   * - results
     - start when the tile is resolved, all 128 depth beats are written and the
       merge pipeline is empty, one beat a cycle while ``res_ready`` is high

In addition ``ray_ready``, ``fill_ready`` and ``depth_ready`` are low during the
core reset, after it until the configuration has reached the core, and while the
TAP holds ``MBIST_RUN``.

Ray word
========

One ray a beat on ``ray_data``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Format
   * - [9:0]
     - pixel ``p``
     - ``y = p[9:5]``, ``x = p[4:0]``
   * - [22:10]
     - origin x
     - unsigned Q7.6 voxels (13 bits)
   * - [35:23]
     - origin y
     - unsigned Q7.6
   * - [48:36]
     - origin z
     - unsigned Q7.6
   * - [73:49]
     - inverse direction x, magnitude
     - Q13.12 (25 bits). All ones means the ray never crosses an x boundary.
   * - [74]
     - inverse direction x, sign
     - 1 for a negative direction
   * - [99:75], [100]
     - inverse direction y, magnitude and sign
     - as for x
   * - [125:101], [126]
     - inverse direction z, magnitude and sign
     - as for x
   * - [127]
     - reserved
     - ignored

The origin is clipped to the volume (0 to 64 on each axis) by the sender. The
direction is a unit vector, and the word carries the inverse of each of its
components. A ray that starts outside the volume after the start-voxel rule
retires as a miss with reason 1 (*Rosebay-VRC specification*, Ray setup).

Fill beats
==========

A tile's fill is 128 map beats followed by two beats for each brick, in slot
order (slot 0 beat 0, slot 0 beat 1, slot 1 beat 0 and so on), with
``fill_last`` on the final beat. Slots run from 0 to 254.

Map beat ``k`` (0 to 127) carries map entries ``i = 32k`` to ``32k + 31``. Entry
``i`` is in bits ``8e+7`` to ``8e`` with ``e = i - 32k``, and belongs to brick
``bx = i[3:0]``, ``by = i[7:4]``, ``bz = i[11:8]`` (``i = bz*256 + by*16 + bx``).
An entry holds the brick's slot, or ``8'hFF`` for an empty brick.

Brick beat ``h`` (0 or 1) of a slot carries 32 densities of 8 bits. Byte ``b``
(0 to 31), in bits ``8b+7`` to ``8b``, is the density of local voxel
``lx = b[1:0]``, ``ly = b[3:2]``, ``lz = {h, b[4]}``. The voxel of a brick
``(bx, by, bz)`` at local ``(lx, ly, lz)`` is ``(4*bx + lx, 4*by + ly, 4*bz + lz)``.

A map entry that names a slot the tile did not load reads whatever that slot
holds from earlier. The result of such a ray is undefined.

Depth beats
===========

Depth beat ``k`` (0 to 127) carries pixels ``8k`` to ``8k + 7``, pixel ``8k + j``
in bits ``32j+31`` to ``32j``. Bits [23:0] of each word are the opaque depth,
the ray parameter ``t`` from the ray word's origin in unsigned Q8.16 voxels.
Bits [31:24] are ignored and stored as zero. ``depth_last`` is on beat 127.

Results
=======

Result beat ``k`` (0 to 255) carries pixels ``4k`` to ``4k + 3``. Pixel
``4k + j`` is in bits ``64j+63`` to ``64j`` as ``{record, depth}``, with the
depth word in the low half. ``res_last`` is on beat 255.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Word
     - Bits
     - Field
   * - depth
     - [23:0]
     - ``t`` of the nearest surface, unsigned Q8.16
   * - depth
     - [31:24]
     - zero
   * - record
     - [7:0]
     - density of the voxel hit
   * - record
     - [13:8], [19:14], [25:20]
     - voxel x, y, z
   * - record
     - [30:26]
     - zero
   * - record
     - [31]
     - 1 when a voxel hit replaced the opaque depth

When no voxel hit replaced the opaque depth, the depth word is the opaque depth
and the record is zero.

Merge rule
----------

A hit with time ``t`` and record ``r`` replaces the stored pixel when
``t < depth``, or when ``t == depth`` and one of these holds:

- The stored record's bit 31 is 1 (a voxel hit is stored) and ``r < record``,
  as unsigned 32-bit values.
- The stored record's bit 31 is 0 (the opaque depth is stored) and
  ``MERGE.HIT_WINS_TIE`` is 1.

Miss messages write nothing. With ``HIT_WINS_TIE`` at 0, its reset value, the
opaque depth wins a tie against a voxel hit, as in release 1.0. With the bit at
1 the hit wins it. Two hits at equal ``t`` keep the smaller record in either
case.

The stored pixel is the least candidate in the total order
``(t, class, record)``, taken over the opaque depth (with record zero) and all
hits on the pixel. The class of the opaque depth is 0 and that of a hit is 1
when ``HIT_WINS_TIE`` is 0, and the other way round when it is 1. Because the
order is total and the bit is fixed for the tile, the result does not depend on
the order or timing of the hits. A hit's ``t`` is always below ``T_INF``, so a
pixel without opaque depth (``T_INF``) is never tied.

Hit message
===========

The hit message crosses the partition boundary on ``hit_data`` and is
documented here for that boundary. Each retiring ray sends one.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Content
   * - [9:0]
     - pixel
     - from the ray word
   * - [10]
     - hit
     - 1 for a voxel hit
   * - [34:11]
     - ``t``
     - entry time of the voxel hit, ``T_INF`` (``24'hFFFFFF``) for a miss
   * - [42:35]
     - density
     - 0 for a miss
   * - [48:43], [54:49], [60:55]
     - voxel x, y, z
     - 0 for a miss
   * - [62:61]
     - reason
     - 0 hit, 1 left the volume, 2 step limit, 3 far plane
   * - [71:63]
     - samples
     - density tests of the ray
   * - [79:72]
     - skips
     - saturating at 255
   * - [87:80]
     - lookups
     - saturating at 255
   * - [95:88]
     - replays
     - saturating at 255

Partition ports
===============

Directions are those of ``vrc_part``. The partition has all of its pins on its north
edge, in its own frame.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset, registered in the top
   * - ``ray_valid``, ``ray_data``
     - in
     - 1, 128
     - one ray
   * - ``ray_credit``
     - out
     - 1
     - one-cycle pulse for each ray taken from the ray FIFO
   * - ``fill_valid``, ``fill_last``, ``fill_data``
     - in
     - 1, 1, 256
     - one fill beat
   * - ``fill_credit``
     - out
     - 1
     - one-cycle pulse for each beat taken from the fill FIFO
   * - ``hit_valid``, ``hit_data``
     - out
     - 1, 96
     - one hit message
   * - ``hit_credit``
     - in
     - 1
     - one-cycle pulse for each message taken from the top's hit FIFO
   * - ``cfg_density_lo``, ``cfg_density_hi``
     - in
     - 8, 8
     - density window of a hit
   * - ``cfg_step_limit``
     - in
     - 9
     - step limit, 0 for 512
   * - ``cfg_t_far``
     - in
     - 24
     - far plane ``t``
   * - ``part_busy``
     - out
     - 1
     - a ray is in the partition (FIFO, setup, lanes or hit queue), or a fill
       beat is not yet written
   * - ``part_error``
     - out
     - 3
     - ``{FILL_ODD, FILL_LONG, FILL_SHORT}`` of the current tile's fill, held
       until the next tile's first fill beat
   * - ``bist_run``
     - in
     - 1
     - synchronized ``bist_run``
   * - ``bist_done``
     - out
     - 1
     - the engine has finished
   * - ``bist_fail``
     - out
     - 12
     - bits 0 to 7 ``u_bank0`` to ``u_bank7``, bits 8 to 11 ``u_map0`` to
       ``u_map3``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48 each
     - scan chains

Each functional signal is registered on both sides of the boundary, and credits
take the place of ready signals, so no combinational path crosses it. The scan
signals are exempt. ``scan_en`` reaches the flops through a buffer tree, and
each chain crosses the boundary through a lockup latch.

The partition's ray and fill FIFOs have eight entries each, and the top starts
with eight credits of each for each partition. The top's hit FIFO for each
partition has eight entries, and the partition starts with eight hit credits.
A sender spends a credit on each transfer. Credits return to full at both ends
on the core reset. Eight credits cover the round trip through the boundary
registers, so a partition can take a ray or a fill beat in each cycle. The fill is
broadcast, so a fill beat leaves the top only when all four partitions have a
credit. The ``cfg_*`` inputs are static during a tile, since the top changes
them only between tiles.

APB registers
=============

The APB4 slave uses ``paddr[11:0]`` with 32-bit words. ``pstrb`` selects the
bytes written in the RW registers. A W1C register clears each bit written as 1
in an enabled byte lane, and its bits all lie in byte 0. ``pprot`` is ignored.
No register has a bit in byte 3, so ``pwdata[31:24]`` and ``pstrb[3]`` are not
read. Reserved bits read 0 and ignore writes.

An access to an address not in the table (including one with ``paddr[1:0]``
not zero) completes with ``pslverr`` high, reads 0 and has no effect. A write to
an RO register completes with ``pslverr`` high and has no effect.

``pready`` is low, and the transfer waits, in these cases.

- A read of ``STATUS`` or of a ``TILE_*`` register takes a snapshot of the core
  value through a request/acknowledge handshake, so ``pready`` comes a few
  ``pclk`` cycles late.
- A write to ``DENSITY``, ``STEP_LIMIT``, ``T_FAR`` or ``MERGE`` waits until
  the core has taken the new values, which takes a few ``pclk`` cycles.
- While the core is in reset, as seen in ``pclk``, all transfers wait.
- While ``presetn`` is low, ``pready`` is low and no transfer completes.

Every other transfer takes two wait states, since the bus is registered in the
spine.

A write to ``DENSITY``, ``STEP_LIMIT``, ``T_FAR`` or ``MERGE`` starts a
configuration transfer that carries all four registers to the core. The write
completes only after the core has acknowledged that transfer, so the core holds
the new values when you see ``pready``. When a transfer is already in flight, the write waits
for it and then for a new one with the registers' values at that time. If the
core is reset during the wait, the write completes after the reset, once the
core has taken the configuration that is sent to it again.

The core runs each tile with a working copy of the configuration. The working
copy follows the transferred values between tiles and is held from a tile's
first fill beat until the tile is resolved. A configuration write that completes
before a tile's first fill beat is accepted applies to that tile. A write that
completes 5 ``pclk`` cycles or more after that beat applies to the next tile.
Between the two the order is free.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Address
     - Register
     - Access
     - Content
   * - ``0x000``
     - ``ID``
     - RO
     - identification and lane count
   * - ``0x004``
     - ``CONTROL``
     - RW
     - interrupt enables
   * - ``0x008``
     - ``STATUS``
     - RO
     - tile in progress, configuration state, tiles completed
   * - ``0x00C``
     - ``IRQ_STATUS``
     - W1C
     - interrupt causes
   * - ``0x010``
     - ``ERROR``
     - W1C
     - sticky error flags
   * - ``0x014``
     - ``DENSITY``
     - RW
     - density window
   * - ``0x018``
     - ``STEP_LIMIT``
     - RW
     - step limit
   * - ``0x01C``
     - ``T_FAR``
     - RW
     - far plane
   * - ``0x020``
     - ``TILE_SAMPLES``
     - RO
     - samples of the last resolved tile
   * - ``0x024``
     - ``TILE_SKIPS``
     - RO
     - skips of the last resolved tile
   * - ``0x028``
     - ``TILE_LOOKUPS``
     - RO
     - lookups of the last resolved tile
   * - ``0x02C``
     - ``TILE_REPLAYS``
     - RO
     - replays of the last resolved tile
   * - ``0x030``
     - ``TILE_CYCLES``
     - RO
     - cycles of the last tile
   * - ``0x034``
     - ``MERGE``
     - RW
     - tie rule of the merge, from release 1.1

Reset values of the ``pclk`` registers apply after ``presetn``. The core values
read through ``STATUS`` and the ``TILE_*`` registers are reset by ``rst_n``.

ID (0x000)
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [3:0]
     - ``LANES``
     - RO
     - ``NUM_LANES``
     - lanes in each partition
   * - [7:4]
     - ``PARTITIONS``
     - RO
     - 4
     - partitions
   * - [15:8]
     - ``VERSION``
     - RO
     - ``0x01``
     - design version
   * - [31:16]
     - ``MAGIC``
     - RO
     - ``0x5643``
     - identifies the block

CONTROL (0x004)
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - ``DONE_IE``
     - RW
     - 0
     - enables the tile-done interrupt
   * - [1]
     - ``ERROR_IE``
     - RW
     - 0
     - enables the error interrupt
   * - [31:2]
     -
     - RO
     - 0
     - reserved

STATUS (0x008)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - ``BUSY``
     - RO
     - 0
     - a tile is in progress, from its first fill beat accepted to its last
       result beat accepted
   * - [1]
     - ``CONFIG_VALID``
     - RO
     - 0
     - the core has received a configuration since its last reset. It is 0
       after a core reset until the configuration has been sent again.
   * - [15:2]
     -
     - RO
     - 0
     - reserved
   * - [31:16]
     - ``TILES``
     - RO
     - 0
     - tiles completed, wrapping

IRQ_STATUS (0x00C)
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - ``DONE``
     - W1C
     - 0
     - set when a tile's last result beat is accepted
   * - [1]
     - ``ERROR``
     - W1C
     - 0
     - set when a flag of ``ERROR`` is set
   * - [31:2]
     -
     - RO
     - 0
     - reserved

ERROR (0x010)
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - ``FILL_SHORT``
     - W1C
     - 0
     - see Errors
   * - [1]
     - ``FILL_LONG``
     - W1C
     - 0
     - see Errors
   * - [2]
     - ``FILL_ODD``
     - W1C
     - 0
     - see Errors
   * - [3]
     - ``DEPTH_SHORT``
     - W1C
     - 0
     - see Errors
   * - [4]
     - ``DEPTH_LONG``
     - W1C
     - 0
     - see Errors
   * - [31:5]
     -
     - RO
     - 0
     - reserved

DENSITY (0x014)
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [7:0]
     - ``LO``
     - RW
     - ``0x40``
     - lowest density that hits
   * - [15:8]
     - ``HI``
     - RW
     - ``0xFF``
     - highest density that hits
   * - [31:16]
     -
     - RO
     - 0
     - reserved

STEP_LIMIT (0x018)
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [8:0]
     - ``LIMIT``
     - RW
     - 0
     - steps after which a ray retires with reason 2, 0 for 512
   * - [31:9]
     -
     - RO
     - 0
     - reserved

T_FAR (0x01C)
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [23:0]
     - ``T_FAR``
     - RW
     - ``0xFFFFFF``
     - far plane, unsigned Q8.16. A ray retires with reason 3 when a step
       leaves its voxel at or beyond it.
   * - [31:24]
     -
     - RO
     - 0
     - reserved

TILE_SAMPLES to TILE_CYCLES (0x020 to 0x030)
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 10 48

   * - Register
     - Bits
     - Access
     - Reset
     - Description
   * - ``TILE_SAMPLES``
     - [31:0]
     - RO
     - 0
     - sum of the samples of the last resolved tile's hit messages
   * - ``TILE_SKIPS``
     - [31:0]
     - RO
     - 0
     - sum of the skips, likewise
   * - ``TILE_LOOKUPS``
     - [31:0]
     - RO
     - 0
     - sum of the lookups, likewise
   * - ``TILE_REPLAYS``
     - [31:0]
     - RO
     - 0
     - sum of the replays, likewise
   * - ``TILE_CYCLES``
     - [31:0]
     - RO
     - 0
     - ``clk`` cycles of the last tile from its last fill beat accepted to its
       first result beat valid. It counts the rising edges of ``clk`` after
       the one that accepts the last fill beat, up to and including the first
       at which ``res_valid`` is high.

The four sums are updated when a tile is resolved, and ``TILE_CYCLES`` when its
first result beat is valid.

MERGE (0x034)
-------------

``MERGE`` is new in release 1.1. It selects which candidate keeps a pixel when
a voxel hit has the same ``t`` as the opaque depth.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - ``HIT_WINS_TIE``
     - RW
     - 0
     - 1 gives a tie between a voxel hit and the opaque depth to the hit
   * - [31:1]
     -
     - RO
     - 0
     - reserved

The bit is written through byte lane 0. A write to ``MERGE`` starts the
configuration transfer and completes when the core has taken it, as a write to
``DENSITY`` does. The core runs each tile with the bit of its working copy, so a
write applies to a tile by the same rule as the other configuration fields.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tie at equal ``t``
     - ``HIT_WINS_TIE`` = 0
     - ``HIT_WINS_TIE`` = 1
   * - voxel hit and opaque depth
     - opaque depth, record 0
     - voxel hit
   * - two voxel hits
     - smaller record
     - smaller record

The full rule is given in Results, Merge rule.

Release 1.0 does not decode ``0x034``. There an access to it completes with
``pslverr`` high, reads 0 and has no effect, so a driver written for release
1.0 cannot set the bit by accident. With the bit at 0, release 1.1 behaves as
release 1.0 at every port in every cycle, except that an access to ``0x034``
completes without ``pslverr``. ``ID`` reads the same in both releases, so you
can tell them apart by reading ``MERGE``.

Interrupts
==========

``irq`` is high while ``IRQ_STATUS & CONTROL[1:0]`` is not zero. It is a level
in the ``pclk`` domain. A core event reaches ``IRQ_STATUS`` a few ``pclk`` cycles
after it happens. When an event sets a bit in the cycle in which a write clears
it, the bit stays set. Clearing a flag of ``ERROR`` does not clear
``IRQ_STATUS`` bit 1.

Errors
======

Each error sets its flag in ``ERROR``, which stays set until you clear it, and
sets ``IRQ_STATUS`` bit 1. The partitions report the fill errors, and the top
reports the depth errors.

.. list-table::
   :header-rows: 1
   :widths: 6 16 36 42

   * - Bit
     - Flag
     - Condition
     - Outcome
   * - 0
     - ``FILL_SHORT``
     - ``fill_last`` before map beat 127
     - The tile's occupancy is cleared, so all rays of the tile miss and
       leaves the volume through 16-voxel skips.
   * - 1
     - ``FILL_LONG``
     - brick beats beyond slot 254, that is more than 638 beats without
       ``fill_last``
     - The excess beats are accepted and dropped.
   * - 2
     - ``FILL_ODD``
     - ``fill_last`` on beat 0 of a brick of slot 0 to 254
     - The other half of that brick keeps old data.
   * - 3
     - ``DEPTH_SHORT``
     - ``depth_last`` before beat 127
     - The remaining pixels of the tile get depth ``T_INF`` and a cleared
       record, written by the depth input itself.
   * - 4
     - ``DEPTH_LONG``
     - beat 127 without ``depth_last``
     - Beat 127 is taken as the last. The beats after it belong to the next
       tile.

TAP
===

The TAP follows the IEEE 1149.1 controller, with a 4-bit instruction register
that captures ``4'b0001``. ``tdo`` changes only on the falling edge of ``tck``,
where it takes 0 in every state but Shift-IR and Shift-DR. After power-up or
``trst_n`` it keeps its value until ``tck`` falls. Data registers shift least
significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 46

   * - Code
     - Instruction
     - Data register
     - Effect
   * - ``4'h1``
     - ``IDCODE``
     - 32 bits
     - reset instruction. Captures ``32'h05643001``.
   * - ``4'h2``
     - ``SCAN_MODE``
     - bypass, 1 bit
     - ``test_mode`` is 1 while this is the current instruction
   * - ``4'h3``
     - ``MBIST_RUN``
     - bypass, 1 bit
     - ``bist_run`` is 1 while this is the current instruction. The engines
       start on its rising edge, synchronized into ``clk``.
   * - ``4'h4``
     - ``MBIST_STATUS``
     - 57 bits
     - captures the BIST status
   * - ``4'hF`` and all other codes
     - ``BYPASS``
     - 1 bit
     - captures 0

The ``IDCODE`` value has version 0 in bits [31:28], part number ``0x5643`` in
bits [27:12], manufacturer code 0 in bits [11:1] and 1 in bit 0.

To run BIST you load ``MBIST_RUN``, wait in Run-Test/Idle, and then load
``MBIST_STATUS`` and shift it out. A run takes 2,560 ``clk`` cycles plus a few
for start-up and synchronization, so you wait at least 3,000 ``clk`` cycles
(150 ``tck`` cycles). Loading
another instruction drops ``bist_run``. An engine that has not finished then
stops and reports done as 0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - ``MBIST_STATUS`` field
   * - [0]
     - done, all five engines
   * - [8:1]
     - fail, ``u_part0`` ``u_bank0`` to ``u_bank7``
   * - [12:9]
     - fail, ``u_part0`` ``u_map0`` to ``u_map3``
   * - [24:13]
     - fail, ``u_part1``, banks then maps as above
   * - [36:25]
     - fail, ``u_part2``
   * - [48:37]
     - fail, ``u_part3``
   * - [52:49]
     - fail, ``u_depth0`` to ``u_depth3``
   * - [56:53]
     - fail, ``u_record0`` to ``u_record3``

Done and fail are stable once done is set, and they keep their values until the
next run.

Conflicts and order
===================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two hits on one pixel, from one or several partitions
     - Both are merged by the merge rule, with the tile's ``HIT_WINS_TIE``.
       The result is the same in any order and at any distance in time, and
       the merge pipeline gives the same result as merging them one at a
       time.
   * - A fill beat while rays of the previous tile march
     - The first fill beat of a tile is not accepted until the previous tile
       is resolved and no partition is busy. No bank or map macro is written
       while its partition is busy with rays.
   * - A ray offered before its tile's last fill beat
     - Not accepted. A partition starts a ray only after it has written the
       tile's last fill beat.
   * - An APB write to ``DENSITY``, ``STEP_LIMIT``, ``T_FAR`` or ``MERGE``
       and a tile
     - A write that completes before the tile's first fill beat is accepted
       applies to the tile. A write that completes 5 ``pclk`` cycles or more
       after that beat applies to the next tile. Between the two the order is
       free.
   * - Two configuration writes in a row
     - Each write completes only after the core has taken its values, so the
       core ends with the last values written.
   * - Lanes asking for one bank or map macro in one cycle
     - One rotating lane priority, shared by all twelve arbiters, decides. A
       lane is granted only with all the macros it needs. The others' steps are
       replayed unchanged and count as replays. Progress is guaranteed
       (*Rosebay-VRC specification*, Arbitration and replay).
   * - A result read and a merge write on one tile-buffer macro
     - Never in one cycle. The result read starts only when the tile is
       resolved and the merge pipeline is empty.
   * - A depth write and a merge access on one tile-buffer macro
     - The merge access goes first and the depth write to that macro waits.
       Depth beats can then come slower than one every second cycle. The
       merge makes a bounded number of accesses, so the depth of the tile is
       always completed.
   * - A hit whose pixel has no depth yet in this tile
     - The hit waits at the head of its partition's FIFO until the depth beat
       of its pixel has been written (pixel below 8 times the depth beats
       written this tile). Hits of the other partitions pass it.
   * - The next tile's hits and the previous tile's buffer
     - The rays of a tile are accepted only after the previous tile is
       resolved, so no hit of the previous tile is left. From the time a tile
       is resolved until its result read starts, the merge holds all hit
       messages, misses included, since each can only belong to the next tile.
       The record of written pixels is cleared when the result read starts,
       and the next tile's depth is accepted only after the last result beat
       has been read, so a hit of the next tile waits for the depth of its
       tile.
   * - The next tile's depth and the current tile's result read
     - The first depth beat of the next tile is accepted only after the last
       result beat has been read from the tile buffer.
   * - A map entry naming a slot the tile did not load
     - The ray reads old data. The result is undefined, and tests avoid it.
   * - BIST and functional traffic
     - The engines hold the macros while ``bist_run`` is high, and the port
       readies are low.
