=============================
Rosebay-VRC integration notes
=============================

Rosebay-VRC (``vrc_top``) is a hard block of one shader engine. It contains four
hardened partitions (``vrc_part``) around a central spine, 56 SRAM macros and the
IEEE 1149.1 TAP that selects scan and memory BIST. You place it as one macro,
feed it one core clock at its southwest corner, connect its supply pins on M9 to
your bump grid and route its signal pins at the edges where they stand. The
ports, word formats and registers are specified in *Rosebay-VRC interface*, and
the function, clocking and resets in *Rosebay-VRC specification*.

The figures in this guide come from the layouts built and signed off by the
clean ``make signoff`` of commit ``66a6ffd`` (run 10) and from the hand-off views
built from them on commit ``97ef735``. When you receive a new hand-off,
``python3 scripts/handoff_figures.py`` prints every figure that depends on the
layout again from ``build/handoff``.

Outline and placement
=====================

The block is a rectangle of 456.732 x 329.130 um (150,324 um2, aspect 1.39:1).
The views are drawn in orientation R0, with the spine running west to east
between the two rows of partitions. You can place the block mirrored where your
floorplan needs it. The pins then move with their edges, the clock corner moves
with the south and west edges, and you must keep the neighbouring units next to
the edges that face them, because the port budgets assume short wires outside.

Each partition is 222.264 x 133.380 um and has all of its 654 pins on its north
edge (M5 in its own frame). The top places ``u_part2`` R0, ``u_part3`` MY,
``u_part0`` MX and ``u_part1`` R180, so that every partition's pins face the
spine. You need the partition's views only for a hierarchical flow that times or
checks inside the block.

Pins by edge
------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 48

   * - Edge
     - Groups
     - Pins
     - Layers and place
   * - W
     - rays, depth
     - 390
     - 259 on M6 and 131 on M4, within the spine's height
   * - N
     - fill
     - 259
     - M7, middle of the edge
   * - E
     - results
     - 259
     - M6, within the spine's height
   * - S
     - APB, TAP, scan, ``clk``, ``rst_n``
     - 527
     - M7, middle of the edge, with ``clk`` and ``rst_n`` at its west end

Routing layers and blockages
----------------------------

The partitions route signals on M2 to M6 and the top on M2 to M7, with clocks on
M4 and above. The top crosses a partition only on M7, which runs vertically. M8
and M9 carry power only. The abstract obstructs M1 to M9 over the whole outline,
so you must not route over the block, and your wires reach its pins only at the
edges.

Power
=====

VDD and VSS bumps lie on a 50 um grid over the whole block and alternate in a
checkerboard. The top's grid runs on M7 to M9 and meets the partitions' grids on
M6. The abstract gives VDD and VSS as pins on M9, 87 and 88 shapes, and your bumps
must land on them in the same checkerboard, because the block's drop analysis fed
the grid at those places. It takes each bump as an ideal source, so the drop in
the package and bumps is yours to budget.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Measured
   * - Dense-march power at SS
     - estimate 0.6 A
     - 300.1 mW, of which 66.1 mW in each partition
   * - Static drop inside a partition
     - 0.5% (3.2 mV)
     - 0.122% VDD, 0.138% VSS
   * - Static drop in the top
     - 1.9% (12.0 mV)
     - 1.42% VDD, 1.56% VSS

The limit is 3% per rail at 1.25 times the dense-march power, which is 2.4% at
that power. The levels share it because their drops add, 0.5% in a partition and
1.9% in the top. The dense-march power is taken over the dense-march window of
the workload run, in which every lane samples every cycle, so it is the block's
peak. The top's analysis charges each partition's power at the partition's M6
supply pins, and each partition's own analysis covers its current inside.

Clock
=====

``clk`` enters at the west end of the south edge. The top carries it up to the
spine and as a balanced H to the four partition clock pins, and the top's own
registers hang on the same H. ``pclk`` and ``tck`` are asynchronous to ``clk``
and to each other. In scan shift and capture the APB registers run on ``clk``
through the test clock mux.

