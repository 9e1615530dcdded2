#!/usr/bin/env python3
# Flow audit gate

import argparse
import fnmatch
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

SECTIONS = ("sdc", "timing", "unconstrained", "placement", "macros", "supply", "routing", "drc")

# Items of each level, as flow:LEVEL:ITEM in signoff/pending
ITEMS = """\
items, each flow:LEVEL:ITEM (a row of signoff/pending with that key, * allowed, lists it as OPEN):
  setup_SS_MODE        negative setup slack at SS in MODE
  hold_FF_MODE         negative hold slack at FF in MODE
  unconstrained_MODE   endpoints without a timing check in MODE (check_setup)
  sdc_MODE             commands of MODE's SDC that matched no object
  placement            check_placement faults
  macros               a macro unplaced, outside the die, off the grid, turned by 90 degrees, or overlapping
  supply_VDD           VDD grid not in one piece (check_power_grid), or a power pin off VDD
  supply_VSS           the same for VSS and the ground pins
  unrouted             signal nets of two pins or more without a wire
  router_drc           markers in the router's report, or no current report
  report               a report missing, incomplete or out of form; no row covers it
A row of the flow check under which nothing fails is a failure too, until it is removed."""
SUPPLIES = ("VDD", "VSS")
SHOWN = 5

NUMBER = r"-?\d+(?:\.\d+)?"
LINE_FORMS = {
    "sdc": [
        ("sdc_unmatched", r"sdc (\S+) unmatched (.+)"),
        ("sdc_note", r"sdc (\S+) note (.+)"),
        ("sdc_count", r"sdc (\S+) count (\d+)"),
    ],
    "timing": [
        ("timing", rf"timing (setup|hold) (\S+) (SS|FF) wns ({NUMBER}|none) tns ({NUMBER}) failing (\d+)"),
    ],
    "unconstrained": [
        ("unconstrained_text", r"unconstrained (\S+) (command|output) (.+)"),
        ("unconstrained_endpoint", r"unconstrained (\S+) endpoint (\S+)"),
        ("unconstrained_count", r"unconstrained (\S+) count (\d+) ports (\d+)"),
    ],
    "placement": [
        ("placement_output", r"placement output (.+)"),
        ("placement_result", r"placement result (pass|fail)"),
    ],
    "macros": [
        ("macro_fault", r"macro fault (\S+) (.+)"),
        ("macro_note", r"macro note (\S+) (.+)"),
        ("macros_count", r"macros count (\d+) faults (\d+)"),
    ],
    "supply": [
        ("supply_output", r"supply (\S+) output (.+)"),
        ("supply_off", r"supply (\S+) off (\S+)"),
        ("supply_result", r"supply (\S+) result (pass|fail) pins (\d+) off (\d+)"),
    ],
    "routing": [
        ("routing_unrouted", r"routing unrouted (\S+)"),
        ("routing_count", r"routing nets (\d+) unrouted (\d+)"),
    ],
    "drc": [
        ("drc", r"drc report (\S+) status (read|missing|stale) markers (\d+|none)"),
    ],
}


class ReportError(Exception):
    pass


@dataclass
class Item:
    key: str
    failed: bool
    figure: str
    status: str = ""
    reason: str = ""


@dataclass
class Report:
    level: str = ""
    modes: list = field(default_factory=list)
    sections: set = field(default_factory=set)
    ended: bool = False
    sdc_unmatched: dict = field(default_factory=dict)
    sdc_count: dict = field(default_factory=dict)
    timing: dict = field(default_factory=dict)
    unconstrained_names: dict = field(default_factory=dict)
    unconstrained_count: dict = field(default_factory=dict)
    placement: str = ""
    placement_output: list = field(default_factory=list)
    macro_faults: list = field(default_factory=list)
    macros: tuple = ()
    supply: dict = field(default_factory=dict)
    supply_output: dict = field(default_factory=dict)
    supply_off: dict = field(default_factory=dict)
    unrouted_names: list = field(default_factory=list)
    routing: tuple = ()
    drc: tuple = ()


def parse_report(text):
    """Read an audit report, and raise ReportError on a line out of form or a missing part."""
    report = Report()
    section = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.rstrip()
        if not line or line.startswith("#"):
            continue
        where = f"line {number}"
        if report.ended:
            raise ReportError(f"{where}: text after the end line")
        words = line.split()
        if words[0] == "level" and len(words) == 2 and not report.level:
            report.level = words[1]
            continue
        if words[0] == "modes" and len(words) > 1 and not report.modes:
            report.modes = words[1:]
            continue
        if words[0] == "section" and len(words) == 2:
            if words[1] not in SECTIONS or words[1] in report.sections:
                raise ReportError(f"{where}: unknown or repeated section {words[1]!r}")
            section = words[1]
            report.sections.add(section)
            continue
        if words[0] == "end" and len(words) == 2:
            if words[1] != report.level:
                raise ReportError(f"{where}: end of {words[1]!r} in the report of {report.level!r}")
            report.ended = True
            continue
        if section is None:
            raise ReportError(f"{where}: cannot read {line!r}")
        for kind, form in LINE_FORMS[section]:
            match = re.fullmatch(form, line)
            if match:
                take_line(report, kind, match.groups(), where)
                break
        else:
            raise ReportError(f"{where}: cannot read {line!r} in section {section}")
    check_complete(report)
    return report


