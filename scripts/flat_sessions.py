# Flat timer sessions and their summaries

import re
from pathlib import Path

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["SS", "FF"]
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]

# Cells without timing that may stand in the netlists as empty boxes
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE  {name}: {detail}", flush=True)

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed else 0


class Session:
    """What one timer session wrote: its exit status, its summary and the files that it names."""

    def __init__(self, folder, name):
        self.folder = Path(folder)
        self.name = name
        self.log = self.folder / f"{name}.log"
        self.lines = {}
        self.partitions = []
        self.empty_boxes = {}
        self.partition_clocks = {}
        status_path = self.folder / f"{name}.status"
        try:
            self.status = int(status_path.read_text().strip())
        except (OSError, ValueError):
            raise Unreadable(f"{status_path} holds no exit status of the session")
        if self.status != 0:
            raise Unreadable(f"the timer ended with status {self.status}, see {self.log}")
        summary = self.folder / f"{name}.txt"
        try:
            text = summary.read_text()
        except OSError:
            raise Unreadable(f"{summary} is missing, so the session stopped early; see {self.log}")
        lines = text.splitlines()
        if not lines or lines[-1] != "complete":
            raise Unreadable(f"{summary} does not end with 'complete'")
        for line in lines[:-1]:
            key, _, value = line.partition(" ")
            if key == "partition":
                self.partitions.append(value)
            elif key == "empty_box":
                cell, count = self._split(line, 2)
                self.empty_boxes[cell] = int(count)
            elif key == "partition_clock":
                pin, rise, fall = self._split(line, 3)
                self.partition_clocks[pin] = min(float(rise), float(fall))
            else:
                self.lines[key] = value

    def _split(self, line, count):
        fields = line.split()[1:]
        if len(fields) != count:
            raise Unreadable(f"{self.name}: cannot parse '{line}'")
        return fields

    def value(self, key):
        if key not in self.lines:
            raise Unreadable(f"{self.name}: the summary has no '{key}' line")
        return self.lines[key]

    def listed_file(self, key):
        """The file that a summary line names first, which must exist."""
        path = Path(self.value(key).split()[0])
        if not path.is_file():
            raise Unreadable(f"{self.name}: {path} is missing")
        return path


def check_design(report, label, session):
    """The flat design as read: every partition, no logic cell without timing, every wire annotated."""
    problems = []
    if sorted(session.partitions) != PARTITIONS:
        problems.append(f"partitions {session.partitions or 'none'}, not {PARTITIONS}")
    boxes = sorted(cell for cell in session.empty_boxes if not PHYSICAL_CELLS.match(cell))
    if boxes:
        problems.append(f"{len(boxes)} cells without timing, such as {boxes[:3]}")
    unannotated = session.value("unannotated").split()
    try:
        count = int(unannotated[0])
    except (IndexError, ValueError):
        raise Unreadable(f"{session.name}: cannot parse 'unannotated {' '.join(unannotated)}'")
    if count:
        problems.append(f"{count} driven nets without parasitics, such as {unannotated[1:4]}")
    warnings = session.value("spef_warnings").split(" ", 1)
    if not warnings[0].isdigit():
        raise Unreadable(f"{session.name}: cannot parse 'spef_warnings {' '.join(warnings)}'")
    if int(warnings[0]):
        problems.append(f"{warnings[0]} warnings while reading the SPEF files, the first '{warnings[1] if len(warnings) > 1 else ''}'")
    report.item(f"{label}/design", not problems,
                f"{len(session.partitions)} partitions, {session.value('constraints')}, every driven net annotated"
                f" ({session.value('elapsed_s')} s)" if not problems else "; ".join(problems))


def sessions(report, folder, label, names, reader=Session):
    """Each session that could be read, with a failing item for each that could not."""
    found = {}
    for name in names:
        try:
            found[name] = reader(folder, name)
        except Unreadable as error:
            report.item(f"{label}/{name}", False, str(error))
    return found
