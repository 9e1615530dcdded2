======================================================
Run 11: ECO 1, the tie rule option, on the release top
======================================================

ECO 1 adds the register ``MERGE`` and its bit ``HIT_WINS_TIE`` to the top
(*Rosebay-VRC specification*, ECO 1). This run made it as an ECO on the routed
release 1.0 top, set its goals from a trial round, and then rebuilt and signed
off both release levels and the ECO top in one clean ``make signoff``.

Trial round
-----------

The trial ran the ECO stage on a scratch copy of the release top's final
database (run 10's layout), into a folder of its own. The patched top
synthesised to 26,045 cells, and the cones of the ten registers of
``eco/registers.txt`` held 234 gates behind 157 boundary nets (register
outputs alone, since the APB inputs are registered in the spine). 110 gates of
the old cones drove nothing once the six changed registers took their new
cones, and were swept.

Three things failed on the way:

- The first try computed each new cell's place from what it connects to and
  legalized it with every other cell locked. Eight cells landed 6 to 61 um
  from their places, because those places lay on the tile buffer's SRAMs,
  where no fill had been removed. Places on a macro or its halo are now moved
  to the nearest point beside it.
- The second try moved four places out of one macro into its abutted
  neighbour (21 to 51 um off). A move now counts only where it lands clear of
  every macro. The third try placed all 238 new cells within 1.45 um of their
  places.
- The first frozen check of the trial listed ``FILLER_*`` and
  ``eco1_FILLER_*`` as exceptions and failed on them: the placement check
  leaves fill out, so those names matched no change. Fill is named in the
  frozen table's reason and comment instead.

The trial's frozen check gave 238 cells added, 110 removed, none moved or
resized and 818 nets rerouted: 249 nets were released for the router (489
touched, the rest new), and the router moved the wires of the others around
them. The goals were set from these figures before the first recorded run:
at most 260 added, 120 removed, 900 nets rerouted, and no cell moved or
resized.

Where the cells went
--------------------

.. image:: vrc_top_eco1_cells.png

The APB side of the change (``MERGE``, the read data, ``pslverr``, the
transfer's state and the two new transfer flops) sits west of the tile
buffer's west macro pair, beside the APB registers. The merge's compare sits
east of the east pair, beside the merge pipeline. The new flops were stitched
after ``prdata[12]`` and ``density_hi[6]`` (``pclk``), after
``dst_fwd_data[28]`` and after ``u_fill_bcast.u_skid.out_data[31]`` (``clk``),
on those flops' clock leaf nets, so no lockup latch was added. 3,292 fill
cells were removed around the new places, and the rows were filled again.

Clean ``make signoff``
----------------------

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran once from a fresh clone of
commit ``d8c3dfa`` with an empty build folder. It rebuilt both release levels
from synthesis to GDS, then the ECO top from the patched sources, ran the
whole sign-off of the partition, the top and ``vrc_top-eco1`` with
``--record``, and then every project check of both releases. It took 6,325 s
(105 min), from 15:39 to 17:25 UTC; for its first 13 minutes a sign-off run
of the ECO top on the working build (6 jobs) shared the machine. The routed
DEFs of all three equal those of the working build and of run 10 (same
SHA-256), so the ECO stage repeats exactly, and gave the same DEF at 4 and 8
threads.

::

    SIGNOFF PASS vrc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  frozen       7 of 7 items passed, 201 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 934 s
    SIGNOFF PASS vrc_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    == eco-legacy-bench: FAIL, 8 passed, 1 failed, the apb run as the known miss at 0x034
    project checks: 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top
     - ECO 1 top
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (frozen added)
   * - Frozen: cells added, removed, moved, resized
     -
     - 238, 110, 0, 0 (goals 260, 120, 0, 0)
   * - Frozen: nets rerouted
     -
     - 818 (goal 900)
   * - Setup / hold, sign-off
     - +38.4 / +6.2 ps
     - +33.6 / +6.2 ps
   * - Setup / hold, flow (final stage)
     - +11.7 / +6.2 ps
     - +11.7 / +6.2 ps
   * - Setup / hold, flat
     - +14.7 / +3.1 ps
     - +14.7 / +3.1 ps
   * - Worst flat setup into the merge (func, SS)
     - +14.7 ps
     - +14.7 ps
   * - Partition clock pins, flat
     - 241.1 to 243.5 ps
     - 241.3 to 243.7 ps
   * - Latest register / skew of flops and latches
     - 540.1 / 54.7 ps
     - 540.3 / 54.7 ps
   * - Cells routed, top / all
     - 33,748 / 306,164
     - 33,876 / 306,292
   * - SLVT share, top
     - 8.1%
     - 8.0%
   * - Scan chains, flops / lockup latches
     - 348 to 355 / 197
     - 348 to 357 / 197
   * - IR drop, VDD / VSS
     - 1.42% / 1.56%
     - 1.42% / 1.56%
   * - Power, block
     - 300.1 mW
     - 300.1 mW
   * - Mutants, all / control
     - 29/30, 18/20
     - 29/30, 18/20
   * - Coverage, lines / branches
     - 99.9% / 99.7%
     - 99.9% / 99.7% (1,601 of 1,603 lines)
   * - Memory BIST on the final netlist
     - 2,590 cycles
     - 2,590 cycles

The sign-off's worst setup path moved. In release 1.0 it ran from
``fill_data[241]`` to the fill skid buffer (+38.6 ps, func at SS). On the ECO
top it is the merge's new compare, from ``u_merge.s3_entry[38]`` through the
synthesised 24-bit compare of the cone to ``u_merge.s4_replace`` (+33.6 ps),
since the cone's gates come from synthesis unsized and the ECO repairs no
path that passes. The flat check reads the same worst path before and after,
``u_part1``'s ``hit_data[77]`` register to ``u_merge.arrive_data[173]``
(+14.7 ps), which the ECO left alone. The partition clock pins moved by
0.2 ps, the new flops' load on three clock leaves.

The frozen check found no change to the ports, pins, pin order, outline,
placement or clock tree beyond its exceptions: the 110 swept gates and the
four new registers as new clock sinks. Equivalence proved the ECO netlist and
the patched synthesis equal to the patched RTL (2,601 compare points, none
left open), and showed the release top's netlist different from it (at
``pslverr``). The partition's sources, netlist, DEF, GDS, LEF and Liberty
equal the release ones (``make eco-partition``, 40 checks).

The three mutant survivors lie in release code and are the ones that run 08
lists (the depth skid buffer, the lane's output mask and the tile counter).
The bench's own mutant runs on the new lines caught 12 of 13. The one left,
dropping the bit-31 term from the compare between two hits, cannot be seen at
any port: a stored record with bit 31 low is always the opaque depth's record
0, which no hit's record is less than.

Release run and hand-off
------------------------

On commit ``a0748c4`` (release 1.1), which adds only this record, the tables
and documents to ``d8c3dfa``, the whole sign-off run of ``vrc_top-eco1`` with
``--release`` in the build of the clean run ended in SIGNOFF PASS with 31
checks, the record (21 figures) included. ``make handoff`` on the same commit
took 692 s. It wrote the release 1.0 views again (74 of 74 items of their
check passed, largest difference 0.883 ps) and the release 1.1 top's views
into ``build/handoff/vrc_top_eco1`` (23 files, 527.8 MB: GDS 230.5 MB, netlist
26.9 MB, SPEF 84.1 MB a corner, Liberty 3.5 MB a corner, the scan chain file
and the TAP sequences), whose check passed 37 of 37 items, the largest slack
difference 0.090 ps.

What failed or went unchecked
-----------------------------

- The release 1.0 bench, run unchanged on the ECO RTL, passes 8 of its 9
  runs. Its ``apb`` run fails its two checks that ``0x034`` answers with
  ``pslverr``, which ECO 1 maps on purpose. It stays a listed miss and is
  printed by ``make signoff`` without being counted.
- The cones were copied whole, so the ECO added 234 gates where a patch cut at
  nets that equivalence proves equal would need about 15.
- The sign-off's DRC ran on 304 of the top's 1,518 windows, as before.
