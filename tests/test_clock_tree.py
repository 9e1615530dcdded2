# Clock insertion, skew and slew verdicts on made-up sessions and on a small design

import subprocess
import sys

from flat_fixtures import PARTITIONS, ROOT, run_session, small_design, write_session

SCRIPT = ROOT / "scripts" / "clock_tree.py"


def judge(folder, constraints, *options):
    run = subprocess.run([sys.executable, str(SCRIPT), str(folder), "--constraints", str(constraints), *options],
                         capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run


def clock_session(folder, name, pin_arrival=240.0, inside=(300.0, 340.0), top=(560.0, 600.0), slew=40.0, register_lines=None):
    """A session with one SRAM and two flops in each partition, two flops and a latch in the top."""
    folder.mkdir(parents=True, exist_ok=True)
    registers = register_lines or []
    if register_lines is None:
        for partition in PARTITIONS:
            registers += [f"{partition}/u_a/CLK SDFHx1_ASAP7_75t_R flop clk {pin_arrival + inside[0]:.2f} {pin_arrival + inside[0] + 476:.2f}",
                          f"{partition}/u_b/CLK SDFHx1_ASAP7_75t_R flop clk {pin_arrival + inside[1] + 476:.2f} {pin_arrival + inside[1]:.2f}",
                          f"{partition}/u_ram/clk fakeram_256x64 sram clk {pin_arrival + 200:.2f} {pin_arrival + 676:.2f}"]
        registers += [f"u_c/CLK SDFHx1_ASAP7_75t_R flop clk {top[0]:.2f} {top[0] + 476:.2f}",
                      f"u_d/CLK SDFHx1_ASAP7_75t_R flop clk {top[1]:.2f} {top[1] + 476:.2f}",
                      f"u_lockup/CLK DLLx1_ASAP7_75t_R latch clk {top[0]:.2f} {top[0] + 476:.2f}",
                      "u_apb/CLK SDFHx1_ASAP7_75t_R flop pclk 190.00 5190.00"]
    (folder / f"{name}_registers.txt").write_text("\n".join(registers) + "\n")
    (folder / f"{name}_slews.txt").write_text(f"u_buf/Y BUFx12f_ASAP7_75t_L output clk {slew:.2f}\nu_c/CLK SDFHx1_ASAP7_75t_R input clk 30.00\n"
                                              "u_apb/CLK SDFHx1_ASAP7_75t_R input pclk 80.00\n")
    write_session(folder, name, ["spef_warnings 0 ", f"slews {folder / f'{name}_slews.txt'} 3",
                                 f"registers {folder / f'{name}_registers.txt'} {len(registers)}",
                                 *[f"partition_clock {partition}/clk {pin_arrival:.2f} {pin_arrival + 476:.2f}" for partition in PARTITIONS],
                                 "clock_period clk 952.00"])


def constraints(path, text=""):
    path.write_text("create_clock -name clk -period 952 [get_ports clk]\n" + text)
    return path


def test_clock_within_budgets_passes(tmp_path):
    print("judging a tree within its budgets, with a slew limit on clk that it meets")
    clock_session(tmp_path, "func_SS")
    run = judge(tmp_path, constraints(tmp_path / "clocks.sdc", "set_max_transition 60 -clock_path [get_clocks clk]\n"),
                "--modes", "func", "--corners", "SS")
    assert run.returncode == 0
    assert "PASS  clock/func_SS/skew: 11 flops and latches" in run.stdout
    assert "PASS  clock/func_SS/slew/clk: 2 pins" in run.stdout
    assert ("NOTE  clock/func_SS/skew_with_srams: 11 flops and latches and 4 SRAM clock pins 440.0 to 600.0 ps, skew 160.0 ps"
            in run.stdout)
    assert ("NOTE  clock/func_SS/sram_lead/u_part2: 1 SRAM clock pins at 440.0 to 440.0 ps lead the 2 flops and latches of u_part2"
            " by 120.0 to 120.0 ps against their mean (560.0) and by 100.0 to 100.0 ps against the earliest (540.0)" in run.stdout)
    assert "sram_lead/top" not in run.stdout


def test_sram_without_registers_fails(tmp_path):
    print("judging a tree whose top holds an SRAM but no flop or latch to measure its lead against")
    lines = [f"{partition}/u_a/CLK SDFHx1_ASAP7_75t_R flop clk 540.00 1016.00" for partition in PARTITIONS]
    lines += ["u_ram/clk fakeram7_256x32 sram clk 480.00 956.00"]
    clock_session(tmp_path, "func_SS", register_lines=lines)
    run = judge(tmp_path, constraints(tmp_path / "clocks.sdc"), "--modes", "func", "--corners", "SS")
    assert run.returncode == 1
    assert "FAIL  clock/func_SS/read: func_SS: SRAM clock pins in top but no flop or latch to compare them with" in run.stdout


def test_clock_over_budgets_fails(tmp_path):
    print("judging a tree with a late partition pin, a deep partition tree, skew and a slow clock edge")
    clock_session(tmp_path, "func_SS", pin_arrival=270.0, inside=(240.0, 390.0), top=(500.0, 600.0), slew=75.0)
    run = judge(tmp_path, constraints(tmp_path / "clocks.sdc", "set_max_transition -clock_path 60 [all_clocks]\n"),
                "--modes", "func", "--corners", "SS")
    assert run.returncode == 1
    for line in ["FAIL  clock/func_SS/top_to_partitions", "FAIL  clock/func_SS/u_part0_tree", "FAIL  clock/func_SS/insertion",
                 "FAIL  clock/func_SS/skew", "FAIL  clock/func_SS/slew/*: 3 pins, largest 80.0 ps"]:
        assert line in run.stdout


def test_unreadable_inputs_fail(tmp_path):
    print("judging a bad register line, a limit that cannot be read and missing sessions")
    clock_session(tmp_path, "func_SS", register_lines=["u_a/CLK SDFHx1_ASAP7_75t_R flop clk early 300.0"])
    run = judge(tmp_path, constraints(tmp_path / "clocks.sdc", "set_max_transition -clock_path 60 [get_pins u_a/CLK]\n"),
                "--modes", "func", "shift", "--corners", "SS")
    assert run.returncode == 1
    assert "FAIL  clock/slew_limits: " in run.stdout
    assert "FAIL  clock/func_SS/read: " in run.stdout
    assert "FAIL  clock/shift_SS: " in run.stdout


def test_small_design_through_the_timer(tmp_path):
    print("measuring the small design's tree, and its clock slews against a limit of 1 ps")
    inputs = small_design(tmp_path)
    assert run_session("clock_tree.tcl", inputs, tmp_path / "out") == 0
    run = judge(tmp_path / "out", constraints(tmp_path / "clocks.sdc"), "--modes", "func", "--corners", "SS")
    assert run.returncode == 0 and "PASS  clock/func_SS/skew: 4 flops and latches" in run.stdout
    run = judge(tmp_path / "out", constraints(tmp_path / "tight.sdc", "set_max_transition 1 -clock_path [get_clocks {clk}]\n"),
                "--modes", "func", "--corners", "SS")
    assert run.returncode == 1 and "FAIL  clock/func_SS/slew/clk" in run.stdout
