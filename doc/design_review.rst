=========================
Rosebay-VRC design review
=========================

The plan of Rosebay-VRC was read against the statement of work before design
work started. Each concrete case was worked through the plan step by step, and
the budgets were recomputed, covering area and pins against the floorplan,
timing across boundaries and corners, the clock and power plans and the
hazards of the design. A finding was kept only where a failing case could be
shown. R1 to R8 are the serious findings of the first reading and M1 to M12
its minor ones. A second reading of the revised plan gave C1 to C6. The fixes
are in *Rosebay-VRC specification* and *Rosebay-VRC interface*. C1 to C6 were
later raised again against the plan, and each was tested once more on the
design with a directed test or a unit bench, which was also seen to fail on an
RTL copy with the fault it is written for. None of them failed on the design.

A state stays planned until the run named beside it has run, and open while that run fails.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - In a dense volume a ray crosses a brick face every fourth voxel, so
       one step in five was a map lookup. A lane gave 0.8 samples a cycle and
       the throughput tile took 3,995 to 4,333 cycles before bank conflicts.
     - serious
     - A step that enters another brick reads its map entry in S4 beside its
       bank read. Samples are counted apart from skips, lookups and replays.
     - ``+test=workload``, dense-march window at 4 x ``NUM_LANES`` samples a
       cycle, ``tile_cycles`` and ``tile_samples``
     - passed (bench and sign-off goals, commit e9f7cec)
   * - R2
     - A 200-step ray dispatched last ended the tile at 4,253 cycles, and
       geometric ray lengths with a mean of 48 gave 3,906 to 4,368.
     - serious
     - Rays go to the partition and lane with the fewest rays in flight. The
       reference model gives a cycle estimate of the throughput tile before
       the RTL is measured.
     - ``+test=workload`` ``tile_cycles`` against the model's estimate, and
       ``+test=stream`` with the longest ray dispatched last, its cycle count
       recorded
     - passed (bench, commit a2b2650)
   * - R3
     - At 62%, a 199 x 118 um partition less 7,022 um2 of macros left
       0.116 um2 a cell for 65,000 cells, 12,000 of them scan flops of
       0.36 um2. With 0.08 um2 for the rest it was 67% full, and
       2 x 118 + 56 um exceeded the 290 um outline height.
     - serious
     - Partitions of about 210 x 125 um, a 60 um spine and an outline of about
       430 x 310 um, corrected from the first synthesis
     - floorplan check, each placed partition at 62% at first placement
     - passed (floorplan check, commit b2667b6)
   * - R4
     - With fill always valid, the next tile's map and brick beats arrived
       while the current tile still marched, and the map writes took the port
       that S4 needs.
     - serious
     - A tile's first fill beat is accepted only when the previous tile is
       resolved and no partition is busy.
     - ``+test=stream``, back-to-back tiles with fill always valid, against
       the model, and an assertion that no bank or map macro is written while
       its partition is busy
     - passed (bench, commit a2b2650)
   * - R5
     - ``rst_n`` fell mid-cycle with ``ray_valid`` and ``ray_ready`` high. The
       ready flop stayed high to the next edge, the sender counted the ray as
       sent, and the skid buffer was cleared.
     - serious
     - Each ready output, ``pready`` included, is ANDed with the raw reset of
       its domain.
     - ``+test=reset``, each reset at random phases with valid and ready
       high, sender and receiver counts compared
     - passed (bench, commit a2b2650)
   * - R6
     - A saturated Q7.13 inverse made a (0, 0, 1) ray from x = 10.75 cross into
       column 11 at t = 32, and an origin clipped onto x = 64.0 with a negative
       direction started outside the volume.
     - serious
     - Origin in Q7.6, inverse of the unit direction as sign and Q13.12 with
       all ones for an axis never crossed, and the start voxel one less for a
       negative direction on an integer coordinate
     - ``+test=directed``, rays along each axis and near it, on faces and
       edges, against the model
     - passed (bench, commit a2b2650)
   * - R7
     - The last hit, for pixel 2, was counted on arrival. The result read
       fetched pixel 2's stale words one cycle later, and ``u_depth2`` saw a
       merge write and a result read in one cycle.
     - serious
     - A ray is resolved when its message leaves the merge's write stage, and
       the result read starts only with the merge pipeline empty.
     - ``+test=directed``, pixel 2's ray retiring last and nearer than the
       opaque depth, and an assertion that no tile-buffer macro is read and
       written in one cycle
     - passed (bench, commit a2b2650)
   * - R8
     - With VDD and VSS bumps alternating on a 50 um grid, about 24 VDD bumps
       carry the block, 10.5 mA each for the SRAMs alone, and the top's drop
       came to about 2.4% against a 1.6% share.
     - serious
     - The 2.4% at the dense-march power is shared as 0.5% in a partition and
       1.9% in the top, and the straps on M7 to M9 are derived from the current
       per bump. Over the partitions the M7 straps come in pairs, one pair on
       each partition's centre line, where the top's drop analysis feeds the
       partition's power.
     - early IR run of the top with each bump as a source and the dense-march
       activity, and the partition's IR run
     - passed: the partition reads 0.13%, the top 1.38% (VDD) and 1.48% (VSS) against 1.9% (whole sign-off runs, commit ab652db)
   * - M1
     - The frame of the opaque depth was not defined, so a hit and a depth
       could not be compared.
     - minor
     - Opaque depth is the ray parameter from the ray word's origin, which the
       upstream units deliver.
     - ``+test=workload`` and ``+test=directed`` against the model
     - passed (bench, commit a2b2650)
   * - M2
     - An axis-aligned frontal view sent each partition's rays to four banks
       and two map macros.
     - minor
     - The map macro is hashed by brick coordinates. The bank hash was later
       changed to the folded slot index (C5).
     - ``+test=stream``, ``TILE_REPLAYS`` of an axis-aligned frontal view
     - passed (bench, commit a2b2650)
   * - M3
     - A tile of fewer than 128 bricks waited for all of its depth before its
       rays could start.
     - minor
     - Rays start after the fill alone, and the merge holds a hit whose pixel
       has no depth yet.
     - ``+test=order``, depth delayed past the march
     - passed (bench, commit a2b2650)
   * - M4
     - The ray word carries no direction vector, so a level change had no way
       to find the finer boundaries.
     - minor
     - Boundaries at another level are formed from ``tM`` by multiples of
       ``tD``.
     - ``+test=workload`` and ``+test=directed`` against the model
     - passed (bench, commit a2b2650)
   * - M5
     - With eight rays in a lane, each steps every eighth cycle, not within
       seven.
     - minor
     - None. The 7-cycle bound of the statement of work is read as the loop
       latency, which a lone ray meets.
     - lane assertion that an entry issues again no earlier than 7 cycles
       after its last step
     - passed (bench, commit a2b2650)
   * - M6
     - Power averaged over a whole run is diluted by the fill and result
       phases.
     - minor
     - Power and IR drop are taken over the dense-march window.
     - IR runs between ``dense_start_ns`` and ``dense_end_ns``
     - passed (sign-off IR runs, commit e9f7cec)
   * - M7
     - Fill and march of one partition do not overlap, so a throughput over
       the whole tile could not reach the stated rate.
     - minor
     - Throughput is counted over the march, from the last fill beat to the
       first result beat.
     - ``+test=workload`` ``tile_cycles``
     - passed (bench, commit a2b2650)
   * - M8
     - M7 runs vertically only, so the clock could not run along the spine on
       it.
     - minor
     - The clock runs along the spine on M6.
     - floorplan check of routing layers, clock tree report of the top
     - passed (floorplan check and top clock report, commit b2667b6)
   * - M9
     - Shift on the ``clk`` pin does not move the ``tck`` flops.
     - minor
     - The ``tck`` flops are left out of the chains.
     - scan shift simulation through all chains on the final netlist
     - passed (scan shift simulation, commit b2667b6)
   * - M10
     - The 480 um trunk alone takes about 250 ps of the 650 ps insertion.
     - minor
     - A partition's tree is held to 350 ps.
     - insertion and skew in the sign-off timing of the partition and the top
     - passed (flat clock check, commit b2667b6, and sign-off clocks)
   * - M11
     - Fill, APB, TAP and scan pins sit far from the spine logic they feed.
     - minor
     - They are registered first in the spine, with repeaters in the
       channels. Fill then has about 490 ps for about 150 um.
     - port budgets at sign-off of the top
     - passed (sign-off timing of the top, commit e9f7cec)
   * - M12
     - Adding 4 mW to each 256x64 would count the power in its Liberty twice.
     - minor
     - The Liberty already charges about 2.8 mW, so 1.2 mW is added to each
       256x64.
     - power report of the IR runs
     - passed (sign-off power reports, commit e9f7cec)
   * - C1
     - With ``tck`` stopped, ``trst_n`` could not reset a TAP built from
       synchronous-reset flops, so ``test_mode`` could stay 1.
     - serious
     - The TAP controller state, the instruction register and the
       ``test_mode`` and ``bist_run`` flops are reset asynchronously by
       ``trst_n``.
     - ``+test=tap``, ``trst_n`` with ``tck`` stopped, the four-state
       simulation with no control output unknown after reset, sign-off
       gatesim from random and all-ones starts, and the TAP unit bench
       (``make unit-sims``), which loads ``SCAN_MODE`` and ``MBIST_RUN`` into
       the flops, asserts ``trst_n`` with ``tck`` stopped and reads ``IDCODE``
     - passed (bench, commit a2b2650; unit bench, commit e5a7dd5)
   * - C2
     - A tile whose rays all miss was resolved with part of its depth missing,
       and the result read streamed pixels whose depth was not yet written.
     - serious
     - The result read also waits for all 128 depth beats.
     - ``+test=order``, result read against late depth, and
       ``+test=review``, a tile with rays for pixels 0 to 511 whose depth is
       held after beat 63 until its rays have resolved. Every run checks that
       no tile's first result beat leaves before its last depth beat.
     - passed (bench, commits a2b2650 and 2879408)
   * - C3
     - Hits of the next tile found pixels marked as written by the previous
       tile and were merged into its buffer.
     - serious
     - The next tile's rays are accepted only after the previous tile is
       resolved. The merge holds hits from a tile's resolution until its
       result read starts, and the record of written pixels is cleared then.
     - ``+test=order``, the next tile's hits against the previous tile's
       buffer with the depth late, and ``+test=review``, a tile whose last
       hits (pixels 900 and 1020) wait for depth held after beat 63, queued
       ahead of a tile that hits pixel 3
     - passed (bench, commits a2b2650 and 2879408)
   * - C4
     - With the bank and map arbiters deciding apart, a lane could win its
       bank and lose its map macro while another lane did the opposite, and
       the pattern could repeat on each replay.
     - serious
     - One rotating lane priority a cycle is shared by all bank and map
       arbiters, and a lane is granted only with all the macros it needs.
     - ``+test=workload``, dense-march tile in which all lanes contend for
       the macros, and the crossbar unit bench (``make unit-sims``), which
       compares the grants of every request pattern of three lanes under each
       first lane with the rule and replays steps in step
     - passed (bench, commit a2b2650; unit bench, commit e5a7dd5)
   * - C5
     - The fill delivers bricks by slot without their coordinates, so the fill
       writer could not compute a bank hashed by brick coordinates.
     - serious
     - The bank is hashed by the folded slot index.
     - ``+test=workload`` against the model, ``+test=stream``
       ``TILE_REPLAYS`` of an axis-aligned frontal view, and
       ``+test=review``, a volume whose slots follow no map order (slot 0
       holds brick (5,0,0) and slot 1 brick (0,0,0)) with densities that
       differ in every sub-cube
     - passed (bench, commits a2b2650 and 2879408)
   * - C6
     - After ``rst_n`` alone the core's configuration returned to its reset
       values while the APB registers kept the written ones, and an APB write
       completed during the core reset while its transfer was lost.
     - serious
     - ``pready`` is low while the core is in reset. After release the core
       asks for the configuration, and its readies stay low until it has
       arrived.
     - ``+test=reset``, ``rst_n`` alone in mid-traffic with an APB write in
       flight, then a tile checked against the model with the written values,
       and ``+test=apb``. ``+test=reset`` also resets the core alone three
       times after programming ``DENSITY``, ``STEP_LIMIT`` and ``T_FAR``, with a
       read or a write in flight, and checks that ``pready`` waits for the end
       of the reset and that ``CONFIG_VALID`` returns before any ready rises.
     - passed (bench, commits a2b2650 and 2879408)

