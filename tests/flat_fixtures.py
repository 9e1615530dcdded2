# Small made-up inputs for the flat timer checks

import os
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]


def write_session(folder, name, lines, status=0, complete=True):
    """A session as the make rule leaves it: exit status, log and summary."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{name}.status").write_text(f"{status}\n")
    (folder / f"{name}.log").write_text("made up\n")
    mode, corner = name.rsplit("_", 1)
    head = [f"session {name}", f"mode {mode}", f"corner {corner}", "empty_box FILLER_ASAP7_75t_R 10",
            *[f"partition {partition}" for partition in PARTITIONS], f"constraints constraints/vrc_top_{mode}.sdc",
            "unannotated 0 "]
    tail = ["elapsed_s 3"] + (["complete"] if complete else [])
    (folder / f"{name}.txt").write_text("\n".join(head + lines + tail) + "\n")


def timer_command(threads=4):
    """The router's command line, as the tool layer's make include names it."""
    if "PNR" in os.environ:
        return shlex.split(os.environ["PNR"])
    run = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", f"THREADS={threads}", "timer"],
                         input="timer:\n\t@echo $(PNR) $(PNR_FLAGS)\n", capture_output=True, text=True, cwd=ROOT)
    assert run.returncode == 0, run.stderr
    return shlex.split(run.stdout.strip())


PART_NETLIST = """module vrc_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  BUFx2_ASAP7_75t_R u_buf (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(q));
endmodule
"""


def top_netlist():
    lines = ["module vrc_top (clk, d, q);", "  input clk;", "  input [3:0] d;", "  output [3:0] q;"]
    lines += [f"  vrc_part u_part{index} (.clk(clk), .d(d[{index}]), .q(q[{index}]));" for index in range(4)]
    return "\n".join(lines + ["endmodule", ""])


def spef(design, ports, nets):
    """A SPEF with one capacitance and one resistance a connection."""
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
             '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in ports]
    for name, ends in nets:
        lines += ["", f"*D_NET {name} {0.5 * len(ends):.2f}", "*CONN"]
        lines += [f"*{'P' if ':' not in end else 'I'} {end} {direction}" for end, direction in ends]
        lines += ["*CAP"] + [f"{index} {end} 0.5" for index, (end, _) in enumerate(ends, 1)]
        lines += ["*RES"] + [f"{index} {ends[0][0]} {end} 10" for index, (end, _) in enumerate(ends[1:], 1)]
        lines += ["*END"]
    return "\n".join(lines) + "\n"


def small_design(folder, period=500):
    """Four copies of a one-flop partition under a top, with wires and constraints."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "part.v").write_text(PART_NETLIST)
    (folder / "top.v").write_text(top_netlist())
    (folder / "part.spef").write_text(spef("vrc_part", [("clk", "I"), ("d", "I"), ("q", "O")], [
        ("clk", [("clk", "I"), ("u_flop:CLK", "I")]),
        ("d", [("d", "I"), ("u_buf:A", "I")]),
        ("n1", [("u_buf:Y", "O"), ("u_flop:D", "I")]),
        ("q", [("u_flop:QN", "O"), ("q", "O")])]))
    ports = [("clk", "I")] + [(f"d[{index}]", "I") for index in range(4)] + [(f"q[{index}]", "O") for index in range(4)]
    nets = [("clk", [("clk", "I")] + [(f"u_part{index}:clk", "I") for index in range(4)])]
    nets += [(f"d[{index}]", [(f"d[{index}]", "I"), (f"u_part{index}:d", "I")]) for index in range(4)]
    nets += [(f"q[{index}]", [(f"u_part{index}:q", "O"), (f"q[{index}]", "O")]) for index in range(4)]
    (folder / "top.spef").write_text(spef("vrc_top", ports, nets))
    (folder / "top.sdc").write_text("\n".join([
        "set_units -time ps -capacitance fF",
        f"create_clock -name clk -period {period} [get_ports clk]",
        "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]",
        "set_input_delay -clock clk 60 [get_ports {d[*]}]",
        "set_output_delay -clock clk 0 [get_ports {q[*]}]", ""]))
    return {"TOP_NETLIST": folder / "top.v", "PART_NETLIST": folder / "part.v", "TOP_SPEF": folder / "top.spef",
            "PART_SPEF": folder / "part.spef", "SDC": folder / "top.sdc"}


def run_session(script, inputs, out, name="func_SS"):
    """One timer session of a check script, as the make rule runs it."""
    mode, corner = name.rsplit("_", 1)
    env = dict(os.environ, MODE=mode, CORNER=corner, OUT=str(out), **{key: str(value) for key, value in inputs.items()})
    out.mkdir(parents=True, exist_ok=True)
    with open(out / f"{name}.log", "w") as log:
        status = subprocess.run([*timer_command(), str(ROOT / "scripts" / script)], env=env, cwd=ROOT,
                                stdout=log, stderr=subprocess.STDOUT, timeout=300).returncode
    (out / f"{name}.status").write_text(f"{status}\n")
    return status
