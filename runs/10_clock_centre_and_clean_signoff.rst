=====================================================================
Run 10: the clock H's centre on the bar, and a clean ``make signoff``
=====================================================================

The clean ``make signoff`` of run 09 passed both sign-off runs, but the
project's clock tree check failed one item: the top's clock reached the
partition clock pins at 250.4 to 254.4 ps, against the 250 ps that the
insertion split of the specification (Clock tree) plans for the top. This run
finds the cause, mends it in the floorplan, and repeats the clean
``make signoff``.

Cause
-----

A timer session on the routed block of run 09 (func mode, SS, extracted wires)
gives the late arrival at each stage of the trunk:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 09 (ps)
     - Run 10 (ps)
   * - ``clk`` port to the entry buffer (136 um of M7 from the SW corner,
       driven by the constraints' ``BUFx4``)
     - 43.6
     - 43.6
   * - entry buffer, its net and the buffer half way
     - 70.6
     - 71.4
   * - net from ``clock_trunk_1`` to the H's centre
     - 28.9
     - 26.6
   * - centre buffer
     - 33.1
     - 35.6
   * - net from the centre to the west / east end of the bar
     - 31.4 / 28.0
     - 21.6 / 19.6
   * - buffer at the end of the bar, and its net to the partition's first
       clock buffer
     - 46.7 / 46.1 to 46.4
     - 44.7 to 44.8 / 44.4 to 44.7
   * - partition clock pins (first cell behind the pin)
     - 250.4 to 254.4
     - 241.1 to 243.5

The H's centre buffer is placed at the middle of the spine, on the bar. In
run 09 the tile buffer's four SRAM pairs abutted across the spine's centre,
so the legalizer moved the buffer to the first free row, 22 um north of the
bar above the macros (at y = 186.57 um, the bar at 164.43 um). The trunk's last
hop and both halves of the bar each grew by those 22 um of wire.

Two other cures were tried first in a timer session on the placed tree of
run 09, with the flow's wire estimates, and rejected:

- Driving the partition pins from the centre buffer directly, without the
  buffers at the ends of the bar: each partition clock pin loads 9.9 fF (its
  timing view), and the pins arrived 50 to 70 ps later, at 380 to 435 ps of
  slew.
- ``BUFx24`` in place of ``BUFx16f`` at the centre and the ends of the bar:
  10 ps later, since its larger input loads the stage ahead.

Fix
---

The floorplan now leaves a 16.09 um gap between the middle two SRAM pairs
(x = 220.280 to 236.372 um), which keeps 6 um of row once the tap rows stay
5 um off each macro. The tree holds the centre buffer FIRM on the row of the bar
in that gap (``clock_h_centre`` at 227.826, 164.430 um), so that legalization
moves the cells around it. The partition clock pins now arrive at 241.1 to
243.5 ps.

The stage figures above come from a timer session of our own on each routed
block (func mode, SS, the extracted wires of both levels), which reports the
late arrival at the input and output of each trunk buffer.

Route stage
-----------

The new floorplan moved the spine's cells, and the first run of it ended at
-51.8 ps of setup at SS in func mode (``runs/runs.csv``, record 10). The slew
and length repair that the route stage runs on the extracted wires had split
the wire from ``fill_data[195]`` with a ``BUFx3`` and a ``BUFx2`` of RVT, at
213 ps of slew; that repair looks at no slack. Three more runs of the route
stage followed:

.. list-table::
   :header-rows: 1

   * - Route stage
     - Func setup at SS (flow)
   * - slew repair only (first run)
     - -51.8 ps
   * - then setup sizing, with ``scan_en`` still free of its case analysis:
       the sizing chased the scan_en tree's -6,471 ps paths
     - -59.7 ps
   * - ``scan_en`` held again as each mode holds it: the sizing found no miss
       on the wire estimates, and the extracted wires failed
     - -24.4 ps
   * - after the second detailed route, the sizing on the extracted wires,
       then hold repair and a detailed route of the 32 nets that changed
     - +11.7 ps

The last one resized one cell and added 30 hold buffers; the router ended with
no violation. The global route of the top left 2 overflowing gcells, which the
detailed router resolved.

Timing views, one corner a session
----------------------------------

The sign-off command's notes on closing now warn that a block's timing views
written with several corners loaded give the fast view the slow clock-to-output
and hide hold misses at the top. The partition's views were already written in
one session a corner (``flow/vrc_part/views.tcl``, called once for each corner
by the Makefile), from constraints without a driving cell. In the views of this
run the clock-to-output of ``bist_done`` reads 599.2 ps at SS and 312.4 ps at
FF (first table entry), so the fast view carries the fast delays.

Clean ``make signoff``
----------------------

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran once from a fresh clone of
commit ``66a6ffd`` with an empty build folder. It rebuilt both levels from
synthesis to GDS, ran the whole sign-off of the partition and then of the top
with ``--record``, and then every project check. It took 5,074 s (85 min),
from 09:16 to 10:41 UTC. From 09:24 to 10:11 a sign-off run of the top on the
preview build (6 jobs) shared the machine; it was stopped, unfinished but with
no failed check, once the clean run's top sign-off began. The routed DEFs of both levels equal those of
the preview build (same SHA-256), and the partition's equals run 09's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (894e249)
     - Run 10 (66a6ffd)
   * - Partition verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Top verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Partition setup / hold, sign-off
     - +33.3 / +1.5 ps
     - +33.3 / +1.5 ps
   * - Top setup / hold, sign-off
     - +35.7 / +7.2 ps
     - +38.4 / +6.2 ps
   * - Flat setup / hold
     - +28.3 / +3.1 ps
     - +14.7 / +3.1 ps
   * - IR drop, top (VDD / VSS)
     - 1.42% / 1.56%
     - 1.42% / 1.56%
   * - Power, block
     - 300.1 mW
     - 300.1 mW
   * - Cells routed, partition / top / all
     - 68,104 / 33,312 / 305,728
     - 68,104 / 33,748 / 306,164
   * - Mutants, top (all, control)
     - 29/30, 18/20
     - 29/30, 18/20
   * - Partition clock pins, flat
     - 250.4 to 254.4 ps
     - 241.1 to 243.5 ps
   * - Latest register, flat
     - 544.3 ps
     - 540.1 ps
   * - Skew, flops and latches / with SRAMs
     - 49.6 / 98.9 ps
     - 54.7 / 104.0 ps

The flat setup slack fell from +28.3 to +14.7 ps. Its worst path now runs from
``u_part1``'s ``hit_data[77]`` register through four repair buffers in the spine
to ``u_merge.arrive_data[173]``; the flow's own timing of the top, through the
partition's view, gave that path about the same slack (+13.4 ps in the first
run of the new floorplan). The top's sign-off run reports its worst setup path
elsewhere (``fill_data[241]`` to the fill skid buffer, +38.6 ps in func at SS)
and gives the ``hit_data`` path +43.7 ps. The launch from the partition's view
is the same in both (the pin at 949.1 ps against 945.5 ps at the partition's
last buffer in flat timing); the difference lies in the spine. Sign-off
extracts the routed top itself for each corner, and on its SS wires the four
repair buffers of the path drive 10.5, 9.6, 15.6 and 14.6 fF, where the flow's
extraction, which flat timing reads, gives 12.3, 10.6, 16.5 and 15.6 fF. Over
the five stages that is 30.4 ps of arrival. The flat check, the pessimistic
one, passes.

