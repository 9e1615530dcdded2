=========================================
Run 12: the 1.10 GHz grade, both levels
=========================================

Release 1.2 is the release 1.1 function at 0.909 ns (*Rosebay-VRC
specification*, Speed grade 1.10 GHz). This run built both levels again from
the release 1.1 sources with the grade's constraints, held the partition's
core at release 1.0's size, and signed off both levels and every project check
of the grade, then rebuilt and signed off all five configurations in one clean
``make signoff``.

Starting point
--------------

Timed at 0.909 ns, release 1.0's layouts fail. With the release levels' final
netlists and wires and the grade's constraints, the flow audit read -14.7 ps
in the partition and -31.3 ps in the top, and flat timing read -28.3 ps on the
crossing from ``u_part1`` ``hit_data[77]`` to ``u_merge.arrive_data[173]``
(+14.7 ps at 0.952 ns). The partition's worst path is a carry chain of
``FAx1`` cells of LVT in the march's stage 5 to 6 boundary times, and the top's
crossing runs through four ``BUFx2`` cells of RVT and LVT on the spine, about
330 ps of wire and buffers after the partition's pin.

Both point first at the threshold voltage. Release 1.0 prices leakage at 0.3
in synthesis, which kept SLVT at 2.4% of the partition's cells at synthesis
and 8.9% of all cells routed. Three trial syntheses of the partition at
0.909 ns gave:

.. list-table::
   :header-rows: 1

   * - Leakage price
     - Cells
     - Area (um2)
     - SLVT at synthesis
     - Estimate against 909 ps
   * - 0.3 (release)
     - 59,437
     - 16,422.9
     - 3.2%
     - met by 8 ps
   * - 0.1
     - 57,856
     - 16,259.3
     - 9.3%
     - met by 10 ps
   * - 0.03
     - 57,971
     - 16,265.4
     - 20.0%
     - met by 7 ps

A price of 0.1 gave the smallest netlist and the best estimate, at 9.3% SLVT,
so the grade synthesises both levels with it. The first synthesis of the
partition is 0.6% smaller than release 1.0's (16,259.3 against 16,357.0 um2),
well inside the 3% that the utilization band allows, and first placement read
61.6% (release 1.0: 61.8%).

Layout
------

The grade's build runs the release levels' flow scripts unchanged, except that
the partition's floorplan takes its core size from the build
(``CORE_ROWS=490 CORE_SITES=4116``), which the release build does not set. The
release partition's floorplan, run again with the changed script, wrote the
same database, so no release stage was redone.

.. list-table::
   :header-rows: 1

   * - Stage, setup / hold (func, ps)
     - Partition, 1.0 at 0.952 ns
     - Partition, grade
     - Top, 1.0 at 0.952 ns
     - Top, grade
   * - placement
     - +11.0 / -
     - -8.6 / -
     - +28.7 / -
     - -158.9 / - (``rst_n`` to ``fill_ready``, before repair)
   * - tree built, before repair
     -
     - -37.6 / -41.5
     -
     - -158.9 / -25.5
   * - repair
     -
     - +28.5 / +5.7
     -
     - +6.3 / +8.0
   * - global route
     -
     - +24.4 / +5.9
     -
     - +37.8 / +0.2
   * - final
     - +28.3 / +1.5
     - +33.3 / +5.4
     - +11.7 / +6.2
     - +11.0 / +8.6
   * - cells routed
     - 68,104
     - 68,963
     - 33,748
     - 33,634
   * - SLVT of cells routed
     - 9.0%
     - 11.2%
     - 8.1%
     - 9.7%

Setup repair at the partition's tree stage resized 22,246 cells and added 903
buffers, and met its 10 ps margin in 27 passes. Both levels routed with no
router violation. Neither needed the later levers: no spine net was buffered
by hand, no port register was moved, and no RTL stage was added, so
``grade/`` holds no patch. A second build from the committed files gave the
same DEFs (same SHA-256) as the first.

.. image:: vrc_top_1100_final.png

The grade's routed top. The partitions, the tile buffer's macros in the spine
and the clock H stand where release 1.0 has them.

Crossings
---------

Flat timing judges every crossing. Its sessions now also report the worst
setup and hold across any partition boundary and across the ``hit_data``
crossing.

.. list-table::
   :header-rows: 1

   * - ``hit_data`` to ``u_merge.arrive_data``, func
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - release 1.0 at 0.952 ns
     - +14.7
     - +49.9
   * - release 1.0 layout at 0.909 ns
     - -28.3
     -
   * - grade
     - +73.0
     - +41.2

The spine's buffers on the crossing are now SLVT and larger, and the crossing
is no longer the block's worst path: that is inside the merge
(``u_merge.g_queue[2].u_queue.stored[1]`` to ``u_merge.s1_block[2]``, +11.0 ps
flat).

Sign-off
--------

The first whole sign-off runs of both grade levels, on the first build, passed
every check but three. The power and IR checks stopped: the locked power
workload names a run ``test=workload`` and adds ``+period_ns=0.909``, while
the grade's benches had renamed every run by adding the period. The benches
now keep a run of that name, which the bench check runs at the bench's
default period and the power check at 0.909 ns; the other eleven runs take
``+period_ns=0.909``. A first try that kept the named run beside the same run
at 0.909 ns failed the design check, which allows twelve runs. The top's
``levels`` check found no run of the partition, since the grade's partition
run has another name; the top's configuration now names it. ``record`` failed
for want of a row, as in every first run. Setup and hold of those runs were
+38.6 / +5.7 ps in the partition and +22.9 / +8.3 ps in the top.