Closure items
=============

After both levels were signed off with the RTL frozen, what had landed was
read once more (README, run records, constraints, flow scripts, layout
pictures and sign-off excerpts), and six items were left open against it. They
are K1 to K6, each with its fix and the run that covers it. K7 came from the
clean run of K6.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - Id
     - Open item
     - Severity
     - Fix
     - Covered by
     - State
   * - K1
     - The partition's first placement read 63.9% against 62%, because the
       floorplan did not count the port buffers, taps and repair buffers
       that placement adds, and the target check accepted 59% to 65%.
     - serious
     - The floorplan counts a buffer a port, four taps a row and 3.7% of the
       cell area for repair. The check's tolerance is 1 point.
     - ``make check`` (floorplan and scan target check), its test on the old
       outline, and the sign-off goals on die area
     - passed (run 09, 61.8%)
   * - K2
     - Seven flow-audit rows stood open: the chain heads behind the cut
       ``scan_in`` ports in three modes at each level, and 77 reserved input
       bits that were endpoints without a check.
     - serious
     - The scan ports are timed in every mode, bounded outside shift to ten
       core cycles. The reserved bits take no delay.
     - ``make flow-audit`` with an empty pending list, and the sign-off
       checks constrained and exceptions
     - passed (run 09)
   * - K3
     - Mutants survived at both levels, one of them argued equivalent with no
       proof.
     - minor
     - The ``lockstep`` case catches the two word-cache survivors. Unit
       benches prove the invariants behind the skid buffer and tile counter
       survivors. The hit-order and memory-test survivors stay listed.
     - sign-off mutants, ``make unit-sims``
     - passed with five survivors listed (run 08)
   * - K4
     - The skew figure left out the SRAM clock pins, which lead on purpose,
       while the limit reads "over all registers".
     - minor
     - *Rosebay-VRC specification*, Clock tree, gives the lead, its reason
       and the skew with the SRAM pins, and says the limit is checked over
       flops and latches.
     - ``make clock-check``
     - stated (run 09); the spread with the SRAM pins is over 120 ps
   * - K5
     - There was no table of runs.
     - minor
     - ``runs/runs.csv`` holds a row for each run of each level, written by
       ``scripts/run_row.py`` from a build folder.
     - ``tests/test_run_row.py``
     - passed
   * - K6
     - No clean ``make signoff`` from a fresh clone had been run.
     - serious
     - One ``make signoff`` from a fresh clone with an empty build folder.
     - both whole sign-off runs with ``--record`` and the project's checks
     - passed (run 10, commit 66a6ffd); in run 09 the clock tree check
       had failed one item (K7)
   * - K7
     - The top's clock reached the partition clock pins at 250.4 to
       254.4 ps, over the 250 ps that the insertion split plans for the top,
       because the H's centre buffer stood 22 um off the bar above the tile
       buffer's macros.
     - serious
     - A gap between the middle two macro pairs, with the centre buffer held
       on the bar in it; sizing on the extracted wires at the end of the
       top's route stage.
     - clock tree check of the clean ``make signoff``: 241.1 to 243.5 ps
     - passed (run 10)

