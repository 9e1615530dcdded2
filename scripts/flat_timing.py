#!/usr/bin/env python3
# Flat timing verdicts

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from flat_sessions import CORNERS, MODES, Report, Unreadable, check_design, sessions

CHECK_LINE = re.compile(r"^wns (-?[\d.]+) tns (-?[\d.]+) failing (\d+) from (\S+) to (\S+)$")
COUNT_LINE = re.compile(r"^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$")
MERGE_LINE = re.compile(r"^slack (-?[\d.]+) from (\S+) to (\S+) cells (\d+)$")
CROSSING_LINE = re.compile(r"^slack (-?[\d.]+) from (\S+) to (\S+)$")


def check_slack(report, label, session, check):
    text = session.value(check)
    if text == "none":
        report.item(f"{label}/{check}", False, "no timed path, so the clocks or the netlist are not as expected")
        return None
    match = CHECK_LINE.match(text)
    if not match:
        raise Unreadable(f"{session.name}: cannot parse '{check} {text}'")
    wns, tns, failing = float(match[1]), float(match[2]), int(match[3])
    report.item(f"{label}/{check}", wns >= 0.0 and failing == 0,
                f"wns {wns:.1f} ps, tns {tns:.1f} ps, {failing} failing endpoints; worst from {match[4]} to {match[5]}")
    return wns, tns, failing


def merge_path(session):
    """(slack, start, end) of the worst setup path into u_merge, or None where no path ends there."""
    text = session.value("merge_setup")
    if text.startswith("none"):
        return None
    match = MERGE_LINE.match(text)
    if not match:
        raise Unreadable(f"{session.name}: cannot parse 'merge_setup {text}'")
    return float(match[1]), match[2], match[3]


def check_merge(report, label, session):
    path = merge_path(session)
    if path is None:
        report.item(f"{label}/merge", False, f"no timed setup path ends in u_merge ({session.value('merge_setup')})")
        return None
    slack, start, end = path
    report.item(f"{label}/merge", slack >= 0.0, f"worst setup into u_merge {slack:.1f} ps, from {start} to {end}")
    return slack


def check_crossings(report, label, session):
    """Worst setup and hold across any partition boundary and across the hit_data crossing."""
    figures = {}
    for name, what in (("boundary", "across a partition boundary"), ("crossing", "from hit_data into u_merge.arrive_data")):
        for check in ("setup", "hold"):
            text = session.value(f"{name}_{check}")
            match = CROSSING_LINE.match(text)
            if not match:
                report.item(f"{label}/{name}_{check}", False, f"no timed {check} path {what} ({text})")
                figures[(name, check)] = None
                continue
            slack = float(match[1])
            report.item(f"{label}/{name}_{check}", slack >= 0.0,
                        f"worst {check} {what} {slack:.1f} ps, from {match[2]} to {match[3]}")
            figures[(name, check)] = slack
    return figures


def before_figures(report, folder, names):
    """Setup, hold and merge slack of the release top's sessions, for the comparison table."""
    figures = {}
    for name, session in sessions(report, folder, "before", names).items():
        try:
            setup, hold = (CHECK_LINE.match(session.value(check)) for check in ("setup", "hold"))
            if not (setup and hold):
                raise Unreadable(f"{name}: cannot parse the setup or hold line")
            merge = merge_path(session)
            if merge is None:
                raise Unreadable(f"{name}: no timed setup path ends in u_merge")
            figures[name] = (float(setup[1]), float(hold[1]), merge[0])
            report.note(f"before/{name}/merge", f"worst setup into u_merge {merge[0]:.1f} ps, from {merge[1]} to {merge[2]}")
        except Unreadable as error:
            report.item(f"before/{name}/read", False, str(error))
    return figures


def unconstrained_endpoints(path):
    """Endpoint names from the timer's unconstrained-endpoint warning, which must agree with its count."""
    lines = path.read_text().splitlines()
    names, expected = [], None
    for line in lines:
        match = COUNT_LINE.match(line.strip())
        if match:
            expected = int(match[1])
        elif line.startswith("  ") and line.strip():
            names.append(line.strip())
        elif line.strip():
            raise Unreadable(f"{path}: cannot parse '{line.strip()}'")
    if expected is None and names:
        raise Unreadable(f"{path} lists endpoints without their count")
    if expected is not None and expected != len(names):
        raise Unreadable(f"{path} counts {expected} endpoints and lists {len(names)}")
    return names


