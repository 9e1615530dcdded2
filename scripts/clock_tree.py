#!/usr/bin/env python3
# Clock insertion, skew and clock-path slew verdicts

import argparse
import re
import sys
from pathlib import Path

from flat_sessions import CORNERS, MODES, PARTITIONS, Report, Unreadable, check_design, sessions

# Clock budgets of the architecture plan (Floorplan and clock), in ps at SS
TOP_PIN_MAX_PS = 250.0
PARTITION_TREE_MAX_PS = 350.0
INSERTION_MAX_PS = 650.0
SKEW_MAX_PS = 120.0
CLOCK = "clk"
INSERTION_SESSION = "func_SS"


def read_registers(path):
    """{pin: (cell, kind, clocks, latency)}. The latency is the earlier of the two edges'
    arrivals, which is the one launched by the rising source edge whether or not the tree
    inverts the clock on its way."""
    registers = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6 or fields[2] not in ("flop", "latch", "sram"):
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        try:
            rise, fall = float(fields[4]), float(fields[5])
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        registers[fields[0]] = (fields[1], fields[2], fields[3].split(","), min(rise, fall))
    if not registers:
        raise Unreadable(f"{path} lists no register")
    return registers


def read_slews(path):
    """[(pin, cell, clocks, slew)] at every pin of the clock network."""
    slews = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            slews.append((fields[0], fields[1], fields[3].split(","), float(fields[4])))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
    if not slews:
        raise Unreadable(f"{path} lists no clock pin")
    return slews


def slew_limits(paths):
    """{clock: limit in ps} from set_max_transition -clock_path in the clock constraints.
    A limit on [all_clocks] is kept under '*'."""
    limits = {}
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if not line.startswith("set_max_transition") or "-clock_path" not in line:
                continue
            words = re.sub(r"\s+-clock_path\b", "", line[len("set_max_transition"):]).strip()
            match = re.fullmatch(r"(\d+(?:\.\d+)?)\s+(?:\[all_clocks\]|\[get_clocks\s+\{?([^\]}]*)\}?\])", words)
            if not match:
                raise Unreadable(f"{path}:{number}: cannot read the clock-path limit '{line}'")
            for clock in (match[2].split() if match[2] else ["*"]):
                limits[clock] = min(float(match[1]), limits.get(clock, float("inf")))
    return limits


def worst(values, count=3):
    return ", ".join(f"{name} {value:.1f}" for name, value in sorted(values, key=lambda item: -item[1])[:count])


def check_insertion(report, session, registers):
    label = f"clock/{session.name}"
    on_clock = {pin: entry for pin, entry in registers.items() if entry[2] == [CLOCK]}
    if not any(entry[1] != "sram" for entry in on_clock.values()):
        raise Unreadable(f"{session.name}: no flop or latch on {CLOCK} alone")
    others = len(registers) - len(on_clock)
    if others:
        report.note(f"{label}/other_clocks", f"{others} register pins that {CLOCK} may reach carry another clock in this mode and are left out")
    pins = {}
    for partition in PARTITIONS:
        pin = f"{partition}/clk"
        if pin not in session.partition_clocks:
            raise Unreadable(f"{session.name}: no arrival at {pin}")
        pins[partition] = session.partition_clocks[pin]

    # Top share: port to each partition clock pin
    top_share = max(pins.values())
    report.item(f"{label}/top_to_partitions", top_share <= TOP_PIN_MAX_PS,
                f"{min(pins.values()):.1f} to {top_share:.1f} ps at the partition clock pins, against {TOP_PIN_MAX_PS:g}")

    # Partition share: partition clock pin to its own registers
    for partition, arrival in pins.items():
        inside = [(pin, entry[3] - arrival) for pin, entry in on_clock.items() if pin.startswith(partition + "/")]
        if not inside:
            raise Unreadable(f"{session.name}: no register of {CLOCK} in {partition}")
        late = max(delay for _, delay in inside)
        report.item(f"{label}/{partition}_tree", late <= PARTITION_TREE_MAX_PS,
                    f"{len(inside)} pins, SRAMs included, {min(delay for _, delay in inside):.1f} to {late:.1f} ps behind {partition}/clk,"
                    f" against {PARTITION_TREE_MAX_PS:g}; latest {worst(inside, 2)}")

    # Whole tree: port to every register, the SRAMs included
    everything = [(pin, entry[3]) for pin, entry in on_clock.items()]
    top_own = [(pin, entry[3]) for pin, entry in on_clock.items() if not pin.startswith(tuple(p + "/" for p in PARTITIONS))]
    latest = max(value for _, value in everything)
    own = (f"the top's own {len(top_own)} at {min(v for _, v in top_own):.1f} to {max(v for _, v in top_own):.1f}"
           if top_own else "none of the top's own")
    report.item(f"{label}/insertion", latest <= INSERTION_MAX_PS,
                f"{len(everything)} pins, latest {latest:.1f} ps against {INSERTION_MAX_PS:g} ({own}); {worst(everything)}")

    # Skew over the flops and latches. The SRAM clock pins are hung ahead of the registers on
    # purpose (the clock tree scripts give them a lead), so they are shown apart.
    sequential = [(pin, entry[3]) for pin, entry in on_clock.items() if entry[1] != "sram"]
    values = [value for _, value in sequential]
    mean = sum(values) / len(values)
    skew = max(values) - min(values)
    earliest = sorted(sequential, key=lambda item: item[1])[:3]
    report.item(f"{label}/skew", skew <= SKEW_MAX_PS,
                f"{len(values)} flops and latches {min(values):.1f} to {max(values):.1f} ps (mean {mean:.1f}), skew {skew:.1f}"
                f" against {SKEW_MAX_PS:g}; latest {worst(sequential, 2)}; earliest {', '.join(f'{pin} {value:.1f}' for pin, value in earliest[:2])}")
    srams = [(pin, entry[3]) for pin, entry in on_clock.items() if entry[1] == "sram"]
    if srams:
        sram_values = [value for _, value in srams]
        report.note(f"{label}/sram_clock_pins",
                    f"{len(srams)} pins {min(sram_values):.1f} to {max(sram_values):.1f} ps, {mean - max(sram_values):.1f} to"
                    f" {mean - min(sram_values):.1f} ps ahead of the register mean; skew with them {max(values + sram_values) - min(values + sram_values):.1f} ps")
        with_srams = values + sram_values
        report.note(f"{label}/skew_with_srams",
                    f"{len(values)} flops and latches and {len(srams)} SRAM clock pins {min(with_srams):.1f} to {max(with_srams):.1f} ps,"
                    f" skew {max(with_srams) - min(with_srams):.1f} ps; not judged, since the SRAM pins lead on purpose")
        check_sram_lead(report, session.name, sequential, srams)
    return top_share, skew, latest


