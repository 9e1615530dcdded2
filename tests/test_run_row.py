# Rows of the table of runs from made-up build folders

import csv
import hashlib
import os
import subprocess
import sys

from flat_fixtures import ROOT

SCRIPT = ROOT / "scripts" / "run_row.py"
FLOW = ROOT / "flow" / "vrc_part"
TABLE = ROOT / "runs" / "runs.csv"
sys.path.insert(0, str(ROOT / "scripts"))
import run_row  # noqa: E402

TIMING = {
    "place_global": ["func     setup SS wns     -12.0 ps  tns        -40.0 ps  failing endpoints 5"],
    "repair": ["func     setup SS wns      20.0 ps  tns          0.0 ps  failing endpoints 0",
               "func     hold  FF wns       2.0 ps  tns          0.0 ps  failing endpoints 0"],
    "groute": ["func     setup SS wns      15.0 ps  tns          0.0 ps  failing endpoints 0",
               "shift    setup SS wns     -3.5 ps  tns         -7.0 ps  failing endpoints 2",
               "func     hold  FF wns       3.0 ps  tns          0.0 ps  failing endpoints 0"],
    "final": ["func     setup SS wns      34.2 ps  tns          0.0 ps  failing endpoints 0",
              "shift    setup SS wns    4148.8 ps  tns          0.0 ps  failing endpoints 0",
              "func     hold  FF wns       4.7 ps  tns          0.0 ps  failing endpoints 0",
              "shift    hold  FF wns       6.1 ps  tns          0.0 ps  failing endpoints 0"],
}


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def make_build(root):
    """A partition build folder that went through every stage to GDS."""
    build = root / "vrc_part"
    (build / "reports").mkdir(parents=True)
    (build / "synth.v").write_text("module vrc_part; endmodule\n")
    source = "synth.v"
    for stage in run_row.stage_chain(FLOW):
        (build / f"{stage}.sha256").write_text(f"{stage}\n{digest(build / source)}  build/vrc_part/{source}\n")
        (build / f"{stage}.odb").write_text(f"{stage} database\n")
        (build / f"{stage}.def").write_text("VERSION 5.8 ;\nDESIGN vrc_part ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                                            "DIEAREA ( 0 0 ) ( 218700 131760 ) ;\nCOMPONENTS 0 ;\nEND COMPONENTS\n")
        (build / f"{stage}.log").write_text(f"{stage}: done\n")
        if stage in TIMING:
            (build / "reports" / f"{stage}_timing.txt").write_text("\n".join(TIMING[stage]) + "\n")
        source = f"{stage}.odb"
    (build / "place.log").write_text("Design area 18231 um^2 64% utilization.\nplace: cells 64034, RVT 70.8%, LVT 19.5%, SLVT 9.7%\n")
    (build / "final.log").write_text("Design area 18659 um^2 65% utilization.\nfinal: cells 68642, RVT 73.5%, LVT 16.7%, SLVT 9.8%\n")
    (build / "reports" / "groute_overflow.txt").write_text("overflowing gcells 0\n")
    (build / "reports" / "route_drc.rpt").write_text("")
    (build / "reports" / "route_violations.txt").write_text("router violations 0\n")
    (build / "final.gds").write_text("gds\n")
    later = (build / "final.def").stat().st_mtime + 1
    os.utime(build / "final.gds", (later, later))
    return build


def row_of(build, *options):
    run = subprocess.run([sys.executable, str(SCRIPT), str(build), "--record", "08", "--commit", "abc1234", *options],
                         capture_output=True, text=True, cwd=ROOT)
    print(run.stdout, run.stderr)
    return run


def test_complete_build_gives_its_row(tmp_path):
    print("reading a build that reached GDS, then appending its row twice")
    run = row_of(make_build(tmp_path))
    assert run.returncode == 0
    assert "08,vrc_part,abc1234,gds,34.2,0.0,4.7,0,0,28815.9,18659,65,68642,scripts/run_row.py; timing of final" in run.stdout
    table = tmp_path / "runs.csv"
    table.write_text("# made up\n" + ",".join(run_row.COLUMNS) + "\n")
    assert row_of(tmp_path / "vrc_part", "--append", str(table)).returncode == 0
    again = row_of(tmp_path / "vrc_part", "--append", str(table))
    assert again.returncode == 1 and "already has the row of record 08 for vrc_part at abc1234, gds" in again.stdout
    assert table.read_text().count("\n08,vrc_part,") == 1


def test_stale_stage_ends_the_run(tmp_path):
    print("reading a build whose global route database changed after the detailed route was made from it")
    build = make_build(tmp_path)
    (build / "groute.odb").write_text("groute database of a later run\n")
    run = row_of(build)
    assert run.returncode == 0
    assert ("08,vrc_part,abc1234,groute,-3.5,-7.0,3.0,0,,28815.9,18231,64,64034,"
            "scripts/run_row.py; timing of groute; area of place; cells of place") in run.stdout


def test_missing_drc_report_fails(tmp_path):
    print("reading a routed build without the router's report")
    build = make_build(tmp_path)
    (build / "reports" / "route_drc.rpt").unlink()
    run = row_of(build)
    assert run.returncode == 1 and "FAIL  vrc_part: cannot read" in run.stdout and "route_drc.rpt" in run.stdout


def test_disagreeing_drc_count_fails(tmp_path):
    print("reading a router report with two markers against a count of none")
    build = make_build(tmp_path)
    (build / "reports" / "route_drc.rpt").write_text("violation type: Short\n  srcs: net1 net2\nviolation type: Metal Spacing\n")
    run = row_of(build)
    assert run.returncode == 1 and "holds 2 markers but its count says 0" in run.stdout


def test_unparsable_timing_fails(tmp_path):
    print("reading a final timing summary with a line that does not parse")
    build = make_build(tmp_path)
    with open(build / "reports" / "final_timing.txt", "a") as file:
        file.write("mbist    setup SS wns       n/a ps\n")
    run = row_of(build)
    assert run.returncode == 1 and "final_timing.txt:5: cannot parse" in run.stdout


def test_missing_final_timing_fails(tmp_path):
    print("reading a build that reached the final stage without its timing summary")
    build = make_build(tmp_path)
    (build / "reports" / "final_timing.txt").unlink()
    run = row_of(build)
    assert run.returncode == 1 and "no timing summary of final" in run.stdout


def test_missing_netlist_and_overflow_fail(tmp_path):
    print("reading a build without its global route overflow, and one without a netlist")
    build = make_build(tmp_path)
    (build / "reports" / "groute_overflow.txt").write_text("overflow unknown\n")
    run = row_of(build)
    assert run.returncode == 1 and "groute_overflow.txt: cannot parse" in run.stdout
    (build / "synth.v").unlink()
    run = row_of(build)
    assert run.returncode == 1 and "holds no netlist" in run.stdout


def test_table_of_runs_is_well_formed():
    print(f"reading {TABLE}")
    lines = [line for line in TABLE.read_text().splitlines() if line and not line.startswith("#")]
    rows = list(csv.reader(lines))
    assert rows[0] == run_row.COLUMNS
    keys = [tuple(row[:4]) for row in rows[1:]]
    assert all(len(row) == len(run_row.COLUMNS) for row in rows[1:])
    assert len(keys) == len(set(keys))
    print(f"{len(keys)} rows")