The figures below are the insertion delay from the ``clk`` pin in functional
mode, from flat timing of the whole block with extracted wires. The SRAM clock
pins are clocked ahead of the registers on purpose, and they are given apart
(*Rosebay-VRC specification*, Clock tree).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - SS
     - FF
   * - Partition clock pins
     - 241.1 to 243.5 ps
     - 171.5 to 173.7 ps
   * - 74,674 flops and latches
     - 485.5 to 540.1 ps (mean 513.2)
     - 311.2 to 348.1 ps (mean 330.2)
   * - Skew over flops and latches
     - 54.7 ps
     - 36.9 ps
   * - 56 SRAM clock pins
     - 436.1 to 476.3 ps
     - 288.9 to 321.4 ps
   * - Skew with the SRAM pins
     - 104.0 ps
     - 59.1 ps

The limits are 650 ps of insertion and 120 ps of skew over the flops and latches
at SS. The port budgets count from the mean arrival of ``clk`` at the block's
registers, so a neighbouring engine that exchanges data with the block must see
``clk`` at its port registers with the same insertion delay from the common
point of your tree. Balance your tree so that the neighbours' port registers see
``clk`` 513.2 ps (SS) and 330.2 ps (FF) after the block's ``clk`` pin does, or
take the difference out of the port budgets below. The neighbouring engines
share the 650 ps limit for the same reason.

Port budgets
============

Each budget is the external delay on the port's own clock. For an input it is
the time from the clock edge at the sending register to the arrival at the
block's pin, and for an output the time from the block's pin to the edge at the
receiving register, less its setup. Every port meets a register inside the
block, except the reserved input bits (bits [31:24] of each ``depth_data``
word, ``ray_data[127]``, ``pwdata[31:24]``, ``pstrb[3]`` and ``pprot``), which
are never read and take no delay.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Interface
     - Ports
     - Clock
     - Budget
   * - Rays
     - ``ray_valid``, ``ray_last``, ``ray_data``, ``ray_ready``
     - ``clk``
     - 380 ps
   * - Depth
     - ``depth_valid``, ``depth_last``, ``depth_data``, ``depth_ready``
     - ``clk``
     - 475 ps
   * - Fill
     - ``fill_valid``, ``fill_last``, ``fill_data``, ``fill_ready``
     - ``clk``
     - 430 ps
   * - Results
     - ``res_valid``, ``res_last``, ``res_data``, ``res_ready``
     - ``clk``
     - 475 ps
   * - APB
     - ``psel`` to ``irq``
     - ``pclk``
     - 4 ns
   * - TAP
     - ``tms``, ``tdi``, ``tdo`` (``tdo`` on the falling edge)
     - ``tck``
     - 8 ns
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 4 ns in every mode

For hold the constraints take a delay of 0 from the same clock arrival, so an
input may change no earlier than the clock edge reaches the block's registers.

The scan ports keep the shift budgets outside shift mode too, because the
tester changes ``scan_in`` and strobes ``scan_out`` once a 10 ns shift cycle in
every mode. In ``func``, ``capture`` and ``mbist`` every path from ``scan_in``
or to ``scan_out`` is bounded by ``set_max_delay`` to 9.52 ns, the ten core
cycles that fit in a shift cycle. ``scan_in`` then reaches no register, as
``scan_en`` is low, and ``scan_out`` is driven by a lockup latch that opens
half a core cycle late (*Rosebay-VRC specification*, Scan).

The resets ``rst_n``, ``presetn`` and ``trst_n`` are asynchronous and bounded
to one period of their own clock (half a ``tck`` period for ``trst_n``), so
that an assertion reaches every gated ready and every reset flop within that
cycle.

Resets
======

Each clock domain has its own asynchronous, active-low reset, which asserts at
once and is released through a synchronizer inside the block. After power-up,
done in the order below, you can assert each alone, in any order and
overlapping, and what each does alone is given in *Rosebay-VRC specification*,
Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Reset
     - Minimum length
     - Use
   * - ``rst_n``
     - 16 ``clk`` cycles (15.2 ns)
     - Core and partitions. ``ray_ready``, ``fill_ready`` and ``depth_ready``
       fall in the same cycle.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - APB registers. ``pready`` falls at once.
   * - ``trst_n``
     - 1 ns, with no ``tck`` edge needed
     - TAP, ``test_mode`` and ``bist_run``

