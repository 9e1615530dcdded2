#!/usr/bin/env python3
# DEF footprint against release 1.0

import argparse
import sys
from collections import Counter
from pathlib import Path

from flat_sessions import Report

BLOCK_MASTERS = ("fakeram_256x64", "fakeram7_256x32", "vrc_part")
CLOCK_H_PREFIX = "clock_h_"
TRUNK_PREFIXES = ("clock_trunk_", "clock_delay_", "clock_tap_")
PLACEMENT_STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
WIRING_STATUSES = ("ROUTED", "FIXED", "COVER", "SHIELD")
WIRING_OPTIONS = ("SHAPE", "STYLE", "MASK")
SHOWN_DIFFERENCES = 5


class DefError(Exception):
    pass


class Footprint:
    """What the comparison needs of one DEF: header, grid vias, chosen components, special nets."""

    def __init__(self):
        self.units = None
        self.die_area = None
        self.vias = {}
        self.components = {}
        self.component_count = 0
        self.special_nets = {}
        self.sections = set()


def statements(lines):
    """Statements of a section up to its END line, each a list of words without its ';'."""
    words = []
    for line in lines:
        new = line.replace(";", " ; ").split()
        if not words and new[:1] == ["END"]:
            return
        if ";" not in new:
            words += new
            continue
        for word in new:
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    raise DefError("the file ends inside a section")


def read_components(lines, footprint):
    for words in statements(lines):
        if len(words) < 3 or words[0] != "-":
            continue
        footprint.component_count += 1
        name, master = words[1], words[2]
        if master not in BLOCK_MASTERS and not name.startswith("clock_"):
            continue
        status, location, orientation = "UNPLACED", None, None
        for index in range(3, len(words)):
            if words[index] in PLACEMENT_STATUSES and words[index - 1] == "+":
                status = words[index]
                if status != "UNPLACED":
                    location = (words[index + 2], words[index + 3])
                    orientation = words[index + 5]
        footprint.components[name] = {"master": master, "status": status, "location": location,
                                      "orientation": orientation}


def routing_items(words, index):
    """Points and via words of a run of routing from index, with '*' in a point taken from the
    point before, up to the NEW or '+' that ends the run."""
    items = []
    previous = None
    while index < len(words) and words[index] not in ("NEW", "+"):
        if words[index] == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if previous is not None:
                values = [previous[axis] if value == "*" and axis < len(previous) else value
                          for axis, value in enumerate(values)]
            previous = tuple(values)
            items.append(previous)
            index = end + 1
        else:
            items.append(words[index])
            index += 1
    return items, index


def wiring_options(words, index, shape, options):
    while index + 2 < len(words) and words[index] == "+" and words[index + 1] in WIRING_OPTIONS:
        if words[index + 1] == "SHAPE":
            shape = words[index + 2]
        else:
            options.append(f"{words[index + 1]} {words[index + 2]}")
        index += 3
    return index, shape


def path_elements(net, layer, width, shape, options, items, wires, vias):
    """One wire for each pair of points in a row and one via for each via name with the point
    before it."""
    point = None
    position = 0
    while position < len(items):
        item = items[position]
        position += 1
        if isinstance(item, tuple):
            if point is not None:
                wires.append((net, layer, width, shape, options, (point, item)))
            point = item
            continue
        via = [item]
        while position < len(items) and not isinstance(items[position], tuple):
            via.append(items[position])
            position += 1
        vias.append((net, layer, shape, options, point, " ".join(via)))
    if len(items) == 1 and point is not None:
        wires.append((net, layer, width, shape, options, (point,)))


def read_wiring(words, index, net, wires, vias):
    """Special wiring from just after '+ ROUTED' (or another status) up to the next net option;
    returns the index of that option's '+', or the end."""
    while index < len(words):
        options = []
        index, shape = wiring_options(words, index, "", options)
        if words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
            kind, layer = words[index + 1], words[index + 2]
            items, index = routing_items(words, index + 3)
            wires.append((net, layer, kind, shape, " ".join(options), tuple(items)))
        elif words[index] == "+" and words[index + 1] == "VIA":
            items, index = routing_items(words, index + 2)
            name = " ".join(item for item in items if not isinstance(item, tuple))
            for point in (item for item in items if isinstance(item, tuple)):
                vias.append((net, "", shape, " ".join(options), point, name))
        elif words[index] != "+":
            layer, width = words[index], words[index + 1]
            index, shape = wiring_options(words, index + 2, shape, options)
            items, index = routing_items(words, index)
            path_elements(net, layer, width, shape, " ".join(options), items, wires, vias)
        else:
            return index
        if index < len(words) and words[index] == "NEW":
            index += 1
        else:
            return index
    return index


def read_special_net(words, footprint):
    net = words[1]
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        connections.append(" ".join(words[index:end + 1]))
        index = end + 1
    options = []
    wires, vias = [], []
    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            raise DefError(f"special net {net}: '{words[index]}' where an option should start")
        keyword = words[index + 1]
        if keyword in WIRING_STATUSES:
            index += 3 if keyword == "SHIELD" else 2
            index = read_wiring(words, index, net, wires, vias)
            continue
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        options.append(" ".join(words[index + 1:end]))
        index = end
    if net in footprint.special_nets:
        raise DefError(f"special net {net} given twice")
    footprint.special_nets[net] = {"connections": connections, "options": options,
                                   "wires": Counter(wires), "vias": Counter(vias)}


