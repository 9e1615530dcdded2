=================================================
Run 04: top clock trunk, port buffers and checks
=================================================

The first whole sign-off run of the top (commit ``f39b63e``, all checks but DRC)
failed on four things: 130 ports met logic without a buffer
(``electrical/port_buffers``), the bump sources still described the four-lane
die (``ir``), one shift-mode hold path from ``scan_in[201]`` missed by 1.7 ps at
FF (``slack``), and every netlist simulation of the testbench stopped on the
partitions' hit credit assertion (``gatesim``). The flat timing of the new
check scripts also read the partitions' clock pins at 306 ps, against the 250
ps that the architecture plan gives the top.

Causes and fixes:

* The trunk had an entry buffer, three hops of BUFx16f in LVT about 75 um apart,
  the H's centre and its two arms: seven stages at 30 to 48 ps each. It now has
  four stages of BUFx16f in SLVT about 125 um apart, on wires of double width
  and spacing, which halve their resistance (commit ``c494f04``).
* The top's ports are buffered again. They had been left out because their
  buffers crowded the spine in an earlier floorplan; with the present one,
  global route leaves no overflow with them.
* The gate-level shift simulation through all 214 chains failed on chains 198 to
  201: the test mode synchronizer had been scanned, so it took the shifted data
  and switched the APB clock mux. It now stays out of the chains, as the
  specification says (commit ``67074ae``).
* Hold repair after extraction keeps 3 ps in hand instead of -0.5 ps, which
  left two fill inputs at -0.2 ps (commit ``85dab0d``).
* The bump sources are generated again from the current grid, and
  ``make signoff`` rebuilds them.
* The testbench holds the design's assertions until the first reset has
  reached every register, because the partitions take their reset through two
  registers that start in any state (commit ``cbc71b0``).

.. list-table:: Top after routing, ``make flow THREADS=8``
   :header-rows: 1

   * - Figure
     - Before (``258e7a1``)
     - After (``85dab0d``)
   * - partition clock pins, SS
     - 303.0 ps
     - 242.6 ps
   * - top registers, SS mean
     - 595.8 ps
     - 533.1 ps
   * - setup, SS, worst mode
     - +44.7 ps
     - +61.6 ps (capture)
   * - hold, FF, worst mode
     - +1.5 ps
     - +6.6 ps
   * - router violations
     - 0
     - 0
   * - cells, SLVT share
     - 31,637, 10.9%
     - 34,071, 7.9%

The project's own checks on this build (``make own-checks``, commit
``b2667b6``) all pass::

   PASS  timing/func_SS/setup: wns 34.2 ps, tns 0.0 ps, 0 failing endpoints
   PASS  timing/shift_FF/hold: wns 4.1 ps, tns 0.0 ps, 0 failing endpoints; worst from scan_in[201] to bist_done_q[2]$_SDFF_PP0_/SI
   PASS  timing/func_FF/hold: wns 4.7 ps, tns 0.0 ps, 0 failing endpoints
   PASS  clock/func_SS/top_to_partitions: 245.2 to 246.1 ps at the partition clock pins, against 250
   PASS  clock/func_SS/u_part0_tree: 16778 pins, SRAMs included, 163.7 to 308.2 ps behind u_part0/clk, against 350
   PASS  clock/func_SS/insertion: 74729 pins, latest 554.3 ps against 650
   PASS  clock/func_SS/skew: 74673 flops and latches 491.4 to 554.3 ps (mean 521.2), skew 62.9 against 120
   PASS  all/slvt: 29483 of 308639 cells (9.6%), 6.2% of their area, with the partition counted 4 times, against 28%
   PASS  vrc_top/chains: 214 chains of 348 to 355 flops

The gate-level simulations (``make gate-sims``) pass: all 214 chains shift, the
memory test of all 56 SRAMs ends after 2,590 cycles at 0.952 ns, and no control
output is unknown after reset. The routed netlists of both levels are proved
equal to the RTL (``make equiv``, 16 s and 6 s).

Not checked here: the partition is unchanged since run 02, and the whole
sign-off runs of both levels on this build are recorded separately. The
partition clock pins keep only about 4 ps of the 250 ps budget.
