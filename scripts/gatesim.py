#!/usr/bin/env python3
# Gate-level simulations of the routed netlists

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
FILLER = re.compile(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$")
BIST_LIMIT_CYCLES = 50_000
PART_MACROS = [f"u_bank{index}" for index in range(8)] + [f"u_map{index}" for index in range(4)]
TOP_MACROS = [f"u_tile_buffer.u_depth{index}" for index in range(4)] + [f"u_tile_buffer.u_record{index}" for index in range(4)]
PARTITIONS = [f"u_part{index}" for index in range(4)]


class GateSimError(Exception):
    pass


def say(text):
    print(text, flush=True)


def simulator_command(given):
    """The simulator command: the option, GATESIM_SIMULATOR, or SIM and SIM_FLAGS of the tool layer."""
    if given:
        return shlex.split(given)
    if os.environ.get("GATESIM_SIMULATOR"):
        return shlex.split(os.environ["GATESIM_SIMULATOR"])
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", str(ROOT / "tools/tools.mk"),
                             "--eval", "print-simulator: ; @echo $(SIM) $(SIM_FLAGS)", "print-simulator", "THREADS=4"],
                            capture_output=True, text=True, cwd=ROOT)
    command = result.stdout.strip()
    if result.returncode != 0 or not command:
        raise GateSimError(f"cannot read the simulator from tools/tools.mk: {result.stderr.strip()}")
    return shlex.split(command)


def newer(target, sources):
    return target.exists() and all(target.stat().st_mtime >= Path(source).stat().st_mtime for source in sources)


