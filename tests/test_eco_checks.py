# ECO checks: the merge path before and after, and the hand-off of a top from another folder

import hashlib
import json
import subprocess
import sys

from flat_fixtures import ROOT, run_session, small_design, write_session
from test_flat_timing import CLEAN, with_unconstrained

FLAT_TIMING = ROOT / "scripts" / "flat_timing.py"
HANDOFF_FILES = ROOT / "scripts" / "handoff_files.py"
HANDOFF_CHECK = ROOT / "scripts" / "handoff_check.py"
NAMES = [f"{mode}_{corner}" for mode in ["func", "shift", "capture", "mbist"] for corner in ["SS", "FF"]]


def merge_line(slack):
    return f"merge_setup slack {slack} from u_part1/u_ports.hit_data[77]$_DFF_P_/QN to u_merge.arrive_data[173]$_DFFE_PP_/D cells 2686"


def write_sessions(folder, merge, setup=CLEAN[0]):
    for name in NAMES:
        lines = [setup, CLEAN[1], "spef_warnings 0 ", merge(name)]
        write_session(folder, name, with_unconstrained(folder, name, lines, []))


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def test_merge_path_before_and_after(tmp_path):
    print("judging eight ECO sessions against eight release sessions, each with its path into the merge")
    write_sessions(tmp_path / "after", lambda name: merge_line(9.5))
    write_sessions(tmp_path / "before", lambda name: merge_line(14.7), setup="setup wns 14.7 tns 0.0 failing 0 from a/QN to b/D")
    result = run(FLAT_TIMING, tmp_path / "after", "--merge", "--before", tmp_path / "before")
    assert result.returncode == 0
    assert "PASS  timing/func_SS/merge: worst setup into u_merge 9.5 ps" in result.stdout
    assert "NOTE  before/func_SS/merge: worst setup into u_merge 14.7 ps" in result.stdout
    assert "40 passed, 0 failed" in result.stdout
    row = next(line for line in result.stdout.splitlines() if line.startswith("func_SS ") and "-5.2" in line)
    assert row.split() == ["func_SS", "14.7", "12.0", "3.0", "3.0", "14.7", "9.5", "-5.2"]


def test_merge_path_missing_or_unreadable_fails(tmp_path):
    print("judging sessions with no path into the merge, a cut merge line, a negative merge slack and old release sessions")
    lines = {"func_SS": "merge_setup none 0 cells", "func_FF": "merge_setup slack fast", "shift_SS": merge_line(-2.0)}
    write_sessions(tmp_path / "after", lambda name: lines.get(name, merge_line(9.5)))
    write_sessions(tmp_path / "before", lambda name: "note made up")
    result = run(FLAT_TIMING, tmp_path / "after", "--before", tmp_path / "before")
    assert result.returncode == 1
    for line in ["FAIL  timing/func_SS/merge: no timed setup path ends in u_merge (none 0 cells)",
                 "FAIL  timing/func_FF/read: func_FF: cannot parse 'merge_setup slack fast'",
                 "FAIL  timing/shift_SS/merge: worst setup into u_merge -2.0 ps",
                 "FAIL  before/func_SS/read: func_SS: the summary has no 'merge_setup' line"]:
        assert line in result.stdout
    assert "incomplete" in result.stdout


def test_design_without_merge_fails_through_the_timer(tmp_path):
    print("timing the small design, which has no merge, and asking for its path into the merge")
    inputs = small_design(tmp_path)
    assert run_session("flat_timing.tcl", inputs, tmp_path / "out") == 0
    assert "merge_setup none 0 cells" in (tmp_path / "out" / "func_SS.txt").read_text()
    result = run(FLAT_TIMING, tmp_path / "out", "--modes", "func", "--corners", "SS", "--merge")
    assert result.returncode == 1 and "FAIL  timing/func_SS/merge: no timed setup path ends in u_merge" in result.stdout
    result = run(FLAT_TIMING, tmp_path / "out", "--modes", "func", "--corners", "SS")
    assert result.returncode == 0


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def eco_build(root, signoff_keys=None):
    """A top in build/vrc_top_eco1 and its sign-off run, whose report names the inputs it read."""
    build, signoff = root / "build", root / "signoff"
    top = build / "vrc_top_eco1"
    top.mkdir(parents=True)
    for name in ["final.odb", "final.def", "final.gds", "final.v"]:
        (top / name).write_text(f"{name} of the ECO\n")
    views = build / "vrc_part" / "views"
    views.mkdir(parents=True)
    for name in ["vrc_part.lef", "vrc_part_SS.lib", "vrc_part_TT.lib", "vrc_part_FF.lib"]:
        (views / name).write_text(f"{name}\n")
    inputs = {f"build/vrc_top_eco1/{name}": digest(top / name) for name in ["final.def", "final.gds"]}
    inputs.update({f"build/vrc_part/views/{path.name}": digest(path) for path in views.iterdir()})
    inputs.update({f"constraints/vrc_top_{mode}.sdc": digest(ROOT / "constraints" / f"vrc_top_{mode}.sdc")
                   for mode in ["func", "shift", "capture", "mbist"]})
    if signoff_keys:
        inputs = signoff_keys(inputs)
    run_folder = signoff / "vrc_top_eco1"
    (run_folder / "parasitics").mkdir(parents=True)
    for corner in ["SS", "TT", "FF"]:
        (run_folder / "parasitics" / f"{corner}.spef").write_text(f"wires at {corner}\n")
    (run_folder / "report.json").write_text(json.dumps({"verdict": "PASS", "inputs": inputs}))
    return build, signoff


