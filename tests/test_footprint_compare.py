# DEF footprint comparison on small made-up DEFs

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "footprint_compare.py"

DEF = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 456732 329130 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
VIAS 2 ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) ;
    - via1_2_9990_18_1_277_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + ROWCOL 1 277  ;
END VIAS
COMPONENTS 9 ;
    - FILLER_0_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 135540 ) N ;
    - clock_h_centre BUFx16f_ASAP7_75t_SL + FIXED ( 227826 164430 ) FS ;
    - clock_h_east BUFx16f_ASAP7_75t_SL + PLACED ( 344790 164430 ) FS ;
    - clock_trunk_entry BUFx16f_ASAP7_75t_SL + PLACED ( 5022 136620 ) N ;
    - clock_delay_west_0 BUFx4_ASAP7_75t_R + PLACED ( 111996 164430 ) FS ;
    - u_part0 vrc_part + FIXED ( 1104 194670 ) FS + HALO 5022 1080 5022 1080 ;
    - u_part1 vrc_part
      + FIXED ( 233424 194670 ) S + HALO 5022 1080 5022 1080 ;
    - u_tile_buffer.u_depth0.u_macro fakeram7_256x32 + FIXED ( 174744 143376 ) FN + HALO 3024 1080 3024 1080 ;
    - u_bank0.u_macro fakeram_256x64 + FIXED ( 0 0 ) FN ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 4860 329070 ) S ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M4 0 + SHAPE STRIPE ( 280530 185280 ) VIA45_1_2_58_58
      NEW M5 288 + SHAPE STRIPE ( 10000 1080 ) ( * 320000 )
      NEW M5 288 + SHAPE STRIPE ( 20000 1080 ) ( 20000 320000 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 5000 1080 ) via1_2_9990_18_1_277_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M4 0 + SHAPE STRIPE ( 280530 184896 ) VIA45
      NEW M5 288 + SHAPE STRIPE ( 15000 1080 ) ( 15000 320000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 9990 1080 ) ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( clock_trunk_entry A ) + USE CLOCK ;
