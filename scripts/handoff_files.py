#!/usr/bin/env python3
# Hand-off files taken from the final databases and the sign-off runs

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ["vrc_part", "vrc_top"]
MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["SS", "TT", "FF"]


class HandoffError(Exception):
    pass


def say(text):
    print(text, flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise HandoffError(f"{path} is missing or empty")
    return path


def signoff_report(run):
    path = need(run / "report.json")
    try:
        report = json.loads(path.read_text())
        return report, report["verdict"], report["inputs"]
    except (ValueError, KeyError) as error:
        raise HandoffError(f"{path} cannot be read: {error}")


def same_inputs(level, inputs, files):
    """Files whose content differs from what the sign-off run read, as 'name (why)'."""
    differ = []
    for name, path in files.items():
        if name not in inputs:
            differ.append(f"{name} (not an input of the run)")
        elif digest(path) != inputs[name]:
            differ.append(f"{name} (changed since the run)")
    return differ


def collect(args):
    """Check that each sign-off run read the layouts and constraints at hand, then copy the
    views that come from them."""
    build, out = args.build, args.out
    part_views = build / args.part_design / "views"
    sources = []
    for level in args.levels:
        design, run = (args.top_design, args.top_signoff) if level == "vrc_top" else (args.part_design, args.part_signoff)
        say(f"{level}: checking the final database against the sign-off run in {run}")
        report, verdict, inputs = signoff_report(run)
        database = need(build / design / "final.odb")
        netlist = need(build / design / "final.v")
        if netlist.stat().st_mtime < database.stat().st_mtime:
            raise HandoffError(f"{netlist} is older than {database}; write it with make netlists")
        files = {f"build/{design}/final.def": need(build / design / "final.def"),
                 f"build/{design}/final.gds": need(build / design / "final.gds")}
        files.update({f"{args.sdc_dir}/{level}_{mode}.sdc": need(args.sdc_root / args.sdc_dir / f"{level}_{mode}.sdc") for mode in MODES})
        if level == "vrc_top":
            files[f"build/{args.part_design}/views/vrc_part.lef"] = need(part_views / "vrc_part.lef")
            files.update({f"build/{args.part_design}/views/vrc_part_{corner}.lib": need(part_views / f"vrc_part_{corner}.lib") for corner in CORNERS})
        differ = same_inputs(level, inputs, files)
        if differ:
            raise HandoffError(f"{level}: the sign-off run did not read these files as they are now: {', '.join(differ)}; "
                               "run sign-off again before the hand-off")
        sources.append(f"signoff {design} {verdict} {digest(run / 'report.json')}")

        # Copy the layout, the netlist and the sign-off run's wires of each corner
        folder = out / level
        folder.mkdir(parents=True, exist_ok=True)
        copies = [(files[f"build/{design}/final.gds"], folder / f"{level}.gds"), (netlist, folder / f"{level}.v")]
        copies += [(need(run / "parasitics" / f"{corner}.spef"), folder / f"{level}_{corner}.spef") for corner in CORNERS]
        if level == "vrc_part":
            copies.append((part_views / "vrc_part.lef", folder / "vrc_part.lef"))
            copies += [(part_views / f"vrc_part_{corner}.lib", folder / f"vrc_part_{corner}.lib") for corner in CORNERS]
        for source, target in copies:
            shutil.copy2(need(source), target.with_suffix(target.suffix + ".partial"))
            target.with_suffix(target.suffix + ".partial").replace(target)
            say(f"{level}: {target} from {source}")

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, cwd=ROOT).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, cwd=ROOT).stdout.strip()
    label = f"commit {commit or 'unknown'}{' with local changes' if dirty else ''}"
    (out / "SOURCES").write_text(f"source {label}\n" + "".join(f"{line}\n" for line in sources))
    say(f"hand-off sources: {label}")


def manifest(args):
    """Every hand-off file with its size and digest."""
    sources = need(args.out / "SOURCES").read_text().splitlines()
    # A folder with SOURCES of its own is another hand-off, such as an ECO's beside the release
    def own(path):
        first = path.relative_to(args.out).parts[0]
        return first != "logs" and (first == path.name or not (args.out / first / "SOURCES").is_file())

    files = sorted(path for path in args.out.rglob("*")
                   if path.is_file() and path.name not in ("SOURCES", "MANIFEST") and own(path))
    lines = [*sources, ""]
    for path in files:
        lines.append(f"{path.stat().st_size:>12} {digest(path)} {path.relative_to(args.out)}")
    (args.out / "MANIFEST").write_text("\n".join(lines) + "\n")
    total = sum(path.stat().st_size for path in files)
    say(f"hand-off: {len(files)} files, {total / 1e6:.1f} MB, listed in {args.out / 'MANIFEST'}")


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off files of both levels, or list them.")
    parser.add_argument("step", choices=["collect", "manifest"])
    parser.add_argument("--out", type=Path, default=ROOT / "build/handoff")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff")
    parser.add_argument("--sdc-root", type=Path, default=ROOT, help="the folder whose constraints/ the sign-off runs read")
    parser.add_argument("--sdc-dir", default="constraints", help="the mode files' folder under that, as the sign-off runs name it")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    parser.add_argument("--part-design", default="vrc_part", help="the folder under the build and sign-off folders that holds the partition")
    parser.add_argument("--top-design", default="vrc_top", help="the folder under the build and sign-off folders that holds the top")
    parser.add_argument("--part-signoff", type=Path, help="the partition's sign-off run, if not under --signoff")
    parser.add_argument("--top-signoff", type=Path, help="the top's sign-off run, if not under --signoff")
    args = parser.parse_args()
    args.part_signoff = args.part_signoff or args.signoff / args.part_design
    args.top_signoff = args.top_signoff or args.signoff / args.top_design
    try:
        collect(args) if args.step == "collect" else manifest(args)
    except (HandoffError, OSError) as error:
        say(f"hand-off: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
