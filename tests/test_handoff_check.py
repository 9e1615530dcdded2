# Hand-off timing check on a small design, with good and broken constraints

import hashlib
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

from flat_fixtures import PART_NETLIST, ROOT, spef

CHECK = ROOT / "scripts" / "handoff_check.py"
SESSION = ROOT / "scripts" / "handoff_check.tcl"
GOOD_SDC = """set_units -time ps -capacitance fF
create_clock -name clk -period 500 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports d]
set_input_delay -clock clk 60 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
set_propagated_clock [all_clocks]
"""


def timer_command():
    """OpenSTA, as the hand-off's make include runs it."""
    return shlex.split(os.environ.get("STA", "sta")) + ["-no_init", "-no_splash", "-threads", "1", "-exit"]


def small_level(folder, sdc_text):
    """A one-flop vrc_part with its wires and one mode's constraints."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "vrc_part.v").write_text(PART_NETLIST)
    (folder / "vrc_part_SS.spef").write_text(spef("vrc_part", [("clk", "I"), ("d", "I"), ("q", "O")], [
        ("clk", [("clk", "I"), ("u_flop:CLK", "I")]),
        ("d", [("d", "I"), ("u_buf:A", "I")]),
        ("n1", [("u_buf:Y", "O"), ("u_flop:D", "I")]),
        ("q", [("u_flop:QN", "O"), ("q", "O")])]))
    (folder / "vrc_part_func_SS.sdc").write_text(sdc_text)


def run_session(folder, out):
    """One fresh timer session of the check, as the make rule runs it."""
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, LEVEL="vrc_part", MODE="func", CORNER="SS", OUT=str(out),
               NETLIST=str(folder / "vrc_part.v"), SPEF=str(folder / "vrc_part_SS.spef"),
               SDC=str(folder / "vrc_part_func_SS.sdc"))
    with open(out / "vrc_part_func_SS.log", "w") as log:
        status = subprocess.run([*timer_command(), str(SESSION)], env=env, cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT, timeout=300).returncode
    (out / "vrc_part_func_SS.status").write_text(f"{status}\n")
    return status


def signoff_run(folder, setup, hold):
    """A sign-off report with the slack figures of one mode and corner, and the hand-off's record of it."""
    report = folder / "signoff" / "vrc_part" / "report.json"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(json.dumps({"verdict": "PASS", "checks": {"slack": {"figures": {
        "setup_slack_func_SS_ns": {"value": setup / 1000.0}, "hold_slack_func_SS_ns": {"value": hold / 1000.0}}}}}))
    sources = folder / "SOURCES"
    sources.write_text(f"source made up\nsignoff vrc_part PASS {hashlib.sha256(report.read_bytes()).hexdigest()}\n")
    return folder / "signoff", sources


def judge(out, signoff, sources):
    run = subprocess.run([sys.executable, str(CHECK), str(out), "--signoff", str(signoff), "--sources", str(sources),
                          "--levels", "vrc_part", "--modes", "func", "--corners", "SS"], capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run


def summary_slacks(out):
    values = dict(line.split(" ", 1) for line in (out / "vrc_part_func_SS.txt").read_text().splitlines() if " " in line)
    return float(values["setup"]), float(values["hold"])


def test_good_constraints_agree(tmp_path):
    print("timing a one-flop level with good constraints against a sign-off run of the same slack")
    small_level(tmp_path, GOOD_SDC)
    assert run_session(tmp_path, tmp_path / "out") == 0
    signoff, sources = signoff_run(tmp_path, *summary_slacks(tmp_path / "out"))
    run = judge(tmp_path / "out", signoff, sources)
    assert run.returncode == 0
    assert "4 passed, 0 failed" in run.stdout


def test_broken_constraints_fail(tmp_path):
    print("timing the same level with a misspelled port and a short clock, against the good run's slack")
    small_level(tmp_path / "good", GOOD_SDC)
    assert run_session(tmp_path / "good", tmp_path / "good" / "out") == 0
    signoff, sources = signoff_run(tmp_path, *summary_slacks(tmp_path / "good" / "out"))

    broken = GOOD_SDC.replace("[get_ports d]\n", "[get_ports dd]\n").replace("-period 500", "-period 300")
    small_level(tmp_path / "broken", broken)
    assert run_session(tmp_path / "broken", tmp_path / "broken" / "out") == 0
    run = judge(tmp_path / "broken" / "out", signoff, sources)
    assert run.returncode == 1
    assert "FAIL  vrc_part_func_SS/matched: " in run.stdout and "warnings on the constraints" in run.stdout
    assert "FAIL  vrc_part_func_SS/setup: " in run.stdout


def test_other_signoff_run_and_lost_session_fail(tmp_path):
    print("judging a session against a sign-off run that the hand-off was not built from, and a session that stopped")
    small_level(tmp_path, GOOD_SDC)
    assert run_session(tmp_path, tmp_path / "out") == 0
    signoff, sources = signoff_run(tmp_path, *summary_slacks(tmp_path / "out"))
    sources.write_text("source made up\nsignoff vrc_part PASS 0000\n")
    (tmp_path / "out" / "vrc_part_func_SS.txt").unlink()
    run = judge(tmp_path / "out", signoff, sources)
    assert run.returncode == 1
    assert "FAIL  vrc_part/signoff: " in run.stdout
    assert "FAIL  vrc_part_func_SS: " in run.stdout
