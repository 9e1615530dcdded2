#!/usr/bin/env python3
# Scan chain and TAP descriptions for the hand-off

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
# Next state for TMS 0 and TMS 1, as IEEE 1149.1 defines the controller
NEXT = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"), "Run-Test/Idle": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan": ("Capture-DR", "Select-IR-Scan"), "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"), "Exit1-DR": ("Pause-DR", "Update-DR"), "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"), "Update-DR": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan": ("Capture-IR", "Test-Logic-Reset"), "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"), "Exit1-IR": ("Pause-IR", "Update-IR"), "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"), "Update-IR": ("Run-Test/Idle", "Select-DR-Scan"),
}
MARCH_OPERATIONS = 10


class HandoffError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Scan chains in shift order
class RecordingTracer(netlist.Tracer):
    """The project's chain trace, keeping each flop and latch with the polarity of the bit it holds."""

    def elements(self, module_name):
        if not hasattr(self, "recorded"):
            self.recorded = {}
        if module_name not in self.recorded:
            module = self.modules[module_name]
            self.recorded[module_name] = {start: self.walk(module, start) for start in module.port_bits("scan_in")}
        return self.recorded[module_name]

    def walk(self, module, start):
        chain = {"out": None, "elements": [], "inverted": False}
        net, came_from, visited = start, None, set()
        while True:
            if net in visited:
                raise netlist.ChainError(f"{module.name}: the chain from {start} loops at {net}")
            visited.add(net)
            steps = self.successors(module, net, came_from)
            if len(steps) != 1:
                raise netlist.ChainError(f"{module.name}: the chain from {start} has {len(steps)} successors at net {net}")
            kind, instance, pin, inverted = steps[0]
            chain["inverted"] ^= inverted
            if kind == "end":
                chain["out"] = instance
                return chain
            cell = module.instances[instance][0]
            if kind == "module":
                inner = self.elements(cell)[pin]
                for inner_kind, name, inner_cell, polarity in inner["elements"]:
                    chain["elements"].append((inner_kind, f"{instance}/{name}", inner_cell, polarity ^ chain["inverted"]))
                chain["inverted"] ^= inner["inverted"]
                output = inner["out"]
            else:
                chain["elements"].append((kind, instance, cell, chain["inverted"]))
                outputs = [(name, inverts) for name, inverts in self.cell_pass(cell)[2] if (instance, name) in module.pin_net]
                if len(outputs) != 1:
                    raise netlist.ChainError(f"{module.name}: the chain from {start} leaves {instance} on {len(outputs)} outputs")
                output, inverts = outputs[0]
                chain["inverted"] ^= inverts
            came_from = (instance, output)
            net = module.pin_net.get(came_from)
            if net is None:
                raise netlist.ChainError(f"{module.name}: the chain from {start} stops at {instance}/{output}")


