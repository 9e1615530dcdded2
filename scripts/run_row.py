#!/usr/bin/env python3
# Row of the table of runs from a level's build folder

import argparse
import csv
import hashlib
import io
import re
import subprocess
import sys
from pathlib import Path

COLUMNS = ["record", "level", "commit", "stage", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "groute_overflow",
           "router_drc", "die_area_um2", "design_area_um2", "utilization_pct", "cells", "note"]

# Stages whose reports a run owes once it has reached them
TIMING_FROM = "place_global"
HOLD_FROM = "repair"
GLOBAL_ROUTE = "groute"
DETAILED_ROUTE = "route"

# Inputs of the layout, which must match the commit that a row names
FLOW_INPUTS = ["rtl", "flow", "constraints", "designs", "tools", "Makefile"]

TIMING_LINE = re.compile(r"^(\w+)\s+(setup|hold)\s+(\w+)\s+wns\s+(-?[\d.]+) ps\s+tns\s+(-?[\d.]+) ps\s+failing endpoints (\d+)$")
DESIGN_AREA = re.compile(r"^Design area ([\d.]+) um\^2 ([\d.]+)% utilization\.$", re.M)


class Unreadable(Exception):
    pass


def stage_chain(flow):
    """The level's stages in flow order: each script that saves a stage continues from the
    stage that its load_stage names."""
    previous = {}
    for script in sorted(Path(flow).glob("*.tcl")):
        text = script.read_text()
        if not re.search(r"^\s*save_stage\b", text, re.M):
            continue
        loaded = re.search(r"^\s*load_stage\s+(\w+)", text, re.M)
        previous[script.stem] = loaded[1] if loaded else None
    firsts = [stage for stage, before in previous.items() if before is None]
    if len(firsts) != 1:
        raise Unreadable(f"{flow}: expected one stage that starts from the netlist, found {firsts or 'none'}")
    chain = firsts
    while True:
        following = [stage for stage, before in previous.items() if before == chain[-1]]
        if len(following) > 1:
            raise Unreadable(f"{flow}: stages {following} all continue from {chain[-1]}")
        if not following:
            break
        chain += following
    if len(chain) != len(previous):
        raise Unreadable(f"{flow}: stages {sorted(set(previous) - set(chain))} are not on the chain from {chain[0]}")
    return chain


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 23), b""):
            digest.update(block)
    return digest.hexdigest()


def recorded_digest(digest_file, level, name):
    """The hash that a stage's digest gives for one of its inputs in the build folder."""
    for line in digest_file.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].endswith(f"{level}/{name}"):
            return fields[0]
    return None


def stages_reached(build, level, chain):
    """The stages whose results follow from the netlist in this folder, each made from the
    result of the one before, as the digest beside each result shows."""
    if not (build / "synth.v").is_file() or (build / "synth.v").stat().st_size == 0:
        raise Unreadable(f"{build} holds no netlist (synth.v)")
    reached = ["synth"]
    source = "synth.v"
    for stage in chain:
        digest = build / f"{stage}.sha256"
        if not all((build / f"{stage}.{kind}").is_file() for kind in ("odb", "def")) or not digest.is_file():
            break
        print(f"{level}: checking that {stage} was made from the present {source}", flush=True)
        if recorded_digest(digest, level, source) != sha256(build / source):
            print(f"{level}: {stage} was made from another {source}, so the run ends at {reached[-1]}", flush=True)
            break
        reached.append(stage)
        source = f"{stage}.odb"
    last = reached[-1]
    gds = build / f"{last}.gds"
    if last == chain[-1] and gds.is_file() and gds.stat().st_mtime >= (build / f"{last}.def").stat().st_mtime:
        reached.append("gds")
    return reached


def read_timing(path):
    """Worst setup slack and the worst mode's total, and worst hold slack, in ps."""
    setup, hold = [], []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = TIMING_LINE.match(line.strip())
        if not match:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        (setup if match[2] == "setup" else hold).append((float(match[4]), float(match[5])))
    if not setup:
        raise Unreadable(f"{path} gives no setup slack")
    return min(wns for wns, _ in setup), min(tns for _, tns in setup), min((wns for wns, _ in hold), default=None)


def read_count(path, pattern):
    try:
        text = path.read_text().strip()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    match = re.fullmatch(pattern, text)
    if not match:
        raise Unreadable(f"{path}: cannot parse '{text}'")
    return int(match[1])


