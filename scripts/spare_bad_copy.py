#!/usr/bin/env python3
# Bad copies of a routed DEF for the spare check

import argparse
import re
import sys
from pathlib import Path

# Each fault: the pin moved, and the net it goes to (None leaves it floating; a pin name names
# the net on that pin)
FAULTS = {
    "untied": ("spare_g0_nand2_0 A", None),
    "output": ("spare_g0_inv_0 Y", "spare_g0_ff0 QN"),
    "data": ("spare_g0_ff0 D", "net:spare_g0_hi"),
    "enable": ("spare_g0_ff0 SE", "net:spare_g0_lo"),
}


def end_pattern(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s*")


def main():
    parser = argparse.ArgumentParser(description="Write a DEF copy with one spare connection made wrong.")
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--fault", choices=sorted(FAULTS), default="untied")
    arguments = parser.parse_args()
    text = arguments.source.read_text()
    moved, target = FAULTS[arguments.fault]
    instance, pin = moved.split()
    end = end_pattern(instance, pin)
    found = len(end.findall(text))
    if arguments.fault != "output" and found != 1:
        print(f"spare_bad_copy: {moved} appears {found} times in {arguments.source}, not once")
        return 1
    if arguments.fault != "output":
        text = end.sub("", text, count=1)
    if target is not None:
        if target.startswith("net:"):
            net = re.escape(target[4:])
            statement = re.compile(r"^(\s*- " + net + r" )", re.M)
        else:
            other_instance, other_pin = target.split()
            statement = re.compile(r"^(\s*- \S+ (?:\(\s*\S+\s+\S+\s*\)\s*)*?)(?=\(\s*" + re.escape(other_instance)
                                   + r"\s+" + re.escape(other_pin) + r"\s*\))", re.M)
        text, count = statement.subn(lambda match: match[1] + f"( {instance} {pin} ) ", text, count=1)
        if count != 1:
            print(f"spare_bad_copy: no net {target} in {arguments.source}")
            return 1
    arguments.copy.parent.mkdir(parents=True, exist_ok=True)
    arguments.copy.write_text(text)
    print(f"spare_bad_copy: {arguments.copy} has {moved} " + (f"moved to {target}" if target else "off its net"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
