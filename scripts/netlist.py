#!/usr/bin/env python3
# Structural netlist reader and scan chain trace

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule\b", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
TOKEN = re.compile(r"\s*(\\\S+(?:\s*\[\d+\])?|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[.(){},])")
NOT_INSTANCES = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def net_name(token):
    name = token[1:] if token.startswith("\\") else token
    return re.sub(r"\s+\[", "[", name).strip()


def connections(text, where):
    """{pin: [net or None, ...]} from an instance's port list, bits listed MSB first."""
    tokens = [match[1] for match in re.finditer(TOKEN, text)]
    if "".join(tokens).replace(" ", "") != re.sub(r"\s+", "", text):
        raise NetlistError(f"{where}: cannot read the connections")
    try:
        return read_pins(tokens, where)
    except IndexError:
        raise NetlistError(f"{where}: the connections end early")


def read_pins(tokens, where):
    pins, position = {}, 0
    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise NetlistError(f"{where}: only named connections are read")
        pin = tokens[position + 1]
        position += 3
        bits = []
        depth = 0
        while True:
            token = tokens[position]
            position += 1
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            elif token == ")" and depth == 0:
                break
            elif token != ",":
                bits.append(None if "'" in token else net_name(token))
        pins[pin] = bits
    return pins


class Module:
    def __init__(self, name, ports, instances):
        self.name = name
        self.ports = ports
        self.instances = instances
        self.loads = {}
        self.pin_net = {}
        for instance, (cell, pins) in instances.items():
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    if net is None:
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.pin_net[(instance, pin_bit)] = net
                    self.loads.setdefault(net, []).append((instance, pin_bit))

    def port_bits(self, name):
        direction, width = self.ports[name]
        return [name] if width is None else [f"{name}[{bit}]" for bit in range(width)]


def read_netlist(path):
    """{module name: Module} of a structural Verilog file."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = {}
    for match in MODULE.finditer(text):
        name, body = match[1], match[3]
        ports = {}
        for declaration in DECLARATION.finditer(body):
            width = None if declaration[2] is None else abs(int(declaration[2]) - int(declaration[3])) + 1
            for port in declaration[4].split(","):
                ports[net_name(port.strip())] = (declaration[1], width)
        instances = {}
        for instance in INSTANCE.finditer(body):
            cell = instance[1]
            if cell in NOT_INSTANCES:
                continue
            instance_name = net_name(instance[2])
            instances[instance_name] = (cell, connections(instance[3], f"{path}: {instance_name}"))
        modules[name] = Module(name, ports, instances)
    if not modules:
        raise NetlistError(f"{path} defines no module")
    return modules


class ChainError(Exception):
    pass


class Tracer:
    """Scan chains from the scan_in ports of a module to its scan_out ports, through
    one-input gates, lockup latches, scan flops and instances of other traced modules."""

    def __init__(self, library, modules):
        self.library = library
        self.modules = modules
        self.passes = {}
        self.traced = {}

    def cell_pass(self, cell):
        if cell not in self.passes:
            if cell in self.modules:
                self.passes[cell] = "module"
            elif cell in self.library.where:
                self.passes[cell] = cell_models.chain_pass(self.library, cell)
            else:
                self.passes[cell] = None
        return self.passes[cell]

    def chains(self, module_name):
        """{scan_in bit: chain} with chain = dict(out, flops, latches, inverted, segments)."""
        if module_name in self.traced:
            return self.traced[module_name]
        module = self.modules[module_name]
        if "scan_in" not in module.ports:
            raise ChainError(f"{module_name} has no scan_in port")
        found = {}
        for start in module.port_bits("scan_in"):
            found[start] = self.trace(module, start)
        self.traced[module_name] = found
        return found

    def successors(self, module, net, came_from):
        """Chain elements that a net reaches, through one-input gates."""
        steps, waiting, seen = [], [(net, False)], set()
        while waiting:
            here, inverted = waiting.pop()
            if here in seen:
                continue
            seen.add(here)
            if here.startswith("scan_out[") and module.ports.get("scan_out", ("", None))[0] == "output":
                steps.append(("end", here, None, inverted))
            for instance, pin in module.loads.get(here, []):
                if (instance, pin) == came_from:
                    continue
                cell = module.instances[instance][0]
                kind = self.cell_pass(cell)
                if kind == "module":
                    if re.fullmatch(r"scan_in\[\d+\]", pin):
                        steps.append(("module", instance, pin, inverted))
                    continue
                if kind is None or pin != kind[1]:
                    continue
                if kind[0] == "wire":
                    output, inverts = kind[2][0]
                    net_out = module.pin_net.get((instance, output))
                    if net_out is not None:
                        waiting.append((net_out, inverted != inverts))
                    continue
                steps.append((kind[0], instance, pin, inverted))
        return steps

    def trace(self, module, start):
        chain = {"out": None, "flops": 0, "latches": 0, "inverted": False, "segments": []}
        net = start
        came_from = None
        visited = set()
        while True:
            if net in visited:
                raise ChainError(f"{module.name}: the chain from {start} loops at {net}")
            visited.add(net)
            steps = self.successors(module, net, came_from)
            if len(steps) != 1:
                raise ChainError(f"{module.name}: the chain from {start} has {len(steps)} successors at net {net}")
            kind, instance, pin, inverted = steps[0]
            chain["inverted"] ^= inverted
            if kind == "end":
                chain["out"] = instance
                return chain
            cell = module.instances[instance][0]
            if kind == "module":
                inner = self.chains(cell)[pin]
                chain["flops"] += inner["flops"]
                chain["latches"] += inner["latches"]
                chain["inverted"] ^= inner["inverted"]
                chain["segments"].append(f"{instance}:{pin}->{inner['out']}")
                output = inner["out"]
            else:
                chain["flops" if kind == "flop" else "latches"] += 1
                outputs = [(name, inverts) for name, inverts in self.cell_pass(cell)[2] if (instance, name) in module.pin_net]
                if len(outputs) != 1:
                    raise ChainError(f"{module.name}: the chain from {start} leaves {instance} on {len(outputs)} outputs")
                output, inverts = outputs[0]
                chain["inverted"] ^= inverts
            came_from = (instance, output)
            net = module.pin_net.get(came_from)
            if net is None:
                raise ChainError(f"{module.name}: the chain from {start} stops at {instance}/{output}")