def prepare(args):
    """Netlists without fill cells, and models of the cells they use."""
    folder = args.out / "netlist"
    folder.mkdir(parents=True, exist_ok=True)
    inputs = [("vrc_top", args.top_netlist), ("vrc_part", args.part_netlist)]
    for level, path in inputs:
        if not path.is_file():
            raise GateSimError(f"{path} is missing; write it with make netlists")
    hand = sorted(args.models.glob("*.sv"))
    if not hand:
        raise GateSimError(f"{args.models} holds no models")

    # Write each file beside its place and move it there, so that runs side by side see whole files
    prepared = []
    for level, path in inputs:
        target = folder / f"{level}.v"
        if not newer(target, [path]):
            say(f"prepare: {path} without fill and tap cells")
            kept, dropped = [], 0
            with open(path) as source:
                for line in source:
                    if FILLER.match(line):
                        dropped += 1
                    else:
                        kept.append(line)
            partial = target.with_suffix(f".{os.getpid()}.tmp")
            partial.write_text("".join(kept))
            os.replace(partial, target)
            say(f"prepare: {target}, {dropped} cells without pins left out")
        prepared.append(target)
    cells = folder / "cells.v"
    generator = Path(__file__).resolve().parent / "cell_models.py"
    if not newer(cells, prepared + hand + [generator]):
        say("prepare: cell models from Liberty")
        partial = cells.with_suffix(f".{os.getpid()}.tmp")
        result = subprocess.run([sys.executable, str(generator), *map(str, prepared), "-o", str(partial),
                                 "--liberty-dir", str(args.liberty_dir), "--models", str(args.models)],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            raise GateSimError(f"cell models failed: {result.stderr.strip()}")
        os.replace(partial, cells)

    # Give the netlists and models, which set no time unit, the testbenches' unit
    timescale = folder / "timescale.v"
    if not timescale.exists():
        timescale.write_text("`timescale 1ns/1ps\n")
    return [str(timescale), *map(str, prepared), str(cells), *map(str, hand)]


def read_design(args):
    say("reading the netlists")
    modules = {}
    for path in (args.out / "netlist/vrc_part.v", args.out / "netlist/vrc_top.v"):
        modules.update(netlist.read_netlist(path))
    for name in ("vrc_top", "vrc_part"):
        if name not in modules:
            raise GateSimError(f"the netlists define no module {name}")
    return modules


def copy_output(stream, log, lines):
    for line in stream:
        log.write(line)
        lines.append(line.rstrip("\n"))
        if re.match(r"(scan|bist|xcheck):|(SCAN|BIST|XCHECK) (PASS|FAIL)", line):
            say(f"  {line.rstrip()}")


def run_simulation(args, job, name, sources, plusargs):
    """Compile and run one testbench; returns (exit code or None on time-out, output, seconds)."""
    folder = args.out / job
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / f"{name}.f"
    file_list.write_text("".join(f"{line}\n" for line in [f"+incdir+{folder}", *sources]))
    log = folder / f"{name}.log"
    command = [*args.simulator, "-f", str(file_list), *plusargs]
    say(f"{job}: run {name}: {' '.join(command)}")
    start = time.monotonic()
    lines = []
    timed_out = False
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        reader = threading.Thread(target=copy_output, args=(process.stdout, output, lines), daemon=True)
        reader.start()
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            timed_out = True
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        reader.join()
    seconds = time.monotonic() - start
    if timed_out:
        say(f"{job}: {name} timed out after {seconds:.0f} s, see {log}")
        return None, lines, seconds
    say(f"{job}: {name} ended with exit code {process.returncode} after {seconds:.1f} s, see {log}")
    return process.returncode, lines, seconds


def verdict(code, lines, word):
    """PASS only for exit code 0 with the pass line and no fail line."""
    passed = any(line.strip() == f"{word} PASS" for line in lines)
    failed = any(line.strip() == f"{word} FAIL" for line in lines)
    return code == 0 and passed and not failed


def failed_cleanly(code, lines, word):
    """A run that was meant to fail: it ended by itself, non-zero, with the fail line."""
    passed = any(line.strip() == f"{word} PASS" for line in lines)
    failed = any(line.strip() == f"{word} FAIL" for line in lines)
    return code is not None and code != 0 and failed and not passed


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_header(path, lines, sources):
    text = f"// Generated by scripts/gatesim.py from {', '.join(map(str, sources))}; do not edit\n"
    path.write_text(text + "".join(f"{line}\n" for line in lines))


# Scan shift through every chain
def trace_chains(library, modules, top="vrc_top"):
    """[(scan_in bit, chain)] in port order, and the problems of the trace."""
    tracer = netlist.Tracer(library, modules)
    try:
        chains = tracer.chains(top)
    except netlist.ChainError as error:
        raise GateSimError(f"scan: {error}")
    ordered = sorted(chains.items(), key=lambda item: int(re.search(r"\d+", item[0])[0]))
    problems = [f"{start} ends at {chain['out']}" for start, chain in ordered if chain["out"] != start.replace("scan_in", "scan_out")]
    problems += [f"{start} holds no flop" for start, chain in ordered if chain["flops"] == 0]
    return ordered, problems


def write_chains(folder, ordered, sources):
    """The chain table for the report and the expected lengths and polarities for the testbench."""
    folder.mkdir(parents=True, exist_ok=True)
    report = [f"{'in':<14} {'out':<14} {'flops':>6} {'latches':>8} {'inverted':>9}  through"]
    report += [f"{start:<14} {chain['out']:<14} {chain['flops']:>6} {chain['latches']:>8} {'yes' if chain['inverted'] else 'no':>9}  "
               f"{' '.join(chain['segments']) or 'top'}" for start, chain in ordered]
    (folder / "chains.txt").write_text("\n".join(report) + "\n")
    lengths = [chain["flops"] for _, chain in ordered]
    write_header(folder / "vrc_scan_chains.svh", [
        f"localparam int CHAINS = {len(ordered)};",
        f"localparam int LONGEST = {max(lengths)};",
        "localparam int CHAIN_FLOPS [CHAINS] = '{" + ", ".join(str(value) for value in lengths) + "};",
        "localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(str(int(chain["inverted"])) for _, chain in ordered) + "};",
    ], sources)
    return lengths


def scan_job(args, sources):
    modules = read_design(args)
    say("scan: tracing the chains through the partitions")
    library = cell_models.Library(cell_models.library_files(args.liberty_dir))
    ordered, problems = trace_chains(library, modules)
    folder = args.out / "scan"
    lengths = write_chains(folder, ordered, [args.top_netlist, args.part_netlist])
    say(f"scan: {len(ordered)} chains of {min(lengths)} to {max(lengths)} flops, "
        f"{sum(chain['latches'] for _, chain in ordered)} lockup latches, listed in {folder / 'chains.txt'}")

    bench = [*sources, str(args.benches / "vrc_tap_driver.sv"), str(args.benches / "vrc_scan_tb.sv")]
    code, lines, seconds = run_simulation(args, "scan", "shift", bench, [])
    good = verdict(code, lines, "SCAN")
    failed_chains = [line for line in lines if re.match(r"scan: chain \d+ FAIL", line)]
    results = [f"shift through {len(ordered)} chains: {'pass' if good else 'FAIL'} ({seconds:.1f} s)"]
    if problems:
        results.append(f"trace: FAIL, {'; '.join(problems[:5])}")

    # The same shift with scan_en held low must fail on every chain
    code, lines, seconds = run_simulation(args, "scan", "shift_without_enable", bench, ["+no_scan_enable"])
    caught = [line for line in lines if re.match(r"scan: chain \d+ FAIL", line)]
    bad_seen = failed_cleanly(code, lines, "SCAN") and len(caught) == len(ordered)
    results.append(f"shift with scan_en held low fails on {len(caught)} of {len(ordered)} chains: "
                   f"{'as expected' if bad_seen else 'FAIL, expected every chain to fail'} ({seconds:.1f} s)")
    return good and bad_seen and not problems, results + [f"  {line}" for line in failed_chains[:20]]