Excerpts of the two verdicts::

   SIGNOFF PASS vrc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

And of the project's checks::

   PASS  clock/func_SS/top_to_partitions: 241.1 to 243.5 ps at the partition clock pins, against 250
   PASS  clock/func_SS/insertion: 74730 pins, latest 540.1 ps against 650
   PASS  clock/func_SS/skew: 74674 flops and latches 485.5 to 540.1 ps (mean 513.2), skew 54.7 against 120
   project checks: 0 failed

.. list-table::
   :header-rows: 1

   * - Project check
     - Result
   * - Flat timing (8 sessions)
     - pass: setup +14.7 ps (SS), hold +3.1 ps (FF), no unconstrained endpoint
   * - Clock tree
     - pass, every item
   * - Layout figures
     - pass: 61.8% at first placement, SLVT 8.9% of all cells, 214 chains of
       348 to 355 flops
   * - Gate-level simulations
     - pass
   * - Unit benches
     - pass
   * - Equivalence
     - pass, both levels
   * - Flow audit
     - 44 passed, 0 failed, 0 open in ``signoff/pending``

The release candidate of run 09 (commit ``3ba1a03``) did not land, since its
CI failed on the clock tree check; release 1.0 moves to the commit that
records this run.

Release runs and hand-off
-------------------------

On commit ``97ef735`` (release 1.0), which changes only the table of runs since
``84b97b6``, the whole runs with ``--release`` in the clean run's build folder
passed, each with 6 jobs and the two side by side, and ``make handoff`` (796 s)
passed 74 of 74 items::

   SIGNOFF PASS vrc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   hand-off check: 74 passed, 0 failed, largest passing difference 0.883 ps

The hand-off holds 74 files, 1,074.2 MB; against run 09's, the top's files
changed with its layout (GDS 230.2 MB, netlist 26.9 MB, SPEF 83.5 MB a corner),
and the top's chains now hold 197 lockup latches (194 before), since the
stitching follows the placement. The early sign-off and the floorplan and scan
target check of ``make ci`` passed on the placed levels of this build.

What went unchecked
-------------------

The sign-off's DRC ran on sampled windows, as before (65 of 322 in the
partition, 304 of 1,518 in the top). The hold margin inside a partition stays
thin (+1.5 ps at the scan_in and fill ports, which are timed from a zero
minimum input delay, and +3.1 ps for internal paths in flat timing).