def mode_of(report, mode, where):
    if mode not in report.modes:
        raise ReportError(f"{where}: mode {mode!r} is not among {' '.join(report.modes)}")
    return mode


def take_line(report, kind, groups, where):
    if kind == "sdc_unmatched":
        report.sdc_unmatched.setdefault(mode_of(report, groups[0], where), []).append(groups[1])
    elif kind == "sdc_count":
        report.sdc_count[mode_of(report, groups[0], where)] = int(groups[1])
    elif kind == "timing":
        check, mode, corner, wns, tns, failing = groups
        expected = "SS" if check == "setup" else "FF"
        if corner != expected:
            raise ReportError(f"{where}: {check} is judged at {expected}, not {corner}")
        report.timing[(check, mode_of(report, mode, where))] = (
            None if wns == "none" else float(wns), float(tns), int(failing))
    elif kind == "unconstrained_endpoint":
        report.unconstrained_names.setdefault(mode_of(report, groups[0], where), []).append(groups[1])
    elif kind == "unconstrained_count":
        report.unconstrained_count[mode_of(report, groups[0], where)] = (int(groups[1]), int(groups[2]))
    elif kind == "unconstrained_text":
        mode_of(report, groups[0], where)
    elif kind == "placement_output":
        report.placement_output.append(groups[0])
    elif kind == "placement_result":
        report.placement = groups[0]
    elif kind == "macro_fault":
        report.macro_faults.append(f"{groups[0]} {groups[1]}")
    elif kind == "macros_count":
        report.macros = (int(groups[0]), int(groups[1]))
    elif kind == "supply_output":
        report.supply_output.setdefault(groups[0], []).append(groups[1])
    elif kind == "supply_off":
        report.supply_off.setdefault(groups[0], []).append(groups[1])
    elif kind == "supply_result":
        report.supply[groups[0]] = (groups[1], int(groups[2]), int(groups[3]))
    elif kind == "routing_unrouted":
        report.unrouted_names.append(groups[0])
    elif kind == "routing_count":
        report.routing = (int(groups[0]), int(groups[1]))
    elif kind == "drc":
        report.drc = (groups[0], groups[1], None if groups[2] == "none" else int(groups[2]))


def check_complete(report):
    missing = []
    if not report.level:
        missing.append("level line")
    if not report.modes:
        missing.append("modes line")
    missing += [f"section {name}" for name in SECTIONS if name not in report.sections]
    for mode in report.modes:
        if mode not in report.sdc_count:
            missing.append(f"sdc count of {mode}")
        for check in ("setup", "hold"):
            if (check, mode) not in report.timing:
                missing.append(f"{check} of {mode}")
        if mode not in report.unconstrained_count:
            missing.append(f"unconstrained count of {mode}")
    if "placement" in report.sections and not report.placement:
        missing.append("placement result")
    if "macros" in report.sections and not report.macros:
        missing.append("macro count")
    missing += [f"{net} result" for net in SUPPLIES if "supply" in report.sections and net not in report.supply]
    if "routing" in report.sections and not report.routing:
        missing.append("routing count")
    if "drc" in report.sections and not report.drc:
        missing.append("drc line")
    if not report.ended:
        missing.append("end line")
    if missing:
        raise ReportError("missing " + ", ".join(missing))


def names(values, total=None):
    total = len(values) if total is None else total
    shown = ", ".join(values[:SHOWN])
    more = f" and {total - SHOWN} more" if total > SHOWN else ""
    return f"{shown}{more}"