At power-up you assert all three, and ``trst_n`` must have been low for at
least two ``clk`` cycles, with ``clk`` running, before you release ``presetn``.
Until ``trst_n`` the TAP's flops have no value, and ``test_mode`` may select
``clk`` for the APB registers. After ``rst_n`` is released the core fetches
its configuration from the APB side, and the ready outputs stay low until it has
arrived. After you leave ``SCAN_MODE`` you apply all three resets. During scan
shift and capture you hold ``rst_n`` and ``presetn`` high.

Test
====

TAP
---

The TAP has a 4-bit instruction register. ``tdo`` changes only on the falling
edge of ``tck``, where it takes 0 in every state but Shift-IR and Shift-DR.
After power-up or ``trst_n`` it keeps its value until ``tck`` falls. Data
registers shift least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 12 20 16 52

   * - Code
     - Instruction
     - Register
     - Effect
   * - ``4'h1``
     - ``IDCODE``
     - 32 bits
     - Reset instruction, captures ``32'h05643001``
   * - ``4'h2``
     - ``SCAN_MODE``
     - bypass
     - ``test_mode`` is 1 while this is the instruction
   * - ``4'h3``
     - ``MBIST_RUN``
     - bypass
     - ``bist_run`` is 1 while this is the instruction
   * - ``4'h4``
     - ``MBIST_STATUS``
     - 57 bits
     - Done and one fail bit for each macro
   * - other
     - ``BYPASS``
     - 1 bit
     - Captures 0

``vrc_top_tap_sequences.txt`` in the hand-off gives both sequences below tck
cycle by tck cycle, with ``tms``, ``tdi`` and the controller state.

Scan
----

The block has 214 chains: 48 in each partition behind ``scan_in[0]`` to
``scan_in[191]`` (``u_part0`` first, 48 chains each), and 22 in the top behind
``scan_in[192]`` to ``scan_in[213]``. Each chain ends on the ``scan_out`` bit of
the same number. They hold 74,679 flops and 197 lockup latches in chains of 348
to 355 flops, so each pattern takes 355 shift cycles. The scan flops keep only
their inverted output, so a chain inverts at every flop. The chain file
``vrc_top_scan_chains.txt`` lists every flop and latch in shift order with its
clock, its active edge and the polarity of the bit it holds, and
``vrc_part_scan_chains.txt`` does the same inside one partition.

To test with scan you proceed as follows:

1. Reset the TAP and load ``SCAN_MODE`` (16 ``tck`` cycles), then stop ``tck``.
   ``test_mode`` reaches ``clk`` through a two-flop synchronizer.
2. For each pattern, raise ``scan_en`` and shift 355 cycles at 10 ns (100 MHz)
   on ``clk``. ``scan_en``, ``scan_in`` and ``scan_out`` have 4 ns each in shift.
3. Lower ``scan_en`` and wait one shift period, so that it settles at every scan
   flop and clock gate, then give the launch and capture pulses 0.952 ns apart.
   These broadside pairs are timed in the capture mode, with ``scan_en`` low.
4. Raise ``scan_en`` again. The next load shifts the captured state out.

The reset synchronizers, the test mode synchronizer and all ``tck`` flops are
outside the chains. Select and leave ``SCAN_MODE`` only while the block is idle,
because the test clock mux is not glitch-free.

Memory BIST
-----------

Each of the five engines runs March C- on its macros in parallel at ``clk``. You
load ``MBIST_RUN`` and wait in Run-Test/Idle, then load ``MBIST_STATUS`` and
shift out its 57 bits. Bit 0 is done, and bits 1 to 56 are the fail bits, whose
order is given in *Rosebay-VRC interface*, TAP. A pass reads done 1 and every
fail bit 0.