END NETS
END DESIGN
"""


def compare(tmp_path, grade_text, release_text=DEF):
    release = tmp_path / "release.def"
    grade = tmp_path / "grade.def"
    release.write_text(release_text)
    grade.write_text(grade_text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--release", str(release), "--grade", str(grade),
                             "--level", "top"], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def lines(result, kind):
    return [line[6:] for line in result.stdout.splitlines() if line.startswith(kind + "  ")]


def test_identical_files_pass(tmp_path):
    result = compare(tmp_path, DEF)
    assert result.returncode == 0
    assert lines(result, "FAIL") == []
    assert "top die area: ( 0 0 ) ( 456732 329130 ) (456.732 x 329.130 um) in both" in lines(result, "PASS")
    assert "top block u_part1: FIXED ( 233424 194670 ) S vrc_part in both" in lines(result, "PASS")
    assert "top grid VDD: USE POWER, ( PIN VDD ) ( * VDD ), 2 wires and 2 vias, the same in both" in lines(result, "PASS")
    assert ("top grid vias: the 2 vias that the DEFs define for the grid are the same in both;"
            " VIA45 from the technology LEF") in lines(result, "PASS")
    assert result.stdout.splitlines()[-1] == "11 passed, 0 failed"


def test_grid_in_another_order_passes(tmp_path):
    changed = DEF.replace("""      NEW M5 288 + SHAPE STRIPE ( 10000 1080 ) ( * 320000 )
      NEW M5 288 + SHAPE STRIPE ( 20000 1080 ) ( 20000 320000 )""",
                          """      NEW M5 288 + SHAPE STRIPE ( 20000 1080 ) ( 20000 320000 )
      NEW M5 288 + SHAPE STRIPE ( 10000 1080 ) ( 10000 320000 )""")
    result = compare(tmp_path, changed)
    assert result.returncode == 0


def test_moved_sram_fails(tmp_path):
    result = compare(tmp_path, DEF.replace("fakeram_256x64 + FIXED ( 0 0 ) FN", "fakeram_256x64 + FIXED ( 0 270 ) FN"))
    assert result.returncode == 1
    assert lines(result, "FAIL") == ["top block u_bank0.u_macro: FIXED ( 0 0 ) FN fakeram_256x64 in release 1.0,"
                                     " FIXED ( 0 270 ) FN fakeram_256x64 in the grade"]


def test_flipped_partition_fails(tmp_path):
    result = compare(tmp_path, DEF.replace("+ FIXED ( 233424 194670 ) S", "+ FIXED ( 233424 194670 ) FN"))
    assert result.returncode == 1
    assert lines(result, "FAIL") == ["top block u_part1: FIXED ( 233424 194670 ) S vrc_part in release 1.0,"
                                     " FIXED ( 233424 194670 ) FN vrc_part in the grade"]


def test_partition_placed_instead_of_fixed_fails(tmp_path):
    result = compare(tmp_path, DEF.replace("vrc_part + FIXED ( 1104", "vrc_part + PLACED ( 1104"))
    assert result.returncode == 1
    assert [line.split(":")[0] for line in lines(result, "FAIL")] == ["top block u_part0"]


def test_missing_block_fails(tmp_path):
    changed = DEF.replace("    - u_tile_buffer.u_depth0.u_macro fakeram7_256x32 + FIXED ( 174744 143376 ) FN"
                          " + HALO 3024 1080 3024 1080 ;\n", "")
    result = compare(tmp_path, changed)
    assert result.returncode == 1
    assert lines(result, "FAIL") == ["top block u_tile_buffer.u_depth0.u_macro: FIXED ( 174744 143376 ) FN"
                                     " fakeram7_256x32 in release 1.0, missing in the grade"]


def test_changed_wire_width_fails(tmp_path):
    result = compare(tmp_path, DEF.replace("NEW M5 288 + SHAPE STRIPE ( 15000 1080 )", "NEW M5 324 + SHAPE STRIPE ( 15000 1080 )"))
    assert result.returncode == 1
    assert lines(result, "FAIL")[0].startswith("top grid VSS: 1 wire only in release 1.0, 1 only in the grade;")
    assert "      only in release 1.0: VSS M5 288 STRIPE ( 15000 1080 ) ( 15000 320000 )" in result.stdout
    assert "      only in the grade: VSS M5 324 STRIPE ( 15000 1080 ) ( 15000 320000 )" in result.stdout


def test_moved_grid_via_fails(tmp_path):
    result = compare(tmp_path, DEF.replace("( 280530 185280 ) VIA45_1_2_58_58", "( 280530 185664 ) VIA45_1_2_58_58"))
    assert result.returncode == 1
    assert lines(result, "FAIL")[0].startswith("top grid VDD: 1 via only in release 1.0, 1 only in the grade;")


def test_changed_via_definition_fails(tmp_path):
    result = compare(tmp_path, DEF.replace("+ ROWCOL 1 277", "+ ROWCOL 1 276"))
    assert result.returncode == 1
    assert lines(result, "FAIL") == ["top grid vias: 1 of the 2 vias that the DEFs define for the grid differ;"
                                     " VIA45 from the technology LEF"]


def test_changed_die_area_fails(tmp_path):
    result = compare(tmp_path, DEF.replace("( 456732 329130 )", "( 456732 329400 )"))
    assert result.returncode == 1
    assert [line.split(":")[0] for line in lines(result, "FAIL")] == ["top die area"]


def test_moved_clock_h_buffer_fails(tmp_path):
    result = compare(tmp_path, DEF.replace("+ PLACED ( 344790 164430 ) FS", "+ PLACED ( 344790 164700 ) N"))
    assert result.returncode == 1
    assert lines(result, "FAIL") == ["top clock H clock_h_east: PLACED ( 344790 164430 ) FS BUFx16f_ASAP7_75t_SL"
                                     " in release 1.0, PLACED ( 344790 164700 ) N BUFx16f_ASAP7_75t_SL in the grade"]


def test_moved_trunk_entry_is_a_note(tmp_path):
    result = compare(tmp_path, DEF.replace("+ PLACED ( 5022 136620 ) N", "+ PLACED ( 4860 136350 ) FS"))
    assert result.returncode == 0
    assert lines(result, "FAIL") == []
    assert ("top trunk clock_trunk_entry: PLACED ( 5022 136620 ) N BUFx16f_ASAP7_75t_SL in release 1.0,"
            " PLACED ( 4860 136350 ) FS BUFx16f_ASAP7_75t_SL in the grade") in lines(result, "NOTE")
    assert result.stdout.splitlines()[-1] == "11 passed, 0 failed"


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--release", str(tmp_path / "none.def"),
                             "--grade", str(tmp_path / "none.def")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL  level read release 1.0: cannot read" in result.stdout


def test_cut_file_fails(tmp_path):
    result = compare(tmp_path, DEF[:DEF.index("    - VSS")])
    assert result.returncode == 1
    assert "FAIL  top read grade:" in result.stdout
    assert "ends inside a section" in result.stdout


def test_no_special_nets_fails(tmp_path):
    start = DEF.index("SPECIALNETS 2 ;")
    end = DEF.index("NETS 1 ;")
    result = compare(tmp_path, DEF[:start] + DEF[end:])
    assert result.returncode == 1
    assert "has no SPECIALNETS section" in result.stdout
