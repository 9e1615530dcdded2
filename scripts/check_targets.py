#!/usr/bin/env python3
# Floorplan and scan targets

import argparse
import os
import re
import sys
from pathlib import Path

# Targets from the specification's floorplan and production test sections
PART_UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 1.0
MAX_CHANNEL_UM = 12.0
MAX_CHAIN_FLOPS = 400
CHAIN_SPREAD = 0.05
CORNER_UM = 25.0
EDGE_UM = 1.0
TOP_LAYER = {"vrc_part": "M6", "vrc_top": "M7"}
PART_MACROS = {"fakeram_256x64": 8, "fakeram7_256x32": 4}
TOP_MACROS = {"fakeram7_256x32": 8}
PARTITIONS = {"u_part0": ("west", "north", "FS"), "u_part1": ("east", "north", "S"),
              "u_part2": ("west", "south", "N"), "u_part3": ("east", "south", "FN")}
APB_PORTS = ["pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot",
             "prdata", "pready", "pslverr", "irq"]
TAP_PORTS = ["tck", "trst_n", "tms", "tdi", "tdo"]
SCAN_PORTS = ["scan_en", "scan_in", "scan_out"]
TOP_SIDES = [("west", ["ray_", "depth_"]), ("north", ["fill_"]), ("east", ["res_"]),
             ("south", APB_PORTS + TAP_PORTS + SCAN_PORTS)]
CORNER_PORTS = ["clk", "rst_n"]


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


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Unreadable(f"layer {name} is no metal layer")
    return int(match[1])


def read_lef(paths):
    """{macro: (width, height, {pin: direction})} in um."""
    macros = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            pins = dict(re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+) ;", body, re.M))
            macros[name] = (float(size[1]), float(size[2]), pins)
    return macros


def section(text, name, path, required=True):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise Unreadable(f"{path} has no {name} section")
        return []
    return [statement.strip() for statement in match[1].split(";") if statement.strip().startswith("-")]


class Def:
    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        if not (units and die and design):
            raise Unreadable(f"{path} lacks DESIGN, UNITS or a rectangular DIEAREA")
        self.scale = float(units[1])
        self.design = design[1]
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.rows = self._rows(text)
        self.components = self._components(section(text, "COMPONENTS", path))
        self.pins = self._pins(section(text, "PINS", path))
        self.nets, self.net_of, self.wire_layers = self._nets(section(text, "NETS", path))
        self.blockages = self._blockages(text)

    def _rows(self, text):
        rows = []
        for site, x, y, across, up, step_x, step_y in re.findall(
                r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            rows.append((int(x) / self.scale, int(y) / self.scale, int(across) * int(step_x) / self.scale))
        if not rows:
            raise Unreadable(f"{self.path} has no rows")
        return rows

    def _components(self, statements):
        found = {}
        for statement in statements:
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise Unreadable(f"{self.path}: cannot parse component '{statement[:60]}'")
            name, macro, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
            found[name] = {
                "macro": macro,
                "at": (int(place[2]) / self.scale, int(place[3]) / self.scale) if place else None,
                "orient": place[4] if place else None,
                "halo": tuple(int(value) / self.scale for value in halo.groups()) if halo else (0, 0, 0, 0),
            }
        return found

    def _pins(self, statements):
        found = {}
        for statement in statements:
            name = statement.split()[1]
            if re.search(r"\+ USE (POWER|GROUND)", statement):
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            found[name] = {"at": (int(place[1]) / self.scale, int(place[2]) / self.scale) if place else None,
                           "layers": layers}
        return found

    def _nets(self, statements):
        nets, net_of, layers = {}, {}, set()
        for statement in statements:
            name = statement.split()[1]
            head, _, routing = statement.partition("+")
            ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[name] = ends
            for end in ends:
                net_of[end] = name
            layers |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", routing))
        return nets, net_of, layers

    def _blockages(self, text):
        found = []
        for statement in section(text, "BLOCKAGES", self.path, required=False):
            if statement.startswith("- PLACEMENT") and "SOFT" not in statement and "PARTIAL" not in statement:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    found.append(tuple(int(value) / self.scale for value in box))
        return found

    def core(self, macros):
        """The box of the rows and of the macros among them."""
        boxes = [(x, y, x + width, y) for x, y, width in self.rows]
        boxes += [box_of(one, macros) for one in self.components.values() if is_block(one["macro"]) and one["at"]]
        return min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes)


