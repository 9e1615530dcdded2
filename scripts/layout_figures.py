#!/usr/bin/env python3
# Utilization, SLVT share, scan chains and lockups of the routed levels

import argparse
import json
import os
import re
import sys
from pathlib import Path

import check_targets
from check_targets import Def, Report, Unreadable, read_lef

# SLVT at most 28% of cells at each level (the specification's targets)
SLVT_MAX_SHARE = 0.28
PARTITION_COPIES = 4
# The flow prints utilization as a whole percentage
UTILIZATION_AGREEMENT_PCT = 1.0
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BLOCKS = ("vrc_part", "fakeram_256x64", "fakeram7_256x32")


def cell_kind(master):
    if master in BLOCKS:
        return "block"
    if PHYSICAL_CELLS.match(master):
        return "physical"
    return "cell"


def cell_figures(design, macros):
    """Counts and areas of the standard cells (fill and taps aside), of their SLVT part and of
    the macros and partitions."""
    figures = {"cells": 0, "cell_area": 0.0, "slvt": 0, "slvt_area": 0.0, "block_area": 0.0, "masters": {}}
    for component in design.components.values():
        master = component["macro"]
        width, height, _ = macros[master]
        kind = cell_kind(master)
        if kind == "block":
            figures["block_area"] += width * height
        elif kind == "cell":
            figures["cells"] += 1
            figures["cell_area"] += width * height
            figures["masters"][master] = figures["masters"].get(master, 0) + 1
            if master.endswith("_SL"):
                figures["slvt"] += 1
                figures["slvt_area"] += width * height
    return figures


def flow_utilization(log):
    """The percentage that the flow's area report printed in the final stage's log."""
    try:
        text = Path(log).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {log}: {error}")
    found = re.findall(r"^Design area ([\d.]+) um\^2 ([\d.]+)% utilization\.$", text, re.M)
    if not found:
        raise Unreadable(f"{log} holds no design area report")
    return float(found[-1][0]), float(found[-1][1])


def flow_cells(path):
    """{master: count} from the flow's cell usage report."""
    try:
        usage = json.loads(Path(path).read_text())["cell_usage_info"]
        return {entry["name"]: int(entry["count"]) for entry in usage}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"cannot read the cell usage in {path}: {error}")


def check_utilization(report, level, design, macros, figures, log):
    left, bottom, right, top = design.core(macros)
    core = (right - left) * (top - bottom)
    cells = 100.0 * figures["cell_area"] / core
    taps = sum(macros[one["macro"]][0] * macros[one["macro"]][1] for one in design.components.values()
               if one["macro"].startswith("TAPCELL"))
    placed = 100.0 * (figures["cell_area"] + figures["block_area"] + taps) / core
    area, percent = flow_utilization(log)
    report.item(f"{level}/utilization", abs(placed - percent) <= UTILIZATION_AGREEMENT_PCT,
                f"standard cells {figures['cell_area']:.0f} um2 in a {right - left:.1f} x {top - bottom:.1f} um core of {core:.0f} um2:"
                f" {cells:.1f}%; with macros and taps {placed:.1f}%, where the flow's report says {percent:g}% ({area:g} um2)")
    return cells


def check_slvt(report, level, figures, flow_counts):
    share = figures["slvt"] / figures["cells"] if figures["cells"] else 1.0
    area_share = figures["slvt_area"] / figures["cell_area"] if figures["cell_area"] else 1.0
    ours = figures["masters"]
    theirs = {master: count for master, count in flow_counts.items() if cell_kind(master) == "cell"}
    differ = sorted(master for master in set(ours) | set(theirs) if ours.get(master, 0) != theirs.get(master, 0))
    report.item(f"{level}/slvt", share <= SLVT_MAX_SHARE and not differ,
                f"{figures['slvt']} of {figures['cells']} cells ({share:.1%}), {area_share:.1%} of their area, against {SLVT_MAX_SHARE:.0%}"
                + (f"; the flow's cell report differs on {len(differ)} masters, such as {differ[:3]}" if differ
                   else "; the flow's cell report agrees"))
    return share, area_share


def check_slvt_total(report, part, top):
    cells = top["cells"] + PARTITION_COPIES * part["cells"]
    slvt = top["slvt"] + PARTITION_COPIES * part["slvt"]
    area = top["cell_area"] + PARTITION_COPIES * part["cell_area"]
    slvt_area = top["slvt_area"] + PARTITION_COPIES * part["slvt_area"]
    report.item("all/slvt", slvt <= SLVT_MAX_SHARE * cells,
                f"{slvt} of {cells} cells ({slvt / cells:.1%}), {slvt_area / area:.1%} of their area, with the partition"
                f" counted {PARTITION_COPIES} times, against {SLVT_MAX_SHARE:.0%}")
    return slvt / cells, slvt_area / area


def pin_direction(design, macros, component, pin):
    return macros[design.components[component]["macro"]][2].get(pin)


