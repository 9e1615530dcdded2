# Rosebay-VRC

Rosebay-VRC is a voxel ray-cast hidden-surface resolver for a tile-based deferred GPU. For each
32x32-pixel tile it marches one ray per pixel through a 64-cubed brick volume, finds the first
voxel inside a density window and merges it with the rasterized opaque depth. It is built on
ASAP7 for 1.05 GHz, with a 1.10 GHz grade, as four identical hardened partitions (`vrc_part`,
three march lanes each) around a top (`vrc_top`) with 56 SRAM macros.

![Routed top level](runs/vrc_top_final.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`,
and the review of the plan in `doc/design_review.rst`. The tools that run each step are listed in
`tools/README.rst`. The project also needs the installed sign-off command `signoff`, which judges
every level; only its SIGNOFF PASS counts as signed off. The RTL is frozen: a change now needs a
reason from a report, a review or a failing test.

## Release 1.3: the 1.10 GHz grade with spare cells and decap

Release 1.3 is release 1.2 built again as the base that goes to production: both levels carry
spare cell groups for later metal-only changes, and decap fills every free row space that takes
one (specification, Production base: spare cells and decap (release 1.3)). The function, RTL,
constraints, period and targets are the grade's, and the footprint is release 1.0's. Both levels
start from the grade's synthesized netlists and scan database, and the layout is new from global
placement on. A group is two scan flops, two each of NAND2, NOR2, AOI22 and INV, an XOR2 and an
AO22, with a TIEHI and a TIELO. Each partition holds 46 groups and the top 57, so that every row
site has all of one group within 25 um of routed wire. The spare flops sit in the scan chains,
and the two beside the TAP are on `tck`. The spares are counted apart from the function's cells.
`make spare` builds the release into `build/vrc_part_1100_spare` and `build/vrc_top_1100_spare`,
`make signoff-1.3` signs off `vrc_part_1100_spare` and `vrc_top_1100_spare` and runs the
release's project checks (`make spare-project-checks`), and `make handoff` writes its views, with
the list of spare cells, into `build/handoff/vrc_top_1100_spare`. `doc/integration.rst` says how
a metal-only change uses the spares and what it must keep.

**Release 1.3 is commit `ea4aa0f`.** Both levels were built from the committed files (run 13),
and their whole sign-off runs with `--record` end in SIGNOFF PASS (`vrc_part_1100_spare` 28
checks, `vrc_top_1100_spare` 29 checks, figures in `runs/signoff.csv`); with `--release`, `vrc_part_1100_spare` ends in SIGNOFF PASS (29 checks, the record included) on the files of `72803ef`, which differ from `ea4aa0f` only in the top's record rows, and `vrc_top_1100_spare`'s run on `ea4aa0f` ends in SIGNOFF PASS (30 checks, the record included).
Every project check of the release passed on its databases (`make spare-project-checks`: the
spare check, which fails as it must on eight bad copies, flat timing with every partition crossing
at both corners against release 1.2, the clock tree with the spare flops as sinks, layout figures,
scan shift through all 214 chains, BIST, the four-state run, equivalence of both final netlists
with the grade's RTL, the flow audit, LEF and DEF footprint against release 1.0 and the first
placement's band). A clean `make signoff` from a fresh clone of `ecdc88b` (documents only after
`ea4aa0f`) rebuilt and signed off all seven configurations of the four releases in one run:
every one ends in SIGNOFF PASS with `--record`, each release's project checks count 0 failed,
the DEFs of releases 1.0 to 1.2 and the release 1.3 partition's equal the earlier builds', and the
recorded figures equal the committed ones (run 14). `make handoff-spare` in the same clone then
wrote the release's views, with the list of 1,442 spare cells, into
`build/handoff/vrc_top_1100_spare` (76 files, 929 MB), and its check passed 74 of 74 items.
The release's figures below come from run 13. Open items: the top's setup margin is thin
(+10.1 ps at sign-off, +3.4 ps flat on a tile buffer SRAM's read, whose timing rests on the
typical-only SRAM model), hold is +3.1 ps in the partition's sign-off and +4.8 ps flat, the kit's
tie cells and some SLVT cells beside decap put markers of two rules that sign-off does not judge
into the base layers, and most row sites have one or two groups in reach of x1 cells (design
review, SR1 to SR11).

| Target | Specification | Release 1.2 | Release 1.3 | State |
|---|---|---|---|---|
| Spare groups, share of cells | under 2.5% of each level's cells; a group within 25 um of every row site | none | 46 a partition (644 cells, 0.94%), 57 in the top (798 cells, 2.33%); every site within 24.46 um (partition) and 23.38 um (top) of all of a group | met (`make spare-check`) |
| Spare connections | gate inputs tied, outputs open, flops in the chains on an ungated clock | | 92 and 112 chained flops, 2 on `tck`; no M1 wire on a spare net; fails on each of 4 faults in copies of both levels | met (`make spare-check`, `make spare-check-bad`) |
| Decap | the widest decap in every free row space that takes one, before detailed routing | plain filler only | 41,185 cells (7,107.1 um2) a partition, 61,913 (15,816.3 um2) in the top | met (`make spare-check`) |
| Footprint against release 1.0 | outlines, pins, macro places, grid, clock H | the same | the same: LEF pins and obstructions of both levels, blocks, clock H and grid | met (`make spare-lef`, `make spare-footprint`) |
| First placement | 62% band | 61.6% | 61.9% | met (`make spare-targets`) |
| Setup at SS, every mode | no negative slack | partition +38.6 ps, top +22.9 ps (sign-off); flat +11.0 ps | partition +39.0 ps, top +10.1 ps (sign-off); flat +3.4 ps | met |
| Hold at SS and FF, every mode | no negative slack | partition +5.7 ps, top +8.3 ps (sign-off); flat +5.4 ps at FF, +13.7 ps at SS | partition +3.1 ps, top +8.0 ps (sign-off); flat +4.8 ps at FF, +10.7 ps at SS | met |
| `hit_data` crossing into the merge, flat | no negative slack | +73.0 ps setup, +41.2 ps hold | +48.0 ps setup, +41.6 ps hold | met (flat check) |
| Clock at the partition pins | at most 250 ps | 221.9 to 222.4 ps | 231.2 to 236.6 ps | met (flat check) |
| Clock insertion and skew, spare flops included | 650 ps, 120 ps | 522.5 ps, 54.6 ps | 520.0 ps, 47.4 ps (the latest sinks are spare flops) | met (flat check) |
| SLVT share | at most 28% | 11.2% partition, 9.7% top, 11.0% in all | 11.0% partition, 7.2% top, 10.6% in all (spares counted) | met |
| Cells of the function, routed | 65,000 a partition, 295,000 in all | 68,963 and 33,634, 309,486 in all | 67,998 and 33,474, 305,466 in all, spares apart | met |
| IR drop | 0.5% partition, 1.9% top | partition 0.15% / 0.13%, top 1.49% / 1.64% (VDD / VSS) | partition 0.128% / 0.126%, top 1.50% / 1.65% (VDD / VSS) | met |
| Power, dense-march window at SS | measured | 69.5 mW a partition, 315.4 mW in all | 69.9 mW a partition, 316.8 mW in all, decap leakage left out | measured |
| Throughput tile | tile cycles x lanes at most 16,000 | 4,867 x 3 = 14,601 | 4,867 x 3 = 14,601 | met (sign-off goals) |
| Scan chains | at most 400 flops, within 5% | 214 of 348 to 356 | 214 of 350 to 361; all shift in the netlist simulation | met |
| Memory BIST on the final netlist | within 50,000 cycles | 2,590 cycles | 2,590 cycles | met |
| Equivalence | final netlists, spares included, against the grade's RTL | proved | both levels proved; registers 16,999 against the RTL's 16,868 in the partition, 8,009 against 7,900 in the top | met |

## Release 1.2: the 1.10 GHz grade

Release 1.2 is the release 1.1 function closed at 1.10 GHz (`clk` at 0.909 ns in `func`,
`capture` and `mbist`). It is a new implementation of both levels from synthesis,
pin- and footprint-compatible with release 1.0: the outlines, every pin's layer, shape and place,
the macro places, the power grid and the clock H are release 1.0's (specification, Speed grade
1.10 GHz). The grade builds from its own copy of the release 1.1 sources (`build/grade1100/src`),
with its own constraints (`constraints/grade/`), into `build/vrc_part_1100` and
`build/vrc_top_1100`, and signs off as `vrc_part_1100` and `vrc_top_1100`. No RTL change was
needed: a lower leakage price in synthesis (0.1 against 0.3) let both levels close with sizing
alone (run 12).

To build each release:

- `make flow` (or `make gds netlists`) builds release 1.0 into `build/vrc_part` and `build/vrc_top`.
- `make eco-layout` builds the release 1.1 top into `build/vrc_top_eco1` from the routed release
  1.0 top.
- `make grade` builds release 1.2, both levels to GDS and netlists.
- `make signoff` builds all four releases and signs off `vrc_part`, `vrc_top`, `vrc_top-eco1`,
  `vrc_part_1100`, `vrc_top_1100`, `vrc_part_1100_spare` and `vrc_top_1100_spare`, each release
  followed by its project checks. `make signoff-1.0`, `signoff-1.1`, `signoff-1.2` and
  `signoff-1.3` do the same for one release; release 1.1 reads release 1.0's partition run.
- `make handoff` writes the views of every release into `build/handoff` (`vrc_part`, `vrc_top`,
  `vrc_top_eco1`, `vrc_top_1100`).

**Release 1.2 is commit `c852d88`, and both of its levels are signed off.** The whole runs of
`vrc_part_1100` and `vrc_top_1100` with `--record` on commit `da46a71` end in SIGNOFF PASS (28
and 29 checks, figures in `runs/signoff.csv`), and with `--release` on `c852d88` in SIGNOFF PASS
(29 and 30 checks, the record included). `make handoff-grade` on `c852d88` wrote the grade's
views into `build/handoff/vrc_top_1100` (45 files, 1,099.5 MB), and its check passed 74 of 74
items, slacks within 0.805 ps of sign-off.

One uninterrupted `make signoff THREADS=8 SIGNOFF_JOBS=14` from a fresh clone of `f421fbd` with an
empty build folder, with no other run on the machine, rebuilt all five levels and signed off
`vrc_part` (28 checks), `vrc_top` (29), `vrc_top-eco1` (30), `vrc_part_1100` (28) and
`vrc_top_1100` (29) with SIGNOFF PASS, and every project check of the three releases passed
("project checks: 0 failed"; the release 1.0 bench on the ECO RTL printed as its listed miss).
Wall time: 9,982 s (2 h 46 min) from an empty folder. The release 1.0 and 1.1 DEFs are unchanged
(`make release-defs`), all five DEFs equal the working build's, and the recorded figures left
`runs/signoff.csv` unchanged (run 12). From `c852d88` to `f421fbd` only documents, run tables and a
test changed. An earlier try from `da46a71` was stopped by the kernel's out-of-memory killer
while two other sign-off runs shared the machine, and was finished by hand (run 12).
The grade's figures below come from these runs.

| Target | Specification | Release 1.0 (1.05 GHz) | Release 1.2 (1.10 GHz) | State |
|---|---|---|---|---|
| Core clock | 1.05 GHz, then 1.10 GHz for the grade | 0.952 ns | 0.909 ns | met |
| Footprint against release 1.0 | outlines, pins, macro places, grid, clock H | 222.264 x 133.380 um, 456.732 x 329.130 um | the same; LEF pins and obstructions of both levels, blocks, clock H and grid unchanged | met (`make grade-lef`, `make grade-footprint`) |
| First synthesis, cell area | at most about 3% over release 1.0 | 16,357.0 um2 partition, 6,692.3 um2 top | 16,259.3 um2 (-0.6%), 6,686.9 um2 (-0.1%) | met |
| Partition utilization | 62% at first placement | 61.8% | 61.6% | met (`make grade-targets`) |
| Setup at SS, every mode | no negative slack | partition +33.3 ps, top +38.4 ps (sign-off); flat +14.7 ps | partition +38.6 ps, top +22.9 ps (sign-off); flat +11.0 ps | met |
| Hold at SS and FF, every mode | no negative slack | partition +1.5 ps, top +6.2 ps (sign-off); flat +3.1 ps | partition +5.7 ps, top +8.3 ps (sign-off); flat +5.4 ps at FF, +13.7 ps at SS | met |
| `hit_data` crossing into the merge, flat | no negative slack | +14.7 ps (-28.3 ps timed at 0.909 ns) | +73.0 ps setup, +41.2 ps hold | met (flat check) |
| Port split of a crossing | top 300 ps, uncertainty 30 ps | partition 622 ps | partition 549 ps, 30 ps kept for flat timing | met (sign-off port budgets) |
| Clock at the partition pins | at most 250 ps | 241.1 to 243.5 ps | 221.9 to 222.4 ps | met (flat check) |
| Clock insertion and skew | 650 ps, 120 ps | 540.1 ps, 54.7 ps | 522.5 ps, 54.6 ps | met (flat check) |
| SLVT share | at most 28% | 9.0% partition, 8.1% top, 8.9% in all | 11.2% partition, 9.7% top, 11.0% in all | met |
| Cells routed | 65,000 a partition, 295,000 in all | 68,104 and 33,748, 306,164 in all | 68,963 and 33,634, 309,486 in all | met |
| IR drop | 0.5% partition, 1.9% top | partition 0.122% / 0.138%, top 1.42% / 1.56% (VDD / VSS) | partition 0.15% / 0.13%, top 1.49% / 1.64% (VDD / VSS) | met |
| Power, dense-march window at SS | measured | 66.1 mW a partition, 300.1 mW in all | 69.5 mW a partition, 315.4 mW in all (+5.1%) | measured |
| Throughput tile | tile cycles x lanes at most 16,000 | 4,853 x 3 = 14,559 (4.62 us at 0.952 ns) | 4,867 x 3 = 14,601 (4.42 us at 0.909 ns) | met (sign-off goals) |
| Scan chains | at most 400 flops, within 5% | 214 of 348 to 355 | 214 of 348 to 356; all shift in the netlist simulation | met |
| Memory BIST on the final netlist | within 50,000 cycles | 2,590 cycles | 2,590 cycles (2.35 us at 0.909 ns) | met |
| Mutants, all / control | 85% of 30, 70% of 20 | partition 28/30, 19/20; top 29/30, 18/20 | partition 28/30, 19/20; top 29/30, 18/20 | met |
| Coverage, lines / branches | 90% | 100% / 100% partition, 99.9% / 99.7% top | 100% / 100% partition, 99.9% / 99.7% top | met |
| Equivalence | netlist against RTL | proved | both levels proved against the grade's RTL, final and synthesis netlists | met |

## Release 1.1

Release 1.1 is ECO 1 on release 1.0, commit `a0748c4`. It adds the register `MERGE` at
`0x034`, whose bit `HIT_WINS_TIE` lets a voxel hit win a tie against the opaque depth
(*Rosebay-VRC interface*, MERGE). With the bit at 0, its reset value, the block behaves as release
1.0 except that an access to `0x034` completes without `pslverr`. Only the top changed, as an
ECO on the routed release top (specification, ECO 1): the released RTL, testbench, model and
scripts are unchanged, and the changes are patches in `eco/` that `make eco-sources` applies to
a copy under `build/eco1/src`. The partition is the release 1.0 one.

To build either release:

- `make flow` (or `make gds netlists`) builds release 1.0 as before, into `build/vrc_part` and
  `build/vrc_top`.
- `make eco-layout` builds the release 1.1 top into `build/vrc_top_eco1` from the routed release
  top: the patched sources, their synthesis, the ECO stage, the final database, netlist and GDS.
- `make signoff` builds all of it and signs off `vrc_part`, `vrc_top` and `vrc_top-eco1`
  (`signoff/vrc_top_eco1.toml`), then runs every project check of both releases.
- `make handoff` writes the views of both tops and the partition into `build/handoff`.

The whole sign-off run of `vrc_top-eco1` with `--release` on commit `a0748c4`, in the build of
run 11, ends in SIGNOFF PASS (31 checks, the record included). `make handoff` on that commit
wrote the release 1.1 top's views into `build/handoff/vrc_top_eco1` (23 files, 527.8 MB) beside
the release 1.0 views, and its check passed 37 of 37 items, the largest slack difference
0.090 ps; the release 1.0 views passed 74 of 74 again.

**Release 1.1 is signed off, and every project check of both releases passes**: in one
`make signoff` from a fresh clone of commit `d8c3dfa` with an empty build folder (run 11 in
`runs/`, 105 minutes), the whole sign-off runs of `vrc_part`, `vrc_top` and `vrc_top-eco1` end in
SIGNOFF PASS with `--record`, and the project's checks of both tops pass. The ECO top's figures
below come from that run; the release 1.0 columns are the same run's, and equal run 10's.

| Target | Specification | Release 1.0 top | Release 1.1 top (ECO 1) | State |
|---|---|---|---|---|
| Frozen against release 1.0 | ports, pins, pin order, outline, placement, clock tree | | no change beyond the 110 swept gates and 4 new clock sinks | met (frozen check) |
| Cells added, removed, moved, resized | at most 260, 120, 0, 0 (set from the trial round) | | 238, 110, 0, 0 | met (sign-off goals) |
| Nets rerouted | at most 900 | | 818 | met (sign-off goals) |
| Setup at SS, every mode | no negative slack | +38.4 ps sign-off, +14.7 ps flat | +33.6 ps sign-off (the new compare into `s4_replace`), +14.7 ps flat | met |
| Hold at FF, every mode | no negative slack | +6.2 ps sign-off, +3.1 ps flat | +6.2 ps sign-off, +3.1 ps flat | met |
| Worst flat setup path, into the merge | no negative slack | +14.7 ps | +14.7 ps | met (flat check) |
| Clock at the partition pins | at most 250 ps | 241.1 to 243.5 ps | 241.3 to 243.7 ps | met (flat check) |
| Clock insertion and skew | 650 ps, 120 ps | 540.1 ps, 54.7 ps | 540.3 ps, 54.7 ps | met (flat check) |
| Cells, top / all | 35,000 / 295,000 | 33,748 / 306,164 | 33,876 / 306,292 | met |
| SLVT share, top | at most 28% | 8.1% | 8.0% | met |
| Scan chains | at most 400 flops, within 5% | 214 of 348 to 355 | 214 of 348 to 357, no lockup latch added | met |
| IR drop, VDD / VSS | 1.9% top | 1.42% / 1.56% | 1.42% / 1.56% | met |
| Memory BIST on the final netlist | within 50,000 cycles | 2,590 cycles | 2,590 cycles | met |
| Mutants, all / control | 85% of 30, 70% of 20 | 29/30, 18/20 | 29/30, 18/20 | met |
| Coverage, lines / branches | 90% | 99.9% / 99.7% | 99.9% / 99.7% | met |
| Equivalence | netlist against RTL | proved | proved against the patched RTL; the release netlist is shown different | met |
| Release 1.0 bench on the ECO RTL | every run passes with the bit at 0 | | 8 of 9; `apb` fails its two `0x034` checks | open (listed miss) |

The last row is a listed miss that the change intends: the release bench expects `pslverr` at
`0x034`, which release 1.1 maps. `make signoff` runs and prints it without counting it. The
ECO's sign-off worst setup path is the merge's new compare, whose cells come from synthesis
unsized, since the ECO repairs no path that passes. The cones were copied whole, 234 gates where
a patch cut at nets proved equal would need about 15 (specification, ECO 1).

## Release 1.0

Release 1.0 is commit `97ef735`. Its whole sign-off runs with `--release` end in SIGNOFF PASS
for `vrc_part` (29 checks, the record included) and for `vrc_top` (30 checks). The clean
`make signoff` ran on commit `66a6ffd` (run 10); nothing that feeds the layout, the constraints,
the RTL, the testbench or the sign-off configuration has changed since, so its figures below
stand for the release. `make handoff` on the release commit wrote the hand-off views (74 files,
1,074 MB in `build/handoff/`), and its check passed 74 of 74 items. An earlier candidate,
commit `3ba1a03`, did not land: its CI failed on the clock tree check (run 09). What stays open
is listed under the status below: thin hold margins, a 29 ps difference between flat and
sign-off setup slack on one path from the two extractions, and five surviving mutants.

## Status

**Both levels are signed off on the 62% outline, and every project check passes**: in one
`make signoff` from a fresh clone of commit `66a6ffd` with an empty build folder (run 10 in
`runs/`, 85 minutes), the whole sign-off runs of `vrc_part` and `vrc_top` end in SIGNOFF PASS,
their figures are recorded in `runs/signoff.csv`, and the project's checks (flat timing, clock
tree, layout figures, gate-level simulations, unit benches, equivalence and flow audit) all pass.
The figures below come from that run unless a row names another.
Each flow run of each level has a row in `runs/runs.csv` (stage reached, slack, overflow, router
DRC and area), which `python3 scripts/run_row.py build/LEVEL --record NN --append runs/runs.csv`
extends after a run.

| Target | Specification | Measured | State |
|---|---|---|---|
| Lanes a partition | 2 to 5, 4 planned | 3 | set from synthesis (run 01) |
| Cells | 65,000 a partition, 295,000 in all | 58,906 and 26,023 (top) at synthesis; 68,104 and 33,748 routed, 306,164 in all | met |
| Throughput tile | tile_cycles x lanes at most 16,000 | 4,853 x 3 = 14,559 (model 4,872) | met (sign-off goals) |
| Samples of the throughput tile | at least 49,152 | 50,601 | met (sign-off goals) |
| Partition utilization | 62% at first placement | 61.8% (222.3 x 132.0 um of rows), 63.6% routed with macros and taps | met (target check, +-1 point) |
| Outline | partition at most 30,000 um2, top at most 152,000 um2, about 1.4:1 | partition 222.264 x 133.380 um (29,646 um2); top 456.732 x 329.130 um (150,324 um2, 1.39:1) | met (sign-off goals) |
| Setup at SS, every mode | no negative slack | partition +33.3 ps, top +38.4 ps (sign-off); flat +14.7 ps | met |
| Hold at FF, every mode | no negative slack | partition +1.5 ps, top +6.2 ps (sign-off); flat +3.1 ps | met |
| Clock insertion at SS | 250 ps top, 350 ps partition, 650 ps in all | 241.1 to 243.5 ps at the partition pins; 194.9 to 288.8 ps in a partition; latest register 540.1 ps | met (flat check) |
| Clock skew | 120 ps across the block | 54.7 ps over 74,674 flops and latches; 104.0 ps with the 56 SRAM clock pins, which lead on purpose by 19 to 75 ps (specification, Clock tree) | met (flat check) |
| SLVT share | at most 28% | 9.0% partition, 8.1% top, 8.9% in all (cells) | met |
| Scan chains | at most 400 flops, within 5% | 48 x 348-349 a partition, 214 chains of 348-355 at the top; all 214 shift in the netlist simulation | met |
| Unconstrained endpoints | none | 0 in every mode at both levels (flow audit); `signoff/pending` is empty | met |
| IR drop | 0.5% partition, 1.9% top | partition 0.122% VDD, 0.138% VSS; top 1.42% VDD, 1.56% VSS with the partitions' 66.1 mW each | met |
| Power at the dense-march window | estimate 0.6 A | 300.1 mW in all at SS (66.1 mW a partition) | measured |
| Memory BIST | within 50,000 cycles on the final netlist | 2,590 cycles, all 56 SRAMs pass | met |
| Mutants | 85% of 30, 70% of 20 control | partition 28/30 and 19/20, top 29/30 and 18/20 | met |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.9% and 99.7% | met |
| Equivalence | routed netlist against RTL | both levels proved, scan_en held low | met |

Open items and known weaknesses:

- Hold margins are thin: +1.5 ps at a partition's `scan_in` and fill input ports, each timed
  from a zero minimum input delay, and +3.1 ps inside a partition at FF in flat timing. A hold
  repair after routing in the partition was tried and taken back, because the top's route then
  failed (run 09).
- Flat timing gives the top's worst setup path (`u_part1`'s `hit_data[77]` register to
  `u_merge.arrive_data[173]`) +14.7 ps, the sign-off run +43.7 ps. Sign-off extracts the
  routed top itself for each corner and reads about 1 fF less on each of the four long spine
  nets of that path than the flow's extraction, which flat timing reads: 30 ps of arrival over
  five stages (run 10). The flat figure is the pessimistic one, and it still passes.
- Outside shift, the scan ports are bounded to ten core cycles by `set_max_delay`, which rests on
  the tester holding `scan_in` and strobing `scan_out` only while shifting (specification,
  Scan).
- The top's drop analysis feeds each partition's power at one line of its M6 pins. The M7 strap
  pairs over that line serve this model; the real partition draws its current over its whole
  area, which its own run (0.122%) covers.
- The per-cycle arbitration rule, the TAP's reset from hostile power-up values, the skid
  buffer's and the result read-out's invariants are checked in unit benches, because the
  testbench may not reach inside the design. A ray's replayed step has no bound on its own,
  only the tile's progress does (run 07).
- Five mutants survive and are listed in run 08 with their reasons: two that change only the
  order of hit messages, which the specification leaves free, one in the memory test's write
  enable, and two whose equivalence the unit benches prove but which still count.
- The test mode synchronizer stays out of the scan chains with the reset synchronizers and the
  `tck` flops (specification, Scan).
- In shift mode the flow's timer, like OpenSTA, passes no clock edge through a clock gate whose
  test enable is held high, so the flow does not time the registers behind the partition's
  clock gates there; the sign-off command times them.

## Hand-off

`make handoff` writes the views for chip integration into `build/handoff/` from the final
databases and the whole sign-off runs: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, a
stand-alone SDC for each mode and corner, the scan chains and the TAP sequences. It then times
the hand-off netlist, SPEF and SDC in a fresh session and fails unless every object matches
and each slack agrees with sign-off within 1 ps. `doc/integration.rst` is the guide for the
chip team.

## Test

    bash .ci/run

installs `make`, `patch`, `git`, `pytest` and `numpy`, then runs `make ci`: the testbench and its coverage through the
sign-off command, the reference model's tests, the flow at full size for both levels through
detailed routing and the final database, the flow audit against `signoff/pending`, equivalence
of the routed netlists with the RTL, flat timing with the clock tree and layout figure checks,
the gate-level scan, memory test and unknown-value simulations, the unit benches, the tests
of these scripts, the
early sign-off of each placed level and the floorplan and scan target check. `make bench` runs
the testbench alone, `make signoff` rebuilds the levels of the four releases to GDS and runs the
whole sign-off of each of the seven configurations with `--record`, each release followed by its
project checks, whose failures it counts. With `THREADS=8 SIGNOFF_JOBS=14` on 15 cores and 47 GB
all seven configurations took 5 h 2 min from an empty build folder (run 14), most of it in the
seven whole sign-off runs. Three sign-off runs side by side took all 47 GB and the
kernel stopped one (run 12), so nothing else heavy should share the machine.

Besides the tools listed in `tools/README.rst`, `make signoff` and `make handoff` need what
`.ci/run` installs (GNU Make 4.3 or newer, `patch`, and `pytest` and `numpy` for Python 3.11 or newer),
`sha256sum`, `cmp` and `diff`, the `klayout.db` module in the Python that writes the GDS
(`LAYOUT_PYTHON`, by default `$PYTHON_EXE`), Verilator, the `signoff` command, OpenROAD for the
pictures, OpenSTA (`sta`) for the hand-off timing, `FLOW_HOME` with `platforms/asap7`, and a
clone that holds the release commit `97ef735`, which `make eco-partition` reads (a shallow clone
or a tarball lacks it, so clone the whole history or run `git fetch --unshallow`). `make
prerequisites` lists every item and names those that are missing. `make signoff`, `make handoff`
and the grade's long targets run the same check while make reads the makefiles, so they
stop within a second, before anything is built, and name every missing item:

    $ make signoff PYTHON=/usr/bin/python3
      MISSING  pytest for /usr/bin/python3 (PYTHON): ModuleNotFoundError: No module named 'pytest'; install it with /usr/bin/python3 -m pip install pytest
    prerequisites: 1 of 19 missing
    scripts/prerequisites.mk:28: *** missing prerequisites of make signoff: pytest for /usr/bin/python3 (PYTHON). Nothing was built; make prerequisites shows every item.  Stop.

`SKIP_PREREQUISITES=1` leaves the check out, for debugging only.

For the 1.10 GHz grade, CI copies the grade's sources and runs the lock, design and bench
checks of `vrc_part_1100` and `vrc_top_1100`, and of release 1.3's `vrc_part_1100_spare` and
`vrc_top_1100_spare`. The spare check's tests on a small drawn design run with the other script
tests. Release 1.3's layout, whole sign-off runs and project checks (`make spare-project-checks`)
run only in `make signoff` and `make signoff-1.3`. The grade's layout, its whole sign-off runs and its
project checks (`make grade-project-checks`: flat timing with every partition crossing, clock
tree, layout figures, gate-level runs, equivalence, flow audit, LEF and DEF footprint against
release 1.0, the grade's bumps and the first placement's utilization), and the check that the
release 1.0 and 1.1 DEFs are unchanged (`make release-defs`), run only in `make signoff`.

For ECO 1, CI runs the ECO configuration's lock, design and bench checks (the release runs and
the three tie runs on the patched copy) and `make eco-model` (the patched model's tests, and
its cases against the committed ones in `eco/cases`). The ECO layout, its whole sign-off run,
its project checks (`make eco-checks eco-gate-sims eco-equiv eco-partition`) and the release
bench on its RTL (`make eco-legacy-bench`) run only in `make signoff`, which rebuilds and signs
off both releases.