ECO 1 review
============

ECO 1, the tie rule option, was reviewed twice before its RTL was written. The
plan's own review gave E1 to E5. A second review of the change, made apart
from its design and from the statement of work and the plan alone, gave ER1
to ER10. The fixes are in *Rosebay-VRC specification*, ECO 1, and
*Rosebay-VRC interface*, MERGE.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - A new ``pclk`` flop of the configuration transfer, placed beside its
       ``clk`` loads and stitched into the nearest chain, gives a chain that
       goes ``clk``, ``pclk``, ``clk`` without a lockup latch.
     - serious
     - Each new flop is stitched after the nearest scan flop of its own
       synthesised clock, so that no domain changes inside a chain.
     - lockup and chain checks on the ECO top (``make eco-checks``): no
       lockup latch added, 214 chains of 348 to 357 flops
     - passed (run 11)
   * - E2
     - The routed top is filled, so locked cells leave no site for new cells,
       and goals taken from the synthesised cone could never pass.
     - serious
     - Fill is removed where the new cells go and named in the frozen
       table's reason. The goals come from a trial round on a scratch copy.
     - frozen and goals checks of ``vrc_top-eco1``
     - passed (run 11)
   * - E3
     - The ECO lands beside the clock H's centre buffer, where the partition
       clock pins had 6.5 ps left, and the block's worst flat setup path ends
       in the merge. Neither check was planned on the ECO database.
     - serious
     - Flat timing, the clock tree check and the layout figure checks run on
       the ECO top.
     - ``make eco-checks`` in ``make signoff``: merge path +14.7 ps before
       and after, partition clock pins 241.3 to 243.7 ps
     - passed (run 11)
   * - E4
     - The router moves neighbouring wires and clock trunks, so "only the
       changed nets are rerouted" cannot hold.
     - serious
     - Cells outside the cones stay locked. Any path whose cells or wires
       changed may be repaired, and the whole-block checks judge the result.
     - frozen placement and clock tree, ``make eco-checks``
     - passed (run 11)
   * - E5
     - A release 1.0 driver may write junk into reserved bits of ``DENSITY``,
       which would set a tie bit placed there.
     - minor
     - The bit lives in a new register at ``0x034``, which release 1.0
       answers with ``pslverr``.
     - ``+test=ties``: each tie case after a ``DENSITY`` write with bits 31:16
       set, and with bit 16 alone, gives the release 1.0 image
     - passed (run 11)
   * - ER1
     - A miss carries ``t`` of ``0xFFFFFF``, which equals a background depth.
       A bare tie compare with the bit at 1 would let every miss on such a
       pixel write a voxel record.
     - serious
     - The replace term stays gated by the message's hit flag, so misses
       never write.
     - ``+test=ties`` on ``tie_opaque`` and ``tie_random``, whose misses meet
       background pixels with the bit at 1
     - passed (run 11)
   * - ER2
     - Two equal-``t`` hits on one pixel inside the read-modify-write pipe
       could compare against a stale stored word.
     - serious
     - The merge's same-pixel hold-back of release 1.0 applies to every hit,
       so each compare reads the word the previous hit wrote.
     - ``+test=ties`` on ``tie_hits`` (up to six equal-``t`` hits a pixel, in
       both orders) and again with the depth held, so held hits merge back
       to back
     - passed (run 11)
   * - ER3
     - Hits of a tile still in the queues could see the next tile's bit.
     - serious
     - The merge reads the working copy, which is held until the tile is
       resolved, and never the transferred copy.
     - ``+test=tie_window``: writes before the first fill beat, 5 ``pclk``
       cycles or more after it with the depth held back, and a sweep across
       it; a tile must show one image on every pixel
     - passed (run 11)
   * - ER4
     - The bit must travel in the held transfer word, be sent again after a
       core reset, and match the existing crossing and constraint names.
     - serious
     - The bit is bit 49 of the existing transfer word on both sides, so the
       crossing list and the constraints match its flops as they stand.
     - ``+test=tie_reset`` (``rst_n``, ``presetn`` and ``trst_n`` alone with
       the bit set), sign-off crossings and constraints
     - passed (run 11)
   * - ER5
     - Whole cones of the changed registers bring in far more cells than the
       change, on the block's worst path.
     - serious
     - The cones are copied whole and the old gates that no longer drive
       anything are swept. The trial round gives their size, and the frozen
       check bounds moves and resizing at zero.
     - trial round figures, frozen and goals checks, merge path slack before
       and after
     - passed (run 11); the cones were not cut at equal nets, so 234
       gates were added where about 15 would do
   * - ER6
     - The router could move the clock trunk at the centre of the spine,
       where the partition clock pins have the least margin.
     - serious
     - Only the three clock leaf nets that gain a new register are routed
       again, and the frozen table keeps the clock tree.
     - frozen clock tree, clock tree check on the ECO top
     - passed (run 11)
   * - ER7
     - "Record 0" can be read as a 32-bit zero compare, which is deeper and
       differs on a word that cannot occur.
     - serious
     - The class is the stored record's bit 31 (0 for the opaque depth), and
       the rule adds one term to the release compare. The model uses the same
       definition.
     - equivalence of the ECO netlist with the patched RTL, model tests
     - passed (run 11); dropping the bit-31 term between two hits is a
       mutant no input can show, since the opaque depth's record is 0
   * - ER8
     - The release 1.0 bench expects ``pslverr`` at ``0x034``, so "every run
       of the 1.0 bench passes" cannot hold at that address, and the scan
       chains change in shift mode.
     - serious
     - The exceptions are stated: accesses to ``0x034`` and the chain
       contents. ``ID`` stays as released, since the block must read as
       release 1.0 with the bit at 0.
     - ``make eco-legacy-bench``: the release 1.0 bench on the ECO RTL
     - open: 8 of 9 runs pass; ``apb`` fails its two ``0x034`` checks, as
       the change intends (run 11)
   * - ER9
     - ``MERGE`` was not defined for strobes, reads during a transfer, reserved
       bits and ``presetn``.
     - minor
     - *Rosebay-VRC interface*, MERGE, gives each rule. A write starts the
       transfer whatever its strobes, as a ``DENSITY`` write does.
     - ``+test=apb`` on ``MERGE``: reset value, read-back, reserved bits,
       strobes, no ``pslverr``, and the write's wait for the transfer
     - passed (run 11)
   * - ER10
     - A ``pclk`` flop stitched among ``clk`` flops needs two lockup latches,
       and the hand-off scan description changes.
     - minor
     - The flop is stitched inside a ``pclk`` stretch, with no new lockup
       latch, and the hand-off views are written again for the ECO top.
     - lockup check, scan shift through all 214 chains on the ECO netlist,
       hand-off check
     - passed (run 11)

