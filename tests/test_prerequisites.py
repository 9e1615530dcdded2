# Prerequisites of the long targets: the list, and make stopping before it builds

import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "prerequisites.sh"
MISSING_SIGNOFF = "/nonexistent/signoff-missing"


def run(command, cwd=ROOT, env=None, limit=60):
    """Run a command in a process group of its own, which is killed at the time limit. The
    settings of a make that runs these tests are left out, so that each make starts afresh."""
    env = {name: value for name, value in (env or os.environ).items()
           if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    print(f"running {' '.join(map(str, command))} in {cwd}")
    start = time.monotonic()
    process = subprocess.Popen(command, cwd=cwd, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        pytest.fail(f"still running after {limit} s:\n{output}")
    seconds = time.monotonic() - start
    print(output)
    print(f"exit {process.returncode} after {seconds:.1f} s")
    return process.returncode, output, seconds


def summary(output):
    return [line for line in output.splitlines() if line.startswith("prerequisites: ")][-1]


def files_under(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*"))


@pytest.fixture
def bare_python(tmp_path):
    """A Python started without its site packages, so that it has no pytest."""
    wrapper = tmp_path / "bare-python"
    wrapper.write_text(f'#!/bin/sh\nexec "{sys.executable}" -S "$@"\n')
    wrapper.chmod(0o755)
    assert subprocess.run([wrapper, "-c", "import pytest"], capture_output=True).returncode != 0
    return wrapper


@pytest.fixture(scope="module")
def checkout_copy(tmp_path_factory):
    """The project's files, as a tarball would hold them: no build folder and no git history."""
    copy = tmp_path_factory.mktemp("copy") / "project"
    listed = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                            cwd=ROOT, capture_output=True, text=True, check=True).stdout
    for name in filter(None, listed.split("\0")):
        source = ROOT / name
        if source.is_file():
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, copy / name)
    print(f"copied the project to {copy}")
    return copy


def test_present_here():
    """Every item gets a verdict, and the summary and exit status agree with them. A CI runner may
    lack items that only the long targets need (a shallow clone lacks the release commit), so
    the test asks for consistency here, and the tests below for each failure."""
    code, output, _ = run(["make", "-s", "prerequisites"])
    verdicts = [line for line in output.splitlines() if line.startswith(("  ok ", "  MISSING "))]
    missing = [line for line in verdicts if line.startswith("  MISSING ")]
    assert len(verdicts) == 19
    if missing:
        assert code != 0
        assert f": {len(missing)} of 19 missing" in summary(output)
    else:
        assert code == 0
        assert summary(output) == "prerequisites: all 19 present"


def test_python_without_pytest(bare_python):
    code, output, _ = run(["make", "-s", "prerequisites", f"PYTHON={bare_python}"])
    assert code != 0
    assert f"MISSING  pytest for {bare_python} (PYTHON): ModuleNotFoundError: No module named 'pytest'" in output
    assert f"pytest for {bare_python} (PYTHON)" in summary(output)


def test_every_missing_item_named():
    settings = {"SIGNOFF": MISSING_SIGNOFF, "VERILATOR": "/nonexistent/verilator-missing",
                "SIM": "/nonexistent/simulator-missing --threads 4", "OPENROAD": "/nonexistent/openroad-missing",
                "FLOW_HOME": "/nonexistent/flow"}
    names = [f"{MISSING_SIGNOFF} (SIGNOFF)", "/nonexistent/verilator-missing (VERILATOR)",
             "/nonexistent/simulator-missing (SIM)", "/nonexistent/openroad-missing (OPENROAD)",
             "/nonexistent/flow/platforms/asap7 (FLOW_HOME)"]
    code, output, _ = run(["make", "-s", "prerequisites", *(f"{name}={value}" for name, value in settings.items())])
    assert code != 0
    _, baseline, _ = run(["make", "-s", "prerequisites"])
    already = sum(line.startswith("  MISSING ") for line in baseline.splitlines())
    assert f": {len(names) + already} of " in summary(output)
    for name in names:
        assert f"MISSING  {name}: " in output
        assert name in summary(output)


def test_release_commit_missing_from_shallow_clone(tmp_path):
    origin = tmp_path / "origin"
    origin.mkdir()
    git = ["git", "-c", "user.name=test", "-c", "user.email=test@localhost"]
    subprocess.run([*git, "init", "-q"], cwd=origin, check=True)
    for number in (1, 2):
        (origin / "file.txt").write_text(f"{number}\n")
        subprocess.run([*git, "add", "file.txt"], cwd=origin, check=True)
        subprocess.run([*git, "commit", "-q", "-m", f"commit {number}"], cwd=origin, check=True)
    release = subprocess.run(["git", "rev-parse", "--short", "HEAD~1"], cwd=origin, capture_output=True,
                             text=True, check=True).stdout.strip()
    subprocess.run(["git", "clone", "-q", "--depth", "1", f"file://{origin}", tmp_path / "shallow"], check=True)

    code, output, _ = run(["bash", SCRIPT], cwd=tmp_path / "shallow", env={**os.environ, "RELEASE_COMMIT": release})
    assert code != 0
    assert f"MISSING  release commit {release}: not in this shallow clone" in output
    assert "git fetch --unshallow" in output


def test_release_commit_missing_without_git(tmp_path):
    environment = {**os.environ, "RELEASE_COMMIT": "97ef735", "GIT_CEILING_DIRECTORIES": str(tmp_path)}
    code, output, _ = run(["bash", SCRIPT], cwd=tmp_path, env=environment)
    assert code != 0
    assert "MISSING  release commit 97ef735: no git checkout here" in output


def test_signoff_stops_before_any_rule():
    # Make's basic debug output names the goals once reading the makefiles is done, so their
    # absence shows that the run stopped while reading them
    code, output, seconds = run(["make", "--debug=b", "-j", "8", "signoff", f"SIGNOFF={MISSING_SIGNOFF}"])
    assert code != 0
    assert seconds < 30
    assert f"*** missing prerequisites of make signoff: {MISSING_SIGNOFF} (SIGNOFF)" in output
    assert "Updating makefiles" not in output
    assert "Updating goal targets" not in output
    assert "Must remake target" not in output


@pytest.mark.parametrize("goal", ["signoff", "signoff-1.3", "handoff", "handoff-eco1", "handoff-grade", "handoff-spare", "grade",
                                  "grade-layout", "grade-project-checks", "spare-layout", "spare-project-checks"])
def test_goal_in_copy_builds_nothing(checkout_copy, goal):
    before = files_under(checkout_copy)
    code, output, seconds = run(["make", "-j", "8", goal, f"SIGNOFF={MISSING_SIGNOFF}"], cwd=checkout_copy)
    assert code != 0
    assert seconds < 30
    error = next(line for line in output.splitlines() if "*** missing prerequisites" in line)
    assert f"of make {goal}: " in error
    assert f"{MISSING_SIGNOFF} (SIGNOFF)" in error
    assert "release commit 97ef735" in error
    assert files_under(checkout_copy) == before
    assert not (checkout_copy / "build").exists()


def test_other_goal_unchecked():
    code, output, _ = run(["make", "--debug=b", "no-such-goal", f"SIGNOFF={MISSING_SIGNOFF}"])
    assert code != 0
    assert "missing prerequisites" not in output
    assert "Updating goal targets" in output
    assert "No rule to make target 'no-such-goal'" in output