def box_of(component, macros):
    if component["at"] is None:
        return None
    width, height, _ = macros[component["macro"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return x, y, x + width, y + height


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def side_of(point, die):
    x, y = point
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_UM else None


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def check_macros_known(design, macros):
    unknown = sorted({one["macro"] for one in design.components.values() if one["macro"] not in macros})
    if unknown:
        raise Unreadable(f"{design.path}: no LEF gives {', '.join(unknown[:5])}")


def check_placed(report, level, design):
    unplaced = [name for name, one in design.components.items() if one["at"] is None]
    report.item(f"{level}/placed", not unplaced,
                f"{len(design.components)} instances placed" if not unplaced else f"{len(unplaced)} unplaced, such as {unplaced[0]}")


def is_block(macro):
    return macro in PART_MACROS or macro in TOP_MACROS or macro == "vrc_part"


def check_utilization(report, level, design, macros):
    left, bottom, right, top = design.core(macros)
    area = sum(macros[one["macro"]][0] * macros[one["macro"]][1] for one in design.components.values())
    core = (right - left) * (top - bottom)
    percent = 100.0 * area / core
    good = abs(percent - PART_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    report.item(f"{level}/utilization", good,
                f"{percent:.1f}% of the {right - left:.1f} x {top - bottom:.1f} um core, against {PART_UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g}%")


def check_keepouts(report, level, design, macros):
    blocks, cells = [], []
    for name, one in design.components.items():
        box = box_of(one, macros)
        if box is None:
            continue
        if is_block(one["macro"]):
            left, bottom, right, top = one["halo"]
            blocks.append((name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
        else:
            cells.append((name, box))
    areas = blocks + [(f"blockage {index}", box) for index, box in enumerate(design.blockages)]
    inside = [f"{cell} in {area}" for cell, box in cells for area, keep in areas if overlap(box, keep)]
    bodies = [(name, box_of(design.components[name], macros)) for name, _ in blocks]
    crossed = [f"{a} and {b}" for index, (a, box_a) in enumerate(bodies) for b, box_b in bodies[index + 1:] if overlap(box_a, box_b)]
    die = design.die
    outside = [name for name, box in bodies + cells if box[0] < die[0] - 1e-3 or box[1] < die[1] - 1e-3 or box[2] > die[2] + 1e-3 or box[3] > die[3] + 1e-3]
    report.item(f"{level}/keepouts", not inside and not crossed and not outside,
                f"{len(cells)} cells clear of {len(blocks)} macros, their halos and {len(design.blockages)} blockages"
                if not inside and not crossed and not outside else
                f"{(inside + crossed + [f'{name} outside the die' for name in outside])[:3]}")


def check_part_pins(report, design):
    wrong = sorted(name for name, pin in design.pins.items() if pin["at"] is None or side_of(pin["at"], design.die) != "north")
    report.item("vrc_part/pin_sides", not wrong,
                f"all {len(design.pins)} pins on the north edge" if not wrong else f"{len(wrong)} pins off the north edge, such as {wrong[:3]}")


def check_top_pins(report, design):
    wrong = []
    for name, pin in design.pins.items():
        base = bus_name(name)
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = side_of(pin["at"], design.die)
        if base in CORNER_PORTS:
            x, y = pin["at"]
            near = (x - design.die[0]) <= CORNER_UM and (y - design.die[1]) <= CORNER_UM
            if side not in ("west", "south") or not near:
                wrong.append(f"{name} at ({x:g}, {y:g}), not at the southwest corner")
            continue
        wanted = [edge for edge, prefixes in TOP_SIDES if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes)]
        if not wanted:
            wrong.append(f"{name} belongs to no interface")
        elif side != wanted[0]:
            wrong.append(f"{name} on the {side or 'no'} edge, not {wanted[0]}")
    report.item("vrc_top/pin_sides", not wrong, f"all {len(design.pins)} pins on their edges" if not wrong else f"{len(wrong)} misplaced: {wrong[:3]}")


def check_pin_layers(report, level, design):
    limit = layer_number(TOP_LAYER[level])
    high = sorted({f"{name} on {layer}" for name, pin in design.pins.items() for layer in pin["layers"] if layer_number(layer) > limit})
    wires = sorted(layer for layer in design.wire_layers if layer_number(layer) > limit)
    report.item(f"{level}/layers", not high and not wires,
                f"pins and {len(design.wire_layers)} wired layers at or below {TOP_LAYER[level]}" if not high and not wires
                else f"above {TOP_LAYER[level]}: {(high + wires)[:3]}")


def check_part_macros(report, design, macros):
    found = {name: one for name, one in design.components.items() if one["macro"] in PART_MACROS}
    counts = {macro: sum(1 for one in found.values() if one["macro"] == macro) for macro in PART_MACROS}
    problems = [f"{counts[macro]} of {macro}, not {count}" for macro, count in PART_MACROS.items() if counts[macro] != count]
    ordered = sorted(found.items(), key=lambda item: item[1]["at"][0] if item[1]["at"] else 0)
    rows = {one["at"][1] for one in found.values() if one["at"]}
    if len(rows) != 1:
        problems.append(f"macros stand in {len(rows)} rows, not one")
    core = design.core(macros)
    if rows and min(rows) - core[1] > 5.0:
        problems.append(f"the row is {min(rows) - core[1]:.1f} um above the south edge of the core")
    for index, (name, one) in enumerate(ordered):
        wanted = "FN" if index % 2 == 0 else "N"
        if one["orient"] != wanted:
            problems.append(f"{name} is {one['orient']}, not {wanted} (facing pairs, pins inward)")
    report.item("vrc_part/macros", not problems,
                f"{len(found)} macros in one row on the south edge, in facing pairs" if not problems else "; ".join(problems[:3]))


def check_top_macros(report, design, macros):
    problems = []
    boxes = {}
    middle_x = (design.die[0] + design.die[2]) / 2
    middle_y = (design.die[1] + design.die[3]) / 2
    for name, (column, row, orient) in PARTITIONS.items():
        one = design.components.get(name)
        if one is None or one["macro"] != "vrc_part":
            problems.append(f"{name} is missing")
            continue
        box = boxes[name] = box_of(one, macros)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if (centre[0] < middle_x) != (column == "west") or (centre[1] < middle_y) != (row == "south"):
            problems.append(f"{name} is not in the {row}{column} quarter")
        if one["orient"] != orient:
            problems.append(f"{name} is {one['orient']}, not {orient}")
    if len(boxes) == 4:
        channels = [boxes["u_part1"][0] - boxes["u_part0"][2], boxes["u_part3"][0] - boxes["u_part2"][2]]
        for channel in channels:
            if not 0 < channel <= MAX_CHANNEL_UM:
                problems.append(f"a channel between west and east partitions is {channel:.1f} um, not within 0 to {MAX_CHANNEL_UM:g}")
        spine = (max(boxes["u_part2"][3], boxes["u_part3"][3]), min(boxes["u_part0"][1], boxes["u_part1"][1]))
        rams = {name: box_of(one, macros) for name, one in design.components.items() if one["macro"] in TOP_MACROS}
        if len(rams) != sum(TOP_MACROS.values()):
            problems.append(f"{len(rams)} tile-buffer macros, not {sum(TOP_MACROS.values())}")
        problems += [f"{name} lies outside the spine" for name, box in rams.items() if box[1] < spine[0] - 1e-3 or box[3] > spine[1] + 1e-3]
    report.item("vrc_top/macros", not problems,
                "partitions in their quarters and orientations, channels and spine macros in place" if not problems else "; ".join(problems[:3]))


def chain_kind(macro, pin, macros):
    """What a chain does at a load pin: the next output pin, or None where the chain does not pass."""
    pins = macros[macro][2]
    if pin == "SI" and "SE" in pins:
        return "flop", "QN" if "QN" in pins else "Q"
    if re.match(r"(DLL|DHL)", macro) and pin == "D":
        return "latch", "Q"
    inputs = [name for name, direction in pins.items() if direction == "INPUT"]
    outputs = [name for name, direction in pins.items() if direction == "OUTPUT"]
    if inputs == ["A"] and outputs == ["Y"] and pin == "A":
        return "buffer", "Y"
    if macro == "vrc_part" and pin.startswith("scan_in["):
        return "block", None
    return None


def trace_chain(design, macros, start, block_lengths, path=None):
    """Scan flops from the input port start to the scan output it reaches. A list given as
    path collects each step passed, as (kind, instance)."""
    flops, net, came_from, seen = 0, design.net_of.get(("PIN", start)), ("PIN", start), set()
    if net is None:
        raise ChainError(f"{start} drives no net")
    while True:
        if net in seen:
            raise ChainError(f"the chain from {start} loops at net {net}")
        seen.add(net)
        steps, waiting = [], [(net, came_from)]
        while waiting:
            here, driver = waiting.pop()
            for end in design.nets[here]:
                if end == driver:
                    continue
                component, pin = end
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        steps.append(("end", pin, None))
                    continue
                kind = chain_kind(design.components[component]["macro"], pin, macros)
                if kind is None:
                    continue
                if kind[0] == "buffer":
                    output = design.net_of.get((component, kind[1]))
                    if output is not None:
                        waiting.append((output, (component, kind[1])))
                    continue
                steps.append((kind[0], component, pin if kind[0] == "block" else kind[1]))
        if len(steps) != 1:
            raise ChainError(f"the chain from {start} has {len(steps)} successors at net {net}")
        kind, component, pin = steps[0]
        if path is not None:
            path.append((kind, component))
        if kind == "end":
            return flops, component
        if kind == "flop":
            flops += 1
        if kind == "block":
            if block_lengths is None or pin not in block_lengths:
                raise ChainError(f"the chain from {start} enters {component} at {pin}, whose partition chain is unknown")
            inside, pin = block_lengths[pin]
            flops += inside
        came_from = (component, pin)
        net = design.net_of.get(came_from)
        if net is None:
            raise ChainError(f"the chain from {start} stops at {component}/{pin}")


class ChainError(Exception):
    pass


def check_chains(report, level, design, macros, block_lengths=None, paths=None):
    starts = sorted((name for name in design.pins if bus_name(name) == "scan_in"), key=lambda name: int(re.search(r"\d+", name)[0]))
    lengths, ends, problems = {}, {}, []
    for start in starts:
        try:
            path = paths.setdefault(start, []) if paths is not None else None
            lengths[start], ends[start] = trace_chain(design, macros, start, block_lengths, path)
        except ChainError as error:
            problems.append(str(error))
    if not starts:
        problems.append("no scan_in port")
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        if longest > MAX_CHAIN_FLOPS:
            problems.append(f"the longest chain holds {longest} flops, over {MAX_CHAIN_FLOPS}")
        if longest - shortest > CHAIN_SPREAD * longest:
            problems.append(f"lengths run from {shortest} to {longest}, more than {CHAIN_SPREAD:.0%} apart")
        if min(lengths.values()) == 0:
            problems.append("a chain holds no scan flop")
        detail = f"{len(lengths)} chains of {shortest} to {longest} flops"
    else:
        detail = "no chain traced"
    report.item(f"{level}/chains", not problems, detail if not problems else f"{detail}; {'; '.join(problems[:3])}")
    return {start: (lengths[start], ends[start]) for start in lengths}


def routing_settings(flow, level):
    """The highest layer in each set_routing_layers that the flow applies to a level."""
    found = []
    paths = sorted([*Path(flow, "common").glob("*.tcl"), *Path(flow, level).glob("*.tcl")])
    values = layer_variables(paths, level)
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"set_routing_layers([^\n]*)", text):
            guards = enclosing_levels(text, match.start())
            if all(guard(level) for guard in guards):
                arguments = re.sub(r"\$\{?(\w+)\}?", lambda name: values.get(name[1], name[0]), match[1])
                layers = re.findall(r"-(?:signal|clock)\s+M\d+-(M\d+)\b", arguments)
                if not layers:
                    raise Unreadable(f"{path}: cannot read the layers of '{match[0].strip()}'")
                found += [(path, layer) for layer in layers]
    return found


def layer_variables(paths, level):
    """Layer names that the flow's scripts set in a variable, plainly or by the level:
    set NAME M6, or set NAME [expr {$level eq "X" ? "M7" : "M6"}]."""
    values = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^\s*set\s+(\w+)\s+\[expr\s*\{\s*\$(?:::)?level\s*(eq|ne|==|!=)\s*\"?(\w+)\"?"
                                 r"\s*\?\s*\"?(M\d+)\"?\s*:\s*\"?(M\d+)\"?\s*\}\]", text, re.M):
            same = (level == match[3]) == (match[2] in ("eq", "=="))
            values[match[1]] = match[4] if same else match[5]
        for match in re.finditer(r"^\s*set\s+(\w+)\s+\"?(M\d+)\"?\s*$", text, re.M):
            values[match[1]] = match[2]
    return values


def enclosing_levels(text, position):
    """Tests on the level around a position: if {$level eq "X"} { ... } else { ... }."""
    guards, depth, opened = [], 0, []
    for match in re.finditer(r"if\s*\{\s*\$(?:::)?level\s*(eq|ne|==|!=)\s*\"?(\w+)\"?\s*\}\s*\{|\}\s*else\s*\{|\{|\}", text[:position]):
        word = match[0]
        if word.startswith("if"):
            same = match[1] in ("eq", "==")
            opened.append((depth, match[2], same))
            depth += 1
        elif word.startswith("}") and "else" in word:
            depth -= 1
            if opened and opened[-1][0] == depth:
                start, name, same = opened.pop()
                opened.append((depth, name, not same))
            depth += 1
        elif word == "{":
            depth += 1
        else:
            depth -= 1
            if opened and opened[-1][0] == depth:
                opened.pop()
    for _, name, same in opened:
        guards.append(lambda level, name=name, same=same: (level == name) == same)
    return guards


def check_routing_settings(report, level, flow):
    settings = routing_settings(flow, level)
    limit = layer_number(TOP_LAYER[level])
    high = [f"{path}: {layer}" for path, layer in settings if layer_number(layer) > limit]
    report.item(f"{level}/routing_layers", bool(settings) and not high,
                f"the flow routes up to M{max(layer_number(layer) for _, layer in settings) if settings else 0}"
                f" (M{limit} allowed)" if settings and not high else
                (f"above {TOP_LAYER[level]}: {high[:2]}" if high else "the flow sets no routing layers for this level"))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow to the floorplan and scan targets.")
    parser.add_argument("--part", default="build/vrc_part/place.def", help="the partition at first placement")
    parser.add_argument("--top", default="build/vrc_top/place.def", help="the top at first placement")
    parser.add_argument("--flow", default="flow", help="the flow's scripts")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (the partition's view)")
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
        check_macros_known(part, macros)
        check_placed(report, "vrc_part", part)
        check_utilization(report, "vrc_part", part, macros)
        check_keepouts(report, "vrc_part", part, macros)
        check_part_macros(report, part, macros)
        check_part_pins(report, part)
        check_pin_layers(report, "vrc_part", part)
        check_routing_settings(report, "vrc_part", args.flow)
        print("tracing the partition's scan chains", flush=True)
        part_lengths = check_chains(report, "vrc_part", part, macros)

        print(f"reading {args.top}", flush=True)
        top = Def(args.top)
        if top.design != "vrc_top":
            raise Unreadable(f"{args.top} holds {top.design}, not vrc_top")
        width, height = part.die[2] - part.die[0], part.die[3] - part.die[1]
        macros.setdefault("vrc_part", (width, height, {}))
        check_macros_known(top, macros)
        check_placed(report, "vrc_top", top)
        check_keepouts(report, "vrc_top", top, macros)
        check_top_macros(report, top, macros)
        check_top_pins(report, top)
        check_pin_layers(report, "vrc_top", top)
        check_routing_settings(report, "vrc_top", args.flow)
        print("tracing the top's scan chains through the partitions", flush=True)
        check_chains(report, "vrc_top", top, macros, part_lengths)
    except Unreadable as error:
        report.item("read", False, str(error))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