Speed grade review
==================

The 1.10 GHz grade (*Rosebay-VRC specification*, Speed grade 1.10 GHz) was
reviewed twice. The plan's own review gave G1 to G5, which the plan fixed
before the work began. A second review of the grade as first built, made from
the statement of work, the plan and the grade's files alone, gave GR1 to GR9.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - G1
     - Keeping the top's 300 ps of a crossing leaves the partition 579 ps and
       no term for the skew and OCV between the two levels' registers, so
       both levels can close while the flat crossing fails.
     - serious
     - The split keeps 30 ps for what flat timing sees beyond the levels'
       own runs, sized from release 1.0's crossing (29.0 ps), and takes it
       from the partition's share (549 ps, port delays of 330 ps). Flat timing
       judges every crossing.
     - flat check of the grade (``make grade-checks``), with the worst path
       across any partition boundary and the ``hit_data`` crossing in every
       mode and corner: crossing +14.7 ps in release 1.0, -28.3 ps with
       release 1.0's layout timed at 909 ps, +73.0 ps in the grade (hold at FF
       +41.2 ps)
     - passed (run 12)
   * - G2
     - The plan asked hold at FF only.
     - minor
     - Setup and hold at SS in every mode, hold also at FF.
     - sign-off timing of both grade levels in all four modes at SS and FF;
       flat hold at SS and FF
     - passed (run 12)
   * - G3
     - A grade patch on release 1.1's copy would change the ECO round.
     - minor
     - The grade copies the sources to ``build/grade1100/src``; release 1.1
       keeps ``build/eco1/src`` with the ECO 1 patch alone.
     - ``make release-defs`` in ``make signoff``: the release 1.0 and 1.1
       DEFs against the digests that run 11 signed off
     - passed (run 12: all three equal in the clean build)
   * - G4
     - A fixed outline and synthesis at 0.909 ns can push first placement
       past the 62% band.
     - minor
     - At most about 3% of added cell area, checked at the first synthesis.
     - synthesis area against release 1.0 (-0.6%), ``make grade-targets``
       on the first placement (61.6%)
     - passed (run 12)
   * - G5
     - Pins may slide along the edge and open the chip's routes.
     - minor
     - Every pin's layer, shape and place kept from release 1.0.
     - ``make grade-lef``: pins and obstructions of both levels against
       release 1.0, 0 differences
     - passed (run 12)
   * - GR1
     - The 30 ps term binds nothing on the ``hit_data`` crossing: the
       partition's port register drives its pin with about 190 ps in hand,
       and the difference it is sized from arises in the top's spine
       wiring, where the grade's top runs carry no term. The term is also
       sized from one path.
     - serious
     - None in this release: the top's timer has no fan-out query for a
       list of the crossing's capture registers in the constraints, and the
       plan allows the term on the partition's side. Flat timing is the
       judge of every crossing.
     - flat check of the grade: worst setup across any partition boundary
       +73.0 ps, hold +41.2 ps, both on the ``hit_data`` crossing
     - open: weakness
   * - GR2
     - The flat check gave the worst path into the merge, which in the grade
       is inside the top, and compared it with release 1.0's crossing.
     - minor
     - Each flat session reports the worst setup and hold across any
       partition boundary and across the ``hit_data`` crossing, and the
       grade's check judges them.
     - ``make grade-checks`` (the crossing table)
     - passed (run 12)
   * - GR3
     - No digest of release 1.0's top or release 1.1's DEF was committed, so
       a shared script's change could move them unseen.
     - serious
     - ``grade/release_defs.sha256`` holds the three DEF digests of run 11,
       and ``make release-defs`` runs in ``make signoff``.
     - ``make release-defs`` (fails on a changed digest)
     - passed (run 12: all three equal in the clean build)
   * - GR4
     - The grade top's sign-off could read release 1.0's partition run for
       the levels check and the partitions' power.
     - minor
     - The grade top's partition entry names the grade partition's run.
     - ``levels`` and ``power`` of ``vrc_top_1100``
     - passed (run 12)
   * - GR5
     - The hand-off's TAP sequences give the capture pulses 0.952 ns apart,
       which would test the faster grade at the old speed.
     - serious
     - The grade's hand-off takes the capture period of its locked limits.
     - ``make handoff-grade`` on the release 1.2 commit: the TAP sequences
       give the pulses 0.909 ns apart, and the check passed 74 of 74 items
     - passed (run 12)
   * - GR6
     - The locked gate-level BIST and four-state benches fix the clock at
       0.952 ns, so the BIST run cannot be made at 0.909 ns.
     - minor
     - The gate-level runs have no delays and count cycles, so the period
       does not change the count. ``mbist`` is timed at 0.909 ns by
       sign-off.
     - ``make grade-gate-sims`` (BIST cycle count), ``mbist`` slack of both
       grade levels
     - passed (run 12)
   * - GR7
     - The LEF comparison covers pins only, not macro places, the grid or
       the clock H.
     - minor
     - A DEF comparison of both levels with release 1.0.
     - ``make grade-footprint``: blocks, clock H and grid of both levels
       equal; the trunk's entry buffer beside the ``clk`` pin is legalized
       one row from its release 1.0 place, which the check notes
     - passed (run 12)
   * - GR8
     - No grade check holds first placement to the 62% band.
     - minor
     - The release's target check runs on the grade's first placement.
     - ``make grade-targets`` (61.6%)
     - passed (run 12)
   * - GR9
     - A grade step without the grade's partition folder would read release
       1.0's partition silently.
     - minor
     - The grade's rules always name the grade's partition folder and
       netlists. No check stops a step that leaves them out.
     - ``make grade-checks`` shows which constraints each session read, not
       which partition
     - open: partly fixed