def drc_markers(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    return len(re.findall(r"^\s*violation type", text, re.M))


def die_area(path):
    """Die area in um2 from a DEF's header, for a rectangle or a polygon."""
    units = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            elif line.startswith("COMPONENTS"):
                raise Unreadable(f"{path} has no DIEAREA in its header")
        else:
            raise Unreadable(f"{path} has no DIEAREA")
    if not units or len(points) < 2:
        raise Unreadable(f"{path}: cannot read the die from its UNITS and DIEAREA lines")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        area = abs(x1 - x0) * abs(y1 - y0)
    else:
        area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
    return area / units / units


def latest(build, stages, name):
    """The file of the latest reached stage that wrote one."""
    for stage in reversed(stages):
        path = build / name.format(stage=stage)
        if path.is_file():
            return stage, path
    return None, None


def measure(build, level, chain):
    reached = stages_reached(build, level, chain)
    layout = [stage for stage in reached if stage in chain]
    row = {"level": level, "stage": reached[-1]}
    notes = []
    if not layout:
        return row, notes

    def past(stage):
        return stage in layout

    # Timing of the latest stage that reported it
    if past(TIMING_FROM):
        stage, path = latest(build, layout, "reports/{stage}_timing.txt")
        if path is None or (layout[-1] == chain[-1] and stage != layout[-1]):
            raise Unreadable(f"{build}: no timing summary of {layout[-1]} in reports/")
        setup, total, hold = read_timing(path)
        if past(HOLD_FROM) and chain.index(stage) >= chain.index(HOLD_FROM) and hold is None:
            raise Unreadable(f"{path} gives no hold slack after the clock tree")
        row.update(setup_wns_ps=f"{setup:.1f}", setup_tns_ps=f"{total:.1f}", hold_wns_ps="" if hold is None else f"{hold:.1f}")
        notes.append(f"timing of {stage}")
        print(f"{level}: timing from {path}", flush=True)

    # Routing
    if past(GLOBAL_ROUTE):
        row["groute_overflow"] = read_count(build / "reports" / f"{GLOBAL_ROUTE}_overflow.txt", r"overflowing gcells (\d+)")
    if past(DETAILED_ROUTE):
        markers = drc_markers(build / "reports" / f"{DETAILED_ROUTE}_drc.rpt")
        counted = read_count(build / "reports" / f"{DETAILED_ROUTE}_violations.txt", r"router violations (\d+)")
        if markers != counted:
            raise Unreadable(f"{build}: the router's report holds {markers} markers but its count says {counted}")
        row["router_drc"] = markers

    # Die, area and cells
    row["die_area_um2"] = f"{die_area(build / f'{layout[-1]}.def'):.1f}"
    stage, log = None, None
    for stage in reversed(layout):
        log = build / f"{stage}.log"
        found = DESIGN_AREA.findall(log.read_text()) if log.is_file() else []
        if found:
            row["design_area_um2"], row["utilization_pct"] = found[-1]
            break
    else:
        raise Unreadable(f"{build}: no stage log holds the design area")
    if stage != layout[-1]:
        notes.append(f"area of {stage}")
    for stage in reversed(layout):
        log = build / f"{stage}.log"
        found = re.findall(rf"^{stage}: cells (\d+), RVT", log.read_text(), re.M) if log.is_file() else []
        if found:
            row["cells"] = found[-1]
            if stage != layout[-1]:
                notes.append(f"cells of {stage}")
            break
    else:
        if past("place"):
            raise Unreadable(f"{build}: no stage log gives the cell count")
    return row, notes


def head_commit(root):
    """HEAD's short hash, refused where the flow's inputs differ from it."""
    changed = subprocess.run(["git", "status", "--porcelain", "--", *FLOW_INPUTS], cwd=root, capture_output=True, text=True)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, capture_output=True, text=True)
    if changed.returncode or commit.returncode:
        raise Unreadable(f"git cannot tell the commit: {changed.stderr.strip() or commit.stderr.strip()}")
    if changed.stdout.strip():
        raise Unreadable("the flow's inputs differ from HEAD, so the build may not be HEAD's; name its commit with --commit")
    return commit.stdout.strip()


def append(table, row):
    """Add the row under the header, refusing a second row of the same record, level, commit and stage."""
    text = table.read_text()
    lines = [line for line in text.splitlines() if line and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        raise Unreadable(f"{table}: the header is not {','.join(COLUMNS)}")
    if any(entry[:4] == [row[column] for column in COLUMNS[:4]] for entry in rows[1:]):
        raise Unreadable(f"{table} already has the row of record {row['record']} for {row['level']} at {row['commit']}, {row['stage']}")
    with open(table, "a", newline="") as file:
        if not text.endswith("\n"):
            file.write("\n")
        csv.writer(file, lineterminator="\n").writerow([row.get(column, "") for column in COLUMNS])


def main():
    parser = argparse.ArgumentParser(description="Print, or append to the table of runs, the row of a level's build.")
    parser.add_argument("build", help="the level's build folder, such as build/vrc_part")
    parser.add_argument("--record", required=True, help="the run record that the row belongs to, such as 08")
    parser.add_argument("--level", help="the level (the folder's name unless given)")
    parser.add_argument("--flow", help="the level's stage scripts (flow/LEVEL unless given)")
    parser.add_argument("--commit", help="the commit that the build was made from (HEAD unless given)")
    parser.add_argument("--append", metavar="CSV", help="append the row to this table, such as runs/runs.csv")
    parser.add_argument("--note", default="", help="a few words for the note column")
    args = parser.parse_args()

    root = Path(__file__).resolve().parents[1]
    build = Path(args.build)
    level = args.level or build.resolve().name
    try:
        chain = stage_chain(args.flow or root / "flow" / level)
        commit = args.commit or head_commit(root)
        print(f"{level}: reading {build} for record {args.record}, commit {commit}", flush=True)
        row, notes = measure(build, level, chain)
        row.update(record=args.record, commit=commit)
        row["note"] = "; ".join(([args.note] if args.note else []) + ["scripts/run_row.py"] + notes)
        line = io.StringIO()
        csv.writer(line, lineterminator="\n").writerow([row.get(column, "") for column in COLUMNS])
        print(",".join(COLUMNS))
        print(line.getvalue(), end="", flush=True)
        if args.append:
            append(Path(args.append), row)
            print(f"{level}: row appended to {args.append}", flush=True)
    except (OSError, Unreadable) as error:
        print(f"FAIL  {level}: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