def test_eco_top_handoff_files(tmp_path):
    print("collecting the hand-off files of a top read from build/vrc_top_eco1 and its own sign-off run")
    build, signoff = eco_build(tmp_path)
    out = tmp_path / "handoff" / "vrc_top_eco1"
    result = run(HANDOFF_FILES, "collect", "--out", out, "--build", build, "--signoff", signoff, "--levels", "vrc_top",
                 "--top-design", "vrc_top_eco1")
    assert result.returncode == 0
    assert (out / "vrc_top" / "vrc_top.v").read_text() == "final.v of the ECO\n"
    assert (out / "vrc_top" / "vrc_top_FF.spef").read_text() == "wires at FF\n"
    assert not (out / "vrc_part").exists()
    sources = (out / "SOURCES").read_text().splitlines()
    assert sources[1] == f"signoff vrc_top_eco1 PASS {digest(signoff / 'vrc_top_eco1' / 'report.json')}"

    print("listing the release hand-off beside it, which leaves the ECO's own folder out")
    (tmp_path / "handoff" / "SOURCES").write_text("source made up\n")
    (tmp_path / "handoff" / "vrc_part").mkdir()
    (tmp_path / "handoff" / "vrc_part" / "vrc_part.v").write_text("module vrc_part; endmodule\n")
    assert run(HANDOFF_FILES, "manifest", "--out", tmp_path / "handoff").returncode == 0
    listed = (tmp_path / "handoff" / "MANIFEST").read_text()
    assert "vrc_part/vrc_part.v" in listed and "vrc_top_eco1" not in listed
    assert run(HANDOFF_FILES, "manifest", "--out", out).returncode == 0
    assert "vrc_top/vrc_top.v" in (out / "MANIFEST").read_text()


def test_eco_top_handoff_against_the_release_run_fails(tmp_path):
    print("collecting the ECO's files where its sign-off run read the release top's layout")
    build, signoff = eco_build(tmp_path, lambda inputs: {key.replace("vrc_top_eco1", "vrc_top"): value for key, value in inputs.items()})
    result = run(HANDOFF_FILES, "collect", "--out", tmp_path / "out", "--build", build, "--signoff", signoff,
                 "--levels", "vrc_top", "--top-design", "vrc_top_eco1")
    assert result.returncode == 1
    assert "build/vrc_top_eco1/final.def (not an input of the run)" in result.stdout


def handoff_session(folder, name, setup, hold):
    """A hand-off timing session as the make rule leaves it, its log marked around the reads."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{name}.status").write_text("0\n")
    (folder / f"{name}.log").write_text("handoff: begin wires\nhandoff: end wires\nhandoff: begin constraints\n"
                                        "handoff: end constraints\nhandoff: begin wires\nhandoff: end wires\n")
    (folder / f"{name}.txt").write_text(f"session {name}\nsetup {setup}\nhold {hold}\nunannotated_count 0\nelapsed_s 1\ncomplete\n")


def test_eco_top_handoff_check(tmp_path):
    print("comparing the ECO top's hand-off sessions with its own sign-off run, then with a hand-off built from the release run")
    report = tmp_path / "signoff" / "vrc_top_eco1" / "report.json"
    report.parent.mkdir(parents=True)
    report.write_text(json.dumps({"checks": {"slack": {"figures": {
        "setup_slack_func_SS_ns": {"value": 0.0095}, "hold_slack_func_SS_ns": {"value": 0.0174}}}}}))
    handoff_session(tmp_path / "check", "vrc_top_func_SS", 9.5, 17.4)
    sources = tmp_path / "SOURCES"
    arguments = [HANDOFF_CHECK, tmp_path / "check", "--signoff", tmp_path / "signoff", "--sources", sources,
                 "--levels", "vrc_top", "--modes", "func", "--corners", "SS", "--top-design", "vrc_top_eco1"]
    sources.write_text(f"source made up\nsignoff vrc_top_eco1 PASS {digest(report)}\n")
    result = run(*arguments)
    assert result.returncode == 0 and "4 passed, 0 failed" in result.stdout

    sources.write_text(f"source made up\nsignoff vrc_top PASS {digest(report)}\n")
    result = run(*arguments)
    assert result.returncode == 1 and "FAIL  vrc_top/signoff: " in result.stdout