In simulation of the final netlists the engines finish 2,590 ``clk`` cycles
after ``MBIST_RUN`` takes effect (2.47 us at 1.05 GHz), against a limit of
50,000. The sequence waits 148 ``tck`` cycles in Run-Test/Idle, 20% beyond that,
and takes 236 ``tck`` cycles (4.72 us) from the TAP reset to the last status
bit. Loading another instruction drops ``bist_run`` and stops an unfinished
run, which then reports done as 0. Apply ``rst_n`` before functional use.

Hand-off views
==============

``make handoff`` builds the views into ``build/handoff`` from the final
databases and the sign-off runs of both levels. It never rebuilds a layout, so
you run ``make signoff`` first. It refuses to start when a sign-off run did not
read the layouts, views and mode constraints as they stand.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content and origin
   * - ``LEVEL.gds``
     - The final layout with the cells merged, as sign-off reads it. The SRAMs
       are black boxes with their LEF pins, and the top holds the partition's
       layout.
   * - ``LEVEL.lef``
     - Abstract with outline, signal pins, supply pins and obstructions,
       written from the final database
   * - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - Timing models, each written in a session with one corner loaded and
       without the ports' driving cell. The top's are in the functional mode.
   * - ``LEVEL.v``
     - The final netlist, without supply pins
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - The sign-off run's extraction of the final layout
   * - ``LEVEL_MODE_CORNER.sdc``
     - Constraints of each mode (``func``, ``shift``, ``capture``, ``mbist``)
       at each corner. They need no helper file.
   * - ``LEVEL_scan_chains.txt``
     - Scan chains in shift order
   * - ``vrc_top_tap_sequences.txt``
     - TAP sequences for ``SCAN_MODE`` and ``MBIST_RUN`` with their cycle
       counts
   * - ``SOURCES``, ``MANIFEST``
     - The commit, the sign-off runs and their verdicts, and the size and
       SHA-256 of every file

The project's constraints count each port delay from the clock's arrival at the
register nearest its mean arrival. The hand-off constraints resolve that to a
number at each corner, which is why each mode has one file for each corner.
The register is the one the sign-off run chose, and the number is its late
arrival on the ``-max`` side and its early arrival on the ``-min`` side. At SS
in the functional mode ``clk`` reaches that register in the top at 452.0 ps
(early) to 519.6 ps (late), ``pclk`` at 181.3 to 212.3 ps and ``tck`` at 162.5
to 184.9 ps. An exception that ignores clock latency (the reset and
clock-crossing bounds) ignored this arrival too, so the hand-off constraints add
a copy of it shifted by the arrival for the paths at the resolved ports. Each
exception keeps its written reason as a comment.

In shift mode the hand-off constraints hold ``scan_en`` at 1 on its loads
rather than on the port, and leave the clock gates' test enables to follow the
port. The loads are listed one a line, which in a partition are the 16,718
scan flops' SE pins. OpenSTA passes no rising
clock edge through a clock gate whose test enable is held at 1, so with the port
held it would leave the registers behind the partition's clock gates without
hold checks, where sign-off times them. If you write your own shift constraints
for such a timer, hold the scan flops' SE pins in the same way.

``make handoff`` ends by reading each level's netlist, SPEF and constraints back
in a fresh OpenSTA session for every mode and corner. It fails unless every cell,
constraint object and wire is matched and each session's worst setup and hold
slack agree with the sign-off run within 1 ps. On the hand-off of these layouts
all 74 of its items pass, and the partition's shift hold equals sign-off's at
every corner (6.609 ps against 6.666 ps at SS). The largest difference is
0.883 ps, in the partition's shift setup at SS (4,287.854 ps against
sign-off's 4,288.737 ps).
It is on the safe side, because with its test enable free OpenSTA times each
clock gate's clock arc at the slower of its conditions, about 0.4 ps more at
each of the two gates on that path.

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, which adds the register ``MERGE`` at
``0x034`` and its bit ``HIT_WINS_TIE`` (*Rosebay-VRC interface*, MERGE). It was
made as an ECO on the routed release top, so the outline, the pins and their
order, the placement of every release cell, the power grid, the clock tree and
the partitions are those of release 1.0, and everything above holds for it
except the points below. A driver written for release 1.0 runs unchanged: the
bit resets to 0, and with it at 0 the block behaves as release 1.0 except that
an access to ``0x034`` completes without ``pslverr``. ``ID`` reads as in release
1.0, so software that needs the option reads ``MERGE`` back after writing it.
The figures below come from the clean ``make signoff`` of commit ``d8c3dfa``
(run 11) and the hand-off built on commit ``a0748c4`` (release 1.1).

