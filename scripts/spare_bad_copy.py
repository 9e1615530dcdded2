#!/usr/bin/env python3
# A bad copy of a routed DEF for the spare check: one spare gate input taken off its tie net,
# so that it floats. The spare check must fail on the copy.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a DEF copy with one spare gate input untied.")
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--pin", default="spare_g0_nand2_0 A", help="instance and pin to untie")
    arguments = parser.parse_args()
    text = arguments.source.read_text()
    instance, pin = arguments.pin.split()
    end = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s*")
    found = len(end.findall(text))
    if found != 1:
        print(f"spare_bad_copy: {arguments.pin} appears {found} times in {arguments.source}, not once")
        return 1
    arguments.copy.parent.mkdir(parents=True, exist_ok=True)
    arguments.copy.write_text(end.sub("", text, count=1))
    print(f"spare_bad_copy: {arguments.copy} has {arguments.pin} off its net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
