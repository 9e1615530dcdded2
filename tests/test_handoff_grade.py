# Hand-off of the 1.10 GHz grade from folders named apart from the modules

import hashlib
import json
import subprocess
import sys

from flat_fixtures import ROOT
from test_handoff_check import shift_level, write_handoff_sdc

HANDOFF_FILES = ROOT / "scripts" / "handoff_files.py"
HANDOFF_CHECK = ROOT / "scripts" / "handoff_check.py"
MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["SS", "TT", "FF"]
VIEWS = ["vrc_part.lef", "vrc_part_SS.lib", "vrc_part_TT.lib", "vrc_part_FF.lib"]


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def grade_build(root, change_inputs=None):
    """Both grade levels under build/vrc_part_1100 and build/vrc_top_1100, and their sign-off runs
    in try1_ folders, whose reports name what they read and give one slack of each kind."""
    build, signoff = root / "build", root / "signoff"
    for design in ["vrc_part_1100", "vrc_top_1100"]:
        (build / design).mkdir(parents=True)
        for name in ["final.odb", "final.def", "final.gds", "final.v"]:
            (build / design / name).write_text(f"{name} of {design}\n")
    views = build / "vrc_part_1100" / "views"
    views.mkdir()
    for name in VIEWS:
        (views / name).write_text(f"{name} of the grade\n")

    runs = {}
    for level, design in [("vrc_part", "vrc_part_1100"), ("vrc_top", "vrc_top_1100")]:
        inputs = {f"build/{design}/{name}": digest(build / design / name) for name in ["final.def", "final.gds"]}
        inputs.update({f"constraints/grade/{level}_{mode}.sdc": digest(ROOT / "constraints" / "grade" / f"{level}_{mode}.sdc")
                       for mode in MODES})
        if level == "vrc_top":
            inputs.update({f"build/vrc_part_1100/views/{name}": digest(views / name) for name in VIEWS})
        if change_inputs:
            inputs = change_inputs(level, inputs)
        folder = signoff / f"try1_{design}"
        (folder / "parasitics").mkdir(parents=True)
        for corner in CORNERS:
            (folder / "parasitics" / f"{corner}.spef").write_text(f"wires of {design} at {corner}\n")
        (folder / "report.json").write_text(json.dumps({"verdict": "PASS", "inputs": inputs, "checks": {"slack": {"figures": {
            "setup_slack_func_SS_ns": {"value": 0.0110}, "hold_slack_func_SS_ns": {"value": 0.0054}}}}}))
        runs[level] = folder
    return build, signoff, runs


def collect(build, signoff, runs, out):
    return run(HANDOFF_FILES, "collect", "--out", out, "--build", build, "--signoff", signoff, "--sdc-dir", "constraints/grade",
               "--part-design", "vrc_part_1100", "--top-design", "vrc_top_1100",
               "--part-signoff", runs["vrc_part"], "--top-signoff", runs["vrc_top"])


def handoff_session(folder, name, setup, hold):
    """A hand-off timing session as the make rule leaves it, its log marked around the reads."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{name}.status").write_text("0\n")
    (folder / f"{name}.log").write_text("handoff: begin wires\nhandoff: end wires\nhandoff: begin constraints\n"
                                        "handoff: end constraints\nhandoff: begin wires\nhandoff: end wires\n")
    (folder / f"{name}.txt").write_text(f"session {name}\nsetup {setup}\nhold {hold}\nunannotated_count 0\nelapsed_s 1\ncomplete\n")


def test_grade_handoff_files_and_check(tmp_path):
    print("collecting both grade levels from build/vrc_part_1100 and build/vrc_top_1100 with sign-off runs in try1_ folders")
    build, signoff, runs = grade_build(tmp_path)
    out = tmp_path / "handoff" / "vrc_top_1100"
    result = collect(build, signoff, runs, out)
    assert result.returncode == 0
    assert (out / "vrc_part" / "vrc_part.lef").read_text() == "vrc_part.lef of the grade\n"
    assert (out / "vrc_part" / "vrc_part.v").read_text() == "final.v of vrc_part_1100\n"
    assert (out / "vrc_top" / "vrc_top_TT.spef").read_text() == "wires of vrc_top_1100 at TT\n"
    sources = (out / "SOURCES").read_text().splitlines()
    assert sources[1:] == [f"signoff vrc_part_1100 PASS {digest(runs['vrc_part'] / 'report.json')}",
                           f"signoff vrc_top_1100 PASS {digest(runs['vrc_top'] / 'report.json')}"]

    print("comparing a session of each level with the try1_ runs, then with the runs where --signoff alone would find them")
    for level in ["vrc_part", "vrc_top"]:
        handoff_session(tmp_path / "check", f"{level}_func_SS", 11.0, 5.4)
    arguments = [HANDOFF_CHECK, tmp_path / "check", "--signoff", signoff, "--sources", out / "SOURCES",
                 "--modes", "func", "--corners", "SS", "--part-design", "vrc_part_1100", "--top-design", "vrc_top_1100"]
    result = run(*arguments, "--part-signoff", runs["vrc_part"], "--top-signoff", runs["vrc_top"])
    assert result.returncode == 0 and "8 passed, 0 failed" in result.stdout
    result = run(*arguments)
    assert result.returncode == 1
    assert "FAIL  vrc_part/signoff: " in result.stdout and "FAIL  vrc_top/signoff: " in result.stdout


def test_grade_top_against_release_inputs_fails(tmp_path):
    print("collecting the grade where its top's run read the release partition's views and the release constraints")
    def release_inputs(level, inputs):
        if level == "vrc_part":
            return inputs
        return {key.replace("vrc_part_1100", "vrc_part").replace("constraints/grade/", "constraints/"): value
                for key, value in inputs.items()}
    build, signoff, runs = grade_build(tmp_path, release_inputs)
    result = collect(build, signoff, runs, tmp_path / "out")
    assert result.returncode == 1
    assert "build/vrc_part_1100/views/vrc_part.lef (not an input of the run)" in result.stdout
    assert "constraints/grade/vrc_top_func.sdc (not an input of the run)" in result.stdout


def test_grade_constraints_folder(tmp_path):
    print("writing the shift constraints from a mode file under constraints/grade, then without naming that folder")
    root = shift_level(tmp_path)
    (root / "constraints" / "grade").mkdir()
    (root / "constraints" / "vrc_part_shift.sdc").rename(root / "constraints" / "grade" / "vrc_part_shift.sdc")
    written = write_handoff_sdc(tmp_path, root, tmp_path / "handoff", SDC_DIR="constraints/grade")
    text = written.read_text()
    assert "from constraints/grade/vrc_part_shift.sdc on a made-up level" in text
    assert "set_case_analysis 1 [get_ports test_mode]" in text
    missing = write_handoff_sdc(tmp_path, root, tmp_path / "release", status=1)
    assert not missing.exists()
