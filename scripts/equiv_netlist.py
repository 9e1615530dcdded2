#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import fnmatch
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DECLARATION = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?)([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\(.*)$", re.S)
OUTPUT_PIN = re.compile(r"\.(?:Y|QN|Q|GCLK)\s*\(\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)\s*\)")

# Gates that a mutant swaps for their complement, with the cell put in. Each pair has the same pins.
COMPLEMENTS = [("AND2x*", "NAND2x1_ASAP7_75t_R"), ("OR2x*", "NOR2x1_ASAP7_75t_R"),
               ("XOR2x*", "XNOR2x1_ASAP7_75t_R"), ("XNOR2x*", "XOR2x1_ASAP7_75t_R"),
               ("BUFx*", "INVx2_ASAP7_75t_R"), ("INVx*", "BUFx2_ASAP7_75t_R")]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist that the equivalence checker compares with the RTL.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True, help="module whose ports are changed")
    parser.add_argument("--remove-port", action="append", default=[], help="output port that becomes an internal wire")
    parser.add_argument("--drop-cells", action="append", default=[], help="pattern of cell types without pins to leave out")
    parser.add_argument("--mutate", action="store_true",
                        help="swap the gate that drives an output port for its complement, for a check that must fail")
    parser.add_argument("--instance", help="instance to swap under --mutate, in place of the first gate that drives an output port")
    return parser.parse_args()


def statements(lines):
    """Yield each statement of the netlist as one string; instances may span lines."""
    pending = []
    for line in lines:
        if pending:
            pending.append(line)
            if line.rstrip().endswith(";"):
                yield "\n".join(pending)
                pending = []
            continue
        if INSTANCE.match(line) and not line.rstrip().endswith(";"):
            pending = [line]
            continue
        yield line
    if pending:
        yield "\n".join(pending)


def port_bits(declaration):
    """Names of the single bits of a declared port."""
    name = declaration[6]
    if declaration[4] is None:
        return {name}
    high, low = int(declaration[4]), int(declaration[5])
    return {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}


def complement(cell):
    for pattern, replacement in COMPLEMENTS:
        if fnmatch.fnmatchcase(cell, pattern):
            return replacement
    return None


def rewrite(text, args):
    out = []
    removed = set()
    outputs = set()
    dropped = 0
    mutated = None
    in_top = False
    header = None

    for statement in statements(text.splitlines()):
        # Rewrite the port list of the top module
        if header is not None or (MODULE.match(statement) and MODULE.match(statement)[1] == args.top):
            header = (header or []) + [statement]
            if ");" not in statement:
                continue
            joined = " ".join(header)
            header = None
            in_top = True
            start = joined.index("(")
            names = [name.strip() for name in joined[start + 1:joined.rindex(")")].split(",")]
            removed.update(name for name in names if name in args.remove_port)
            kept = [name for name in names if name and name not in args.remove_port]
            out.append(joined[:start] + "(" + ",\n    ".join(kept) + ");")
            continue
        if MODULE.match(statement):
            in_top = False
        if re.match(r"^\s*endmodule", statement):
            in_top = False

        # Turn removed output ports into wires
        declaration = DECLARATION.match(statement)
        if in_top and declaration:
            if declaration[6] in args.remove_port:
                out.append(f"{declaration[1]}wire{declaration[3]}{declaration[6]};")
                continue
            if declaration[2] == "output":
                outputs.update(port_bits(declaration))

        instance = INSTANCE.match(statement)
        if instance:
            cell, name, rest = instance[2], instance[4], instance[5]

            # Leave out physical cells without pins
            if re.fullmatch(r"\s*\(\s*\)\s*;\s*", rest) and any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.drop_cells):
                dropped += 1
                continue

            # Swap one gate for its complement
            if args.mutate and mutated is None and in_top:
                replacement = complement(cell)
                if args.instance:
                    chosen = name == args.instance
                    if chosen and not replacement:
                        raise SystemExit(f"equiv_netlist: instance {name} is a {cell}, which has no complement here")
                else:
                    driven = [net.strip() for net in OUTPUT_PIN.findall(rest)]
                    chosen = replacement is not None and any(net in outputs for net in driven)
                if chosen:
                    mutated = (name, cell, replacement)
                    statement = f"{instance[1]}{replacement}{instance[3]}{name}{rest}"
        out.append(statement)

    return out, removed, dropped, mutated


def main():
    args = parse_arguments()
    if not args.netlist.is_file():
        print(f"equiv_netlist: no netlist {args.netlist}", file=sys.stderr)
        return 1

    print(f"equiv_netlist: reading {args.netlist}", flush=True)
    out, removed, dropped, mutated = rewrite(args.netlist.read_text(), args)

    missing = set(args.remove_port) - removed
    if missing:
        print(f"equiv_netlist: module {args.top} has no port {', '.join(sorted(missing))}", file=sys.stderr)
        return 1
    if args.mutate and mutated is None:
        print("equiv_netlist: found no gate to swap", file=sys.stderr)
        return 1

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(out) + "\n")
    print(f"equiv_netlist: wrote {args.output}, {dropped} physical cells left out, "
          f"ports made internal: {', '.join(sorted(removed)) or 'none'}")
    if mutated:
        print(f"equiv_netlist: instance {mutated[0]} changed from {mutated[1]} to {mutated[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
