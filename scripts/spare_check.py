#!/usr/bin/env python3
# Spare cells and decap of the routed levels (release 1.3)
#
# Lists every spare cell (level, instance, cell, place, clock), counts the groups and their
# share of the level's cells, measures the routed (Manhattan) reach from every row site to the
# farthest cell of its nearest group, checks how each spare is connected, and checks that decap
# fills every free row space that takes one. The last line counts the items that failed.

import argparse
import os
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_targets import Def, Report, Unreadable, read_lef  # noqa: E402

# The specification's rules
REACH_UM = 25.0
SPARE_SHARE_MAX = 0.025
GROUP_CELLS = {
    "ff0": "SDFHx1_ASAP7_75t_R", "ff1": "SDFHx1_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_R", "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R", "nor2_1": "NOR2x1_ASAP7_75t_R",
    "aoi22_0": "AOI22x1_ASAP7_75t_R", "aoi22_1": "AOI22x1_ASAP7_75t_R",
    "inv_0": "INVx1_ASAP7_75t_R", "inv_1": "INVx1_ASAP7_75t_R",
    "xor2_0": "XOR2x1_ASAP7_75t_R", "ao22_0": "AO22x1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R",
}
SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
BLOCKS = ("vrc_part", "fakeram_256x64", "fakeram7_256x32")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
# Decap of every width, the widest first, and plain filler, in sites of 0.054 um
SITE_UM = 0.054
DECAP_SITES = {"DECAPx10": 22, "DECAPx6": 14, "DECAPx4": 10, "DECAPx2": 6, "DECAPx1": 4}
FILLER_SITES = {"FILLER": 2, "FILLERxp5": 1}
# Clocks on which a spare flop may hang, by level
CLOCKS = {"part": {"clk"}, "top": {"clk", "pclk"}}
TAP_CLOCK = "tck"
# A chained spare flop's clock is taken by at least this many of its 8 nearest registers
NEIGHBOURS_ON_CLOCK = 3
LOCKUP = re.compile(r"^(DLL|DHL)")
SCAN_ENABLE = "scan_en"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the spare cells and decap of routed levels.")
    parser.add_argument("--level", action="append", nargs=2, metavar=("KIND=NAME", "DEF"), required=True,
                        help="part=NAME or top=NAME and the level's routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (default: the kit's cells, the SRAMs and --part-lef)")
    parser.add_argument("--part-lef", help="the partition's abstract, for the top")
    parser.add_argument("--list", type=Path, help="write the spare list here (tab-separated)")
    return parser.parse_args()


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Unreadable("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    lef = Path(home) / "platforms" / "asap7" / "lef"
    return [str(lef / name) for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                         "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef")]


def pin_layers(paths):
    """{macro: {pin: {layers}}} of the signal pins."""
    layers = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", body, re.M | re.S):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                pins[pin] = set(re.findall(r"LAYER (\S+) ;", pin_body))
            layers[name] = pins
    return layers


