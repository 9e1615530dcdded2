# Rosebay-VRC

Rosebay-VRC is a voxel ray-cast hidden-surface resolver for a tile-based deferred GPU. For each
32x32-pixel tile it marches one ray per pixel through a 64-cubed brick volume, finds the first
voxel inside a density window and merges it with the rasterized opaque depth. It is built on
ASAP7 for 1.05 GHz as four identical hardened partitions (`vrc_part`, three march lanes each)
around a top (`vrc_top`) with 56 SRAM macros.

![Top level at first placement](runs/vrc_top_place.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`,
and the review of the plan in `doc/design_review.rst`. The tools that run each step are listed in
`tools/README.rst`. The project also needs the installed sign-off command `signoff`, which judges
every level; only its SIGNOFF PASS counts as signed off.

## Status

The design is **not signed off**. Both levels are routed to GDS with no router violations; whole
sign-off runs are not done yet. Figures come from commits `a2b2650` to `258e7a1` (runs 01 to 03
in `runs/`).

| Target | Specification | Measured | State |
|---|---|---|---|
| Lanes a partition | 2 to 5, 4 planned | 3 | set from synthesis (run 01) |
| Cells | 65,000 a partition, 295,000 in all | 58,633 and 26,092 (top), 260,624 in all | synthesis |
| Throughput tile | tile_cycles x lanes at most 16,000 | 4,853 x 3 = 14,559 (model 4,872) | met in the testbench |
| Samples of the throughput tile | at least 49,152 | 50,601 | met in the testbench |
| Partition utilization | 62% at first placement | 63% (218.9 x 131.5 um) | met |
| Outline | about 1.4:1 | 450.0 x 325.4 um (1.38:1) | met |
| Setup at SS, hold at FF, partition | every mode | +34.2 ps, +4.7 ps after routing | met (run 02) |
| Setup at SS, hold at FF, top | every mode | +44.7 ps, +1.5 ps after routing | met in the flow |
| SLVT share | at most 28% | 1.8% partition, 0.4% top | met at synthesis |
| Scan chains | at most 400, within 5% | 48 x 348-349 in a partition, 214 chains of 348-355 at the top | met at placement |
| Clock insertion and skew | 650 ps, 120 ps | partition 268.6 ps, skew 52.2 ps; top pins at 303 ps (250 planned) | partition met, top open |
| IR drop | 0.5% partition, 1.9% top | not run | open |
| Memory BIST | within 50,000 cycles | about 2,564 cycles in RTL simulation | netlist run open |

Open items: whole sign-off runs, DRC and LVS, flat timing, the top's port buffers,
IR drop, the scan shift and memory test simulations on the final netlist, and the mutant score
(25 of 30 caught, 26 needed).

## Test

    bash .ci/run

runs the testbench through the sign-off command at both levels, the reference model's tests,
the flow at full size as far as it goes, the early sign-off on each placed level and the
floorplan and scan target check. `make bench` runs the testbench alone in Verilator.
