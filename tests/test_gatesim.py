# Gate-level simulation scripts on small netlists

import argparse
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import cell_models  # noqa: E402
import gatesim  # noqa: E402
import netlist  # noqa: E402

BLOCK = """
module block (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire n3, n4, n5, n6, n7, low;
 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(n3));
 INVx1_ASAP7_75t_R inv (.A(n3), .Y(n4));
 SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(n3), .SE(scan_en), .SI(n4), .QN(n5));
 SDFHx1_ASAP7_75t_R f5 (.CLK(clk), .D(low), .SE(scan_en), .SI(n5), .QN(n6));
 DLLx1_ASAP7_75t_R lockup (.CLK(clk), .D(n6), .Q(scan_out[0]));
 SDFHx1_ASAP7_75t_R f6 (.CLK(clk), .D(n6), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule
"""

PORTS = """clk, rst_n, ray_valid, ray_last, ray_data, ray_ready, depth_valid, depth_last, depth_data, depth_ready,
 fill_valid, fill_last, fill_data, fill_ready, res_valid, res_last, res_data, res_ready, pclk, presetn, psel, penable,
 pwrite, paddr, pwdata, pstrb, pprot, prdata, pready, pslverr, irq, tck, trst_n, tms, tdi, tdo, scan_en, scan_in, scan_out"""

DECLARATIONS = """
 input clk, rst_n, ray_valid, ray_last, depth_valid, depth_last, fill_valid, fill_last, res_ready;
 input pclk, presetn, psel, penable, pwrite, tck, trst_n, tms, tdi, scan_en;
 input [127:0] ray_data;
 input [255:0] depth_data;
 input [255:0] fill_data;
 input [11:0] paddr;
 input [31:0] pwdata;
 input [3:0] pstrb;
 input [2:0] pprot;
 input [2:0] scan_in;
 output ray_ready, depth_ready, fill_ready, res_valid, res_last, pready, pslverr, irq, tdo;
 output [255:0] res_data;
 output [31:0] prdata;
 output [2:0] scan_out;
"""


def small_top(pready_reset=True):
    """A stand-in for vrc_top: three chains, one through a block, and pready from a flop."""
    tied = "\n".join(f" TIELOx1_ASAP7_75t_R tie_{name} (.L({name}));"
                     for name in ("ray_ready", "depth_ready", "fill_ready", "res_valid", "res_last", "pslverr", "irq", "tdo"))
    ready_data = "presetn" if pready_reset else "ready_q"
    return BLOCK + f"""
module vrc_top ({PORTS});
{DECLARATIONS}
 wire n0, n1, n2, n9, low, ready_qn, ready_q;
 TIELOx1_ASAP7_75t_R tie (.L(low));
 BUFx2_ASAP7_75t_R in0 (.A(scan_in[0]), .Y(n0));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(low), .SE(scan_en), .SI(n0), .QN(n1));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(n1), .SE(scan_en), .SI(n1), .QN(n2));
 SDFHx1_ASAP7_75t_R \\f2$odd  (.CLK(clk), .D(low), .SE(scan_en), .SI(n2), .QN(n9));
 BUFx2_ASAP7_75t_R out0 (.A(n9), .Y(scan_out[0]));
 block u_block (.clk(clk), .scan_en(scan_en), .scan_in({{scan_in[2], scan_in[1]}}), .scan_out({{scan_out[2], scan_out[1]}}));
 DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(pclk), .D({ready_data}), .QN(ready_qn));
 INVx1_ASAP7_75t_R ready_inv (.A(ready_qn), .Y(ready_q));
 AND2x2_ASAP7_75t_R ready_gate (.A(ready_q), .B(presetn), .Y(pready));
{tied}
endmodule
"""


@pytest.fixture(scope="module")
def library():
    return cell_models.Library(cell_models.library_files(cell_models.default_library_directory()))


def bench_sources(folder, text, library):
    """File list of a small netlist, its cell models and the project's hand-written models."""
    design = folder / "small.v"
    design.write_text(text)
    skipped = cell_models.hand_models(ROOT / "models")
    cells = folder / "cells.v"
    cells.write_text("".join(cell_models.cell_module(library, name)
                             for name in cell_models.cells_in([design]) if name not in skipped))
    timescale = folder / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    return [str(timescale), str(design), str(cells), *map(str, sorted((ROOT / "models").glob("*.sv"))),
            str(ROOT / "tb/vrc_tap_driver.sv")]


def simulation_args(folder):
    try:
        simulator = gatesim.simulator_command(None)
    except gatesim.GateSimError as error:
        pytest.fail(f"no simulator: {error}")
    return argparse.Namespace(out=folder, simulator=simulator, timeout=120.0)


