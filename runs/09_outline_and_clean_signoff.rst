===================================================
Run 09: the 62% outline and a clean ``make signoff``
===================================================

Partition outline
-----------------

The partition's first placement read 63.9% against the specification's 62%,
because the floorplan sized the core from the netlist's cells, scan twins and
SRAMs alone. Placement then added a buffer at each of the 653 signal ports
(58 um2), 1,928 taps (56 um2) and about 400 um2 of repair buffers. The
floorplan now counts them: a ``BUFx3`` a port, four taps a row and 3.7% of the
cell area for repair (``flow/vrc_part/floorplan.tcl``). The target check's
tolerance went from 3 points to 1, and a test shows it failing on the old
outline (``tests/test_check_targets.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 07)
     - After
   * - Partition core
     - 218.700 x 130.680 um
     - 222.264 x 132.300 um
   * - Partition die
     - 218.700 x 131.760 um, 28,816 um2
     - 222.264 x 133.380 um, 29,646 um2 (limit 30,000)
   * - First placement, target check
     - 63.9%
     - 61.8%
   * - Top die
     - 449.604 x 325.890 um, 146,521 um2
     - 456.732 x 329.130 um, 150,324 um2 (limit 152,000)

The top's M7 strap pairs over a partition now take their offset from the
partition's width (2.712 um), so that one pair stays astride the line at which
the drop analysis feeds the partition.

Unconstrained endpoints
-----------------------

Outside shift, the mode files cut the scan ports with ``set_false_path``, which
left every chain head without a check, and 77 input bits that the design never
reads each had an input delay and no load, which the timer counts as an
endpoint. The scan ports now keep the shift budgets in every mode and are
bounded to ten core cycles (9.52 ns) outside shift by ``set_max_delay``
(*Rosebay-VRC specification*, Scan, gives why this is safe). The reserved bits
take no delay. A timing view for each mode, which would have served as well,
was not built, because the sign-off command takes one Liberty view a corner
for a hardened block.

.. list-table:: Flow audit, unconstrained endpoints (func, shift, capture, mbist)
   :header-rows: 1

   * - Level
     - Before (routed layouts of ab652db)
     - After (same layouts, new constraints)
   * - Partition
     - 48, 0, 48, 48
     - 0, 0, 0, 0
   * - Top
     - 291, 65, 279, 291
     - 0, 0, 0, 0

On the old layouts the new constraints read setup +34.2 ps (partition) and
+72.8 ps (top) in every mode. The seven pending rows are removed, and
``signoff/pending`` holds none.

Closing the new outline
-----------------------

The first flow run on the new outline (commit ``f822e05``) routed both levels
clean: partition setup +28.3 ps and hold +1.5 ps, top +49.1 ps and +8.2 ps,
flat timing +26.9 ps and +3.1 ps. The partition's whole sign-off run then failed
only its electrical check::

   FAIL  electrical   21 of 25 items passed
         fail slew/func/SS: 11 pins over; worst rebuffer2942/A 0.389 ns (at most 0.32)

The pins lie in the ``scan_en`` tree, behind an ``INVx1`` that drives 26 fF.
Every mode holds ``scan_en`` and ``test_mode`` by case analysis, so the flow's
timer never saw that tree's slew. The partition's route stage now extracts,
frees both from case analysis and runs ``repair_design`` (2 cells resized, one
buffer), then routes the changed nets again. The electrical check then passed.

A hold repair after routing with a 5 ps margin was tried first and taken back.
It put 1,536 hold buffers in the partition, many on the ``scan_in`` and fill
input paths, and the top's setup repair at global route then inserted 5,656
buffers. The top's detailed route did not converge (37,478 violations) and the
extraction refused the layout. The same happened with the slew repair alone
(5,611 buffers), so the top's setup repair at global route now sizes cells
only (3,529 resized, none inserted, setup +50.8 ps at global route).

The top's electrical check, run on that layout, failed on one net: a 116 um
wire from ``u_part1/hit_data[90]`` ended at 0.36 ns of slew at SS. Nothing
after global routing repaired slew at the top. Its route stage now runs
``repair_design`` after the hold repair on the extracted wires, with ``scan_en``
free (557 cells resized, 521 buffers). Top setup fell from +45.3 to +31.0 ps,
hold stayed at +7.3 ps, and the router left no violation.

