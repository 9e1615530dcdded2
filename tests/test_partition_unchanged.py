# Partition check of the ECO: patches, the patched copy, the configurations and the digests

import json
import struct
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "partition_unchanged.py"

PATCH = """diff --git a/rtl/top.sv b/rtl/top.sv
index 1111111..2222222 100644
--- a/rtl/top.sv
+++ b/rtl/top.sv
@@ -1,2 +1,2 @@
 module top;
-  logic old_bit;
+  logic new_bit;
"""

CONFIG = """name = "{name}"

[[macro]]
name = "part"
lef = "{lef}"
gds = "build/part/final.gds"
lib = {{ slow = "build/part/part_SS.lib" }}

[[macro]]
name = "ram"
model = ["models/ram.sv"]
"""


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def gds(date=1, x=100):
    """A one-box GDS with the given date and box corner."""
    dates = struct.pack(">12H", 2026, 12, 25, 10, 0, date, 2026, 12, 25, 10, 0, date)
    points = struct.pack(">10i", 0, 0, x, 0, x, 50, 0, 50, 0, 0)
    return b"".join([record(0x0002, struct.pack(">H", 600)), record(0x0102, dates), record(0x0206, b"LIB\0"),
                     record(0x0305, bytes(16)), record(0x0502, dates), record(0x0606, b"part"), record(0x0800),
                     record(0x0D02, struct.pack(">H", 1)), record(0x0E02, struct.pack(">H", 0)),
                     record(0x1003, points), record(0x1100), record(0x0700), record(0x0400), bytes(8)])


def make_project(tmp_path):
    """A small project: a partition of two files, a top file that the patch changes, the copy,
    two configurations and the digests of the partition's views."""
    files = {"rtl/a.sv": "module a; endmodule\n", "rtl/b.sv": "module b; endmodule\n",
             "rtl/top.sv": "module top;\n  logic old_bit;\n"}
    for name, text in files.items():
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        (tmp_path / name).write_text(text)
        copy = tmp_path / "build/eco/src" / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace("old_bit", "new_bit"))

    (tmp_path / "designs").mkdir()
    (tmp_path / "designs/part.json").write_text(json.dumps({"files": ["rtl/a.sv", "rtl/b.sv"]}))
    (tmp_path / "designs/top_eco.json").write_text(json.dumps({"files": [f"build/eco/src/{name}" for name in files]}))
    (tmp_path / "eco").mkdir()
    (tmp_path / "eco/rtl.patch").write_text(PATCH)

    (tmp_path / "signoff").mkdir()
    (tmp_path / "signoff/top.toml").write_text(CONFIG.format(name="top", lef="build/part/part.lef"))
    (tmp_path / "signoff/top_eco.toml").write_text(CONFIG.format(name="top-eco", lef="build/part/part.lef"))

    (tmp_path / "build/part").mkdir(parents=True)
    (tmp_path / "build/part/part.lef").write_text("MACRO part\nEND part\n")
    (tmp_path / "build/part/part_SS.lib").write_text("library (part) { }\n")
    (tmp_path / "build/part/final.gds").write_bytes(gds())
    written = run(tmp_path, "--write-manifest", "eco/part.sha256",
                  "build/part/part.lef", "build/part/part_SS.lib", "build/part/final.gds")
    assert written.returncode == 0


def run(tmp_path, *options):
    command = [sys.executable, str(SCRIPT), *options]
    print("running", " ".join(command[1:]), flush=True)
    result = subprocess.run(command, cwd=tmp_path, capture_output=True, text=True)
    print(result.stdout, result.stderr, flush=True)
    return result


def check(tmp_path, *extra):
    return run(tmp_path, "--design", "designs/part.json", "--patch", "eco/rtl.patch", "--copy", "build/eco/src",
               "--eco-design", "designs/top_eco.json", "--config", "signoff/top_eco.toml",
               "--release-config", "signoff/top.toml", "--macro", "part", "--manifest", "eco/part.sha256", *extra)


@pytest.fixture
def project(tmp_path):
    make_project(tmp_path)
    return tmp_path


def test_unchanged_partition_passes(project):
    result = check(project)
    assert result.returncode == 0
    assert "eco/rtl.patch touches rtl/top.sv" in result.stdout
    assert "touches no partition file" in result.stdout
    assert "rtl/b.sv" in result.stdout and "equal" in result.stdout
    assert "lef: build/part/part.lef" in result.stdout
    assert "build/part/final.gds" in result.stdout
    assert "partition unchanged: 14 checks, 0 failed" in result.stdout


def test_patch_of_partition_file_fails(project):
    (project / "eco/rtl.patch").write_text(PATCH.replace("rtl/top.sv", "rtl/b.sv"))
    result = check(project)
    assert result.returncode == 1
    assert "FAIL eco/rtl.patch touches partition files rtl/b.sv" in result.stdout


def test_removed_line_is_not_a_header(project):
    # A removed line that starts with '--' sits inside the hunk and names no file
    (project / "eco/rtl.patch").write_text(PATCH.replace("-  logic old_bit;", "--- a/rtl/a.sv"))
    result = check(project)
    assert result.returncode == 0
    assert "touches rtl/top.sv\n" in result.stdout


def test_patch_without_headers_fails(project):
    (project / "eco/rtl.patch").write_text("@@ -1 +1 @@\n-a\n+b\n")
    result = check(project)
    assert result.returncode == 1
    assert "touches no file that could be read" in result.stdout


def test_changed_copy_fails(project):
    (project / "build/eco/src/rtl/a.sv").write_text("module a; logic extra; endmodule\n")
    result = check(project)
    assert result.returncode == 1
    assert "FAIL rtl/a.sv" in result.stdout and "differs" in result.stdout


def test_missing_copy_fails(project):
    (project / "build/eco/src/rtl/b.sv").unlink()
    result = check(project)
    assert result.returncode == 1
    assert "FAIL rtl/b.sv: no copy" in result.stdout


def test_unreadable_release_commit_fails(project):
    # The folder is no git repository, so the release's files can't be read
    result = check(project, "--release-commit", "97ef735")
    assert result.returncode == 1
    assert "not readable at 97ef735" in result.stdout


def test_other_view_in_eco_config_fails(project):
    (project / "signoff/top_eco.toml").write_text(CONFIG.format(name="top-eco", lef="build/part_eco/part.lef"))
    result = check(project)
    assert result.returncode == 1
    assert "FAIL lef: build/part_eco/part.lef, release build/part/part.lef" in result.stdout


def test_changed_view_fails(project):
    (project / "build/part/part_SS.lib").write_text("library (part) { cell (x) { } }\n")
    result = check(project)
    assert result.returncode == 1
    assert "FAIL build/part/part_SS.lib" in result.stdout


def test_gds_dates_are_ignored(project):
    # A rewrite of the same layout passes; a moved edge does not
    (project / "build/part/final.gds").write_bytes(gds(date=7))
    assert check(project).returncode == 0
    (project / "build/part/final.gds").write_bytes(gds(date=7, x=101))
    result = check(project)
    assert result.returncode == 1
    assert "FAIL build/part/final.gds" in result.stdout


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-v"]))
