# LEF comparison on small made-up abstracts

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "lef_compare.py"

LEF = """\
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO part
  FOREIGN part 0 0 ;
  CLASS BLOCK ;
  SIZE 40.0 BY 20.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  20.016 19.916 20.04 20 ;
    END
  END clk
  PIN data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 4.008 40 4.032 ;
    END
  END data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 10.106 40 10.394 ;
        RECT  0 2.906 40 3.194 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 40 20 ;
    LAYER M5 ;
     RECT  0 0 40 20 ;
  END
END part
END LIBRARY
"""


def compare(tmp_path, changed):
    reference = tmp_path / "reference.lef"
    other = tmp_path / "other.lef"
    reference.write_text(LEF)
    other.write_text(changed)
    result = subprocess.run([sys.executable, str(SCRIPT), str(reference), str(other), "--labels", "release", "grade"],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def differences(result):
    return [line[6:] for line in result.stdout.splitlines() if line.startswith("DIFF  ")]


def test_identical_files_pass(tmp_path):
    result = compare(tmp_path, LEF)
    assert result.returncode == 0
    assert "0 differences" in result.stdout
    assert "3 pins in both" in result.stdout
    assert "LEF COMPARE PASS" in result.stdout


def test_same_shapes_in_another_order_and_form_pass(tmp_path):
    changed = LEF.replace("RECT  0 10.106 40 10.394 ;\n        RECT  0 2.906 40 3.194 ;",
                          "RECT  0 2.906 40.000 3.194 ;\n        RECT  40 10.394 0 10.106 ;")
    changed = changed.replace("SIZE 40.0 BY 20.0 ;", "SIZE 40 BY 20.000 ;")
    result = compare(tmp_path, changed)
    assert result.returncode == 0, result.stdout


def test_moved_pin_fails(tmp_path):
    result = compare(tmp_path, LEF.replace("RECT  20.016 19.916 20.04 20 ;", "RECT  20.208 19.916 20.232 20 ;"))
    assert result.returncode == 1
    assert differences(result) == [
        "macro part pin clk: M5 RECT 20.016 19.916 20.04 20 only in release",
        "macro part pin clk: M5 RECT 20.208 19.916 20.232 20 only in grade",
    ]
    assert "LEF COMPARE FAIL" in result.stdout


def test_changed_layer_fails(tmp_path):
    result = compare(tmp_path, LEF.replace("LAYER M4 ;\n        RECT  39.916", "LAYER M6 ;\n        RECT  39.916"))
    assert result.returncode == 1
    assert differences(result) == [
        "macro part pin data[0]: M4 RECT 39.916 4.008 40 4.032 only in release",
        "macro part pin data[0]: M6 RECT 39.916 4.008 40 4.032 only in grade",
    ]


def test_missing_pin_fails(tmp_path):
    start = LEF.index("  PIN data[0]")
    end = LEF.index("  END data[0]\n") + len("  END data[0]\n")
    result = compare(tmp_path, LEF[:start] + LEF[end:])
    assert result.returncode == 1
    assert differences(result) == ["macro part pin data[0]: only in release"]


def test_changed_direction_fails(tmp_path):
    result = compare(tmp_path, LEF.replace("DIRECTION OUTPUT ;", "DIRECTION INOUT ;"))
    assert result.returncode == 1
    assert differences(result) == ["macro part pin data[0]: DIRECTION OUTPUT in release, INOUT in grade"]


def test_changed_obstruction_fails(tmp_path):
    result = compare(tmp_path, LEF.replace("LAYER M5 ;\n     RECT  0 0 40 20 ;", "LAYER M6 ;\n     RECT  0 0 40 20 ;"))
    assert result.returncode == 1
    assert differences(result) == [
        "macro part OBS: M5 RECT 0 0 40 20 only in release",
        "macro part OBS: M6 RECT 0 0 40 20 only in grade",
    ]


def test_changed_size_fails(tmp_path):
    result = compare(tmp_path, LEF.replace("SIZE 40.0 BY 20.0 ;", "SIZE 40.0 BY 20.2 ;"))
    assert result.returncode == 1
    assert differences(result) == ["macro part: SIZE 40 BY 20 in release, 40 BY 20.2 in grade"]


def test_other_macro_name_fails(tmp_path):
    result = compare(tmp_path, LEF.replace("MACRO part", "MACRO part2").replace("END part\n", "END part2\n"))
    assert result.returncode == 1
    assert differences(result) == ["macro part: only in release", "macro part2: only in grade"]


def test_cut_file_fails(tmp_path):
    result = compare(tmp_path, LEF[:LEF.index("  OBS")])
    assert result.returncode == 1
    assert "ends inside a block" in result.stdout
    assert "LEF COMPARE FAIL" in result.stdout
