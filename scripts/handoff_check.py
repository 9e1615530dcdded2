#!/usr/bin/env python3
# Hand-off timing against the sign-off runs

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_sessions import PHYSICAL_CELLS, Report, Unreadable  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ["vrc_part", "vrc_top"]
MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["SS", "TT", "FF"]
TOLERANCE_PS = 1.0

# A note that the partition's model sees tied pins, which concerns the model and not the wires
BENIGN_WARNINGS = re.compile(r"\bSTA-3793\b|tied pins may make gates within a model")


def marked_warnings(log):
    """Warnings and errors that the timer printed while it read the constraints and the wires."""
    found = {"sdc_warning": [], "spef_warning": []}
    keys = {"constraints": "sdc_warning", "wires": "spef_warning"}
    seen, inside = set(), None
    try:
        lines = log.read_text(errors="replace").splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {log}: {error}")
    for line in lines:
        match = re.fullmatch(r"handoff: (begin|end) (\w+)", line.strip())
        if match and match[2] in keys:
            inside = keys[match[2]] if match[1] == "begin" else None
            seen.add((match[1], match[2]))
        elif inside and re.search(r"(?i)\b(warning|error)\b", line):
            found[inside].append(line.strip())
    missing = [f"{side} {label}" for label in keys for side in ("begin", "end") if (side, label) not in seen]
    if missing:
        raise Unreadable(f"{log} lacks the marks {', '.join(missing)}")
    return found


def read_session(folder, name):
    """The summary of one timer session: single values, and lists for the repeated keys."""
    status_path = folder / f"{name}.status"
    try:
        status = int(status_path.read_text().strip())
    except (OSError, ValueError):
        raise Unreadable(f"{status_path} holds no exit status of the session")
    if status != 0:
        raise Unreadable(f"the timer ended with status {status}, see {folder / (name + '.log')}")
    path = folder / f"{name}.txt"
    try:
        lines = path.read_text().splitlines()
    except OSError:
        raise Unreadable(f"{path} is missing, so the session stopped early")
    if not lines or lines[-1] != "complete":
        raise Unreadable(f"{path} does not end with 'complete'")
    values, lists = {}, {"empty_box": [], "unannotated": []}
    lists.update(marked_warnings(folder / f"{name}.log"))
    for line in lines[:-1]:
        key, _, value = line.partition(" ")
        if key in lists:
            lists[key].append(value)
        else:
            values[key] = value
    for key in ("setup", "hold", "unannotated_count"):
        if key not in values:
            raise Unreadable(f"{path} has no '{key}' line")
    try:
        values["setup"] = float(values["setup"])
        values["hold"] = float(values["hold"])
        values["unannotated_count"] = int(values["unannotated_count"])
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    return values, lists


def signoff_slacks(path):
    """{(check, mode, corner): ps} from a sign-off report's slack figures."""
    try:
        report = json.loads(path.read_text())
        figures = report["checks"]["slack"]["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path}: no slack figures ({error})")
    found = {}
    for key, figure in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", key)
        if match:
            found[(match[1], match[2], match[3])] = 1000.0 * float(figure["value"] if isinstance(figure, dict) else figure)
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off timing sessions with the sign-off runs.")
    parser.add_argument("folder", type=Path, help="the sessions' folder (build/handoff_check)")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff")
    parser.add_argument("--sources", type=Path, default=ROOT / "build/handoff/SOURCES",
                        help="the hand-off's list of the sign-off runs it was built from")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    parser.add_argument("--part-design", default="vrc_part", help="the sign-off run of the partition, such as a grade's")
    parser.add_argument("--top-design", default="vrc_top", help="the sign-off run of the top, such as an ECO's")
    parser.add_argument("--part-signoff", type=Path, help="the partition's sign-off run, if not under --signoff")
    parser.add_argument("--top-signoff", type=Path, help="the top's sign-off run, if not under --signoff")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    args = parser.parse_args()
    runs = {"vrc_part": (args.part_design, args.part_signoff or args.signoff / args.part_design),
            "vrc_top": (args.top_design, args.top_signoff or args.signoff / args.top_design)}

    report = Report()
    built = {}
    try:
        for line in args.sources.read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["signoff"] and len(fields) == 4:
                built[fields[1]] = fields[3]
    except OSError as error:
        report.item("sources", False, f"cannot read {args.sources}: {error}")
    print(f"comparing {len(args.levels) * len(args.modes) * len(args.corners)} hand-off sessions in {args.folder} "
          f"with the sign-off runs in {', '.join(str(runs[level][1]) for level in args.levels)}, within {args.tolerance:g} ps", flush=True)

    for level in args.levels:
        design, run = runs[level]
        path = run / "report.json"
        try:
            current = hashlib.sha256(path.read_bytes()).hexdigest()
            expected = signoff_slacks(path)
        except (OSError, Unreadable) as error:
            report.item(f"{level}/signoff", False, str(error))
            continue
        same = built.get(design) == current
        report.item(f"{level}/signoff", same, f"{path} is the run the hand-off was built from" if same
                    else f"{path} is not the run the hand-off was built from; build the hand-off again")
        for mode in args.modes:
            for corner in args.corners:
                name = f"{level}_{mode}_{corner}"
                try:
                    values, lists = read_session(args.folder, name)
                except Unreadable as error:
                    report.item(name, False, str(error))
                    continue

                # Every object of the constraints and every wire matched
                problems = []
                boxes = sorted(box.split()[0] for box in lists["empty_box"] if not PHYSICAL_CELLS.match(box))
                if boxes:
                    problems.append(f"{len(boxes)} cell types without timing, such as {boxes[:3]}")
                if lists["sdc_warning"]:
                    problems.append(f"{len(lists['sdc_warning'])} warnings on the constraints, the first '{lists['sdc_warning'][0]}'")
                spef = [line for line in lists["spef_warning"] if not BENIGN_WARNINGS.search(line)]
                if spef:
                    problems.append(f"{len(spef)} warnings on the wires, the first '{spef[0]}'")
                if values["unannotated_count"]:
                    problems.append(f"{values['unannotated_count']} driven nets without wires, such as {lists['unannotated'][:3]}")
                report.item(f"{name}/matched", not problems, "every cell, constraint object and wire matched" if not problems
                            else "; ".join(problems))

                # Slack against the sign-off run
                for check in ("setup", "hold"):
                    key = (check, mode, corner)
                    if key not in expected:
                        report.item(f"{name}/{check}", False, f"{path} gives no {check} slack of {mode} at {corner}")
                        continue
                    difference = values[check] - expected[key]
                    report.item(f"{name}/{check}", abs(difference) <= args.tolerance,
                                f"{values[check]:.3f} ps, sign-off {expected[key]:.3f} ps, difference {difference:+.3f} ps")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