- Scan: the top gains four flops, each stitched after a flop of its own clock.
  The block then has 74,683 flops and 197 lockup latches in chains of 348 to
  357 flops, so each pattern takes 357 shift cycles. Use the release 1.1 chain
  file, since four of the top's chains are longer and their contents moved.
- Hand-off: ``make handoff`` writes the release 1.1 top's views into
  ``build/handoff/vrc_top_eco1`` beside the release 1.0 views (23 files,
  527.8 MB), and checks them in the same way (37 of 37 items, slacks within
  0.090 ps of sign-off). The partition's views are the release 1.0 ones.
- Timing: the top's sign-off gives setup +33.6 ps, on the merge's new compare
  (``u_merge.s3_entry`` to ``s4_replace``, func at SS), and hold +6.2 ps. Flat
  timing of the block is as in release 1.0 (setup +14.7 ps on the
  ``hit_data`` path into the merge, hold +3.1 ps), and the partition clock pins
  see the top's clock at 241.3 to 243.7 ps.

Release 1.2
===========

Release 1.2 is the release 1.1 function at 1.10 GHz, with ``clk`` at 0.909 ns
in the functional, capture and memory test modes. Both levels were built again
from synthesis, so the netlists, the placement of the cells and the clock
trees inside the partitions are new, but the block keeps release 1.0's
outline, every pin's layer, shape and place, the SRAM and partition places,
the power grid and the clock H. A chip floorplanned for release 1.0 takes it
unchanged. The registers and the driver interface are those of release 1.1.
The points below differ from the sections above. The figures come from the
clean ``make signoff`` of run 12 and the hand-off built on the release 1.2
commit.

- Port budgets: the block's port delays keep their values in picoseconds
  (380 ps on the ray ports, 475 ps on the depth and result ports, 430 ps on
  the fill ports), so they take a larger share of the 909 ps cycle.
- Clock: the top's share at the partition clock pins is 221.9 to 222.4 ps, the
  latest register sees the clock 522.5 ps after the ``clk`` pin, and the skew
  over all flops and latches is 54.6 ps (flat timing at SS).
- Timing: flat timing of the block gives setup +11.0 ps (inside the merge) and
  hold +5.4 ps at FF and +13.7 ps at SS. The ``hit_data`` crossing into the
  merge has +73.0 ps of setup.
- Power: 69.5 mW a partition and 315.4 mW for the block in the dense-march
  window at SS, 5.1% more than release 1.0. The top's drop is 1.49% at VDD and
  1.64% at VSS against 1.9%, and a partition's 0.15% against 0.5%.
- Scan: 214 chains of 348 to 356 flops, so each pattern takes 356 shift
  cycles at 10 ns. Use the release 1.2 chain files, since every chain's
  contents moved. The capture pulses are 0.909 ns apart, and the hand-off's TAP
  sequences say so.
- Memory BIST: 2,590 cycles, 2.35 us at 1.10 GHz. The gate-level run counts
  cycles without delays, and the memory test mode is timed at 0.909 ns by
  sign-off.
- Hand-off: ``make handoff`` writes both grade levels' views into
  ``build/handoff/vrc_top_1100`` (45 files, 1,099.5 MB), and checks them as
  it checks the others: 74 of 74 items on the release 1.2 commit, slacks
  within 0.805 ps of sign-off.

Release 1.3
===========