def test_functions_become_verilog():
    print("converting Liberty functions")
    assert cell_models.expression("(!A * !B) + (!A * !CI) + (!B * !CI)") == "(~A & ~B) | (~A & ~CI) | (~B & ~CI)"
    assert cell_models.expression("A ^ B C'") == "(A ^ B) & ~C"
    assert cell_models.expression("!(A+B)") == "~(A | B)"
    assert cell_models.expression("1") == "1'b1"
    tree = cell_models.parse_function("(A1 * A2) + (B1 * B2)")
    assert cell_models.evaluate(tree, {"A1": 1, "A2": 1, "B1": 0, "B2": 1}) == 1
    assert cell_models.evaluate(tree, {"A1": 1, "A2": 0, "B1": 0, "B2": 1}) == 0
    with pytest.raises(cell_models.LibertyError):
        cell_models.expression("(A * B")


def test_sequential_cells(library):
    print("modelling a scan flop, a lockup latch and a flop with set and reset")
    scan_flop = cell_models.cell_module(library, "SDFHx1_ASAP7_75t_R")
    assert "always @(posedge CLK)" in scan_flop and "assign QN = IQN;" in scan_flop
    assert "always_latch" in cell_models.cell_module(library, "DLLx2_ASAP7_75t_R")
    assert "negedge RESETN" in cell_models.cell_module(library, "DFFASRHQNx1_ASAP7_75t_R")
    assert cell_models.chain_pass(library, "SDFHx1_ASAP7_75t_R") == ("flop", "SI", [("QN", True)])
    assert cell_models.chain_pass(library, "DLLx1_ASAP7_75t_R") == ("latch", "D", [("Q", False)])
    assert cell_models.chain_pass(library, "INVx1_ASAP7_75t_R") == ("wire", "A", [("Y", True)])
    assert cell_models.chain_pass(library, "AND2x2_ASAP7_75t_R") is None
    with pytest.raises(cell_models.LibertyError, match="statetable"):
        cell_models.cell_module(library, "ICGx1_ASAP7_75t_R")


def test_connections_are_read(tmp_path):
    print("reading buses, escaped names and constants")
    path = tmp_path / "small.v"
    path.write_text(small_top())
    modules = netlist.read_netlist(path)
    top = modules["vrc_top"]
    assert top.ports["scan_in"] == ("input", 3)
    assert top.pin_net[("u_block", "scan_in[1]")] == "scan_in[2]"
    assert top.pin_net[("f2$odd", "QN")] == "n9"
    assert set(modules) == {"block", "vrc_top"}


def test_chains_are_traced(tmp_path, library):
    print("tracing three chains, one through a block with an inverter and a lockup latch")
    path = tmp_path / "small.v"
    path.write_text(small_top())
    ordered, problems = gatesim.trace_chains(library, netlist.read_netlist(path))
    assert problems == []
    found = {start: (chain["out"], chain["flops"], chain["latches"], chain["inverted"]) for start, chain in ordered}
    assert found == {"scan_in[0]": ("scan_out[0]", 3, 0, True),
                     "scan_in[1]": ("scan_out[1]", 3, 1, False),
                     "scan_in[2]": ("scan_out[2]", 1, 0, True)}


def test_forked_chain_fails(tmp_path, library):
    print("tracing a chain that feeds two scan inputs")
    path = tmp_path / "small.v"
    path.write_text(small_top().replace(".SI(n2)", ".SI(n1)"))
    with pytest.raises(gatesim.GateSimError, match="2 successors"):
        gatesim.trace_chains(library, netlist.read_netlist(path))


def test_scan_bench(tmp_path, library):
    print("shifting through the small netlist, then against a wrong polarity")
    sources = bench_sources(tmp_path, small_top(), library)
    ordered, _ = gatesim.trace_chains(library, netlist.read_netlist(tmp_path / "small.v"))
    args = simulation_args(tmp_path)
    bench = sources + [str(ROOT / "tb/vrc_scan_tb.sv")]
    gatesim.write_chains(tmp_path / "scan", ordered, ["small.v"])
    code, lines, _ = gatesim.run_simulation(args, "scan", "good", bench, [])
    assert gatesim.verdict(code, lines, "SCAN"), "\n".join(lines[-20:])

    ordered[0][1]["inverted"] = False
    gatesim.write_chains(tmp_path / "scan", ordered, ["small.v"])
    code, lines, _ = gatesim.run_simulation(args, "scan", "wrong", bench, [])
    assert gatesim.failed_cleanly(code, lines, "SCAN")
    assert any("chain 0 FAIL" in line and "seen 3 cycles, inverted" in line for line in lines)


@pytest.mark.parametrize("reset", [True, False])
def test_xcheck_bench(tmp_path, library, reset):
    print(f"four-state run of the small netlist, pready's flop {'reset' if reset else 'without reset'}")
    sources = bench_sources(tmp_path, small_top(pready_reset=reset), library)
    args = simulation_args(tmp_path)
    code, lines, _ = gatesim.run_simulation(args, "xcheck", "reset", sources + [str(ROOT / "tb/vrc_xcheck_tb.sv")], [])
    if reset:
        assert gatesim.verdict(code, lines, "XCHECK"), "\n".join(lines[-20:])
    else:
        assert gatesim.failed_cleanly(code, lines, "XCHECK")
        assert any(line.startswith("xcheck: unknown pready") for line in lines)
