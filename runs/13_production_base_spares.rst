==================================================
Run 13: spare cells and decap in both grade levels
==================================================

Release 1.3 is the 1.10 GHz grade built again with spare cell groups and decap
in both levels (*Rosebay-VRC specification*, Production base: spare cells and
decap (release 1.3)). This run added the groups and the decap to the flow,
built both levels from the grade's synthesized netlists and scan database,
signed both off and ran every project check of the grade on them, with the
spare check beside them.

Groups and decap
----------------

The groups go in after the first global placement of each level, so that the
stitching takes their flops into the chains. The grid's pitches are at most
25 um each, with half their sum at most 22.5 um, so that with a group's own
extent every point between four places is within 24.2 um of all of one group:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Placed
     - Channel mouths
     - Added for reach
     - Beside the TAP
     - Groups
   * - partition
     - 10 x 4, 22.23 x 22.00 um
     - 40
     - 6
     - 0
     - 0
     - 46
   * - top
     - 19 x 3, 23.92 x 19.35 um
     - 53 (4 over the tile buffer skipped)
     - 1 (3 served by a grid group)
     - 2
     - 1
     - 57

Decap and filler fill the rows before each detailed route: 41,185 decap cells
(7,107.1 um2) and 37,486 fillers in the partition, 61,650 (15,805.5 um2) and
22,517 in the top. Every fill run holds the widest decap cells that fit, and
plain filler only the last one to three sites.

Faults of the first builds
--------------------------

