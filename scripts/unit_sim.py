#!/usr/bin/env python3
"""Run the unit benches of the crossbar, the TAP, the skid buffer and the result read-out."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

BENCHES = {
    "xbar": {"top": "vrc_xbar_tb", "files": ["rtl/vrc_xbar.sv", "tb/vrc_xbar_tb.sv"], "verdict": "XBAR"},
    "tap": {"top": "vrc_tap_tb", "files": ["rtl/vrc_sync.sv", "rtl/vrc_tap.sv", "tb/vrc_tap_tb.sv"], "verdict": "TAP"},
    "skid": {"top": "vrc_skid_tb", "files": ["rtl/vrc_skid_buffer.sv", "tb/vrc_skid_tb.sv"], "verdict": "SKID"},
    "result": {"top": "vrc_result_tb", "files": ["rtl/vrc_head_fifo.sv", "rtl/vrc_result_out.sv", "tb/vrc_result_tb.sv"],
               "verdict": "RESULT"},
}


def say(text):
    print(text, flush=True)


def simulator_command(given):
    """The simulator command: the option, UNIT_SIMULATOR, or SIM and SIM_FLAGS of the tool layer."""
    if given:
        return shlex.split(given)
    if os.environ.get("UNIT_SIMULATOR"):
        return shlex.split(os.environ["UNIT_SIMULATOR"])
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", str(ROOT / "tools/tools.mk"),
                             "--eval", "print-simulator: ; @echo $(SIM) $(SIM_FLAGS)", "print-simulator", "THREADS=4"],
                            capture_output=True, text=True, cwd=ROOT)
    command = result.stdout.strip()
    if result.returncode != 0 or not command:
        sys.exit(f"unit: cannot read the simulator from tools/tools.mk: {result.stderr.strip()}")
    return shlex.split(command)


def run_bench(name, simulator, out, replace=None, timeout=600):
    """Run one bench; replace maps a design file to a stand-in. True when it passes."""
    bench = BENCHES[name]
    files = [str((replace or {}).get(path, ROOT / path)) for path in bench["files"]]
    log = out / f"{name}.log"
    command = [*simulator, *files, "--top-module", bench["top"]]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        say(f"unit {name}: FAIL, no verdict within {timeout} s")
        return False
    text = result.stdout + result.stderr
    log.write_text(text)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    errors = [line for line in text.splitlines() if line.startswith("ERROR") or "error:" in line]
    passed = (result.returncode == 0 and not errors and bool(lines) and lines[-1] == f"{bench['verdict']} PASS")
    if passed:
        say(f"unit {name}: pass")
    else:
        last = lines[-1] if lines else "no output"
        say(f"unit {name}: FAIL ({last}; {len(errors)} error lines), see {log}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="*", default=sorted(BENCHES), help="benches to run")
    parser.add_argument("--simulator", help="simulator command (default: SIM and SIM_FLAGS of tools/tools.mk)")
    parser.add_argument("--out", default="build/unit", help="folder for the logs")
    args = parser.parse_args()
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    simulator = simulator_command(args.simulator)
    failed = [name for name in args.benches if not run_bench(name, simulator, out)]
    say("UNIT PASS" if not failed else f"UNIT FAIL: {' '.join(failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