# Memory BIST through the TAP
def status_bit(macro_path):
    """MBIST_STATUS bit of a macro given as u_partN/u_bankM, u_partN/u_mapM or u_depthM, u_recordM."""
    parts = macro_path.split("/")
    if len(parts) == 2 and parts[0] in PARTITIONS and parts[1] in PART_MACROS:
        return 1 + 12 * PARTITIONS.index(parts[0]) + PART_MACROS.index(parts[1])
    name = f"u_tile_buffer.{parts[0]}" if len(parts) == 1 else None
    if name in TOP_MACROS:
        return 49 + TOP_MACROS.index(name)
    raise GateSimError(f"bist: no macro {macro_path}")


def bist_job(args, sources):
    modules = read_design(args)
    top, part = modules["vrc_top"], modules["vrc_part"]

    # Probe of the engines' combined done flag, and the read data net of the bad memory
    done_flops = [name for name in top.instances if re.fullmatch(r"bist_done_all(\$\S*)?", name)]
    if len(done_flops) != 1:
        raise GateSimError(f"bist: found {len(done_flops)} flops for bist_done_all in the top")
    done_cell = top.instances[done_flops[0]][0]
    done_pins = [pin for pin in top.instances[done_flops[0]][1] if pin in ("Q", "QN")]
    if len(done_pins) != 1:
        raise GateSimError(f"bist: {done_flops[0]} ({done_cell}) has no single Q or QN output")
    match = re.fullmatch(r"([\w/]+):(\d+):([01])", args.stuck)
    if not match:
        raise GateSimError(f"bist: --stuck {args.stuck} is not MACRO:BIT:VALUE")
    macro_path, bit, value = match[1], int(match[2]), int(match[3])
    stuck_bit = status_bit(macro_path)
    pieces = macro_path.split("/")
    module, scope = (part, f"dut.{pieces[0]}") if len(pieces) == 2 else (top, "dut")
    macro = f"{pieces[-1]}.u_macro" if len(pieces) == 2 else f"u_tile_buffer.{pieces[0]}.u_macro"
    if macro not in module.instances:
        raise GateSimError(f"bist: {module.name} has no instance {macro}")
    read_bits = module.instances[macro][1].get("rd_out", [])
    index = len(read_bits) - 1 - bit
    if not 0 <= index < len(read_bits) or read_bits[index] is None:
        raise GateSimError(f"bist: {macro} has no connected rd_out[{bit}]")
    folder = args.out / "bist"
    folder.mkdir(parents=True, exist_ok=True)
    write_header(folder / "vrc_bist_probes.svh", [
        f"`define VRC_BIST_DONE_PROBE {'~' if done_pins[0] == 'QN' else ''}dut.{escaped(done_flops[0])}.{done_pins[0]}",
        f"`define VRC_BIST_STUCK_NET {scope}.{escaped(read_bits[index])}",
        f"localparam bit STUCK_VALUE = 1'b{value};",
        f"localparam int STUCK_STATUS_BIT = {stuck_bit};",
        f"localparam string STUCK_NAME = \"{macro_path} rd_out[{bit}] stuck at {value}\";",
    ], [args.top_netlist, args.part_netlist])
    say(f"bist: done probe {done_flops[0]}, bad memory {macro_path} rd_out[{bit}] stuck at {value} (status bit {stuck_bit})")

    bench = [*sources, str(args.benches / "vrc_tap_driver.sv"), str(args.benches / "vrc_bist_tb.sv")]
    code, lines, seconds = run_simulation(args, "bist", "march", bench, [f"+limit_cycles={BIST_LIMIT_CYCLES}"])
    good = verdict(code, lines, "BIST")
    cycles = [line.removeprefix("bist: ") for line in lines if line.startswith("bist: all engines done after")]
    results = [f"March C- on 56 macros: {'pass' if good else 'FAIL'}; {cycles[-1] if cycles else 'no cycle count'} ({seconds:.1f} s)"]

    # A stuck read data bit must show as a fail of that macro alone
    code, lines, seconds = run_simulation(args, "bist", "march_bad_memory", bench, [f"+limit_cycles={BIST_LIMIT_CYCLES}", "+stuck"])
    fails = [line for line in lines if line.startswith("bist: fail bits")]
    bad_seen = failed_cleanly(code, lines, "BIST") and fails == [f"bist: fail bits {stuck_bit}"]
    if bad_seen:
        outcome = f"fails on status bit {stuck_bit} alone, as expected"
    else:
        outcome = f"FAIL, expected status bit {stuck_bit} alone, {fails[-1] if fails else 'no fail bits reported'}"
    results.append(f"March C- with {macro_path} rd_out[{bit}] stuck at {value}: {outcome} ({seconds:.1f} s)")
    return good and bad_seen, results


