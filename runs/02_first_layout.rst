=====================================
Run 02: placement, clock tree and route
=====================================

The three-lane netlist was placed at full size with the committed scripts
(commit ``8e631bb``, ``make flow THREADS=4``), then taken through the clock
tree, routing and GDS (commit ``258e7a1``, ``make gds views THREADS=8``, 14
minutes, 9.3 GB at most).

At first placement the partition was 218.9 x 131.5 um at 63%, and the top's
die 450.0 x 325.4 um. The partition's worst path ran from a chain-end lockup
latch, which opens half a cycle late, to ``scan_out`` under the 300 ps
functional budget (-80.4 ps). Outside shift mode the partition's scan ports now
carry no timed data, as at the top.

The first clock tree clocked the SRAMs with the flops and left 669 hold misses
(-37.9 ps at FF); repair then added 9,446 hold buffers. Hanging each SRAM on the
register tree through its own buffer, about 60 ps ahead of the flops, removed
every SRAM hold miss. Extraction alone left the timer without wires, so the
final stages write and read back a SPEF. At the top, ``repair_design`` at
global route buffered 6,891 nets crossing the partitions, the spine overflowed
and detailed routing ended with 9,869 violations; it is left out there.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow / router DRC
     - Cells or area
   * - partition, place
     - -80.4 (scan_out)
     - -
     - -
     - 18,096 um2
   * - partition, final
     - +34.2
     - +4.7
     - 0 / 0
     - 68,642 cells, SLVT 9.8%
   * - top, place
     - +32.0
     - -
     - -
     - -
   * - top, final
     - +44.7
     - +1.5
     - 0 / 0
     - 31,637 cells, SLVT 10.9%

The partition's sign-off groups placement, electrical, slack, routing and
clocks all passed (clock latency 268.6 ps, skew 52.2 ps, port skew 23.9 ps).
At the top the partition clock pins arrive at 303 ps against 250 planned
(flat insertion about 631 ps of 650), the top's ports have no buffers yet, and
its sign-off, DRC, LVS, IR drop and flat timing were not run.
