#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

LIBRARY_GLOB = "asap7sc7p5t_*_SS_nldm_*.lib*"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((?!\s*\)\s*;)", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "logic", "supply0", "supply1"}
STATEMENT = re.compile(r"""\s*(?:
    (?P<close>\})
  | (?P<name>[A-Za-z_][\w.]*)\s*
    (?:\((?P<args>[^)]*)\)\s*(?P<end>[{;])?
      | :[ \t]*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?:;|\n))
)""", re.X | re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name, default=None):
        value = self.attributes.get(name, default)
        if isinstance(value, str) and value.startswith('"') and value.endswith('"'):
            return value[1:-1]
        return value


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def parse_group(text, start, kind, args):
    """Parse the body of a group whose opening brace ends just before start."""
    group = Group(kind, args)
    position = start
    while True:
        match = STATEMENT.match(text, position)
        if not match:
            raise LibertyError(f"cannot read Liberty near '{text[position:position + 60].strip()}'")
        position = match.end()
        if match["close"]:
            return group, position
        name = match["name"]
        if match["value"] is not None:
            group.attributes[name] = match["value"].strip()
        elif match["end"] == "{":
            child, position = parse_group(text, position, name, [arg.strip().strip('"') for arg in match["args"].split(",")])
            group.groups.append(child)
        else:
            group.attributes[name] = match["args"]


class Library:
    """Cells of the Liberty files, each parsed when it is first asked for."""

    def __init__(self, paths):
        self.texts = []
        self.where = {}
        for path in paths:
            text = read_text(path)
            index = len(self.texts)
            self.texts.append(text)
            for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
                self.where.setdefault(match[1], (index, match.end()))
        self.parsed = {}

    def cell(self, name):
        if name not in self.parsed:
            if name not in self.where:
                raise LibertyError(f"no Liberty file holds cell {name}")
            index, start = self.where[name]
            self.parsed[name], _ = parse_group(self.texts[index], start, "cell", [name])
        return self.parsed[name]


def library_files(directory):
    paths = sorted(Path(directory).glob(LIBRARY_GLOB))
    if not paths:
        raise LibertyError(f"no Liberty file matches {directory}/{LIBRARY_GLOB}")
    return paths


def default_library_directory():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


