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


FILL = [("DECAPx10", 22), ("DECAPx6", 14), ("DECAPx4", 10), ("DECAPx2", 6), ("DECAPx1", 4), ("FILLER", 2), ("FILLERxp5", 1)]


def fill_row(row, taken, sites):
    """Fill cells for the free sites of a row, the widest decap first, as the flow places them."""
    cells = []
    edge = 0
    for start, end in sorted(taken) + [(sites, sites)]:
        gap = start - edge
        x = edge
        for kind, width in FILL:
            while gap >= width:
                cells.append((kind, x, row))
                x += width
                gap -= width
        edge = max(edge, end)
    return cells


def draw(width_um=20.0, fault=None):
    """DEF text of four filled rows, one group and a chain scan_in -> ff0 -> ff1 -> scan_out."""
    sites = int(round(width_um * 1000 / SITE))
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {sites * SITE} {4 * ROW} ) ;"]
    for row in range(4):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW} {'N' if row % 2 == 0 else 'FS'} DO {sites} BY 1 STEP {SITE} 0 ;")
    components = []
    taken = {row: [] for row in range(4)}
    for row, cells in ((0, LOWER), (1, UPPER)):
        x = 1080
        for name, master, width in cells:
            components.append(f"- spare_g0_{name} {master} + PLACED ( {x} {row * ROW} ) {'N' if row == 0 else 'FS'} ;")
            taken[row].append((x // SITE, (x + width) // SITE))
            x += width
    # Cells of the function, so that the spares stay under their share; the check counts them only
    components += [f"- logic_{index} BUFx2_ASAP7_75t_R + PLACED ( 16200 {3 * ROW} ) FS ;" for index in range(600)]
    taken[3].append((16200 // SITE, (16200 + 270) // SITE))
    for row in range(4):
        for number, (kind, site, _) in enumerate(fill_row(row, taken[row], sites)):
            if fault == "empty_site" and row == 2 and number == 0:
                continue
            if fault == "wide_filler" and row == 2 and number == 0 and kind == "DECAPx10":
                components += [f"- fill_{row}_{number}_{part} FILLER_ASAP7_75t_R + PLACED ( {(site + 2 * part) * SITE} {row * ROW} )"
                               f" {'N' if row % 2 == 0 else 'FS'} ;" for part in range(11)]
                continue
            components.append(f"- fill_{row}_{number} {kind}_ASAP7_75t_R + PLACED ( {site * SITE} {row * ROW} ) {'N' if row % 2 == 0 else 'FS'} ;")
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
    if fault == "enable":
        nets["scan_en"].remove(("spare_g0_ff1", "SE"))
        nets["spare_g0_lo"].append(("spare_g0_ff1", "SE"))
    routes = {"spare_g0_lo": " + ROUTED M2 ( 1200 135 ) ( 3000 * ) NEW M2 ( 1200 135 ) VIA12"}
    if fault == "m1_wire":
        routes["spare_g0_lo"] += " NEW M1 ( 3000 135 ) ( 3500 * )"
    lines.append(f"NETS {len(nets)} ;")
    for name, ends in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {a} {b} )" for a, b in ends) + routes.get(name, "") + " + USE SIGNAL ;")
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
    assert output.splitlines()[-1] == "6 passed, 0 failed"
    assert "1 groups of 14 cells, 14 spare cells beside 600 cells of the function" in output


@pytest.mark.parametrize("fault, item, words", [
    ("untied", "connections", "spare_g0_nand2_0/A: input on no net, not on its group's tie"),
    ("driven_output", "connections", "spare_g0_inv_0/Y: output drives net chain_0"),
    ("flop_data", "connections", "spare_g0_ff1/D: on chain_0, not tied low"),
    ("enable", "connections", "spare_g0_ff1/SE: from"),
    ("wide_filler", "decap", "1 runs wrong, first [\"row 0.54: 370 sites"),
    ("empty_site", "decap", "um empty at x"),
    ("m1_wire", "spare_wires", "M1 wires on ['spare_g0_lo']"),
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