def level_of(pin):
    return next((partition for partition in PARTITIONS if pin.startswith(partition + "/")), "top")


def check_sram_lead(report, name, sequential, srams):
    """Note how far the SRAM clock pins of each level lead the flops and latches of that level,
    which is the level whose clock tree hung them."""
    for level in [*PARTITIONS, "top"]:
        registers = [value for pin, value in sequential if level_of(pin) == level]
        macros = [value for pin, value in srams if level_of(pin) == level]
        if not macros:
            continue
        if not registers:
            raise Unreadable(f"{name}: SRAM clock pins in {level} but no flop or latch to compare them with")
        mean, earliest = sum(registers) / len(registers), min(registers)
        report.note(f"clock/{name}/sram_lead/{level}",
                    f"{len(macros)} SRAM clock pins at {min(macros):.1f} to {max(macros):.1f} ps lead the {len(registers)} flops and latches"
                    f" of {level} by {mean - max(macros):.1f} to {mean - min(macros):.1f} ps against their mean ({mean:.1f})"
                    f" and by {earliest - max(macros):.1f} to {earliest - min(macros):.1f} ps against the earliest ({earliest:.1f})")


def check_slews(report, session, slews, limits):
    label = f"clock/{session.name}/slew"
    largest = max(slews, key=lambda item: item[3])
    if not limits:
        report.note(label, f"{len(slews)} clock pins, largest {largest[3]:.1f} ps at {largest[0]} ({largest[1]}); no clock-path limit to hold it to")
        return largest[3]
    for clock, limit in sorted(limits.items()):
        pins = [entry for entry in slews if clock == "*" or clock in entry[2]]
        if not pins:
            report.item(f"{label}/{clock}", False, f"the limit names clock {clock}, whose network holds no pin in this session")
            continue
        over = [entry for entry in pins if entry[3] > limit]
        high = max(pins, key=lambda item: item[3])
        report.item(f"{label}/{clock}", not over,
                    f"{len(pins)} pins, largest {high[3]:.1f} ps at {high[0]} ({high[1]}), against {limit:g}"
                    + (f"; {len(over)} over, such as {', '.join(f'{pin} {slew:.1f}' for pin, _, _, slew in over[:3])}" if over else ""))
    return largest[3]


def main():
    parser = argparse.ArgumentParser(description="Judge the clock tree sessions: insertion and skew in the functional mode at SS, and clock-path slew in every mode and corner.")
    parser.add_argument("folder", help="the sessions' folder (build/checks/clock)")
    parser.add_argument("--constraints", nargs="+", default=sorted(str(path) for path in Path("constraints").glob("*clocks.sdc")),
                        help="the clock constraints that may set clock-path slew limits")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    report = Report()
    limits = {}
    try:
        if not args.constraints:
            raise Unreadable("no clock constraints to read limits from")
        limits = slew_limits(args.constraints)
        print(f"clock-path slew limits from {', '.join(args.constraints)}: "
              + (", ".join(f"{clock} {limit:g} ps" for clock, limit in sorted(limits.items())) or "none"), flush=True)
    except (OSError, Unreadable) as error:
        report.item("clock/slew_limits", False, str(error))

    names = [f"{mode}_{corner}" for mode in args.modes for corner in args.corners]
    print(f"reading {len(names)} clock tree sessions from {args.folder}", flush=True)
    table = []
    found = sessions(report, args.folder, "clock", names)
    if INSERTION_SESSION in names and INSERTION_SESSION not in found:
        report.item(f"clock/{INSERTION_SESSION}/insertion", False, "no session to measure insertion and skew in")
    for name, session in found.items():
        label = f"clock/{name}"
        try:
            check_design(report, label, session)
            if name == INSERTION_SESSION:
                print(f"measuring insertion and skew of {CLOCK} in {name}", flush=True)
                check_insertion(report, session, read_registers(session.listed_file("registers")))
            largest = check_slews(report, session, read_slews(session.listed_file("slews")), limits)
            table.append((name, largest, session.value("elapsed_s")))
        except Unreadable as error:
            report.item(f"{label}/read", False, str(error))

    if table:
        print()
        print(f"{'session':<12} {'largest clock slew ps':>22} {'time s':>7}")
        for name, largest, elapsed in table:
            print(f"{name:<12} {largest:>22.1f} {elapsed:>7}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