The first top build stopped in placement: the group beside the TAP was placed
at the centroid of the TAP's cells, which after global placement lay inside
the tile buffer's macros, more than 10 um from any row. The group now stands
at the TAP cell with the most other TAP cells within 25 um (30 of 74 at
placement; 16 of 74 lie within 25 um of its flops in the routed top, since the
TAP's cells move in the later placement).

The next build stopped in the top's clock tree stage, where the clock H's
centre buffer, which the tree fixes at the spine's centre, overlapped the
grid group placed there (``DPL-0033``, ``clock_h_centre`` overlaps
``spare_g26_ff1``). The groups had stood firm to the end of the flow. They now
stand firm only through both global placements, and are placed like any cell
after that, so that legalization moves a group off a cell fixed later.

That build routed with setup failing by 100.5 ps in the top::

   timing route_extracted func     setup SS wns       9.9 ps  tns          0.0 ps  failing endpoints 0
   timing route_rerouted func     setup SS wns    -100.3 ps  tns       -453.9 ps  failing endpoints 12

and the spare check failed on three spare flops that the repair stage had
upsized to ``SDFHx2``. The failing paths ran from ``fill_data`` pins on the
north edge to ``u_fill_bcast.u_skid`` in the spine, through repeaters in the
narrow rows above the tile buffer, and from the record SRAMs to
``u_mbist.fail``. Their nets were routed two to five times their pins' span
(``net12825``: pins 34.7 um apart, 188.2 um of wire, down past the tile
buffer and back), and one repeater (``max_length12527``) had been legalized
66 um off the box of its driver and load. A sizing repair on the routed
database gained nothing. A trial ECO on that database, which moved the three
repeaters that stood more than 10 um off their nets' box and routed the
detoured nets again, met setup in every mode (+9.2 ps, hold +7.9 ps). The
flow now holds the spare flops with ``dont_touch`` from the repair stage on,
once the tree is built, and ends the route stage with those ECO rounds
whenever setup fails.

The project's own review of the built release (design review, SR1 to SR11)
then found that the route stage judged setup in the partition with the case
analysis that its repair takes off ``scan_en`` and ``test_mode``, so that the
``scan_en`` tree read -1.7 ns, and four needless ECO rounds ran and refilled
the rows around routed wires before the stage saved its database without an
error. The stage now puts each mode's case analysis back on the ports, reads
setup over every mode and fails when rounds leave setup failing. The review
also found a top group on the APB clock among ``clk`` registers, because the
registers had moved in the timing-driven placement after the groups took
their clock; the top is now placed once more for timing before the groups go
in, and the check asks that at least three of the eight registers nearest
each spare flop take its clock.

The top's next build stopped at the route stage's own extraction: the last
sizing repair of the stage had removed the wires of 50 nets that it changed
(``GRT-1347``) while moving no cell, so the stage routed nothing more and left
70 nets open (``RCX-0577``). The release 1.2 build had routed again because
that repair moved two cells. The stage now routes any net left without a wire
before it judges setup.

The top's first whole sign-off run of that build failed two checks. One net
(``net14040``, a repeater's output to ``_36862_``) was routed 166 um for pins
63 um apart and drove its load at 363 ps of slew against 320, which the flow's
own limit report also showed::

   _36862_/A2                            320.00  382.60  -62.60 (VIOLATED)

and the configuration's crossing entry for chains that end on a spare flop
beside the APB registers matched nothing, since no chain of that build ends
so. The route stage now routes such nets again, or repairs them, until no
pin is past its slew limit, and the entry is the grade's again. The run was
stopped and the top's route stage built again.

The release's build
-------------------

Both levels were built from commit ``07abac8`` (partition from ``5591312``,
whose partition stages give the same DEF). The partition's route met setup
on its own::

   route: worst setup at SS 31.7 over every mode, as the constraints hold the ports

The top's route left setup 88.9 ps short, on nets routed around the tile
buffer again, and one ECO round routed six detoured nets again::

   route: worst setup at SS -88.9 over every mode, as the constraints hold the ports
   eco round 1: 6 detoured nets, 0 displaced buffers
   eco: setup met after 1 rounds
   timing final func     setup SS wns       3.2 ps  tns          0.0 ps  failing endpoints 0
   timing final func     hold  FF wns       8.2 ps  tns          0.0 ps  failing endpoints 0

Sign-off
--------

Whole sign-off runs with ``--record`` on the release's build:

- ``vrc_part_1100_spare``, commit ``5591312``'s partition (the same DEF as
  every later commit's): SIGNOFF PASS, 28 checks; setup +39.0 ps, hold +3.1 ps
  at FF, IR drop 0.128% / 0.126%, 69.9 mW.
- ``vrc_top_1100_spare``, commit ``72803ef``: SIGNOFF PASS, 29 checks; setup
  +10.1 ps, hold +8.0 ps, IR drop 1.50% / 1.65%, 316.8 mW for the block.

::

   SIGNOFF PASS vrc_part_1100_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vrc_top_1100_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's first run on that commit and the partition's first
``--release`` run ended in SIGNOFF FAIL when the machine's disk filled
(``OSError(28, 'No space left on device')`` in the gate-level, mutant and
DRC checks); old build folders were removed and both runs were made again.

With ``--release``, ``vrc_part_1100_spare`` ends in SIGNOFF PASS (29 checks,
the record included) on the files of ``72803ef``, and ``vrc_top_1100_spare``
on ``ea4aa0f``, the release commit, in SIGNOFF PASS (30 checks, the record included).

The spare check on both routed levels (``make spare-check``)::

   PASS  vrc_part_1100_spare/groups: 46 groups of 14 cells, 644 spare cells beside 67998 cells of the function: 0.94% of the level's cells, against 2.5%
   PASS  vrc_part_1100_spare/reach: 1341816 row sites (0 in channels between partitions left out), 46 groups; ... 0 sites farther than 25 um; groups in reach at the sites: one 9.0%, two 65.5%, three 22.6%, four or more 2.9%
   PASS  vrc_top_1100_spare/groups: 57 groups of 14 cells, 798 spare cells beside 33474 cells of the function: 2.33% of the level's cells, against 2.5%
   PASS  vrc_top_1100_spare/tap_group: 2 spare flops on tck beside the TAP, out of the chains (2 expected); 16 of the TAP's 74 cells lie within 25 um of them
   PASS  vrc_top_1100_spare/reach: 1496302 row sites (0 in channels between partitions left out), 57 groups; ... 0 sites farther than 25 um; groups in reach at the sites: one 15.9%, two 60.4%, three 21.3%, four or more 2.4%
   13 passed, 0 failed

It fails as it must on each of eight bad copies (``make spare-check-bad``: a
gate input untied, a gate output on a net, a flop's D tied high and a flop's
SE tied low, in each level). Every project check of the grade passed on the
release's databases (``make spare-project-checks``: "release 1.3 project
checks: 0 failed"), with equivalence proved again on the final netlists.

Before and after
----------------

Release 1.2 figures come from run 12, release 1.3's from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - spare groups, partition / top
     - none
     - 46 / 57 (644 / 798 cells)
   * - decap cells, partition / top
     - none
     - 41,185 (7,107.1 um2) / 61,913 (15,816.3 um2)
   * - cells of the function, partition / top
     - 68,963 / 33,634
     - 67,998 / 33,474
   * - first placement, partition
     - 61.6%
     - 61.9%
   * - flow final setup / hold, partition
     - +33.3 / +5.4 ps
     - +31.7 / +4.9 ps
   * - flow final setup / hold, top
     - +11.0 / +8.6 ps
     - +3.2 / +8.2 ps
   * - sign-off setup / hold, partition
     - +38.6 / +5.7 ps
     - +39.0 / +3.1 ps
   * - sign-off setup / hold, top
     - +22.9 / +8.3 ps
     - +10.1 / +8.0 ps
   * - flat setup, SS
     - +11.0 ps
     - +3.4 ps (a depth SRAM's read into ``u_mbist.fail[1]``)
   * - flat hold, FF / SS
     - +5.4 / +13.7 ps
     - +4.8 / +10.7 ps (at FF a spare flop's scan output into the next SI)
   * - ``hit_data`` crossing, setup / hold
     - +73.0 / +41.2 ps
     - +48.0 / +41.6 ps
   * - clock at the partition pins
     - 221.9 to 222.4 ps
     - 231.2 to 236.6 ps
   * - insertion / skew
     - 522.5 / 54.6 ps
     - 520.0 / 47.4 ps
   * - SLVT, partition / top / all
     - 11.2 / 9.7 / 11.0%
     - 11.0 / 7.2 / 10.6%
   * - IR drop, partition (VDD / VSS)
     - 0.15 / 0.13%
     - 0.128 / 0.126%
   * - IR drop, top (VDD / VSS)
     - 1.49 / 1.64%
     - 1.50 / 1.65%
   * - power, partition / block
     - 69.5 / 315.4 mW
     - 69.9 / 316.8 mW
   * - chains
     - 214 of 348 to 356 flops
     - 214 of 350 to 361 flops
   * - BIST
     - 2,590 cycles
     - 2,590 cycles

The top's margins are thinner than release 1.2's: its route now needs an ECO
round on the nets that run through the narrow rows beside the tile buffer,
where the groups placed onto those rows and their wiring add to the demand,
and the flat worst setup path is a read of a tile buffer SRAM, whose timing
rests on the typical-only SRAM model.

What failed or went unchecked
-----------------------------

- No clean ``make signoff`` of the seven configurations was run in this
  session, so release 1.3 rests on the builds and runs above. Run 14 made it.
- ``make handoff-spare`` was not run on the release commit, so the release's
  views and their check are still to be made. Run 14 made them.
- ``bash .ci/run`` in a fresh clone of ``4376b3b`` with an empty HOME passed
  16 of 16 steps in 3,172 s, at lower priority while two sign-off runs and a
  layout shared the machine; it was not timed alone.
- Hold margins are thin: +3.1 ps in the partition's sign-off at FF and +4.8 ps flat at FF (a spare flop's scan
  output into the next scan input).
- The kit's tie cells carry ``LIG.LISD.S.7`` markers, and SLVT cells beside
  decap give ``GATE.ACTIVE.S.4`` markers (60 and 5 in the partition's sampled
  DRC windows); sign-off does not judge these rules (SR3). DRC ran on sampled
  windows only.
- Most row sites have one or two groups in reach, and the groups hold x1
  cells and no buffer (SR5). No metal-only change was tried.
- Equivalence holds ``scan_en`` low and counts, but does not name, the spare
  flops (SR9).
- The flat check's clock trunk notes: the east arm's delay chain holds two
  buffers where release 1.0 and 1.2 hold three, and the east tap buffer stands
  0.162 um west; the three buffers of the H are release 1.0's.
- The decap cells have no Liberty, so the power figures leave their leakage
  out, and no dynamic drop analysis was made.
