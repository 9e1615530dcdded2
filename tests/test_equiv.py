# Equivalence check: netlist copies and a changed gate

import os
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "equiv_netlist.py"
MUTANT_RESULT = ROOT / "build" / "equiv" / "vrc_top" / "mutant" / "result"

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


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-v"]))