class ClockTracer:
    """The clock root of a register's clock pin and the edge it acts on, found back through
    buffers, inverters, clock gates and the instances of other modules."""

    def __init__(self, library, modules):
        self.library = library
        self.modules = modules
        self.drivers = {}
        self.pins = {}

    def cell_pins(self, cell):
        if cell not in self.pins:
            if cell in self.modules:
                self.pins[cell] = {name: direction for name, (direction, _) in self.modules[cell].ports.items()}
            elif cell in self.library.where:
                self.pins[cell] = {name: direction for name, direction, _ in cell_models.pins_of(self.library.cell(cell))}
            else:
                self.pins[cell] = {}
        return self.pins[cell]

    def driver(self, module, net):
        if module.name not in self.drivers:
            found = {}
            for instance, (cell, pins) in module.instances.items():
                directions = self.cell_pins(cell)
                for pin, bits in pins.items():
                    if directions.get(pin) == "output":
                        for index, bit_net in enumerate(bits):
                            if bit_net is not None:
                                found[bit_net] = (instance, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
            self.drivers[module.name] = found
        return self.drivers[module.name].get(net)

    def clock_pin(self, cell):
        """(pin, edge) of a register cell: rise or fall for a flop, high or low for a latch."""
        group = self.library.cell(cell)
        for kind, active, inactive in (("ff", "rise", "fall"), ("latch", "high", "low")):
            for register in group.named(kind):
                text = (register.attribute("clocked_on") if kind == "ff" else register.attribute("enable")) or ""
                name = text.strip('"').strip()
                inverted = name.startswith("!")
                return name.lstrip("!").strip("()"), inactive if inverted else active
        raise HandoffError(f"{cell} holds no register")

    def root(self, path, cell):
        """(root, edge) of the register at path, a list of instance names from the top module."""
        pin, edge = self.clock_pin(cell)
        flip = {"rise": "fall", "fall": "rise", "high": "low", "low": "high"}
        modules = [self.modules[self.top]]
        for name in path[:-1]:
            modules.append(self.modules[modules[-1].instances[name][0]])
        depth = len(path) - 1
        module = modules[depth]
        net = module.pin_net.get((path[-1], pin))
        for _ in range(256):
            if net is None:
                return "unconnected", edge
            found = self.driver(module, net)
            if found is None:
                if net in module.ports and module.ports[net][0] == "input" and depth > 0:
                    depth -= 1
                    module = modules[depth]
                    net = module.pin_net.get((path[depth], net))
                    continue
                return net, edge
            instance, output = found
            cell_name = module.instances[instance][0]
            if re.match(r"^(BUF|HB)", cell_name):
                net = module.pin_net.get((instance, "A"))
            elif re.match(r"^(INV|CKINV)", cell_name):
                net = module.pin_net.get((instance, "A"))
                edge = flip[edge]
            elif re.match(r"^ICG", cell_name):
                net = module.pin_net.get((instance, "CLK"))
            else:
                return "/".join(path[:depth] + [instance]), edge
        raise HandoffError(f"the clock of {'/'.join(path)} is deeper than 256 cells")


def describe_chains(level, modules, library, source):
    tracer = RecordingTracer(library, modules)
    clocks = ClockTracer(library, modules)
    clocks.top = level
    try:
        chains = tracer.elements(level)
    except netlist.ChainError as error:
        raise HandoffError(f"scan: {error}")
    ordered = sorted(chains.items(), key=lambda item: int(re.search(r"\d+", item[0])[0]))
    body, lengths, latches, roots = [], [], 0, set()
    for number, (start, chain) in enumerate(ordered):
        flops = sum(1 for kind, *_ in chain["elements"] if kind == "flop")
        held = len(chain["elements"]) - flops
        lengths.append(flops)
        latches += held
        if chain["out"] != start.replace("scan_in", "scan_out"):
            raise HandoffError(f"scan: {start} ends at {chain['out']}")
        body.append(f"chain {number} in {start} out {chain['out']} length {flops} lockups {held} "
                    f"out_inverted {'yes' if chain['inverted'] else 'no'}")
        for position, (kind, name, cell, polarity) in enumerate(chain["elements"], 1):
            root, edge = clocks.root(name.split("/"), cell)
            roots.add(root)
            body.append(f"  {position} {kind} {name} {cell} {root} {edge} {'inverted' if polarity else 'true'}")
    head = [
        f"# {level} scan chains in shift order, from scan_in to scan_out",
        f"# Written by scripts/handoff_test.py from {source}; do not edit.",
        "# Element lines: position, flop or latch, instance, cell, clock root, active edge (rise for a flop,",
        "# low for a lockup latch, which is open while the clock is low), and whether the element holds the",
        "# scan_in bit true or inverted. A chain's length counts its flops, which is the number of shift cycles.",
        f"chains {len(ordered)} flops {sum(lengths)} lockups {latches} shortest {min(lengths)} longest {max(lengths)}",
        f"clock_roots {' '.join(sorted(roots))}",
    ]
    return head + body, lengths


# TAP sequences from the TAP's RTL
def tap_facts(rtl):
    text = rtl.read_text()
    codes = {name: int(value, 16) for name, value in re.findall(r"localparam\s+logic\s*\[3:0\]\s+INSTR_(\w+)\s*=\s*4'h([0-9A-Fa-f]+)", text)}
    width = re.search(r"localparam\s+logic\s*\[(\d+):0\]\s+INSTR_", text)
    lengths = {name: int(msb) + 1 for name, msb in re.findall(r"INSTR_(\w+)\s*:\s*dr_msb\s*=\s*\d+'d(\d+)", text)}
    for name in ("SCAN_MODE", "MBIST_RUN", "MBIST_STATUS"):
        if name not in codes:
            raise HandoffError(f"{rtl} defines no INSTR_{name}")
    if not width or "MBIST_STATUS" not in lengths:
        raise HandoffError(f"{rtl}: cannot read the instruction width or the MBIST_STATUS length")
    return codes, int(width[1]) + 1, lengths


class Sequence:
    def __init__(self):
        self.state = "Test-Logic-Reset"
        self.steps = []

    def step(self, tms, tdi=0, note="", repeat=1):
        for _ in range(repeat):
            self.state = NEXT[self.state][tms]
        self.steps.append((tms, tdi, self.state, note, repeat))

    def instruction(self, code, width, name):
        for tms in (1, 1, 0, 0):
            self.step(tms)
        for bit in range(width):
            self.step(int(bit == width - 1), (code >> bit) & 1, f"instruction bit {bit} of {name}")
        self.step(1, 0, f"{name} takes effect")
        self.step(0)

    def read(self, length, name):
        for tms in (1, 0, 0):
            self.step(tms)
        for bit in range(length):
            self.step(int(bit == length - 1), 0, f"{name} bit {bit} on tdo")
        self.step(1)
        self.step(0)

    def cycles(self):
        return sum(step[4] for step in self.steps)

    def lines(self):
        found, cycle = [], 0
        for tms, tdi, state, note, repeat in self.steps:
            cycle += 1
            span = f"{cycle}" if repeat == 1 else f"{cycle}-{cycle + repeat - 1}"
            cycle += repeat - 1
            found.append(f"  {span} tms {tms} tdi {tdi} {state}{'  ' + note if note else ''}")
        return found


def tap_sequences(rtl, longest, bist_cycles, bist_source, clk_ns, tck_ns, shift_ns):
    codes, width, lengths = tap_facts(rtl)
    status_bits = lengths["MBIST_STATUS"]
    lines = [
        "# vrc_top TAP sequences for scan and memory BIST",
        f"# Written by scripts/handoff_test.py from {shown(rtl)} and the scan chains; do not edit.",
        "# Each step is one tck cycle: tms and tdi are driven before the rising edge, and the state is the",
        "# controller's state after it. tdo changes on the falling edge, so sample it before the next rising edge.",
        f"instruction_width {width}",
        *[f"instruction {name} 0x{code:x}" for name, code in sorted(codes.items(), key=lambda item: item[1])],
        "",
    ]

    # Scan
    scan = Sequence()
    scan.step(1, 0, "reset by tms, or hold trst_n low for at least 1 ns", repeat=5)
    scan.step(0)
    scan.instruction(codes["SCAN_MODE"], width, "SCAN_MODE")
    lines += [f"sequence SCAN_MODE tck_cycles {scan.cycles()}", *scan.lines()]
    lines += [
        "  then: stay in Run-Test/Idle and stop tck; test_mode reaches clk through its two-flop synchronizer",
        f"  then: for each pattern, raise scan_en and give {longest} clk cycles at {shift_ns:g} ns (the longest chain),",
        f"        lower scan_en, wait one shift period, give the launch and capture pulses {clk_ns:g} ns apart,",
        "        and raise scan_en again; the next load shifts the captured state out",
        f"  expect: shift_cycles_per_pattern {longest}",
        "  leave: load another instruction only while the block is idle, then apply rst_n, presetn and trst_n",
        "",
    ]

    # Memory BIST, waiting 20% beyond the engines' cycles for start-up and the synchronizers
    wait = -(-int(bist_cycles * clk_ns * 1.2 * 1000) // int(tck_ns * 1000))
    bist = Sequence()
    bist.step(1, 0, "reset by tms, or hold trst_n low for at least 1 ns", repeat=5)
    bist.step(0)
    bist.instruction(codes["MBIST_RUN"], width, "MBIST_RUN")
    bist.step(0, 0, "the engines run", repeat=wait)
    bist.instruction(codes["MBIST_STATUS"], width, "MBIST_STATUS")
    bist.read(status_bits, "MBIST_STATUS")
    lines += [f"sequence MBIST_RUN tck_cycles {bist.cycles()} run_test_idle_cycles {wait}", *bist.lines()]
    lines += [
        f"  expect: engines done within {bist_cycles} clk cycles after MBIST_RUN takes effect ({bist_source})",
        f"  expect: MBIST_STATUS bit 0 (done) is 1 and bits {status_bits - 1} to 1 (fail) are 0",
        "  leave: apply rst_n before functional use",
    ]
    return lines


def bist_cycles(log, netlists, words):
    """Cycles of the engines: the final netlist's simulation where it is newer than the netlists,
    else the March C- count of the macros' words."""
    if log.is_file() and all(log.stat().st_mtime >= path.stat().st_mtime for path in netlists):
        match = re.findall(r"all engines done after (\d+) clk cycles", log.read_text())
        if match:
            return int(match[-1]), f"simulation of the final netlists, {shown(log)}"
    return MARCH_OPERATIONS * words, f"{MARCH_OPERATIONS} March C- operations on {words} words, not simulated on these netlists"


def shown(path):
    """A path as the project names it, or in full where it lies outside the project."""
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def write(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_suffix(path.suffix + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(path)
    say(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain descriptions and the TAP sequences of the hand-off.")
    parser.add_argument("--part-netlist", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="the hand-off folder")
    parser.add_argument("--liberty-dir", type=Path, default=cell_models.default_library_directory())
    parser.add_argument("--tap-rtl", type=Path, default=ROOT / "rtl/vrc_tap.sv")
    parser.add_argument("--bist-log", type=Path, default=ROOT / "build/gsim/bist/march.log")
    parser.add_argument("--clk-ns", type=float, default=0.952)
    parser.add_argument("--shift-ns", type=float, default=10.0)
    parser.add_argument("--tck-ns", type=float, default=20.0)
    parser.add_argument("--levels", nargs="+", choices=["vrc_part", "vrc_top"], default=["vrc_part", "vrc_top"],
                        help="the levels whose scan chain files are written")
    args = parser.parse_args()

    try:
        say("reading the netlists")
        modules = {}
        for path in (args.part_netlist, args.top_netlist):
            modules.update(netlist.read_netlist(path))
        library = cell_models.Library(cell_models.library_files(args.liberty_dir))
        longest = 0
        for level, path in (("vrc_part", args.part_netlist), ("vrc_top", args.top_netlist)):
            if level not in modules:
                raise HandoffError(f"{path} defines no module {level}")
            say(f"{level}: tracing the chains")
            lines, lengths = describe_chains(level, modules, library, path.name)
            say(f"{level}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
            if level in args.levels:
                write(args.out / level / f"{level}_scan_chains.txt", lines)
            longest = max(lengths)
        words = sorted({int(match) for cell, _ in modules["vrc_part"].instances.values()
                        for match in re.findall(r"^fakeram7?_(\d+)x\d+$", cell)})
        if not words:
            raise HandoffError("the partition netlist holds no SRAM")
        cycles, origin = bist_cycles(args.bist_log, [args.part_netlist, args.top_netlist], max(words))
        write(args.out / "vrc_top" / "vrc_top_tap_sequences.txt",
              tap_sequences(args.tap_rtl, longest, cycles, origin, args.clk_ns, args.tck_ns, args.shift_ns))
    except (HandoffError, netlist.NetlistError, cell_models.LibertyError, OSError) as error:
        say(f"handoff test files: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
