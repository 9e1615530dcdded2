# Hand-off timing check on a small design, with good and broken constraints

import hashlib
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

from flat_fixtures import PART_NETLIST, ROOT, spef
from flat_fixtures import timer_command as router_command

CHECK = ROOT / "scripts" / "handoff_check.py"
SESSION = ROOT / "scripts" / "handoff_check.tcl"
WRITER = ROOT / "scripts" / "handoff_sdc.tcl"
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


def run_session(folder, out, mode="func", sdc=None):
    """One fresh timer session of the check, as the make rule runs it."""
    out.mkdir(parents=True, exist_ok=True)
    name = f"vrc_part_{mode}_SS"
    env = dict(os.environ, LEVEL="vrc_part", MODE=mode, CORNER="SS", OUT=str(out),
               NETLIST=str(folder / "vrc_part.v"), SPEF=str(folder / "vrc_part_SS.spef"),
               SDC=str(sdc or folder / f"{name}.sdc"))
    with open(out / f"{name}.log", "w") as log:
        status = subprocess.run([*timer_command(), str(SESSION)], env=env, cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT, timeout=300).returncode
    (out / f"{name}.status").write_text(f"{status}\n")
    return status


def signoff_run(folder, setup, hold, mode="func"):
    """A sign-off report with the slack figures of one mode and corner, and the hand-off's record of it."""
    report = folder / "signoff" / "vrc_part" / "report.json"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(json.dumps({"verdict": "PASS", "checks": {"slack": {"figures": {
        f"setup_slack_{mode}_SS_ns": {"value": setup / 1000.0}, f"hold_slack_{mode}_SS_ns": {"value": hold / 1000.0}}}}}))
    sources = folder / "SOURCES"
    sources.write_text(f"source made up\nsignoff vrc_part PASS {hashlib.sha256(report.read_bytes()).hexdigest()}\n")
    return folder / "signoff", sources