def check_unconstrained(report, label, session, mode):
    """Unread input ports are expected, and outside shift the scan inputs of the chain heads,
    whose ports the constraints cut. Any other endpoint without a constraint fails."""
    names = unconstrained_endpoints(session.listed_file("unconstrained_report"))
    kinds = Counter()
    others = []
    for name in names:
        if "/" not in name:
            kinds["input ports"] += 1
        elif mode != "shift" and name.endswith("/SI"):
            kinds["chain-head scan inputs"] += 1
        else:
            others.append(name)
    expected = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"
    report.item(f"{label}/unconstrained", not others,
                f"{len(names)} endpoints ({expected})" if not others
                else f"{len(others)} unexpected of {len(names)}, such as {others[:3]}")
    return len(names)


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing sessions of every mode and corner.")
    parser.add_argument("folder", help="the sessions' folder (build/checks/timing)")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--merge", action="store_true", help="also judge the worst setup path into u_merge")
    parser.add_argument("--before", help="sessions of the release top, compared with these in a table")
    parser.add_argument("--crossing", action="store_true",
                        help="also judge the worst paths across the partition boundaries and the hit_data crossing")
    args = parser.parse_args()

    report = Report()
    names = [f"{mode}_{corner}" for mode in args.modes for corner in args.corners]
    print(f"reading {len(names)} flat timing sessions from {args.folder}", flush=True)
    table, merges, crossings = [], {}, {}
    for name, session in sessions(report, args.folder, "timing", names).items():
        label = f"timing/{name}"
        mode = name.rsplit("_", 1)[0]
        try:
            check_design(report, label, session)
            setup = check_slack(report, label, session, "setup")
            hold = check_slack(report, label, session, "hold")
            count = check_unconstrained(report, label, session, mode)
            if args.merge or args.before:
                merges[name] = check_merge(report, label, session)
            if args.crossing:
                crossings[name] = check_crossings(report, label, session)
            if setup and hold:
                table.append((name, *setup, *hold, count, session.value("elapsed_s")))
        except Unreadable as error:
            report.item(f"{label}/read", False, str(error))

    if table:
        print()
        print(f"{'session':<12} {'setup wns':>10} {'tns':>10} {'fail':>5} {'hold wns':>10} {'tns':>10} {'fail':>5} {'unconstr':>9} {'time s':>7}")
        for name, setup_wns, setup_tns, setup_fail, hold_wns, hold_tns, hold_fail, count, elapsed in table:
            print(f"{name:<12} {setup_wns:>10.1f} {setup_tns:>10.1f} {setup_fail:>5} {hold_wns:>10.1f} {hold_tns:>10.1f} {hold_fail:>5} {count:>9} {elapsed:>7}")
        print(f"worst paths: {Path(args.folder)}/SESSION_setup.rpt and SESSION_hold.rpt")
        if merges:
            print(f"worst paths into u_merge: {Path(args.folder)}/SESSION_merge_setup.rpt")

    if crossings:
        print()
        print(f"{'session':<12} {'boundary setup':>15} {'hold':>8} {'hit_data crossing setup':>24} {'hold':>8}")
        for name, figures in crossings.items():
            cells = [f"{figures[key]:.1f}" if figures.get(key) is not None else "none"
                     for key in (("boundary", "setup"), ("boundary", "hold"), ("crossing", "setup"), ("crossing", "hold"))]
            print(f"{name:<12} {cells[0]:>15} {cells[1]:>8} {cells[2]:>24} {cells[3]:>8}")

    if args.before:
        print(f"\nreading the release top's sessions from {args.before}", flush=True)
        before = before_figures(report, args.before, names)
        after = {row[0]: (row[1], row[4]) for row in table}
        print(f"{'session':<12} {'setup before':>13} {'after':>8} {'hold before':>12} {'after':>8} {'merge before':>13} {'after':>8} {'change':>8}")
        for name in names:
            if name not in before or name not in after or merges.get(name) is None:
                print(f"{name:<12} {'incomplete, see the items above':>40}")
                continue
            setup, hold, merge = before[name]
            print(f"{name:<12} {setup:>13.1f} {after[name][0]:>8.1f} {hold:>12.1f} {after[name][1]:>8.1f} {merge:>13.1f} {merges[name]:>8.1f} {merges[name] - merge:>+8.1f}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
