# The spare check on a small drawn design: one group beside a scan port chain, passed as drawn
# and failed for each fault that the specification names

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "spare_check.py"
SITE = 54
ROW = 270

# Group 0: the row of the flop ff0 and the row of ff1, west to east, as the flow draws them
LOWER = [("ff0", "SDFHx1_ASAP7_75t_R", 1350), ("aoi22_0", "AOI22x1_ASAP7_75t_R", 540), ("aoi22_1", "AOI22x1_ASAP7_75t_R", 540),
         ("nand2_0", "NAND2x1_ASAP7_75t_R", 324), ("nand2_1", "NAND2x1_ASAP7_75t_R", 324), ("tiehi", "TIEHIx1_ASAP7_75t_R", 162)]
UPPER = [("ff1", "SDFHx1_ASAP7_75t_R", 1350), ("nor2_0", "NOR2x1_ASAP7_75t_R", 324), ("nor2_1", "NOR2x1_ASAP7_75t_R", 324),
         ("inv_0", "INVx1_ASAP7_75t_R", 162), ("inv_1", "INVx1_ASAP7_75t_R", 162), ("xor2_0", "XOR2x1_ASAP7_75t_R", 648),
         ("ao22_0", "AO22x1_ASAP7_75t_R", 486), ("tielo", "TIELOx1_ASAP7_75t_R", 162)]
HIGH = [("nand2_0", "A"), ("nand2_0", "B"), ("nand2_1", "A"), ("nand2_1", "B"), ("nor2_0", "A"), ("nor2_0", "B"),
        ("nor2_1", "A"), ("nor2_1", "B"), ("inv_0", "A"), ("inv_1", "A"), ("xor2_0", "A"), ("xor2_0", "B")]
LOW = [("aoi22_0", pin) for pin in ("A1", "A2", "B1", "B2")] + [("aoi22_1", pin) for pin in ("A1", "A2", "B1", "B2")] + \
      [("ao22_0", pin) for pin in ("A1", "A2", "B1", "B2")] + [("ff0", "D"), ("ff1", "D")]


def draw(width_um=20.0, fault=None):
    """DEF text of four rows, one group, a decap cell and a chain scan_in -> ff0 -> ff1 -> scan_out."""
    sites = int(round(width_um * 1000 / SITE))
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {sites * SITE} {4 * ROW} ) ;"]
    for row in range(4):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW} {'N' if row % 2 == 0 else 'FS'} DO {sites} BY 1 STEP {SITE} 0 ;")
    components = []
    for row, cells in ((0, LOWER), (1, UPPER)):
        x = 1080
        for name, master, width in cells:
            components.append(f"- spare_g0_{name} {master} + PLACED ( {x} {row * ROW} ) {'N' if row == 0 else 'FS'} ;")
            x += width
    # Cells of the function, so that the spares stay under their share; the check counts them only
    components += [f"- logic_{index} BUFx2_ASAP7_75t_R + PLACED ( 16200 0 ) N ;" for index in range(600)]
    components.append(f"- fill_0 DECAPx10_ASAP7_75t_R + PLACED ( 10800 {2 * ROW} ) N ;")
    components.append(f"- fill_1 FILLER_ASAP7_75t_R + PLACED ( 10800 {3 * ROW} ) FS ;")
    if fault == "wide_filler":
        components[-1] = f"- fill_1 FILLER_ASAP7_75t_R + PLACED ( 10800 {3 * ROW} ) FS ;\n- fill_2 FILLER_ASAP7_75t_R + PLACED ( 10908 {3 * ROW} ) FS ;"
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += ["    " + line for line in components]
    lines.append("END COMPONENTS")
    pins = [("clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in", "INPUT"), ("scan_out", "OUTPUT")]
    lines.append(f"PINS {len(pins)} ;")
    for name, direction in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PLACED ( 0 0 ) N ;")
    lines.append("END PINS")
    high = [end for end in HIGH if not (fault == "untied" and end == ("nand2_0", "A"))]
    low = [end for end in LOW if not (fault == "flop_data" and end == ("ff1", "D"))]
    nets = {
        "spare_g0_hi": [("spare_g0_tiehi", "H")] + [(f"spare_g0_{name}", pin) for name, pin in high],
        "spare_g0_lo": [("spare_g0_tielo", "L")] + [(f"spare_g0_{name}", pin) for name, pin in low],
        "clk": [("PIN", "clk"), ("spare_g0_ff0", "CLK"), ("spare_g0_ff1", "CLK")],
        "scan_en": [("PIN", "scan_en"), ("spare_g0_ff0", "SE"), ("spare_g0_ff1", "SE")],
        "scan_in": [("PIN", "scan_in"), ("spare_g0_ff0", "SI")],
        "chain_0": [("spare_g0_ff0", "QN"), ("spare_g0_ff1", "SI")],
        "scan_out": [("spare_g0_ff1", "QN"), ("PIN", "scan_out")],
    }
    if fault == "driven_output":
        nets["chain_0"].append(("spare_g0_inv_0", "Y"))
    if fault == "flop_data":
        nets["chain_0"].append(("spare_g0_ff1", "D"))
    lines.append(f"NETS {len(nets)} ;")
    for name, ends in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {a} {b} )" for a, b in ends) + " + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def check(tmp_path, text):
    path = tmp_path / "small.def"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "part=small", str(path)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_drawn_group_passes(tmp_path):
    code, output = check(tmp_path, draw())
    assert code == 0, output
    assert output.splitlines()[-1] == "5 passed, 0 failed"
    assert "1 groups of 14 cells, 14 spare cells beside 600 cells of the function" in output


@pytest.mark.parametrize("fault, item, words", [
    ("untied", "connections", "spare_g0_nand2_0/A: input on no net, not on its group's tie"),
    ("driven_output", "connections", "spare_g0_inv_0/Y: output drives net chain_0"),
    ("flop_data", "connections", "spare_g0_ff1/D: on chain_0, not tied low"),
    ("wide_filler", "decap", "not ['DECAPx1']"),
])
def test_fault_fails(tmp_path, fault, item, words):
    code, output = check(tmp_path, draw(fault=fault))
    assert code == 1, output
    failed = [line for line in output.splitlines() if line.startswith(f"FAIL  small/{item}:")]
    assert failed and words in failed[0], output


def test_site_out_of_reach_fails(tmp_path):
    code, output = check(tmp_path, draw(width_um=60.0))
    assert code == 1, output
    failed = [line for line in output.splitlines() if line.startswith("FAIL  small/reach:")]
    assert failed, output
