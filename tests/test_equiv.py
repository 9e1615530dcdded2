# Equivalence check: netlist copies and a changed gate

import os
import shlex
import subprocess
import sys
from pathlib import Path

import json

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "equiv_netlist.py"
MUTANT_RESULT = ROOT / "build" / "equiv" / "vrc_top" / "mutant" / "result"
ECO_RELEASE_RESULT = ROOT / "build" / "equiv" / "vrc_top_eco1" / "release" / "result"

NETLIST = """module vrc_small (clk,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input [1:0] data_in;
 output [1:0] data_out;
 input scan_in;
 output scan_out;

 wire n1;
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 AND2x2_ASAP7_75t_R _inner_ (.A(data_in[0]),
    .B(data_in[1]),
    .Y(n1));
 SDFHx1_ASAP7_75t_R \\state$_DFF_P_  (.CLK(clk),
    .QN(scan_out),
    .D(n1),
    .SE(1'b0),
    .SI(scan_in));
 XOR2x2_ASAP7_75t_R _outer_ (.A(n1),
    .B(scan_out),
    .Y(data_out[1]));
 BUFx2_ASAP7_75t_R output1 (.A(n1),
    .Y(data_out[0]));
endmodule
"""


def run_script(tmp_path, *options):
    source = tmp_path / "small.v"
    source.write_text(NETLIST)
    target = tmp_path / "copy.v"
    command = [sys.executable, str(SCRIPT), str(source), str(target), "--top", "vrc_small", *options]
    print("running", " ".join(command[1:]), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr, flush=True)
    return result, target


def test_copy_makes_scan_output_internal(tmp_path):
    result, target = run_script(tmp_path, "--remove-port", "scan_out", "--drop-cells", "FILLER*", "--drop-cells", "TAPCELL*")
    assert result.returncode == 0
    text = target.read_text()
    assert "module vrc_small (clk,\n    data_in,\n    data_out,\n    scan_in);" in text
    assert " wire scan_out;" in text
    assert "output scan_out" not in text
    assert "FILLER" not in text and "TAPCELL" not in text
    assert "AND2x2_ASAP7_75t_R _inner_" in text
    assert "2 physical cells left out" in result.stdout


def test_copy_refuses_unknown_port(tmp_path):
    result, _ = run_script(tmp_path, "--remove-port", "scan_enable")
    assert result.returncode != 0
    assert "no port scan_enable" in result.stderr


def test_mutant_swaps_gate_at_output(tmp_path):
    result, target = run_script(tmp_path, "--remove-port", "scan_out", "--mutate")
    assert result.returncode == 0
    text = target.read_text()

    # The first gate that drives an output port is the XOR; the inner AND stays
    assert "XNOR2x1_ASAP7_75t_R _outer_ (.A(n1)," in text
    assert "AND2x2_ASAP7_75t_R _inner_" in text
    assert "BUFx2_ASAP7_75t_R output1" in text
    assert "_outer_ changed from XOR2x2_ASAP7_75t_R to XNOR2x1_ASAP7_75t_R" in result.stdout


def test_mutant_of_named_instance(tmp_path):
    result, target = run_script(tmp_path, "--mutate", "--instance", "_inner_")
    assert result.returncode == 0
    assert "NAND2x1_ASAP7_75t_R _inner_ (.A(data_in[0])," in target.read_text()


def test_checker_finds_changed_gate():
    # Run the equivalence checker on the top's routed netlist with one gate swapped
    make = shlex.split(os.environ.get("MAKE", "make"))
    command = make + ["--no-print-directory", "equiv-mutant"]
    print("running", " ".join(command), flush=True)
    MUTANT_RESULT.unlink(missing_ok=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr, flush=True)
    assert result.returncode == 0, "the check of the changed netlist did not end as expected"
    assert "changed from" in result.stdout
    assert MUTANT_RESULT.read_text().strip() == "different"


def point_report(open_points=0, compared=2601):
    points = {"collected": 2601, "common": 2601, "one_sided": 0, "agreed_open": 0, "open": open_points,
              "broken": 0, "cell_mismatch": 0, "pass_through": 0, "top_outputs": 297, "other": 2304,
              "skipped": {"unconnected": 0, "no_driver": 0, "multi_driver": 0, "combinational_loop": 0,
                          "opaque_internal": 0}}
    return {"comparison": {"compare_points_comparable": 2601, "compare_points_compared": compared},
            "counted": {"outputs_compared": 297, "box_pins_compared": 2304, "stores": [7900, 7891],
                        "instances_dropped": [0, 0], "sinks_let_off": 0},
            "designs": [{"role": "golden", "compare_points": points}, {"role": "candidate", "compare_points": points}]}


def run_points(tmp_path, report):
    # Run the point check of the ECO's passes on a report of our own
    (tmp_path / "out").mkdir(exist_ok=True)
    (tmp_path / "out" / "report.json").write_text(json.dumps(report))
    makefile = tmp_path / "points.mk"
    makefile.write_text(f"include tools/equiv.mk\npoints:\n\t@$(call equiv_points,{tmp_path})\n")
    command = shlex.split(os.environ.get("MAKE", "make")) + ["--no-print-directory", "-f", str(makefile), "points"]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr, flush=True)
    return result


def test_points_of_full_pass(tmp_path):
    result = run_points(tmp_path, point_report())
    assert result.returncode == 0
    assert "2601 of 2601 points compared, 297 outputs and 2304 box pins, registers 7900 and 7891; not compared: none" in result.stdout


def test_points_left_open_fail(tmp_path):
    result = run_points(tmp_path, point_report(open_points=3, compared=2598))
    assert result.returncode != 0
    assert "golden open 3" in result.stdout and "2598 of 2601 points compared" in result.stdout


def test_release_netlist_differs_from_eco_rtl():
    # The 1.0 top netlist lacks the MERGE register, so the check against the patched RTL must fail
    make = shlex.split(os.environ.get("MAKE", "make"))
    command = make + ["--no-print-directory", "eco-equiv-release"]
    print("running", " ".join(command), flush=True)
    ECO_RELEASE_RESULT.unlink(missing_ok=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr, flush=True)
    assert result.returncode == 0, "the check of the 1.0 netlist against the ECO did not end as expected"
    assert "Found difference" in result.stdout
    assert ECO_RELEASE_RESULT.read_text().strip() == "different"


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-v"]))