Production base review
======================

Release 1.3, the grade with spare cells and decap (*Rosebay-VRC specification*,
Production base: spare cells and decap (release 1.3)), was reviewed twice. The
plan's own review gave S1 to S5, which the plan fixed before the work began. A
second review of the release as built, made from the statement of work, the
plan and the release's files and reports alone, gave SR1 and the rows after
it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - Spare flops with every input tied and the output open cannot sit in
       the chains, so a check of tied inputs fails on every chained flop,
       and tying the scan pins leaves a used spare unscanned.
     - serious
     - A spare flop's D is tied low, its clock, SI and SE are connected as on
       its neighbours and its QN drives only the next scan input; the check
       accepts exactly that, and equivalence counts the spare flops as
       registers that the RTL lacks.
     - ``make spare-check`` on both routed levels (92 and 112 chained flops,
       2 on ``tck``); ``make spare-check-bad``, where each of four faults in
       copies of both levels fails the check; scan shift through all 214 chains in the
       gate-level run; equivalence of both final netlists (registers 16,868
       against 16,999 in the partition, 7,900 against 8,009 in the top)
     - passed (run 13)
   * - S2
     - At a pitch of 25 um the top's spine needs about 47 groups, not 30,
       which breaks a 2% cap, and groups in the channels between partitions
       break their rule of repeaters only.
     - serious
     - The cap is 2.5% of each level's cells, no group stands in a channel,
       and the reach rule covers the row sites outside the channels.
     - ``make spare-check``: 46 groups and 0.94% of the partition's cells,
       57 groups and 2.33% of the top's; the channels hold no rows
     - passed (run 13)
   * - S3
     - The grid skips macros, so a site at the end of a macro pin channel,
       where the SRAM inputs' hold buffers sit, can lie 30 um from a group,
       and 18 um was a straight-line figure.
     - serious
     - One group at the mouth of each pin channel unless a grid group
       stands within 8 um, groups added wherever a sample still lies out of
       reach, and a Manhattan reach to the farthest cell of a group that the
       check measures at every row site.
     - ``make spare-check``: every one of 1,341,816 partition and 1,496,302
       top row sites has all of a group within 24.46 and 23.38 um
     - passed (run 13)
   * - S4
     - No spare flop was on ``tck``, so a TAP fix that needs a flop had none.
     - minor
     - The group beside the TAP has its flops on ``tck``, out of the chains.
     - ``make spare-check`` (``tap_group``: 2 flops on ``tck``, SI and SE
       tied low, QN open); the chain trace leaves them out
     - passed (run 13)
   * - S5
     - The largest change in reach was derived from the wrong count, and an
       edge or corner has fewer groups in reach.
     - minor
     - The specification derives it from the groups' real places, at the
       worst site, an edge and a corner.
     - ``make spare-check`` prints the groups in reach at the worst site, the
       lower left corner and the middle of the lower edge of each level
     - passed (run 13)
   * - SR1
     - The route stage judged setup with the case analysis that the
       partition's repair takes off ``scan_en`` and ``test_mode``, saw the
       ``scan_en`` tree fail by 1.7 ns, and ran four needless ECO rounds,
       refilling the rows around routed wires, then saved the database
       without an error.
     - serious
     - The stage puts each mode's case analysis on the ports back, reads
       setup over every mode, and stops with an error when ECO rounds leave
       setup failing. Both levels were built again.
     - the route logs of both levels (``route: worst setup at SS``) and the
       final stages' timing
     - passed (run 13)
   * - SR2
     - Margins fell against release 1.2, most on the ``hit_data`` crossing
       (+73.0 to +30.4 ps in the first build), and the release's flat check
       compared with release 1.0.
     - serious
     - The flat check's sessions of the release before read release 1.2;
       the run record gives every margin beside release 1.2's and the
       crossing's path.
     - ``make spare-grade-checks`` (before and after against release 1.2)
     - open: weakness; the top and flat margins stay below release 1.2's
   * - SR3
     - The spare tie cells bring ``LIG.LISD.S.7`` markers into the base
       layers (60 in the partition's sampled windows), and cells beside decap
       give ``GATE.ACTIVE.S.4`` markers (5); release 1.2 has neither.
     - serious
     - None in this release: the markers lie inside the kit's tie cells,
       four to a cell, and the plan asks for a TIEHI and a TIELO in every
       group. Sign-off does not judge either rule. The specification names
       both.
     - sign-off DRC of both levels (sampled windows)
     - open: weakness
   * - SR4
     - Only the partition had passed sign-off, and the specification gave the
       top's drop as met.
     - serious
     - Both levels signed off with ``--record``, then ``--release``.
     - whole sign-off runs of both levels
     - passed (run 13: both levels SIGNOFF PASS with --record and --release; run 14: the clean make signoff of all seven configurations SIGNOFF PASS, project checks 0 failed)
   * - SR5
     - Most row sites have one or two groups in reach, the groups hold x1
       cells and no buffer, and the specification did not weigh timing.
     - minor
     - The specification gives the share of sites by groups in reach and
       says that every change is timed in its own sign-off. No buffer or
       denser groups were added.
     - ``make spare-check`` (groups in reach at the sites)
     - open: weakness
   * - SR6
     - The TAP's group stood at the median of the TAP's cells, with 12 of
       74 within 25 um.
     - minor
     - The group stands at the TAP cell with the most TAP cells within
       25 um, and the check counts them.
     - ``make spare-check`` (``tap_group``)
     - partly fixed (run 13: 16 of the 74 TAP cells within 25 um of the group in the routed top, 30 at placement)
   * - SR7
     - A group's flops took ``clk`` from one nearest register while the
       registers around them are on the APB clock, and the check accepted any
       allowed clock.
     - minor
     - A group takes the clock of most of its eight nearest registers, and
       the check fails a chained spare flop whose clock differs from that of
       most of its eight nearest registers, or that a gate behind the APB
       clock's multiplexer drives.
     - ``make spare-check`` (``connections``)
     - passed (run 13)
   * - SR8
     - The spare check could pass with an M1 wire on a spare net, empty row
       space, or faults shown failing only on a drawn design.
     - minor
     - The check reads the wires of every spare net and fails on M1, fails
       on any row site without a cell, and runs on copies of both levels
       with four faults (a gate input untied, a gate output on a net, a
       flop's D tied high, a flop's SE tied low). The SI source is still
       taken from any scan cell, not the chain's order.
     - ``make spare-check-bad`` (8 copies), ``tests/test_spare_check.py``
       (drawn design with 8 faults)
     - partly fixed (run 13)
   * - SR9
     - Equivalence holds ``scan_en`` low and only counts registers, so it
       says nothing of how the spares are connected.
     - minor
     - The specification says so. The spare check judges the connections,
       and the gate-level shift covers every chain with the spare flops.
     - ``make spare-check``, ``make spare-gate-sims``
     - open: weakness
   * - SR10
     - The top's spares are 2.33% against the 2.5% cap, and the flow adds
       groups for reach without looking at the cap; the specification's
       24.2 um bound did not hold after legalization.
     - minor
     - The specification gives the reach as measured. The cap is checked on
       the routed levels only.
     - ``make spare-check`` (``groups``, ``reach``)
     - open: weakness
   * - SR11
     - The specification section left out when the flops are held and the
       route's ECO rounds, and the run record, README, hand-off and pictures
       were missing.
     - minor
     - Written; the footprint check's notes on the clock trunk's placed
       buffers are given in the run record.
     - this release's documents and ``make handoff``
     - passed (run 13)
