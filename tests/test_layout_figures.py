# Utilization, SLVT and lockup checks on small made-up layouts

import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import check_targets  # noqa: E402
import layout_figures  # noqa: E402
from test_check_targets import write_def  # noqa: E402

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "layout_figures.py"


def lef_macros():
    platform = Path(check_targets.os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    return check_targets.read_lef(sorted(platform.glob("asap7sc7p5t_28_*_1x_*.lef")))


def chain_design(path, design, second_clock="clk", lockup=True, extra=()):
    """scan_in[0] through two scan flops, a clock buffer on the first, and a lockup latch before scan_out[0]."""
    components = [("u_clock", "BUFx4_ASAP7_75t_R", 1, 0.27, "N"), ("u_a", "SDFHx1_ASAP7_75t_R", 3, 0.27, "N"),
                  ("u_b", "SDFHx1_ASAP7_75t_SL", 8, 0.27, "N"), *extra]
    last = ("u_b", "QN")
    nets = [("scan_in[0]", [("PIN", "scan_in[0]"), ("u_a", "SI")]),
            ("clk", [("PIN", "clk"), ("u_clock", "A")] + ([("u_b", "CLK")] if second_clock == "clk" else [])),
            ("clk_tree", [("u_clock", "Y"), ("u_a", "CLK")]),
            ("n1", [("u_a", "QN"), ("u_b", "SI")])]
    if second_clock != "clk":
        nets.append((second_clock, [("PIN", second_clock), ("u_b", "CLK")]))
    if lockup:
        components.append(("u_lockup", "DLLx1_ASAP7_75t_R", 14, 0.27, "N"))
        nets += [("n2", [last, ("u_lockup", "D")]), ("l1", [("u_lockup", "CLK"), ("PIN", "clk")])]
        last = ("u_lockup", "Q")
        nets = [(name, ends + ([("u_lockup", "CLK")] if name == "clk" else [])) for name, ends in nets if name != "l1"]
    nets.append(("scan_out[0]", [last, ("PIN", "scan_out[0]")]))
    pins = [("scan_in[0]", 1, 2), ("scan_out[0]", 5, 2), ("clk", 0, 1)] + ([(second_clock, 0, 1.5)] if second_clock != "clk" else [])
    write_def(path, design, (30, 2), components, pins, nets)
    return check_targets.Def(path)


def lockups(design, level="vrc_part", **options):
    macros = lef_macros()
    report = check_targets.Report()
    paths = {}
    lengths = check_targets.check_chains(report, level, design, macros, paths=paths, **options)
    good, latches = layout_figures.check_lockups(report, level, design, macros, paths)
    return report, lengths, good, latches


def test_latched_chain_passes(tmp_path):
    print("checking a partition chain on one clock that ends on its lockup latch")
    report, lengths, good, latches = lockups(chain_design(tmp_path / "good.def", "vrc_part"))
    assert good and latches == 1 and lengths == {"scan_in[0]": (2, "scan_out[0]")}


def test_crossing_without_lockup_fails(tmp_path):
    print("checking a partition chain that passes from clk to pclk and leaves without a latch")
    report, _, good, _ = lockups(chain_design(tmp_path / "bad.def", "vrc_part", second_clock="pclk", lockup=False))
    assert not good and report.failed == 1


def test_top_chain_into_partition_without_lockup_fails(tmp_path):
    print("checking a top chain whose flop feeds a partition's chain directly")
    components = [("u_t", "SDFHx1_ASAP7_75t_R", 3, 0.27, "N"), ("u_part0", "vrc_part", 10, 0.27, "N")]
    nets = [("scan_in[0]", [("PIN", "scan_in[0]"), ("u_t", "SI")]), ("clk", [("PIN", "clk"), ("u_t", "CLK"), ("u_part0", "clk")]),
            ("n1", [("u_t", "QN"), ("u_part0", "scan_in[0]")]), ("scan_out[0]", [("u_part0", "scan_out[0]"), ("PIN", "scan_out[0]")])]
    write_def(tmp_path / "top.def", "vrc_top", (30, 2), components, [("scan_in[0]", 1, 2), ("scan_out[0]", 5, 2), ("clk", 0, 1)], nets)
    top = check_targets.Def(tmp_path / "top.def")
    macros = lef_macros()
    macros["vrc_part"] = (5.0, 1.0, {})
    report = check_targets.Report()
    paths = {}
    lengths = check_targets.check_chains(report, "vrc_top", top, macros, {"scan_in[0]": (3, "scan_out[0]")}, paths=paths)
    assert lengths == {"scan_in[0]": (4, "scan_out[0]")}
    good, _ = layout_figures.check_lockups(report, "vrc_top", top, macros, paths, {"u_part0": True})
    assert not good


def test_slvt_share_and_flow_report(tmp_path):
    print("counting SLVT cells against 28% and against the flow's cell report")
    design = chain_design(tmp_path / "slvt.def", "vrc_part", extra=[("u_c", "INVx1_ASAP7_75t_SL", 20, 0.27, "N")])
    figures = layout_figures.cell_figures(design, lef_macros())
    assert (figures["cells"], figures["slvt"]) == (5, 2)
    report = check_targets.Report()
    layout_figures.check_slvt(report, "vrc_part", figures, dict(figures["masters"]))
    assert report.failed == 1
    figures["slvt"] = 1
    report = check_targets.Report()
    layout_figures.check_slvt(report, "vrc_part", figures, {"INVx1_ASAP7_75t_SL": 1})
    assert report.failed == 1


def test_utilization_against_the_flow_report(tmp_path):
    print("comparing the utilization of a layout with a flow log that says otherwise, and with no log")
    design = chain_design(tmp_path / "part.def", "vrc_part")
    macros = lef_macros()
    figures = layout_figures.cell_figures(design, macros)
    log = tmp_path / "final.log"
    log.write_text("Design area 100 um^2 90% utilization.\n")
    report = check_targets.Report()
    layout_figures.check_utilization(report, "vrc_part", design, macros, figures, log)
    assert report.failed == 1
    with pytest.raises(check_targets.Unreadable):
        layout_figures.check_utilization(report, "vrc_part", design, macros, figures, tmp_path / "none.log")


def test_unreadable_layout_fails(tmp_path):
    print("running the check on a file that is no DEF")
    broken = tmp_path / "broken.def"
    broken.write_text("DESIGN vrc_part ;\n")
    run = subprocess.run([sys.executable, str(SCRIPT), "--part", str(broken)], capture_output=True, text=True)
    print(run.stdout)
    assert run.returncode == 1 and "FAIL  read" in run.stdout
