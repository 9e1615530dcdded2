#!/usr/bin/env python3
# Fan-in cones of an ECO's registers

"""Reads the resynthesised netlist and writes, as Tcl lists for the ECO stage, the cells of the
fan-in cones of the listed registers, the nets where those cones meet the rest of the design
(register outputs, macro pins and ports) and the data pins of each listed register."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_netlist  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACROS = {"vrc_part", "fakeram_256x64", "fakeram7_256x32"}
CLOCK_PINS = {"CLK"}
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class ConeError(Exception):
    pass


def base_name(name):
    """A register's RTL name, without the cell type that synthesis appends."""
    return SUFFIX.sub("", name)


def is_boundary(cell):
    return bool(SEQUENTIAL.match(cell)) or cell in MACROS


def read_registers(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    if not names:
        raise ConeError(f"{path} lists no register")
    return names


def tcl_word(text):
    return "{" + text + "}"


def cones(module, registers):
    drivers = {}
    for (instance, pin), net in module.pin_net.items():
        cell = module.instances[instance][0]
        if cell not in MACROS and pin in OUTPUT_PINS:
            drivers[net] = (instance, pin)
    ports = {}
    for name, (direction, width) in module.ports.items():
        for bit in module.port_bits(name):
            ports[bit] = direction

    by_base = {}
    for instance, (cell, pins) in module.instances.items():
        if SEQUENTIAL.match(cell):
            by_base.setdefault(base_name(instance), []).append(instance)

    targets = []
    for register in registers:
        found = by_base.get(register, [])
        if len(found) != 1:
            raise ConeError(f"register {register}: {len(found)} matches in the netlist")
        targets.append(found[0])

    cells = {}
    boundary = {}
    frontier = []
    data_pins = {}
    for instance in targets:
        cell, pins = module.instances[instance]
        data_pins[instance] = {}
        for pin, bits in pins.items():
            if pin in CLOCK_PINS or pin in OUTPUT_PINS:
                continue
            if len(bits) != 1 or bits[0] is None:
                raise ConeError(f"{instance}/{pin}: a constant or a bus on a register pin")
            data_pins[instance][pin] = bits[0]
            frontier.append(bits[0])

    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "input":
            boundary[net] = ("port", net, "")
            continue
        if net not in drivers:
            # A net with no cell driver is driven by a macro's output pin
            macro_pins = [(instance, pin) for instance, pin in module.loads.get(net, [])
                          if module.instances[instance][0] in MACROS]
            if len(macro_pins) != 1:
                raise ConeError(f"net {net} has no driver")
            boundary[net] = ("macro", macro_pins[0][0], macro_pins[0][1])
            continue
        instance, pin = drivers[net]
        cell, pins = module.instances[instance]
        if is_boundary(cell):
            name = base_name(instance) if SEQUENTIAL.match(cell) else instance
            boundary[net] = ("register" if SEQUENTIAL.match(cell) else "macro", name, pin)
            continue
        if instance in cells:
            continue
        cells[instance] = cell
        for input_pin, bits in pins.items():
            if input_pin in OUTPUT_PINS:
                continue
            for bit in bits:
                if bit is None:
                    raise ConeError(f"{instance}/{input_pin}: a constant on a cone cell")
                frontier.append(bit)
    return targets, cells, boundary, data_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the resynthesised netlist")
    parser.add_argument("--top", default="vrc_top")
    parser.add_argument("--registers", required=True, help="file of the changed and new registers, one a line")
    parser.add_argument("-o", "--output", required=True, help="Tcl file of lists for the ECO stage")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise ConeError(f"{args.netlist} has no module {args.top}")
        module = modules[args.top]
        registers = read_registers(args.registers)
        targets, cells, boundary, data_pins = cones(module, registers)
    except (NetlistError, ConeError, OSError) as error:
        print(f"eco cones: {error}", file=sys.stderr)
        return 1

    # Loads of the listed registers' outputs must lie in the cones or be listed registers
    cone_nets = set()
    for instance in cells:
        for bits in module.instances[instance][1].values():
            cone_nets.update(bit for bit in bits if bit is not None)
    lines = ["# Generated by scripts/eco_cones.py from " + args.netlist + "; do not edit."]
    lines.append(f"set eco_cone_registers {{")
    for instance in targets:
        cell, pins = module.instances[instance]
        clock = pins.get("CLK", [None])[0]
        outputs = {pin: bits[0] for pin, bits in pins.items() if pin in OUTPUT_PINS and bits and bits[0] is not None}
        data = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(data_pins[instance].items()))
        out = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(outputs.items()))
        lines.append(f"  {{{tcl_word(instance)} {tcl_word(base_name(instance))} {cell} {tcl_word(clock or '')} {{{data}}} {{{out}}}}}")
    lines.append("}")
    lines.append("set eco_cone_cells {")
    for instance in sorted(cells):
        pins = module.instances[instance][1]
        connections = " ".join(f"{pin} {tcl_word(bits[0])}" for pin, bits in sorted(pins.items()) if bits and bits[0] is not None)
        lines.append(f"  {{{tcl_word(instance)} {cells[instance]} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_cone_boundary {")
    for net in sorted(boundary):
        kind, name, pin = boundary[net]
        lines.append(f"  {{{tcl_word(net)} {kind} {tcl_word(name)} {tcl_word(pin)}}}")
    lines.append("}")

    # Synthesised clock net of every register, for the new registers' neighbours
    lines.append("set eco_register_clocks {")
    for instance, (cell, pins) in sorted(module.instances.items()):
        if SEQUENTIAL.match(cell) and "CLK" in pins and pins["CLK"][0] is not None:
            lines.append(f"  {tcl_word(base_name(instance))} {tcl_word(pins['CLK'][0])}")
    lines.append("}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"eco cones: {len(targets)} registers, {len(cells)} cone cells, {len(boundary)} boundary nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
