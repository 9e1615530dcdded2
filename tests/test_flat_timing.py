# Flat timing verdicts on made-up sessions and on a small design through the timer

import subprocess
import sys
from pathlib import Path

from flat_fixtures import ROOT, run_session, small_design, write_session

SCRIPT = ROOT / "scripts" / "flat_timing.py"
CLEAN = ["setup wns 12.0 tns 0.0 failing 0 from a/QN to b/D", "hold wns 3.0 tns 0.0 failing 0 from c/QN to d/D"]


def judge(folder, *options):
    run = subprocess.run([sys.executable, str(SCRIPT), str(folder), *options], capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run


def with_unconstrained(folder, name, lines, endpoints):
    report = folder / f"{name}_unconstrained.txt"
    text = f"Warning: There are {len(endpoints)} unconstrained endpoints.\n" + "".join(f"  {end}\n" for end in endpoints) if endpoints else ""
    folder.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    return lines + [f"unconstrained_report {report}"]


def test_clean_sessions_pass(tmp_path):
    print("judging eight clean sessions with expected unconstrained endpoints")
    for mode in ["func", "shift", "capture", "mbist"]:
        for corner in ["SS", "FF"]:
            name = f"{mode}_{corner}"
            ends = ["depth_data[31]"] + ([] if mode == "shift" else ["u_part0/u_chain_head/SI"])
            write_session(tmp_path, name, with_unconstrained(tmp_path, name, CLEAN + ["spef_warnings 0 "], ends))
    run = judge(tmp_path)
    assert run.returncode == 0
    assert "32 passed, 0 failed" in run.stdout


def test_bad_sessions_fail(tmp_path):
    print("judging sessions with negative hold, a crash, a lost summary, a cut summary and bad lines")
    good = CLEAN + ["spef_warnings 0 "]
    write_session(tmp_path, "func_SS", with_unconstrained(tmp_path, "func_SS", [CLEAN[0], "hold wns -4.5 tns -9.0 failing 3 from fill_data[1] to u_a/D", "spef_warnings 0 "], []))
    write_session(tmp_path, "func_FF", with_unconstrained(tmp_path, "func_FF", good, []), status=139)
    write_session(tmp_path, "shift_SS", with_unconstrained(tmp_path, "shift_SS", good, []))
    (tmp_path / "shift_SS.txt").unlink()
    write_session(tmp_path, "shift_FF", with_unconstrained(tmp_path, "shift_FF", good, []), complete=False)
    write_session(tmp_path, "capture_SS", with_unconstrained(tmp_path, "capture_SS", ["setup wns fast", CLEAN[1], "spef_warnings 0 "], []))
    write_session(tmp_path, "capture_FF", with_unconstrained(tmp_path, "capture_FF", good, ["u_a/D"]))
    write_session(tmp_path, "mbist_SS", with_unconstrained(tmp_path, "mbist_SS", good + ["empty_box DFFHQNx9_ASAP7_75t_R 2"], []))
    write_session(tmp_path, "mbist_FF", with_unconstrained(tmp_path, "mbist_FF", good, ["u_a/SI"]))
    (tmp_path / "mbist_FF_unconstrained.txt").write_text("Warning: There are 5 unconstrained endpoints.\n  u_a/SI\n")
    run = judge(tmp_path)
    assert run.returncode == 1
    for line in ["FAIL  timing/func_SS/hold: wns -4.5 ps", "FAIL  timing/func_FF: the timer ended with status 139",
                 "FAIL  timing/shift_SS: ", "FAIL  timing/shift_FF: ", "FAIL  timing/capture_SS/read: capture_SS: cannot parse",
                 "FAIL  timing/capture_FF/unconstrained: 1 unexpected", "FAIL  timing/mbist_SS/design: 1 cells without timing",
                 "FAIL  timing/mbist_FF/read: "]:
        assert line in run.stdout


def test_small_design_through_the_timer(tmp_path):
    print("timing four one-flop partitions under a top, then with a short clock and with a cut SPEF")
    inputs = small_design(tmp_path / "good")
    assert run_session("flat_timing.tcl", inputs, tmp_path / "good" / "out") == 0
    run = judge(tmp_path / "good" / "out", "--modes", "func", "--corners", "SS")
    assert run.returncode == 0 and "PASS  timing/func_SS/setup" in run.stdout

    inputs = small_design(tmp_path / "fast", period=20)
    assert run_session("flat_timing.tcl", inputs, tmp_path / "fast" / "out") == 0
    run = judge(tmp_path / "fast" / "out", "--modes", "func", "--corners", "SS")
    assert run.returncode == 1 and "FAIL  timing/func_SS/setup" in run.stdout

    inputs = small_design(tmp_path / "cut")
    spef = Path(inputs["PART_SPEF"])
    spef.write_text(spef.read_text()[:400])
    assert run_session("flat_timing.tcl", inputs, tmp_path / "cut" / "out") != 0
    run = judge(tmp_path / "cut" / "out", "--modes", "func", "--corners", "SS")
    assert run.returncode == 1 and "FAIL  timing/func_SS: the timer ended with status" in run.stdout


def test_spef_of_another_netlist_fails(tmp_path):
    print("timing the small design with a partition SPEF that names a pin the netlist lacks")
    inputs = small_design(tmp_path)
    spef = Path(inputs["PART_SPEF"])
    spef.write_text(spef.read_text().replace("u_flop:D ", "u_flop:DX "))
    assert run_session("flat_timing.tcl", inputs, tmp_path / "out") == 0
    run = judge(tmp_path / "out", "--modes", "func", "--corners", "SS")
    assert run.returncode == 1 and "warnings while reading the SPEF files" in run.stdout