# Boolean functions: ' and ! bind first, then ^, then & * or a space, then + |
def parse_function(text):
    """A Liberty function as a tree of ("var", name), ("const", value), ("not", a), ("xor", a, b),
    ("and", terms) and ("or", terms)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'^&*+|]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise LibertyError(f"cannot read function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise LibertyError(f"function '{text}' ends early")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            result = alternatives()
            if take() != ")":
                raise LibertyError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            result = ("var", token)
        else:
            raise LibertyError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = ("xor", result, primary())
        return result

    def product():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def alternatives():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    result = alternatives()
    if position != len(tokens):
        raise LibertyError(f"cannot read function '{text}'")
    return result


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    if kind == "xor":
        return f"({verilog(tree[1])} ^ {verilog(tree[2])})"
    operator = " & " if kind == "and" else " | "
    return "(" + operator.join(verilog(term) for term in tree[1]) + ")"


def expression(text):
    """Verilog for a Liberty function."""
    result = verilog(parse_function(text))
    if result.startswith("(") and result.endswith(")") and balanced(result[1:-1]):
        result = result[1:-1]
    return result


def balanced(text):
    depth = 0
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        if tree[1] not in values:
            raise LibertyError(f"no value for {tree[1]}")
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    if kind == "xor":
        return evaluate(tree[1], values) ^ evaluate(tree[2], values)
    results = [evaluate(term, values) for term in tree[1]]
    return int(all(results)) if kind == "and" else int(any(results))


def edge(text):
    """An event control for a clock or an asynchronous control given as a function."""
    stripped = re.sub(r"\s+", "", text)
    match = re.fullmatch(r"\(?(!?)([A-Za-z_]\w*)(')?\)?", stripped)
    if not match:
        raise LibertyError(f"cannot turn '{text}' into an edge")
    inverted = bool(match[1]) != bool(match[3])
    return ("negedge " if inverted else "posedge ") + match[2]


def pins_of(cell):
    pins = []
    for pin in cell.named("pin"):
        direction = pin.attribute("direction")
        if direction in ("input", "output"):
            for name in pin.args:
                pins.append((name, direction, pin))
        elif direction != "internal":
            raise LibertyError(f"{cell.args[0]}: pin {pin.args[0]} has direction {direction}")
    return pins


def state_value(value, name):
    if value == "L":
        return "1'b0"
    if value == "H":
        return "1'b1"
    raise LibertyError(f"clear_preset_var {value} of {name} is not L or H")


def cell_module(library, name):
    """Verilog text of one cell, from its Liberty functions."""
    cell = library.cell(name)
    if cell.named("statetable"):
        raise LibertyError(f"{name} is described by a statetable; give it a hand-written model")
    pins = pins_of(cell)
    if not pins:
        raise LibertyError(f"{name} has no logic pins")
    ports = ", ".join(f"{'input' if direction == 'input' else 'output'} wire {pin}" for pin, direction, _ in pins)
    lines = [f"module {name} ({ports});"]

    # State of a flop
    for flop in cell.named("ff"):
        state, inverse = flop.args
        lines.append(f"  reg {state};")
        lines.append(f"  reg {inverse};")
        events = [edge(flop.attribute("clocked_on"))]
        clear = flop.attribute("clear")
        preset = flop.attribute("preset")
        if clear:
            events.append(edge(clear))
        if preset:
            events.append(edge(preset))
        next_state = expression(flop.attribute("next_state"))
        lines.append(f"  always @({' or '.join(events)}) begin")
        branch = "if"
        if clear and preset:
            lines.append(f"    if (({expression(clear)}) && ({expression(preset)})) begin")
            lines.append(f"      {state} <= {state_value(flop.attribute('clear_preset_var1'), name)};")
            lines.append(f"      {inverse} <= {state_value(flop.attribute('clear_preset_var2'), name)};")
            lines.append("    end")
            branch = "else if"
        if clear:
            lines.append(f"    {branch} ({expression(clear)}) begin")
            lines.append(f"      {state} <= 1'b0;")
            lines.append(f"      {inverse} <= 1'b1;")
            lines.append("    end")
            branch = "else if"
        if preset:
            lines.append(f"    {branch} ({expression(preset)}) begin")
            lines.append(f"      {state} <= 1'b1;")
            lines.append(f"      {inverse} <= 1'b0;")
            lines.append("    end")
            branch = "else if"
        indent = "    " if branch == "if" else "      "
        if branch != "if":
            lines.append("    else begin")
        lines.append(f"{indent}{state} <= {next_state};")
        lines.append(f"{indent}{inverse} <= ~({next_state});")
        if branch != "if":
            lines.append("    end")
        lines.append("  end")

    # State of a latch
    for latch in cell.named("latch"):
        state, inverse = latch.args
        if latch.attribute("clear") or latch.attribute("preset"):
            raise LibertyError(f"{name}: latches with clear or preset are not modelled")
        lines.append(f"  reg {state};")
        lines.append(f"  reg {inverse};")
        lines.append("  always_latch begin")
        lines.append(f"    if ({expression(latch.attribute('enable'))}) begin")
        data = expression(latch.attribute("data_in"))
        lines.append(f"      {state} = {data};")
        lines.append(f"      {inverse} = ~({data});")
        lines.append("    end")
        lines.append("  end")

    # Outputs
    for pin, direction, group in pins:
        if direction != "output":
            continue
        function = group.attribute("function")
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        if group.attribute("three_state"):
            raise LibertyError(f"{name}: three-state output {pin} is not modelled")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chain_pass(library, name):
    """How a scan chain passes a cell: (kind, input pin, [(output pin, inverts)]), where kind is
    flop (scan input with SE high), latch (data input) or wire (a one-input gate), or None."""
    cell = library.cell(name)
    if cell.named("statetable"):
        return None
    pins = pins_of(cell)
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [(pin, parse_function(group.attribute("function") or "0")) for pin, direction, group in pins if direction == "output"]
    flops = cell.named("ff")
    latches = cell.named("latch")

    # Scan flop in shift: the state follows SI whatever D is
    if flops and "SI" in inputs and "SE" in inputs:
        state, inverse = flops[0].args
        next_state = parse_function(flops[0].attribute("next_state"))
        stored = []
        for value in (0, 1):
            results = {evaluate(next_state, {pin: 0 for pin in inputs} | {"SE": 1, "SI": value, "D": data}) for data in (0, 1)}
            if len(results) != 1:
                raise LibertyError(f"{name}: with SE high the state still follows D")
            stored.append(results.pop())
        return "flop", "SI", state_outputs(outputs, state, inverse, stored)

    # Latch: the state follows its data input while open
    if latches and not flops:
        state, inverse = latches[0].args
        data = parse_function(latches[0].attribute("data_in"))
        data_pins = sorted(variables(data))
        if len(data_pins) != 1:
            return None
        stored = [evaluate(data, {data_pins[0]: value}) for value in (0, 1)]
        return "latch", data_pins[0], state_outputs(outputs, state, inverse, stored)

    # One-input gate
    if flops or latches or len(inputs) != 1 or len(outputs) != 1:
        return None
    levels = [evaluate(outputs[0][1], {inputs[0]: value}) for value in (0, 1)]
    if levels not in ([0, 1], [1, 0]):
        return None
    return "wire", inputs[0], [(outputs[0][0], levels == [1, 0])]


def state_outputs(outputs, state, inverse, stored):
    """Outputs that show a stored bit, with whether each inverts the bit that was stored."""
    found = []
    for pin, function in outputs:
        if not variables(function) & {state, inverse}:
            continue
        levels = [evaluate(function, {state: bit, inverse: 1 - bit}) for bit in stored]
        if levels in ([0, 1], [1, 0]):
            found.append((pin, levels == [1, 0]))
    return found


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] in ("not",):
        return variables(tree[1])
    if tree[0] == "xor":
        return variables(tree[1]) | variables(tree[2])
    return set().union(*(variables(term) for term in tree[1]))


def cells_in(paths):
    """Cell names that the netlists instantiate, less the modules that they define."""
    used, defined = set(), set()
    for path in paths:
        text = Path(path).read_text()
        defined |= set(MODULE.findall(text))
        used |= {match[1] for match in INSTANCE.finditer(text) if match[1] not in KEYWORDS}
    return sorted(used - defined)


def hand_models(directory):
    found = set()
    for path in sorted(Path(directory).glob("*.sv")) + sorted(Path(directory).glob("*.v")):
        found |= set(MODULE.findall(path.read_text()))
    return found


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells that netlists use, from the Liberty functions.")
    parser.add_argument("netlists", nargs="+", help="netlists whose cells are modelled")
    parser.add_argument("-o", "--output", required=True, help="Verilog file to write")
    parser.add_argument("--liberty-dir", default=str(default_library_directory()), help="folder of the Liberty files")
    parser.add_argument("--models", default="models", help="folder of hand-written models, whose cells are left out")
    args = parser.parse_args()

    try:
        print(f"reading cells of {len(args.netlists)} netlists", flush=True)
        wanted = cells_in(args.netlists)
        skipped = hand_models(args.models)
        print(f"reading Liberty from {args.liberty_dir}", flush=True)
        library = Library(library_files(args.liberty_dir))
        modules, left = [], []
        for name in wanted:
            if name in skipped:
                left.append(name)
                continue
            if name not in library.where:
                raise LibertyError(f"{name} is neither in the Liberty files nor in {args.models}")
            modules.append(cell_module(library, name))
    except (LibertyError, OSError) as error:
        print(f"cell models: {error}", file=sys.stderr)
        return 1

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    header = f"// Generated by scripts/cell_models.py from {args.liberty_dir}; do not edit\n"
    output.write_text(header + "".join(modules))
    print(f"wrote {len(modules)} cell models to {output}; {len(left)} cells come from {args.models}: {' '.join(left)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