def read_def(path):
    footprint = Footprint()
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with handle:
        try:
            read_sections(iter(handle), footprint)
        except DefError as error:
            raise DefError(f"{path}: {error}")
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in footprint.sections:
            raise DefError(f"{path} has no {section} section")
    if footprint.units is None or footprint.die_area is None:
        raise DefError(f"{path} gives no UNITS or DIEAREA")
    return footprint


def read_sections(lines, footprint):
    """Header, VIAS, COMPONENTS and SPECIALNETS; the file is left unread from the end of
    SPECIALNETS, since NETS, its largest part, comes after it."""
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        keyword = stripped.split(None, 1)[0]
        if keyword in ("UNITS", "DIEAREA"):
            words = stripped.replace(";", " ; ").split()
            while ";" not in words:
                words += next(lines, ";").replace(";", " ; ").split()
            text = " ".join(words[1:words.index(";")])
            if keyword == "UNITS":
                footprint.units = text
            else:
                footprint.die_area = text
        elif keyword == "VIAS":
            for words in statements(lines):
                if len(words) >= 2 and words[0] == "-":
                    footprint.vias[words[1]] = " ".join(words[2:])
            footprint.sections.add(keyword)
        elif keyword == "COMPONENTS":
            read_components(lines, footprint)
            footprint.sections.add(keyword)
        elif keyword == "SPECIALNETS":
            for words in statements(lines):
                if len(words) >= 2 and words[0] == "-":
                    read_special_net(words, footprint)
            footprint.sections.add(keyword)
            return


def place_text(component):
    if component["location"] is None:
        return f"{component['status']} {component['master']}"
    x, y = component["location"]
    return f"{component['status']} ( {x} {y} ) {component['orientation']} {component['master']}"


def die_size(footprint):
    """Width by height in um of a rectangular die area, or ''."""
    words = footprint.die_area.split()
    if len(words) != 8:
        return ""
    try:
        scale = float(footprint.units.split()[-1])
        x1, y1, x2, y2 = (float(words[index]) for index in (1, 2, 5, 6))
    except (ValueError, IndexError):
        return ""
    return f" ({abs(x2 - x1) / scale:.3f} x {abs(y2 - y1) / scale:.3f} um)"


def compare_places(report, level, kind, names, release, grade):
    for name in names:
        first, second = release.components.get(name), grade.components.get(name)
        if second is None:
            report.item(f"{level} {kind} {name}", False, f"{place_text(first)} in release 1.0, missing in the grade")
        elif first is None:
            report.item(f"{level} {kind} {name}", False, f"missing in release 1.0, {place_text(second)} in the grade")
        elif first == second:
            report.item(f"{level} {kind} {name}", True, f"{place_text(first)} in both")
        else:
            report.item(f"{level} {kind} {name}", False,
                        f"{place_text(first)} in release 1.0, {place_text(second)} in the grade")


def point_text(point):
    return "( " + " ".join(point) + " )" if point else "(no point)"


def element_text(element):
    """A wire (net, layer, width, shape, options, points) or a via (net, layer, shape, options,
    point, via) as one line."""
    if len(element) == 6 and isinstance(element[5], tuple):
        net, layer, width, shape, options, points = element
        words = [net, layer, width, shape, options] + [point_text(point) for point in points]
    else:
        net, layer, shape, options, point, via = element
        words = [net, layer, shape, options, point_text(point), via]
    return " ".join(word for word in words if word)


def counted(number, noun):
    return f"{number} {noun if number == 1 else noun + 's'}"


def show(lines, label, found):
    for element in sorted(found.elements(), key=element_text)[:SHOWN_DIFFERENCES]:
        lines.append(f"      only in {label}: {element_text(element)}")


def compare_grid(report, level, release, grade):
    names = sorted(set(release.special_nets) | set(grade.special_nets))
    if not names:
        report.item(f"{level} grid", False, "no special net in either DEF")
        return set()
    used_vias = set()
    for name in names:
        first, second = release.special_nets.get(name), grade.special_nets.get(name)
        if first is None or second is None:
            report.item(f"{level} grid {name}", False,
                        f"special net only in {'the grade' if first is None else 'release 1.0'}")
            continue
        for net in (first, second):
            used_vias.update(via[5].split()[0] for via in net["vias"])
        problems = []
        if first["options"] != second["options"]:
            problems.append(f"options {' + '.join(first['options'])} in release 1.0,"
                            f" {' + '.join(second['options'])} in the grade")
        if sorted(first["connections"]) != sorted(second["connections"]):
            problems.append(f"connections {' '.join(first['connections'])} in release 1.0,"
                            f" {' '.join(second['connections'])} in the grade")
        details = []
        for kind in ("wire", "via"):
            only_release, only_grade = first[kind + "s"] - second[kind + "s"], second[kind + "s"] - first[kind + "s"]
            if only_release or only_grade:
                problems.append(f"{counted(sum(only_release.values()), kind)} only in release 1.0,"
                                f" {sum(only_grade.values())} only in the grade")
                show(details, "release 1.0", only_release)
                show(details, "the grade", only_grade)
        counts = (f"{counted(sum(first['wires'].values()), 'wire')} and {counted(sum(first['vias'].values()), 'via')}"
                  f" in release 1.0, {sum(second['wires'].values())} and {sum(second['vias'].values())} in the grade")
        if problems:
            report.item(f"{level} grid {name}", False, "; ".join(problems) + f"; {counts}")
            for line in details:
                print(line, flush=True)
        else:
            report.item(f"{level} grid {name}", True,
                        f"{' + '.join(first['options'])}, {' '.join(first['connections'])},"
                        f" {counted(sum(first['wires'].values()), 'wire')} and {counted(sum(first['vias'].values()), 'via')},"
                        f" the same in both")
    return used_vias