def judge(out, signoff, sources, mode="func"):
    run = subprocess.run([sys.executable, str(CHECK), str(out), "--signoff", str(signoff), "--sources", str(sources),
                          "--levels", "vrc_part", "--modes", mode, "--corners", "SS"], capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run


def summary_slacks(out, mode="func"):
    values = dict(line.split(" ", 1) for line in (out / f"vrc_part_{mode}_SS.txt").read_text().splitlines() if " " in line)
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


# A scan chain of two flops, the second behind a clock gate, with scan_en buffered to both flops
# and the gate, and through two inverters to the second flop
SHIFT_NETLIST = """module vrc_part (clk, scan_en, test_mode, scan_in, d, enable, q, mask);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  input d;
  input enable;
  output q;
  output mask;
  wire se_buffered;
  wire se_inverted;
  wire se_restored;
  wire gated_clock;
  wire first_q;
  BUFx2_ASAP7_75t_R u_se_buffer (.A(scan_en), .Y(se_buffered));
  INVx1_ASAP7_75t_R u_se_invert (.A(se_buffered), .Y(se_inverted));
  INVx1_ASAP7_75t_R u_se_restore (.A(se_inverted), .Y(se_restored));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(se_buffered), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .SE(se_buffered), .SI(scan_in), .QN(first_q));
  SDFHx1_ASAP7_75t_R u_second (.CLK(gated_clock), .D(d), .SE(se_restored), .SI(first_q), .QN(q));
  AND2x2_ASAP7_75t_R u_mask (.A(se_inverted), .B(test_mode), .Y(mask));
endmodule
"""
SHIFT_SDC = """set_units -time ps -capacitance fF
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan muxes on the chains while the tester shifts
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode scan_in d enable}]
set_input_delay -clock clk 0 [get_ports {scan_en scan_in d enable}]
set_output_delay -clock clk 0 [get_ports {q mask}]
"""


def shift_level(folder):
    """The scan chain level with its wires, and a constraints root that holds scan_en at 1 in shift."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "vrc_part.v").write_text(SHIFT_NETLIST)
    ports = [("clk", "I"), ("scan_en", "I"), ("test_mode", "I"), ("scan_in", "I"), ("d", "I"), ("enable", "I"),
             ("q", "O"), ("mask", "O")]
    (folder / "vrc_part_SS.spef").write_text(spef("vrc_part", ports, [
        ("clk", [("clk", "I"), ("u_gate:CLK", "I"), ("u_first:CLK", "I")]),
        ("scan_en", [("scan_en", "I"), ("u_se_buffer:A", "I")]),
        ("se_buffered", [("u_se_buffer:Y", "O"), ("u_se_invert:A", "I"), ("u_gate:SE", "I"), ("u_first:SE", "I")]),
        ("se_inverted", [("u_se_invert:Y", "O"), ("u_se_restore:A", "I"), ("u_mask:A", "I")]),
        ("se_restored", [("u_se_restore:Y", "O"), ("u_second:SE", "I")]),
        ("test_mode", [("test_mode", "I"), ("u_mask:B", "I")]),
        ("scan_in", [("scan_in", "I"), ("u_first:SI", "I")]),
        ("d", [("d", "I"), ("u_first:D", "I"), ("u_second:D", "I")]),
        ("enable", [("enable", "I"), ("u_gate:ENA", "I")]),
        ("gated_clock", [("u_gate:GCLK", "O"), ("u_second:CLK", "I")]),
        ("first_q", [("u_first:QN", "O"), ("u_second:SI", "I")]),
        ("q", [("u_second:QN", "O"), ("q", "O")]),
        ("mask", [("u_mask:Y", "O"), ("mask", "O")])]))
    root = folder / "root"
    (root / "constraints").mkdir(parents=True, exist_ok=True)
    (root / "constraints" / "vrc_part_shift.sdc").write_text(SHIFT_SDC)
    (folder / "effective.sdc").write_text("# no port delay counted from a register\n")
    return root


def write_handoff_sdc(folder, root, out, status=0, **settings):
    """The hand-off constraints of the shift mode, written by the router as the make rule runs it."""
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, LEVEL="vrc_part", MODE="shift", CORNER="SS", OUT=str(out),
               NETLIST=str(folder / "vrc_part.v"), SPEF=str(folder / "vrc_part_SS.spef"), SDC_ROOT=str(root),
               REFERENCE_SDC=str(folder / "effective.sdc"), SOURCE_LABEL="a made-up level", **settings)
    run = subprocess.run([*router_command(1), str(WRITER)], env=env, cwd=ROOT, capture_output=True, text=True,
                         timeout=300)
    print(run.stdout[-3000:], run.stderr[-3000:])
    assert (run.returncode == 0) == (status == 0)
    return out / "vrc_part_shift_SS.sdc"


def hold_endpoints(out):
    """The endpoints of the worst hold paths in a session's report."""
    lines = (out / "vrc_part_shift_SS_hold.rpt").read_text().splitlines()
    return {line.split()[1] for line in lines if line.startswith("Endpoint:")}


def test_shift_holds_scan_enable_beside_clock_gates(tmp_path):
    print("writing the shift constraints of a two-flop chain whose second flop sits behind a clock gate")
    root = shift_level(tmp_path)
    written = write_handoff_sdc(tmp_path, root, tmp_path / "handoff")
    text = written.read_text()
    print(text)
    assert "set_case_analysis 1 [get_pins {\n  u_first/SE\n  u_second/SE\n}]" in text
    assert "set_case_analysis 0 [get_pins {\n  u_mask/A\n}]" in text
    assert "[get_ports scan_en]" not in text.split("set_driving_cell")[0]
    assert "u_gate/SE" not in text
    assert "set_case_analysis 1 [get_ports test_mode]" in text

    print("timing the written constraints, and the same with scan_en held at the port, in fresh sessions")
    assert run_session(tmp_path, tmp_path / "good", "shift", written) == 0
    held_at_port = tmp_path / "port.sdc"
    held_at_port.write_text(SHIFT_SDC + "set_propagated_clock [all_clocks]\n")
    assert run_session(tmp_path, tmp_path / "bad", "shift", held_at_port) == 0
    assert "u_second" in hold_endpoints(tmp_path / "good")
    assert "u_second" not in hold_endpoints(tmp_path / "bad")

    print("judging both against a sign-off run that times the flop behind the clock gate")
    signoff, sources = signoff_run(tmp_path, *summary_slacks(tmp_path / "good", "shift"), mode="shift")
    run = judge(tmp_path / "good", signoff, sources, "shift")
    assert run.returncode == 0
    assert "4 passed, 0 failed" in run.stdout
    run = judge(tmp_path / "bad", signoff, sources, "shift")
    assert run.returncode == 1
    assert "FAIL  vrc_part_shift_SS/hold: " in run.stdout