class Level:
    def __init__(self, kind, name, design, macros):
        self.kind, self.name, self.design, self.macros = kind, name, design, macros

    def direction(self, component, pin):
        return self.macros[self.design.components[component]["macro"]][2].get(pin)

    def loads(self, net):
        return [(name, pin) for name, pin in self.design.nets.get(net, [])
                if name == "PIN" or self.direction(name, pin) == "INPUT"]

    def driver(self, net):
        ends = self.design.nets.get(net, [])
        drivers = [(name, pin) for name, pin in ends if name != "PIN" and self.direction(name, pin) == "OUTPUT"]
        ports = [pin for name, pin in ends if name == "PIN" and pin in self.design.pins and self.port_is_input(pin)]
        if drivers:
            return drivers[0]
        if ports:
            return ("PIN", ports[0])
        return None

    def port_is_input(self, port):
        return self.design.port_direction.get(port) == "INPUT"

    def trace_up(self, net, through_gates=False):
        """The driver above a net through buffers and inverters (and clock gates if asked):
        ('PIN', port), (component, pin), or None. Also the clock gates passed."""
        gates = []
        for _ in range(64):
            if net is None:
                return None, gates
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver, gates
            name, pin = driver
            master = self.design.components[name]["macro"]
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                net = self.design.net_of.get((name, "A"))
            elif master.startswith("ICG"):
                gates.append(name)
                if not through_gates:
                    return driver, gates
                net = self.design.net_of.get((name, "CLK"))
            else:
                return driver, gates
        return None, gates

    def trace_down(self, net, seen=None):
        """The loads below a net through buffers and inverters."""
        seen = seen if seen is not None else set()
        found = []
        for name, pin in self.loads(net):
            if name != "PIN":
                master = self.design.components[name]["macro"]
                if re.match(r"(BUF|HB|INV)", master) and pin == "A":
                    out = self.design.net_of.get((name, "Y"))
                    if out is not None and out not in seen:
                        seen.add(out)
                        found += self.trace_down(out, seen)
                    continue
            found.append((name, pin))
        return found


def spare_net_layers(design_path):
    """{net: {layers of its wire segments}} for the nets that touch a spare cell, from the
    routed DEF; a via alone adds no layer."""
    text = Path(design_path).read_text()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\b", text, re.M | re.S)
    layers = {}
    for statement in match[1].split(";") if match else []:
        if "spare_g" not in statement:
            continue
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        head, _, routing = statement.partition("+")
        if not re.search(r"\(\s*spare_g\d+_\w+\s", head):
            continue
        found = set()
        for layer, points in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", routing):
            if len(re.findall(r"\(", points)) >= 2:
                found.add(layer)
        layers[fields[1]] = found
    return layers


def read_port_directions(design_path):
    directions = {}
    text = Path(design_path).read_text()
    match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS\b", text, re.M | re.S)
    for statement in match[1].split(";") if match else []:
        fields = statement.split()
        if len(fields) > 1 and fields[0] == "-":
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            directions[fields[1]] = direction[1] if direction else None
    return directions