Release 1.3 is release 1.2 with spare cells and decap in both levels, built
as the base for production. The function, the registers, the constraints and
every figure that you integrate against are release 1.2's, and the block
keeps release 1.0's outline, pins, SRAM and partition places, power grid and
clock H. Inside both levels the placement, the clock trees, the chains and the
routing are new. The points below differ from release 1.2. The figures come
from run 13 and the hand-off of run 14, built from the release 1.3 files.

- Views: ``make handoff`` writes both levels' views into
  ``build/handoff/vrc_top_1100_spare`` as it does for release 1.2, and adds
  ``spare_list.tsv``, one line for each spare cell (level, group, instance,
  cell, place, orientation and clock).
- Scan: the spare flops are in the chains, so a chain holds a few more flops
  than in release 1.2 (214 chains of 350 to 361 flops, so each pattern takes 361 shift cycles). Use the release 1.3 chain files. The two
  spare flops beside the TAP are on ``tck`` and in no chain.
- Cells: each partition holds 644 spare cells beside 67,998 of the function
  and 41,185 decap cells, and the top 798 spare cells beside 33,474 and
  61,913 decap cells. The spare and decap cells are in the netlists and the
  GDS. Equivalence leaves the decap cells out with fill and taps, and counts
  the spare flops as registers that the RTL lacks.
- Power: the decap cells have no Liberty, so the power figures leave their
  leakage out, and no dynamic drop analysis was made.

Metal-only changes
------------------

A later fix to release 1.3 can keep its base layers (every device layer, the
local interconnect, V0 and M1, with every cell, fill and decap cell in its
place) and change only V1 and the metals above. Such a change uses the spare
groups of the level it fixes. A group holds two scan flops, two each of NAND2,
NOR2, AOI22 and INV, an XOR2 and an AO22, with the group's own TIEHI and TIELO
cells. Find the groups near the logic to be changed in ``spare_list.tsv``:
every row site has all of one group within 25 um of routed wire, and the
specification lists how many groups each level has in reach at its worst
sites.

To use a spare gate, cut its inputs from the group's tie net and connect them
to the new nets, and connect its output, all in V1 and above. Every spare pin
lies on M1 where a V1 via reaches it, or reaches M2 itself. To use a spare
flop, cut its D from the tie net and drive it from the new logic. Its clock,
scan input, scan enable and scan output already stand where they must: the
flop is clocked on an ungated branch of the clock of the registers around it
and sits in a chain, so the change needs no change to the clock tree or the
chains. The flops beside the TAP are on ``tck``.

A metal-only change must keep the following:

- Every cell in its place and of its master. A spare that the change uses
  keeps its master and place; the change alters only its connections.
- The tie cells. A tie cell must go on driving the inputs of the spares left
  unused, so cut an input from the tie net, never the tie cell's output.
- Every spare input left unused on its tie, and every spare output left
  unused open.
- The chains. A used spare flop stays in its chain with SI, SE and QN as they
  are; its QN may drive new logic besides the next scan input.
- Timing of the changed paths, signed off again in every mode and corner, with
  the change's own configuration holding the base layers by a ``[frozen]``
  table against this release's routed databases.

What rests on estimates or was not checked
==========================================

- The SRAMs have a typical-corner Liberty only. Timing through them at SS and FF
  is an estimate, derated by 10% either way against the 5% of the cells, and so
  is the SRAM power
  (4 mW for each 256x64 and 2 mW for each 256x32 at full rate) on which the
  power and drop figures rest.
- The switching activity comes from a simulation without cell delays, so glitch
  power is left out.
- The SRAMs have no layout in the GDS, only their LEF pins. You merge their
  layouts, and the block's DRC did not see them.
- DRC ran on sampled windows of the layout (65 of 322 in the partition, 304 of
  1,518 in the top), and markers in the rules that stock blocks break too were
  not judged.
- The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. In the top the partitions were traced to
  their pins only.
- The top's timing models are written in the functional mode and leave out
  exceptions given with ``-through`` or ``-to``, so they can be tighter than
  the constraints. For the test modes use the netlist, SPEF and constraints.