The whole runs with ``--record``, on commit ``da46a71`` and the build that
gave the first DEFs, both passed::

    SIGNOFF PASS vrc_part_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vrc_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 1.0
     - Partition, grade
     - Top, 1.0
     - Top, grade
   * - Setup / hold, sign-off (ps)
     - +33.3 / +1.5
     - +38.6 / +5.7
     - +38.4 / +6.2
     - +22.9 / +8.3
   * - Power (mW)
     - 66.1
     - 69.5
     - 300.1 (block)
     - 315.4 (block)
   * - IR drop, VDD / VSS
     - 0.122% / 0.138%
     - 0.15% / 0.13%
     - 1.42% / 1.56%
     - 1.49% / 1.64%
   * - Mutants, all / control
     - 28/30, 19/20
     - 28/30, 19/20
     - 29/30, 18/20
     - 29/30, 18/20
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 99.9% / 99.7%
     - 99.9% / 99.7%
   * - Tile cycles x lanes
     - 4,853 x 3
     - 4,867 x 3
     - 14,559
     - 14,601

The project checks of the grade on the same build all passed: flat timing
(setup +11.0 ps, hold +5.4 ps at FF and +13.7 ps at SS), the clock tree
(221.9 to 222.4 ps at the partition pins, latest register 522.5 ps, skew
54.6 ps), layout figures (SLVT 11.0% of all cells, 214 chains of 348 to 356
flops), scan shift through every chain, BIST in 2,590 cycles, the four-state
run, equivalence of both levels' final and synthesis netlists, the flow audit,
the LEF and DEF footprint against release 1.0, the bumps, and first placement
at 61.6%.

Clean ``make signoff``
----------------------

Two clean runs were made. The second is the one that counts: ``make signoff
THREADS=8 SIGNOFF_JOBS=14`` from a fresh clone of commit ``f421fbd`` with an
empty build folder and no other run on the machine, from 03:15 to 06:01 UTC
on 26 December (9,982 s, 2 h 46 min), in one uninterrupted run. It rebuilt
the five levels by 03:45 (30 min), signed off the five configurations with
``--record`` by 05:40, and ran every project check of the three releases by
06:01; ``make`` ended with status 0. Between ``c852d88`` and ``f421fbd``
only documents, run tables and a test changed.

::

    SIGNOFF PASS vrc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vrc_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS vrc_part_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vrc_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    == release-defs: pass
    == grade-lef: pass
    == grade-footprint: pass
    == grade-targets: pass
    == eco-legacy-bench: FAIL, 8 passed, 1 failed, the apb run as the known miss at 0x034
    project checks: 0 failed

All five final DEFs have the SHA-256 of the working build's (the release 1.0
and 1.1 DEFs those of run 11, checked by ``make release-defs``), and the
five ``--record`` runs rewrote ``runs/signoff.csv`` with no difference from
the committed table. The four flow-built levels have rows with commit
``f421fbd`` in ``runs/runs.csv``; the ECO top has none, since its build is an
ECO stage that ``scripts/run_row.py`` does not follow (its DEF equals run 11's).

The first try, below, ran from commit ``da46a71``.

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran from a fresh clone of commit
``da46a71`` with an empty build folder, from 22:34 UTC. It rebuilt all five
levels by 23:04 (release 1.0's partition and top, release 1.1's ECO top and
both grade levels), then signed off ``vrc_part`` and ``vrc_top`` with
``--record``. At 00:17, during ``vrc_top-eco1``'s run, the kernel's
out-of-memory killer stopped it: two ``--release`` runs of the grade in
another clone shared the machine, and the three runs' timing sessions took
all 47 GB. Its remaining steps, the runs of ``vrc_top-eco1``,
``vrc_part_1100`` and ``vrc_top_1100`` with ``--record`` and every project
check, were then run by hand in the same clone and build with the recipe's
own commands (12 jobs a run), from 00:28 to 02:18. No step was run twice
with a different result, but the five configurations were not signed off by
one uninterrupted ``make signoff``, and its wall time from an empty folder was
not measured: 103 minutes until the stop, and 110 minutes for the rest.

::

    SIGNOFF PASS vrc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vrc_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS vrc_part_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vrc_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    == release-defs: pass
    == grade-checks: pass
    == grade-footprint: pass
    == eco-legacy-bench: FAIL, 8 passed, 1 failed, the apb run as the known miss at 0x034
    project checks: 0 failed

The release 1.0 and 1.1 DEFs equal run 11's (``make release-defs``), the
grade's DEFs equal the working build's, and the recorded figures equal those
committed from the working build's runs. The flat check of the grade read the
same table as above, every crossing included.

Release runs
------------

On the release 1.2 commit ``c852d88``, in the working build, the whole runs
with ``--release`` passed::

    SIGNOFF PASS vrc_part_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vrc_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff-grade`` on that commit wrote ``build/handoff/vrc_top_1100``
(45 files, 1,099.5 MB) and its check passed 74 of 74 items, the largest
slack difference 0.805 ps (partition shift setup at SS, as in release 1.0).

What stays open
---------------

- The 30 ps term of the port split sits on the partition's side, where the
  ``hit_data`` crossing has about 190 ps in hand, so it binds nothing there;
  flat timing is the judge (design review, GR1).
- The trunk's entry buffer beside the ``clk`` pin is legalized one row from
  its release 1.0 place and flipped. The clock H's own buffers, the macros and
  the grid are release 1.0's (``make grade-footprint``).
- The gate-level BIST and four-state benches are locked at 0.952 ns and have no
  delays, so the BIST figure is a cycle count, and ``mbist`` is timed at
  0.909 ns by sign-off alone.