def spare_connections(report, level, groups):
    """Ties, open outputs and the flops' clock, scan and data pins."""
    design = level.design
    problems = []
    flops = []
    for index, members in sorted(groups.items()):
        hi = design.net_of.get((f"spare_g{index}_tiehi", "H"))
        lo = design.net_of.get((f"spare_g{index}_tielo", "L"))
        if hi is None or lo is None:
            problems.append(f"group {index}: a tie cell drives no net")
        for role, component in sorted(members.items()):
            master = design.components[component]["macro"]
            pins = level.macros[master][2]
            if role in ("tiehi", "tielo"):
                tie_net = hi if role == "tiehi" else lo
                others = [(name, pin) for name, pin in level.loads(tie_net) if not name.startswith(f"spare_g{index}_")]
                if others:
                    problems.append(f"{component}: drives {others[0][0]}/{others[0][1]} outside its group")
                continue
            if role.startswith("ff"):
                flops.append((index, role, component))
                continue
            for pin, direction in pins.items():
                net = design.net_of.get((component, pin))
                if direction == "INPUT" and net not in (hi, lo):
                    problems.append(f"{component}/{pin}: input on {net or 'no net'}, not on its group's tie")
                if direction == "OUTPUT" and net is not None and [end for end in design.nets.get(net, []) if end != (component, pin)]:
                    problems.append(f"{component}/{pin}: output drives net {net}")
    clocks = {}
    chained = 0
    tap_flops = 0
    for index, role, component in flops:
        d = design.net_of.get((component, "D"))
        lo = design.net_of.get((f"spare_g{index}_tielo", "L"))
        if d != lo:
            problems.append(f"{component}/D: on {d or 'no net'}, not tied low")
        root, gates = level.trace_up(design.net_of.get((component, "CLK")))
        if gates:
            problems.append(f"{component}/CLK: gated by {gates[0]}")
        clock = root[1] if root and root[0] == "PIN" else (f"{root[0]}/{root[1]}" if root else "none")
        if root and root[0] != "PIN" and re.search(r"_mux\.u_ao22$", root[0]):
            # A clock multiplexer of the RTL's wrapper: name the clocks of its two inputs
            inputs = []
            for pin in ("A1", "B1"):
                source, more_gates = level.trace_up(design.net_of.get((root[0], pin)))
                if more_gates:
                    problems.append(f"{component}/CLK: gated by {more_gates[0]} ahead of {root[0]}")
                inputs.append(source[1] if source and source[0] == "PIN" else str(source))
            clock = "/".join(inputs) + f" ({root[0].rsplit('.', 1)[0]})"
        clocks[component] = clock
        si = design.net_of.get((component, "SI"))
        se = design.net_of.get((component, "SE"))
        qn = design.net_of.get((component, "QN"))
        if clock == TAP_CLOCK:
            tap_flops += 1
            if si != lo or se != lo:
                problems.append(f"{component}: on {TAP_CLOCK} with SI or SE not tied low")
            if qn is not None and [end for end in design.nets.get(qn, []) if end != (component, "QN")]:
                problems.append(f"{component}/QN: on {TAP_CLOCK} and drives net {qn}")
            continue
        chained += 1
        enable, _ = level.trace_up(se)
        if enable != ("PIN", SCAN_ENABLE):
            problems.append(f"{component}/SE: from {enable}, not from {SCAN_ENABLE}")
        source, _ = level.trace_up(si)
        if source is None or (source[0] != "PIN" and not (source[1] in ("QN", "Q") and
                                                          re.match(r"(SDFH|DLL|DHL)", design.components[source[0]]["macro"]))):
            problems.append(f"{component}/SI: from {source}, not from a scan cell or port")
        loads = level.trace_down(qn) if qn is not None else []
        bad = [(name, pin) for name, pin in loads if not (
            (name == "PIN" and pin.startswith("scan_out")) or
            (name != "PIN" and pin == "SI" and design.components[name]["macro"].startswith("SDFH")) or
            (name != "PIN" and pin == "D" and LOCKUP.match(design.components[name]["macro"])))]
        if not loads:
            problems.append(f"{component}/QN: drives no scan input")
        if bad:
            problems.append(f"{component}/QN: drives {bad[0][0]}/{bad[0][1]}, not only the next scan input")
    # A chained spare flop's clock must be that of most of its eight nearest registers
    registers = [(name, entry["at"]) for name, entry in design.components.items()
                 if entry["macro"].startswith("SDFH") and not SPARE.match(name) and entry["at"]]
    if registers:
        places = numpy.array([at for _, at in registers])
        root_cache = {}

        def register_clock(name):
            net = design.net_of.get((name, "CLK"))
            if net not in root_cache:
                root, _ = level.trace_up(net, through_gates=True)
                root_cache[net] = root
            return root_cache[net]
        mismatched = 0
        for index, role, component in flops:
            if clocks.get(component) == TAP_CLOCK:
                continue
            x, y = design.components[component]["at"]
            nearest = numpy.argsort(numpy.abs(places[:, 0] - x) + numpy.abs(places[:, 1] - y))[:8]
            votes = {}
            for position in nearest:
                root = register_clock(registers[position][0])
                votes[root] = votes.get(root, 0) + 1
            own, _ = level.trace_up(design.net_of.get((component, "CLK")), through_gates=True)
            if votes.get(own, 0) < NEIGHBOURS_ON_CLOCK:
                mismatched += 1
                majority = max(votes, key=votes.get)
                problems.append(f"{component}/CLK: from {own}, which {votes.get(own, 0)} of its 8 nearest registers take,"
                                f" and {votes[majority]} take {majority}")
    allowed = CLOCKS[level.kind] | {TAP_CLOCK}
    muxed = sorted({clock for clock in clocks.values() if clock not in allowed})
    for component, clock in clocks.items():
        if clock not in allowed and not any(clock.startswith(f"{name}/") for name in CLOCKS[level.kind]):
            problems.append(f"{component}/CLK: on {clock}, not on {' or '.join(sorted(allowed))}")
    report.item(f"{level.name}/connections", not problems,
                f"{sum(len(members) for members in groups.values())} spare cells: gate inputs on their group's ties, gate outputs open,"
                f" {chained} chained flops with D tied low, SE from {SCAN_ENABLE}, SI from the chain and QN into the next scan input only,"
                f" {tap_flops} flops on {TAP_CLOCK} out of the chains, each chained flop on a clock that at least {NEIGHBOURS_ON_CLOCK} of its 8 nearest registers take"
                + (f"; clocks through cells: {', '.join(muxed)}" if muxed else "")
                + (f"; {len(problems)} problems, first {problems[:5]}" if problems else ""))
    return clocks, chained, tap_flops, problems