def compare_vias(report, level, used_vias, release, grade):
    defined = sorted(name for name in used_vias if name in release.vias or name in grade.vias)
    library = sorted(used_vias - set(defined))
    different = [name for name in defined if release.vias.get(name) != grade.vias.get(name)]
    others = f"; {', '.join(library)} from the technology LEF" if library else ""
    if not used_vias:
        report.note(f"{level} grid vias", "the special wiring places no via")
    elif different:
        report.item(f"{level} grid vias", False,
                    f"{len(different)} of the {len(defined)} vias that the DEFs define for the grid differ{others}")
        for name in different[:SHOWN_DIFFERENCES]:
            print(f"      via {name}: {release.vias.get(name, 'not defined')} in release 1.0,"
                  f" {grade.vias.get(name, 'not defined')} in the grade", flush=True)
    else:
        report.item(f"{level} grid vias", True,
                    f"the {len(defined)} vias that the DEFs define for the grid are the same in both{others}")


def compare(report, level, release, grade):
    report.item(f"{level} units", release.units == grade.units,
                f"{release.units} in both" if release.units == grade.units
                else f"{release.units} in release 1.0, {grade.units} in the grade")
    same_die = release.die_area == grade.die_area and release.units == grade.units
    report.item(f"{level} die area", same_die,
                f"{release.die_area}{die_size(release)} in both" if same_die
                else f"{release.die_area}{die_size(release)} in release 1.0,"
                     f" {grade.die_area}{die_size(grade)} in the grade")

    # Blocks
    blocks = {name for footprint in (release, grade) for name, component in footprint.components.items()
              if component["master"] in BLOCK_MASTERS}
    if not blocks:
        report.item(f"{level} blocks", False, f"no instance of {', '.join(BLOCK_MASTERS)} in either DEF")
    compare_places(report, level, "block", sorted(blocks), release, grade)

    # Clock H
    clock_h = sorted({name for footprint in (release, grade) for name in footprint.components
                      if name.startswith(CLOCK_H_PREFIX)})
    if clock_h:
        compare_places(report, level, "clock H", clock_h, release, grade)
    else:
        report.note(f"{level} clock H", f"no {CLOCK_H_PREFIX}* component in either DEF")

    # Power grid
    used_vias = compare_grid(report, level, release, grade)
    compare_vias(report, level, used_vias, release, grade)

    # Trunk buffers, noted only
    trunk = sorted({name for footprint in (release, grade) for name in footprint.components
                    if name.startswith(TRUNK_PREFIXES)})
    for name in trunk:
        first, second = release.components.get(name), grade.components.get(name)
        if first == second:
            report.note(f"{level} trunk {name}", f"{place_text(first)} in both")
        else:
            report.note(f"{level} trunk {name}",
                        f"{place_text(first) if first else 'missing'} in release 1.0,"
                        f" {place_text(second) if second else 'missing'} in the grade")


def main():
    parser = argparse.ArgumentParser(description="Compare a grade DEF's die, block places, clock H and power grid"
                                                 " with release 1.0's DEF of the same level, and fail on any difference.")
    parser.add_argument("--release", type=Path, required=True, help="release 1.0 DEF of the level")
    parser.add_argument("--grade", type=Path, required=True, help="grade DEF of the level")
    parser.add_argument("--level", default="level", help="name of the level in the report")
    args = parser.parse_args()

    # Read both levels
    report = Report()
    print(f"{args.level}: footprint of {args.grade} against release 1.0 {args.release}", flush=True)
    footprints = []
    for label, path in (("release 1.0", args.release), ("grade", args.grade)):
        print(f"reading {label}: {path}", flush=True)
        try:
            footprints.append(read_def(path))
        except (DefError, ValueError, IndexError) as error:
            report.item(f"{args.level} read {label}", False, str(error))
            return report.close()
        footprint = footprints[-1]
        print(f"  {footprint.component_count} components, {len(footprint.special_nets)} special nets,"
              f" {len(footprint.vias)} via definitions", flush=True)

    # Compare them
    compare(report, args.level, *footprints)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