def judge(report):
    """Turn a report into items, each failed or not, with its figure."""
    prefix = f"flow:{report.level}:"
    items = []
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        for mode in report.modes:
            wns, tns, failing = report.timing[(check, mode)]
            key = f"{prefix}{check}_{corner}_{mode}"
            if wns is None:
                items.append(Item(key, True, "no timed path"))
            else:
                items.append(Item(key, wns < 0 or failing > 0,
                                  f"wns {wns:.1f} ps, tns {tns:.1f} ps, {failing} failing endpoints"))
    for mode in report.modes:
        count, ports = report.unconstrained_count[mode]
        figure = f"{count} endpoints ({ports} of them ports)"
        if count:
            figure += ": " + names(report.unconstrained_names.get(mode, []), count)
        items.append(Item(f"{prefix}unconstrained_{mode}", count > 0, figure))
    for mode in report.modes:
        count = report.sdc_count[mode]
        unmatched = report.sdc_unmatched.get(mode, [])
        if count != len(unmatched):
            raise ReportError(f"sdc count of {mode} is {count}, but {len(unmatched)} lines are listed")
        figure = f"{count} warnings of commands that matched nothing"
        if count:
            figure += ": " + " | ".join(unmatched[:SHOWN])
        items.append(Item(f"{prefix}sdc_{mode}", count > 0, figure))
    figure = "check_placement is clean" if report.placement == "pass" else \
        "check_placement failed: " + " | ".join(report.placement_output[:SHOWN])
    items.append(Item(f"{prefix}placement", report.placement != "pass", figure))
    macro_count, faults = report.macros
    if faults != len(report.macro_faults):
        raise ReportError(f"macro faults given as {faults}, but {len(report.macro_faults)} are listed")
    figure = f"{macro_count} macros, {faults} faults"
    if faults:
        figure += ": " + "; ".join(report.macro_faults[:SHOWN])
    items.append(Item(f"{prefix}macros", faults > 0, figure))
    for net in SUPPLIES:
        result, pins, off = report.supply[net]
        figure = f"check_power_grid {result}, {off} of {pins} supply pins off the net"
        if off:
            figure += ": " + names(report.supply_off.get(net, []), off)
        if result != "pass":
            figure += "; " + " | ".join(report.supply_output.get(net, [])[:SHOWN])
        items.append(Item(f"{prefix}supply_{net}", result != "pass" or off > 0, figure))
    nets, unrouted = report.routing
    figure = f"{unrouted} of {nets} signal nets have no wire"
    if unrouted:
        figure += ": " + names(report.unrouted_names, unrouted)
    items.append(Item(f"{prefix}unrouted", unrouted > 0, figure))
    path, status, markers = report.drc
    if status != "read":
        items.append(Item(f"{prefix}router_drc", True, f"{path} is {status}"))
    else:
        items.append(Item(f"{prefix}router_drc", markers > 0, f"{markers} markers in {path}"))
    return items


@dataclass
class Row:
    key: str
    reason: str
    name: str
    item: str
    used: bool = False


def read_pending(path):
    """Rows of the flow check from the pending list; other rows belong to sign-off."""
    rows = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        key, reason = (line.split(None, 1) + [""])[:2]
        parts = key.split(":")
        if parts[0] != "flow":
            continue
        if len(parts) not in (2, 3) or not reason.strip():
            raise ReportError(f"{path} line {number}: a flow row is flow:LEVEL[:ITEM] and a reason")
        rows.append(Row(key, reason.strip(), parts[1], parts[2] if len(parts) == 3 else "*"))
    return rows


def covering_rows(item, rows):
    _, name, rest = item.key.split(":", 2)
    return [row for row in rows if fnmatch.fnmatchcase(name, row.name) and fnmatch.fnmatchcase(rest, row.item)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Judge the flow audit reports against the pending list.",
                                     epilog=ITEMS, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reports", nargs="+", help="reports of scripts/flow_audit.tcl, one a level")
    parser.add_argument("--pending", default="signoff/pending", help="pending list (default: %(default)s)")
    parser.add_argument("--modes", default="", help="modes that every report must hold, separated by spaces")
    options = parser.parse_args(argv)

    try:
        rows = read_pending(options.pending)
    except (OSError, ReportError) as error:
        print(f"FAIL  pending list: {error}")
        print("0 passed, 1 failed")
        return 1

    items = []
    levels = []
    for path in options.reports:
        print(f"reading {path}")
        level = Path(path).stem
        try:
            text = Path(path).read_text()
            named = re.search(r"^level (\S+)$", text, re.MULTILINE)
            level = named.group(1) if named else level
            report = parse_report(text)
            wanted = options.modes.split()
            absent = [mode for mode in wanted if mode not in report.modes]
            if absent:
                raise ReportError(f"no result for mode {', '.join(absent)}")
            judged = judge(report)
        except (OSError, ReportError) as error:
            items.append(Item(f"flow:{level}:report", True, f"{path}: {error}", status="FAIL"))
            continue
        items += judged
        levels.append(level)

    for item in items:
        if item.status:
            continue
        covering = covering_rows(item, rows) if item.failed else []
        for row in covering:
            row.used = True
        if covering:
            item.status, item.reason = "OPEN", covering[0].reason
        else:
            item.status = "FAIL" if item.failed else "PASS"

    # A row that covers nothing that fails must go, so that it cannot hide a later failure
    for row in rows:
        if row.used or not any(fnmatch.fnmatchcase(level, row.name) for level in levels):
            continue
        items.append(Item(row.key, True, "the pending row covers nothing that fails: remove it", status="FAIL"))

    width = max(len(item.key) for item in items)
    for item in items:
        text = f"{item.status:<5} {item.key:<{width}}  {item.figure}"
        if item.reason:
            text += f"  [pending: {item.reason}]"
        print(text)

    passed = sum(item.status == "PASS" for item in items)
    failed = sum(item.status == "FAIL" for item in items)
    opened = sum(item.status == "OPEN" for item in items)
    print(f"{opened} open in {options.pending}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
