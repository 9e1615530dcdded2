=====================================
Run 01: first synthesis and lane count
=====================================

The whole design was synthesized at its full size with four march lanes a
partition, as planned, against the functional constraints at the slow corner
(commit ``7942e7a``, ``make synth``). The lane count was then set from the
cell counts, as the statement of work allows after trial synthesis.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Partition cells
     - Partition flops
     - Top cells
     - Block cells (4 partitions and top)
   * - 4
     - 74,073
     - 20,504
     - 26,446
     - 322,738
   * - 3
     - 58,633
     - 16,718
     - 26,092
     - 260,624

Against the estimate of 65,000 cells a partition and 295,000 in all, three
lanes are 9% and 11% under, and four lanes 14% and 9% over. Three lanes come
nearer on the partition and about as near on the whole, so ``NUM_LANES`` is 3.
The throughput goal scales with the lane count: the reference model's cycle
estimate of the throughput tile is 4,872 cycles at three lanes (14,616 lane
cycles against 16,000), and the testbench measured 4,853 (14,559).

Each lane is about 13,100 cells, of which 3,760 are flops: a 2,568-flop ray
table (eight entries of 321 bits) and about 1,150 pipeline flops. The flop
count is above the plan's 12,000 scan flops a partition, which the floorplan
absorbs by deriving the outline from the netlist at 62%.

The scan chains were set from the flop counts: 48 chains in a partition
(348 or 349 flops) and 22 in the top (about 355), within 5% of each other at
the top level and under 400.

Not checked here: timing of the three-lane netlist after placement, which is
in run 02.
