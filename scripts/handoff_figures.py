#!/usr/bin/env python3
# Figures of the integration notes, read from the hand-off views

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
from clock_tree import CLOCK, read_registers  # noqa: E402
from flat_sessions import PARTITIONS, Session, Unreadable  # noqa: E402
LEVELS = ["vrc_part", "vrc_top"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift", "capture", "mbist"]


class FigureError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error}")


def lef_figures(path):
    """Outline, and the signal and supply pins by edge and layer, of a LEF abstract."""
    text = read(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise FigureError(f"{path} gives no SIZE")
    width, height = float(size[1]), float(size[2])
    pins = defaultdict(Counter)
    supplies = {}
    obstructions = set()
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match[1], match[2]
        use = re.search(r"USE\s+(\w+)", body)
        layers = re.findall(r"LAYER\s+(\w+)", body)
        rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
        if use and use[1] in ("POWER", "GROUND"):
            supplies[name] = (use[1], sorted(set(layers)), len(rects))
            continue
        if not rects:
            raise FigureError(f"{path}: pin {name} has no shape")
        x0, y0, x1, y1 = rects[0]
        gaps = {"W": x0, "E": width - x1, "S": y0, "N": height - y1}
        edge = min(gaps, key=gaps.get)
        pins[edge][layers[0] if layers else "?"] += 1
    body = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if body:
        obstructions = sorted(set(re.findall(r"LAYER\s+(\w+)", body[1])))
    return width, height, pins, supplies, obstructions


def sdc_references(path):
    found = {}
    for match in re.finditer(r"^# (\S+) reaches (\S+), the register nearest its mean arrival, at ([\d.]+) \(early\) to ([\d.]+) \(late\)",
                             read(path), re.M):
        found[match[1]] = (match[2], float(match[3]), float(match[4]))
    return found


def main():
    parser = argparse.ArgumentParser(description="Print the figures of the integration notes from the hand-off views.")
    parser.add_argument("folder", type=Path, nargs="?", default=ROOT / "build/handoff")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff")
    parser.add_argument("--check", type=Path, default=ROOT / "build/handoff_check")
    parser.add_argument("--clock-sessions", type=Path, default=ROOT / "build/checks/clock_tree",
                        help="the flat clock tree sessions of make own-checks, for insertion and skew at SS and FF")
    args = parser.parse_args()
    folder = args.folder
    try:
        sources = read(folder / "SOURCES").splitlines()
        print(f"hand-off in {folder}, built at {sources[0].removeprefix('source ')}")
        for line in sources[1:]:
            fields = line.split()
            print(f"  sign-off run of {fields[1]}: {fields[2]}")

        for level in LEVELS:
            width, height, pins, supplies, obstructions = lef_figures(folder / level / f"{level}.lef")
            print(f"{level}: outline {width:.3f} x {height:.3f} um, {width * height:.0f} um2, aspect {width / height:.2f}:1")
            for edge in "NESW":
                if pins[edge]:
                    layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(pins[edge].items()))
                    print(f"  {edge} edge: {sum(pins[edge].values())} signal pins, {layers}")
            for name, (use, layers, shapes) in sorted(supplies.items()):
                print(f"  supply {name} ({use.lower()}): {shapes} shapes on {', '.join(layers)}")
            print(f"  obstructions on {', '.join(obstructions) or 'no layer'}")

        for level in LEVELS:
            for corner in CORNERS:
                references = sdc_references(folder / level / f"{level}_func_{corner}.sdc")
                for clock, (pin, early, late) in sorted(references.items()):
                    print(f"{level} func {corner}: {clock} port delays count from {pin}, {early:.1f} to {late:.1f} ps")

        for level in LEVELS:
            head = read(folder / level / f"{level}_scan_chains.txt").splitlines()
            counts = next((line for line in head if line.startswith("chains ")), None)
            if counts is None:
                raise FigureError(f"{level}: the scan chain file gives no counts")
            print(f"{level} scan: {counts}")

        # Chains of the top by the level that holds their first element
        owners = defaultdict(list)
        chain = None
        for line in read(folder / "vrc_top/vrc_top_scan_chains.txt").splitlines():
            match = re.match(r"chain (\d+) in ", line)
            if match:
                chain = int(match[1])
            elif chain is not None and line.startswith("  "):
                instance = line.split()[2]
                owner = instance.split("/")[0] if instance.split("/")[0] in PARTITIONS else "top"
                owners[owner].append(chain)
                chain = None
        for owner in [*PARTITIONS, "top"]:
            numbers = owners[owner]
            if not numbers:
                raise FigureError(f"vrc_top: no scan chain starts in {owner}")
            span = f"scan_in[{min(numbers)}] to scan_in[{max(numbers)}]"
            if max(numbers) - min(numbers) + 1 != len(numbers):
                span += ", not contiguous"
            print(f"vrc_top scan: {len(numbers)} chains start in {owner}, {span}")
        taps = read(folder / "vrc_top/vrc_top_tap_sequences.txt")
        for match in re.finditer(r"^(sequence .*|  expect: .*)$", taps, re.M):
            print(f"TAP {match[1].strip()}")

        for corner in ("SS", "FF"):
            session = Session(args.clock_sessions, f"func_{corner}")
            registers = read_registers(args.clock_sessions / f"func_{corner}_registers.txt")
            on_clock = [(pin, entry[1], entry[3]) for pin, entry in registers.items() if entry[2] == [CLOCK]]
            sequential = [value for _, kind, value in on_clock if kind != "sram"]
            srams = [value for _, kind, value in on_clock if kind == "sram"]
            pins = [session.partition_clocks[f"{partition}/clk"] for partition in PARTITIONS]
            mean = sum(sequential) / len(sequential)
            print(f"clock {corner}: partition pins {min(pins):.1f} to {max(pins):.1f} ps, {len(sequential)} flops and latches "
                  f"{min(sequential):.1f} to {max(sequential):.1f} ps (mean {mean:.1f}, skew {max(sequential) - min(sequential):.1f}), "
                  f"{len(srams)} SRAM pins {min(srams):.1f} to {max(srams):.1f} ps, "
                  f"skew with them {max(sequential + srams) - min(sequential + srams):.1f}")

        for level in LEVELS:
            checks = json.loads(read(args.signoff / level / "report.json"))["checks"]
            for name in ("power", "ir"):
                for item in checks[name]["items"]:
                    if item["name"] == "total" or item["name"].startswith("drop/"):
                        print(f"{level} {name} {item['name']}: {item['text']}")
            for item in checks["drc"]["notes"] + checks["lvs"]["notes"]:
                print(f"{level} layout note: {item}")
        verdict = read(args.check / "verdict.txt").splitlines()
        worst = max((abs(float(match[1])) for line in verdict if line.startswith("PASS")
                     for match in [re.search(r"difference ([-+][\d.]+) ps", line)] if match), default=0.0)
        print(f"hand-off check: {verdict[-1]}, largest passing difference {worst:.3f} ps")
        for line in verdict:
            if line.startswith("FAIL"):
                print(f"  {line}")

        manifest = read(folder / "MANIFEST").splitlines()
        total = 0
        for line in manifest:
            fields = line.split()
            if len(fields) == 3 and fields[0].isdigit():
                total += int(fields[0])
                size = int(fields[0])
                print(f"file {fields[2]} " + (f"{size / 1e6:.1f} MB" if size >= 1e6 else f"{size / 1e3:.1f} kB"))
        print(f"files in all {total / 1e6:.1f} MB")
    except (FigureError, Unreadable, IndexError, KeyError, ValueError) as error:
        print(f"figures: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