Clean ``make signoff``
----------------------

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran once from a fresh clone of
commit ``894e249`` with an empty build folder. It rebuilt both levels from
synthesis to GDS, ran the whole sign-off of the partition and then of the top
with ``--record``, and began the project's checks. It took 4,505 s (75 min),
from 05:23 to 06:38 UTC. Its routed DEFs equal those of the preview build of
the same flow scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 (ab652db)
     - Run 09 (894e249)
   * - Partition verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - Top verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Partition setup / hold, sign-off
     - +38.8 / +4.9 ps
     - +33.3 / +1.5 ps
   * - Top setup / hold, sign-off
     - +70.2 / +7.7 ps
     - +35.7 / +7.2 ps
   * - Flat setup / hold
     - +34.2 / +4.7 ps
     - +28.3 / +3.1 ps
   * - IR drop, partition (VDD / VSS)
     - 0.128% / 0.118%
     - 0.122% / 0.138%
   * - IR drop, top (VDD / VSS)
     - 1.38% / 1.48%
     - 1.42% / 1.56%
   * - Power, partition / block
     - 66.1 / 299.8 mW
     - 66.1 / 300.1 mW
   * - Cells routed, partition / top
     - 68,642 / 33,245
     - 68,104 / 33,312
   * - Mutants, partition / top (all, control)
     - 27/30, 18/20 / 29/30, 18/20
     - 28/30, 19/20 / 29/30, 18/20
   * - Partition clock pins, flat
     - 247.9 to 248.3 ps
     - 250.4 to 254.4 ps
   * - Skew, flops and latches / with SRAMs
     - 70.0 / 152.5 ps
     - 49.6 / 98.9 ps

Excerpts of the two verdicts::

   SIGNOFF PASS vrc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's flat timing and layout figure checks passed, and the clock tree
check failed one item::

   FAIL  clock/func_SS/top_to_partitions: 250.4 to 254.4 ps at the partition clock pins, against 250

The top's trunk delivers the clock 0.4 to 4.4 ps later than the 250 ps that
the insertion split plans for it. The partition's own tree takes 195 to 289 ps
of its 350, and the latest register sees 544.3 ps against the 650 ps limit, so
only the plan's split is missed. The trunk's net from ``clock_trunk_1`` to the
H's centre took 30.3 ps against 23.7 ps in the first run of the new outline,
where the detailed router laid it with 14 um less M7 jogging around the spine's
wires. A trunk of triple-width wire gave no gain (it arrived at 248.7 to
252.7 ps in the flow's own timing), and was not kept. The miss stays open.

``make signoff`` then stopped, since it ran the project's checks one after the
other and stopped at the first failure. The rest ran by hand in the same build
folder afterwards (``make gate-sims unit-sims equiv flow-audit``), with the
results below. ``make signoff`` now runs every project check and counts the
failures.

.. list-table::
   :header-rows: 1

   * - Project check
     - Result
   * - Flat timing (8 sessions)
     - pass: setup +28.3 ps (SS), hold +3.1 ps (FF), no unconstrained endpoint
   * - Clock tree
     - 14 passed, 1 failed (the partition clock pins above)
   * - Layout figures
     - pass: 61.8% at first placement, SLVT 8.9% of all cells, 214 chains of
       348 to 355 flops
   * - Gate-level simulations
     - pass: all 214 chains shift, 56 macros pass March C- in 2,590 cycles,
       no control output unknown after reset
   * - Unit benches
     - pass
   * - Equivalence
     - pass
   * - Flow audit
     - 44 passed, 0 failed, 0 open in ``signoff/pending``

Release runs
------------

On commit ``3ba1a03`` (release 1.0), which changes nothing that feeds the layout
or the sign-off since ``894e249``, the whole runs with ``--release`` in the same
build folder passed, and ``make handoff`` passed 74 of 74 items::

   SIGNOFF PASS vrc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   hand-off check: 74 passed, 0 failed, largest passing difference 0.883 ps

The hand-off check first failed the top's func and mbist setup by 3,446 ps on
these layouts: a shifted copy of the clk to pclk crossing bound named
``scan_in`` by port and outranked the scan ports' own bound. The hand-off
constraints now leave such ports out of the copy.

What went unchecked
-------------------

The sign-off's DRC ran on sampled windows, as before. The hold margin inside a
partition stays thin (+1.5 ps at the scan_in and fill ports, which are timed
from a zero minimum input delay, and +3.1 ps for internal paths in flat
timing).