# Unknown control outputs after reset, in four states
def xcheck_job(args, sources):
    bench = [*sources, str(args.benches / "vrc_tap_driver.sv"), str(args.benches / "vrc_xcheck_tb.sv")]
    code, lines, seconds = run_simulation(args, "xcheck", "reset", bench, [])
    good = verdict(code, lines, "XCHECK")
    results = [f"control outputs after the resets at their minimum lengths: {'pass' if good else 'FAIL'} ({seconds:.1f} s)"]
    results += [f"  {line}" for line in lines if line.startswith("xcheck: unknown")][:10]

    # Without the APB reset the APB outputs must stay unknown
    code, lines, seconds = run_simulation(args, "xcheck", "reset_without_presetn", bench, ["+preset_cycles=0"])
    unknown = [line for line in lines if line.startswith("xcheck: unknown")]
    bad_seen = failed_cleanly(code, lines, "XCHECK") and any("pready" in line for line in unknown)
    results.append(f"the same without presetn: {'unknown pready found, as expected' if bad_seen else 'FAIL, expected an unknown pready'} ({seconds:.1f} s)")
    return good and bad_seen, results


JOBS = {"scan": scan_job, "bist": bist_job, "xcheck": xcheck_job}


def main():
    parser = argparse.ArgumentParser(description="Gate-level simulations of the routed netlists: scan shift, memory BIST and unknowns after reset.")
    parser.add_argument("jobs", nargs="+", choices=[*JOBS, "all"], help="simulations to run")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/vrc_top/final.v")
    parser.add_argument("--part-netlist", type=Path, default=ROOT / "build/vrc_part/final.v")
    parser.add_argument("--out", type=Path, default=ROOT / "build/gsim")
    parser.add_argument("--benches", type=Path, default=ROOT / "tb", help="the folder of the gate-level testbenches")
    parser.add_argument("--models", type=Path, default=ROOT / "models", help="hand-written models of macros and cells")
    parser.add_argument("--liberty-dir", type=Path, default=cell_models.default_library_directory())
    parser.add_argument("--simulator", help="simulator command (default: SIM and SIM_FLAGS of tools/tools.mk)")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for each simulator run")
    parser.add_argument("--stuck", default="u_part2/u_bank5:37:0", help="bad memory: MACRO:BIT:VALUE, MACRO as u_partN/u_bankM or u_recordM")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.benches = args.benches.resolve()

    jobs = list(JOBS) if "all" in args.jobs else list(dict.fromkeys(args.jobs))
    summary = []
    start = time.monotonic()
    try:
        args.simulator = simulator_command(args.simulator)
        sources = prepare(args)
    except (GateSimError, cell_models.LibertyError, OSError) as error:
        say(f"gate sims: {error}")
        say("GATESIM FAIL")
        return 1
    for job in jobs:
        job_start = time.monotonic()
        try:
            passed, results = JOBS[job](args, sources)
        except (GateSimError, netlist.NetlistError, cell_models.LibertyError, OSError) as error:
            passed, results = False, [str(error)]
        seconds = time.monotonic() - job_start
        summary.append((job, passed, results, seconds))
        say(f"{job}: {'PASS' if passed else 'FAIL'} ({seconds:.0f} s)")

    say("")
    for job, passed, results, seconds in summary:
        say(f"{job} {'PASS' if passed else 'FAIL'} in {seconds:.0f} s")
        for line in results:
            say(f"  {line}")
    failed = [job for job, passed, _, _ in summary if not passed]
    say(f"gate sims took {time.monotonic() - start:.0f} s")
    say(f"{len(summary) - len(failed)} passed, {len(failed)} failed")
    say("GATESIM FAIL" if failed else "GATESIM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