def clock_root(design, macros, component, pin, cache):
    """The port or cell at the root of the clock net at a pin, through buffers, inverters and
    clock gates, marked where the tree inverts the clock."""
    net = design.net_of.get((component, pin))
    start, inverted = net, False
    for _ in range(64):
        if net is None:
            return "unconnected"
        if net in cache:
            root, below = cache[net]
            break
        ends = design.nets[net]
        drivers = [(name, end_pin) for name, end_pin in ends if name != "PIN" and pin_direction(design, macros, name, end_pin) == "OUTPUT"]
        ports = [end_pin for name, end_pin in ends if name == "PIN"]
        if not drivers:
            root, below = (ports[0] if ports else f"undriven {net}"), False
            break
        name, _ = drivers[0]
        master = design.components[name]["macro"]
        if re.match(r"(BUF|HB)", master):
            net = design.net_of.get((name, "A"))
        elif re.match(r"(INV|CKINV)", master):
            net = design.net_of.get((name, "A"))
            inverted = not inverted
        elif master.startswith("ICG"):
            net = design.net_of.get((name, "CLK"))
        else:
            root, below = name, False
            break
    else:
        return f"no root within 64 cells of {start}"
    cache[start] = (root, inverted != below)
    return root + (" (inverted)" if inverted != below else "")


def check_lockups(report, level, design, macros, paths, partitions_latched=None):
    """A lockup latch must stand between two scan cells on different clocks and between a scan
    cell of this level and a partition that follows it. A partition's chain must end on one,
    which also covers the step out of the partition."""
    cache, problems, latches, crossings = {}, [], 0, 0
    for start, path in paths.items():
        previous, latched = None, False
        for kind, component in path:
            if kind == "latch":
                latches += 1
                latched = True
                continue
            if kind == "end":
                if level == "vrc_part" and not latched:
                    problems.append(f"the chain from {start} leaves the partition without a lockup latch")
                break
            pin = "clk" if kind == "block" else "CLK"
            domain = clock_root(design, macros, component, pin, cache)
            if kind == "block" and partitions_latched is not None and not partitions_latched.get(component, False):
                problems.append(f"the chain from {start} passes {component}, whose chains lack their lockup latches")
            if previous is not None:
                kind_before, component_before, domain_before = previous
                if kind == "block" or (kind_before != "block" and domain != domain_before):
                    crossings += 1
                    if not latched:
                        problems.append(f"the chain from {start} goes from {component_before} ({domain_before})"
                                        f" to {component} ({domain}) without a lockup latch")
            previous, latched = (kind, component, domain), False
    report.item(f"{level}/lockups", not problems,
                f"{latches} lockup latches in {len(paths)} chains; {crossings} crossings between clocks or into partitions, each latched"
                + ("; every chain ends on its latch" if level == "vrc_part" else "")
                if not problems else f"{len(problems)} missing: {'; '.join(problems[:3])}")
    return not problems, latches


def main():
    parser = argparse.ArgumentParser(description="Report utilization and SLVT share, and check the scan chains and lockups, of the routed levels.")
    parser.add_argument("--part", default="build/vrc_part/final.def", help="the routed partition")
    parser.add_argument("--top", default="build/vrc_top/final.def", help="the routed top")
    parser.add_argument("--part-log", default="build/vrc_part/final.log", help="the log of the partition's final stage")
    parser.add_argument("--part-cells", default="build/vrc_part/reports/final_cells.json")
    parser.add_argument("--top-cells", default="build/vrc_top/reports/final_cells.json")
    parser.add_argument("--top-log", help="the log of the top's final stage, to check the top's utilization against too")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    args = parser.parse_args()

    report = Report()
    try:
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = [*sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")), platform / "fakeram_256x64.lef",
                platform / "fakeram7_256x32.lef", *args.lef]
        print(f"reading {len(lefs)} LEF files", flush=True)
        macros = read_lef(lefs)

        print(f"reading {args.part}", flush=True)
        part = Def(args.part)
        if part.design != "vrc_part":
            raise Unreadable(f"{args.part} holds {part.design}, not vrc_part")
        check_targets.check_macros_known(part, macros)
        part_figures = cell_figures(part, macros)
        check_utilization(report, "vrc_part", part, macros, part_figures, args.part_log)
        check_slvt(report, "vrc_part", part_figures, flow_cells(args.part_cells))
        print("tracing the partition's scan chains", flush=True)
        paths = {}
        part_lengths = check_targets.check_chains(report, "vrc_part", part, macros, paths=paths)
        part_latched, _ = check_lockups(report, "vrc_part", part, macros, paths)

        print(f"reading {args.top}", flush=True)
        top = Def(args.top)
        if top.design != "vrc_top":
            raise Unreadable(f"{args.top} holds {top.design}, not vrc_top")
        width, height = part.die[2] - part.die[0], part.die[3] - part.die[1]
        macros.setdefault("vrc_part", (width, height, {}))
        check_targets.check_macros_known(top, macros)
        top_figures = cell_figures(top, macros)
        if args.top_log:
            check_utilization(report, "vrc_top", top, macros, top_figures, args.top_log)
        check_slvt(report, "vrc_top", top_figures, flow_cells(args.top_cells))
        check_slvt_total(report, part_figures, top_figures)
        print("tracing the top's scan chains through the partitions", flush=True)
        paths = {}
        check_targets.check_chains(report, "vrc_top", top, macros, part_lengths, paths=paths)
        partitions = {name: part_latched for name, one in top.components.items() if one["macro"] == "vrc_part"}
        check_lockups(report, "vrc_top", top, macros, paths, partitions)
    except Unreadable as error:
        report.item("read", False, str(error))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
