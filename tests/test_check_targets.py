# Floorplan and scan check on small layouts

import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import check_targets  # noqa: E402

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_targets.py"


def write_def(path, design, die, components, pins, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0] * 1000} {die[1] * 1000} ) ;"]
    lines += [f"ROW ROW_{index} asap7sc7p5t 0 {270 * index} N DO {int(die[0] / 0.054)} BY 1 STEP 54 0 ;" for index in range(1, 4)]
    lines += [f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {macro} + PLACED ( {x * 1000:.0f} {y * 1000:.0f} ) {orient} ;" for name, macro, x, y, orient in components]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, x, y in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL", "      + PORT",
                  "        + LAYER M5 ( -12 -42 ) ( 12 42 )", f"        + PLACED ( {x * 1000:.0f} {y * 1000:.0f} ) N ;"]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"    - {name} " + " ".join(f"( {component} {pin} )" for component, pin in ends) + " + USE SIGNAL ;" for name, ends in nets]
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def chain_layout(path, fork=False):
    components = [("u_buf", "BUFx2_ASAP7_75t_R", 1, 0.27, "N"), ("u_a", "SDFHx1_ASAP7_75t_R", 3, 0.27, "N"),
                  ("u_b", "SDFHx1_ASAP7_75t_R", 8, 0.27, "N"), ("u_lock", "DLLx1_ASAP7_75t_R", 14, 0.27, "N"),
                  ("u_c", "SDFHx1_ASAP7_75t_R", 18, 0.27, "N")]
    nets = [("scan_in[0]", [("PIN", "scan_in[0]"), ("u_buf", "A")]),
            ("n1", [("u_buf", "Y"), ("u_a", "SI")]),
            ("n2", [("u_a", "QN"), ("u_b", "SI"), ("u_b", "D")] + ([("u_c", "SI")] if fork else [])),
            ("n3", [("u_b", "QN"), ("u_lock", "D")]),
            ("scan_out[0]", [("u_lock", "Q"), ("PIN", "scan_out[0]")])]
    write_def(path, "vrc_part", (30, 2), components, [("scan_in[0]", 1, 2), ("scan_out[0]", 5, 2)], nets)
    return check_targets.Def(path)


def lef_macros():
    return check_targets.read_lef(sorted(Path(check_targets.os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef").glob("asap7sc7p5t_28_R_1x_*.lef")))


def test_chain_through_buffer_and_lockup(tmp_path):
    print("tracing a chain of two flops behind a buffer, ending on a lockup latch")
    layout = chain_layout(tmp_path / "chain.def")
    assert check_targets.trace_chain(layout, lef_macros(), "scan_in[0]", None) == (2, "scan_out[0]")


def test_forked_chain_fails(tmp_path):
    print("tracing a chain that feeds two scan inputs")
    layout = chain_layout(tmp_path / "fork.def", fork=True)
    with pytest.raises(check_targets.ChainError, match="2 successors"):
        check_targets.trace_chain(layout, lef_macros(), "scan_in[0]", None)


def test_bad_partition_fails(tmp_path):
    print("checking a partition with a pin on its south edge and no SRAMs")
    part = tmp_path / "part.def"
    write_def(part, "vrc_part", (210, 125), [("u_a", "SDFHx1_ASAP7_75t_R", 10, 0.27, "N")],
              [("scan_in[0]", 20, 125), ("scan_out[0]", 40, 0)], [("scan_in[0]", [("PIN", "scan_in[0]"), ("u_a", "SI")]),
                                                                ("scan_out[0]", [("u_a", "QN"), ("PIN", "scan_out[0]")])])
    run = subprocess.run([sys.executable, str(SCRIPT), "--part", str(part), "--top", str(tmp_path / "none.def")],
                         capture_output=True, text=True)
    print(run.stdout)
    assert run.returncode == 1
    assert "FAIL  vrc_part/pin_sides" in run.stdout
    assert "FAIL  vrc_part/macros" in run.stdout
    assert "FAIL  vrc_part/utilization" in run.stdout


def test_unreadable_layout_fails(tmp_path):
    print("checking a file that is no DEF")
    broken = tmp_path / "broken.def"
    broken.write_text("DESIGN vrc_part ;\n")
    run = subprocess.run([sys.executable, str(SCRIPT), "--part", str(broken)], capture_output=True, text=True)
    print(run.stdout)
    assert run.returncode == 1
    assert "FAIL  read" in run.stdout


def test_routing_layers_by_level(tmp_path):
    print("reading routing layers that a variable sets by level, and one above the limit")
    common = tmp_path / "common"
    common.mkdir()
    (tmp_path / "vrc_part").mkdir()
    (common / "setup.tcl").write_text('set top_layer [expr {$level eq "vrc_top" ? "M7" : "M6"}]\n'
                                      "proc set_layers {} {\n  global top_layer\n"
                                      "  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer\n}\n")
    assert [layer for _, layer in check_targets.routing_settings(tmp_path, "vrc_part")] == ["M6", "M6"]
    assert [layer for _, layer in check_targets.routing_settings(tmp_path, "vrc_top")] == ["M7", "M7"]
    (common / "setup.tcl").write_text('set top_layer [expr {$level eq "vrc_part" ? "M7" : "M6"}]\n'
                                      "set_routing_layers -signal M2-$top_layer\n")
    report = check_targets.Report()
    check_targets.check_routing_settings(report, "vrc_part", tmp_path)
    assert report.failed == 1 and report.passed == 0
    (common / "setup.tcl").write_text("set_routing_layers -signal M2-$unknown\n")
    with pytest.raises(check_targets.Unreadable):
        check_targets.routing_settings(tmp_path, "vrc_part")


class Outline:
    """A placed partition reduced to its core and one block of cell area"""

    def __init__(self, width, height, area):
        self.width, self.height = width, height
        self.components = {"cells": {"macro": "cells"}}
        self.macros = {"cells": (area, 1.0)}

    def core(self, macros):
        return 0.0, 0.0, self.width, self.height


@pytest.mark.parametrize("width, height, good", [(218.7, 130.68, False), (222.264, 132.3, True)])
def test_utilization_within_one_point(width, height, good):
    print(f"checking 18231 um2 of cells and SRAMs in a {width} x {height} um core")
    outline = Outline(width, height, 18231.0)
    report = check_targets.Report()
    check_targets.check_utilization(report, "vrc_part", outline, outline.macros)
    assert (report.passed, report.failed) == ((1, 0) if good else (0, 1))