def site_grid(level):
    """Centres of the row sites that must be in reach, as two arrays, with the number of sites
    left out as lying in a channel between partitions."""
    design, macros = level.design, level.macros
    blocks = []
    partitions = []
    for component in design.components.values():
        if component["macro"] in BLOCKS and component["at"] is not None:
            width, height, _ = macros[component["macro"]]
            x, y = component["at"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
            left, bottom, right, top = component["halo"]
            blocks.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
            if component["macro"] == "vrc_part":
                partitions.append(box)
    xs, ys = [], []
    channel_sites = 0
    for x0, y, width in design.rows:
        count = int(round(width / SITE_UM))
        centres = x0 + SITE_UM * (numpy.arange(count) + 0.5)
        cy = y + 0.135
        keep = numpy.ones(count, dtype=bool)
        for bx0, by0, bx1, by1 in blocks:
            if by0 <= cy < by1:
                keep &= ~((centres >= bx0) & (centres < bx1))
        # A channel between partitions: beside a partition's rows, between two partitions
        for px0, py0, px1, py1 in partitions:
            if py0 <= cy < py1:
                for qx0, qy0, qx1, qy1 in partitions:
                    if qx0 > px1 and qy0 <= cy < qy1:
                        inside = keep & (centres >= px1) & (centres < qx0)
                        channel_sites += int(inside.sum())
                        keep &= ~inside
        xs.append(centres[keep])
        ys.append(numpy.full(int(keep.sum()), cy))
    return numpy.concatenate(xs), numpy.concatenate(ys), channel_sites


def group_extremes(level, groups):
    """Per group: the minimum and maximum of x+y and of x-y over its cells' centres."""
    extremes = {}
    for index, members in groups.items():
        sums, differences = [], []
        for component in members.values():
            entry = level.design.components[component]
            width, height, _ = level.macros[entry["macro"]]
            cx, cy = entry["at"][0] + width / 2, entry["at"][1] + height / 2
            sums.append(cx + cy)
            differences.append(cx - cy)
        extremes[index] = (min(sums), max(sums), min(differences), max(differences))
    return extremes


def check_reach(report, level, groups):
    xs, ys, channel_sites = site_grid(level)
    order = sorted(groups)
    table = numpy.array([group_extremes(level, groups)[index] for index in order])
    best = numpy.full(xs.shape, numpy.inf)
    in_reach = numpy.zeros(xs.shape, dtype=numpy.int32)
    s, d = xs + ys, xs - ys
    for sum_min, sum_max, difference_min, difference_max in table:
        reach = numpy.maximum.reduce([s - sum_min, sum_max - s, d - difference_min, difference_max - d])
        best = numpy.minimum(best, reach)
        in_reach += reach <= REACH_UM
    worst = int(numpy.argmax(best))
    fewest = int(numpy.argmin(in_reach))
    outside = int((best > REACH_UM).sum())
    # An edge and a corner of the row space: the sites nearest the lower left corner and the
    # middle of the lower edge
    corner = int(numpy.argmin(numpy.abs(xs - xs.min()) + numpy.abs(ys - ys.min())))
    edge = int(numpy.argmin(numpy.abs(xs - (xs.min() + xs.max()) / 2) + numpy.abs(ys - ys.min())))
    detail = (f"{len(xs)} row sites ({channel_sites} in channels between partitions left out), {len(order)} groups;"
              f" the farthest site ({xs[worst]:.2f}, {ys[worst]:.2f}) has all of a group within {best[worst]:.2f} um"
              f" and {in_reach[worst]} groups in reach; at least {in_reach[fewest]} groups in reach at every site"
              f" (fewest at ({xs[fewest]:.2f}, {ys[fewest]:.2f}));"
              f" corner ({xs[corner]:.2f}, {ys[corner]:.2f}) {in_reach[corner]} groups, nearest {best[corner]:.2f} um;"
              f" edge ({xs[edge]:.2f}, {ys[edge]:.2f}) {in_reach[edge]} groups, nearest {best[edge]:.2f} um;"
              f" {outside} sites farther than {REACH_UM:g} um")
    counts = numpy.bincount(numpy.minimum(in_reach, 4), minlength=5)
    detail += "; groups in reach at the sites: " + ", ".join(
        f"{label} {100.0 * counts[number] / len(xs):.1f}%" for number, label in ((1, "one"), (2, "two"), (3, "three"), (4, "four or more")))
    report.item(f"{level.name}/reach", outside == 0 and len(order) > 0 and counts[0] == 0, detail)
    return {"sites": len(xs), "worst_um": float(best[worst]), "worst_in_reach": int(in_reach[worst]),
            "fewest_in_reach": int(in_reach[fewest]), "corner_in_reach": int(in_reach[corner]),
            "edge_in_reach": int(in_reach[edge])}


def check_decap(report, level):
    """Every run of fill between two other cells holds the widest decap cells that fit, then
    plain filler only for the rest, narrower than the narrowest decap; each fill cell takes the
    threshold of a neighbour."""
    design, macros = level.design, level.macros
    by_row = {}
    for name, component in design.components.items():
        if component["at"] is None or component["macro"] in BLOCKS:
            continue
        by_row.setdefault(round(component["at"][1], 3), []).append((component["at"][0], name, component["macro"]))
    problems = []
    decap_count = 0
    decap_area = 0.0
    filler_count = 0
    gaps = 0
    for y, cells in by_row.items():
        cells.sort()
        index = 0
        while index < len(cells):
            if not FILL.match(cells[index][2]):
                index += 1
                continue
            start = index
            while index < len(cells) and FILL.match(cells[index][2]):
                index += 1
            run = cells[start:index]
            gaps += 1
            sites = 0
            kinds = []
            for x, name, master in run:
                kind, threshold = master.rsplit("_ASAP7_75t_", 1)
                kinds.append(kind)
                sites += DECAP_SITES.get(kind, FILLER_SITES.get(kind, 0))
                if kind in DECAP_SITES:
                    decap_count += 1
                    decap_area += macros[master][0] * macros[master][1]
                else:
                    filler_count += 1
            expected = []
            left = sites
            for kind, width in list(DECAP_SITES.items()) + list(FILLER_SITES.items()):
                while left >= width:
                    expected.append(kind)
                    left -= width
            if sorted(kinds) != sorted(expected):
                problems.append(f"row {y}: {sites} sites at x {run[0][0]:.3f} hold {sorted(kinds)}, not {sorted(expected)}")
            neighbours = set()
            if start > 0:
                neighbours.add(cells[start - 1][2].rsplit("_ASAP7_75t_", 1)[-1])
            if index < len(cells):
                neighbours.add(cells[index][2].rsplit("_ASAP7_75t_", 1)[-1])
            thresholds = {master.rsplit("_ASAP7_75t_", 1)[1] for _, _, master in run}
            if neighbours and not thresholds <= neighbours:
                problems.append(f"row {y}: fill at x {run[0][0]:.3f} of {sorted(thresholds)} between {sorted(neighbours)}")
    # Every site of every row holds a cell: look for row space that no cell covers
    blocks = []
    for component in design.components.values():
        if component["macro"] in BLOCKS and component["at"] is not None:
            width, height, _ = macros[component["macro"]]
            x, y = component["at"]
            left, bottom, right, top = component["halo"]
            blocks.append((x - left, y - bottom, x + width + right, y + height + top))
    empty_sites = 0
    for x0, y, width in design.rows:
        cells = sorted((component["at"][0], macros[component["macro"]][0]) for component in design.components.values()
                       if component["at"] is not None and component["macro"] not in BLOCKS and abs(component["at"][1] - y) < 0.001)
        spans = [(bx0, bx1) for bx0, by0, bx1, by1 in blocks if by0 <= y + 0.135 < by1]
        edge = x0
        for x, cell_width in cells + [(x0 + width, 0.0)]:
            gap = x - edge
            if gap > 0.001:
                covered = sum(max(0.0, min(x, bx1) - max(edge, bx0)) for bx0, bx1 in spans)
                if gap - covered > 0.001:
                    empty_sites += int(round((gap - covered) / SITE_UM))
                    if len(problems) < 50:
                        problems.append(f"row {y}: {gap - covered:.3f} um empty at x {edge:.3f}")
            edge = max(edge, x + cell_width)
    report.item(f"{level.name}/decap", not problems and decap_count > 0,
                f"{gaps} fill runs: {decap_count} decap cells of {decap_area:.1f} um2 and {filler_count} plain fillers"
                + (f"; {len(problems)} runs wrong, first {problems[:3]}" if problems else
                   "; every row site holds a cell, and every run holds the widest decap that fits and plain filler only for the rest,"
                   " of a neighbour's threshold"))
    return decap_count, decap_area


def check_level(report, kind, name, def_path, macros, layers, listing):
    design = Def(def_path)
    design.port_direction = read_port_directions(def_path)
    level = Level(kind, name, design, macros)
    groups = {}
    wrong = []
    for component, entry in design.components.items():
        match = SPARE.match(component)
        if not match:
            continue
        index, role = int(match[1]), match[2]
        groups.setdefault(index, {})[role] = component
        if GROUP_CELLS.get(role) != entry["macro"]:
            wrong.append(f"{component} is {entry['macro']}")
    incomplete = [index for index, members in groups.items() if set(members) != set(GROUP_CELLS)]
    spares = sum(len(members) for members in groups.values())
    function = sum(1 for entry in design.components.values()
                   if entry["macro"] not in BLOCKS and not PHYSICAL.match(entry["macro"])) - spares
    share = spares / (spares + function) if function else 1.0
    report.item(f"{name}/groups", groups and not wrong and not incomplete and share < SPARE_SHARE_MAX,
                f"{len(groups)} groups of {len(GROUP_CELLS)} cells, {spares} spare cells beside {function} cells of the function:"
                f" {share:.2%} of the level's cells, against {SPARE_SHARE_MAX:.1%}"
                + (f"; wrong cells {wrong[:3]}" if wrong else "") + (f"; incomplete groups {incomplete[:5]}" if incomplete else ""))
    # Every spare pin is reached from M2 and above: its shapes lie on M1, which a V1 via from M2
    # reaches, or on M2 itself, and on no layer below M1
    masters = sorted(set(GROUP_CELLS.values()))
    off = [f"{master}/{pin} on {sorted(pin_layers)}" for master in masters for pin, pin_layers in layers.get(master, {}).items()
           if not pin_layers or not pin_layers <= {"M1", "V1", "M2"}]
    missing = [master for master in masters if master not in layers]
    on_m2 = sorted(f"{master.split('_')[0]}/{pin}" for master in masters for pin, pin_layers in layers.get(master, {}).items()
                   if "M2" in pin_layers)
    report.item(f"{name}/pin_layers", not off and not missing,
                f"the signal pins of the {len(masters)} spare masters lie on M1, reached by a V1 via from M2, or reach M2 themselves"
                f" ({', '.join(on_m2) or 'none'}), so a change in V1 and above reaches each"
                + (f"; not so: {off[:3]}" if off else "") + (f"; no LEF for {missing}" if missing else ""))
    wired = spare_net_layers(def_path)
    low = sorted(net for net, found in wired.items() if found & {"M1"})
    report.item(f"{name}/spare_wires", bool(wired) and not low,
                f"{len(wired)} nets touch a spare cell, and none has a wire on M1, so a change in V1 and above can cut and"
                f" join each" + (f"; M1 wires on {low[:5]}" if low else ""))
    clocks, chained, tap_flops, _ = spare_connections(report, level, groups)
    if kind == "top":
        tap_cells = [entry["at"] for component, entry in design.components.items() if component.startswith("u_tap.") and entry["at"]]
        tap_spares = [design.components[component]["at"] for component, clock in clocks.items() if clock == TAP_CLOCK]
        near = sum(1 for cx, cy in tap_cells if any(abs(cx - sx) + abs(cy - sy) <= REACH_UM for sx, sy in tap_spares))
        report.item(f"{name}/tap_group", tap_flops == 2,
                    f"{tap_flops} spare flops on {TAP_CLOCK} beside the TAP, out of the chains (2 expected);"
                    f" {near} of the TAP's {len(tap_cells)} cells lie within {REACH_UM:g} um of them")
    figures = check_reach(report, level, groups)
    decap_count, decap_area = check_decap(report, level)
    for index, members in sorted(groups.items()):
        for role, component in sorted(members.items()):
            entry = design.components[component]
            x, y = entry["at"]
            listing.append((name, index, component, entry["macro"], f"{x:.3f}", f"{y:.3f}", entry["orient"],
                            clocks.get(component, "-")))
    print(f"FIGURE {name} groups={len(groups)} spares={spares} function={function} share={share:.4f}"
          f" chained_flops={chained} tck_flops={tap_flops} decap={decap_count} decap_um2={decap_area:.1f}"
          f" worst_reach_um={figures['worst_um']:.2f} fewest_in_reach={figures['fewest_in_reach']}"
          f" corner_in_reach={figures['corner_in_reach']} edge_in_reach={figures['edge_in_reach']}")


def main():
    arguments = parse_arguments()
    report = Report()
    listing = []
    try:
        lefs = arguments.lef or kit_lefs()
        if arguments.part_lef:
            lefs = lefs + [arguments.part_lef]
        macros = read_lef(lefs)
        layers = pin_layers(lefs)
    except (Unreadable, OSError) as error:
        report.item("lef", False, str(error))
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    for spec, def_path in arguments.level:
        kind, _, name = spec.partition("=")
        if kind not in CLOCKS or not name:
            report.item(spec, False, "a level is named part=NAME or top=NAME")
            continue
        try:
            check_level(report, kind, name, def_path, macros, layers, listing)
        except (Unreadable, OSError, KeyError, ValueError) as error:
            report.item(f"{name}/read", False, f"cannot check {def_path}: {error!r}")
    if arguments.list:
        arguments.list.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.list, "w") as handle:
            handle.write("# Spare cells of release 1.3, written by scripts/spare_check.py from the routed DEFs\n")
            handle.write("level\tgroup\tinstance\tcell\tx_um\ty_um\torient\tclock\n")
            for row in listing:
                handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
