#!/usr/bin/env python3
# Partition unchanged by the ECO

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

HUNK = re.compile(r"^@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@")
GDS_DATED = (0x01, 0x05)
GDS_ENDLIB = 0x04


def parse_arguments():
    parser = argparse.ArgumentParser(description="Show that an ECO leaves the hardened partition as released.")
    parser.add_argument("--design", type=Path, help="design file of the partition, whose files the patches may not touch")
    parser.add_argument("--patch", type=Path, action="append", default=[], help="patch of the ECO, applied with -p1")
    parser.add_argument("--copy", type=Path, help="folder of the patched copy of the sources")
    parser.add_argument("--eco-design", type=Path, help="design file of the ECO top, which reads the copy")
    parser.add_argument("--release-commit", help="commit of the release, whose partition files the copy must equal")
    parser.add_argument("--config", type=Path, help="sign-off configuration of the ECO top")
    parser.add_argument("--release-config", type=Path, help="sign-off configuration of the release top")
    parser.add_argument("--macro", default="vrc_part", help="name of the partition macro in both configurations")
    parser.add_argument("--manifest", type=Path, help="digests of the released partition files")
    parser.add_argument("--write-manifest", type=Path, metavar="FILE",
                        help="write the digests of the given files to FILE, and check nothing")
    parser.add_argument("files", nargs="*", type=Path, help="files for --write-manifest")
    return parser.parse_args()


class Report:
    def __init__(self):
        self.checks = 0
        self.failures = []

    def check(self, passed, text):
        self.checks += 1
        print(f"  {'ok  ' if passed else 'FAIL'} {text}", flush=True)
        if not passed:
            self.failures.append(text)
        return passed


def patched_files(text):
    """Paths that a unified or git patch touches, as patch -p1 reads them."""
    paths = set()

    def add(path, prefixed=True):
        path = path.split("\t")[0].strip()
        if path != "/dev/null":
            paths.add(path.split("/", 1)[1] if prefixed and "/" in path else path)

    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        hunk = HUNK.match(line)
        if hunk:
            # Skip the hunk by its counts, so that a removed line starting with '--' is not read as a header
            old = int(hunk[1]) if hunk[1] is not None else 1
            new = int(hunk[2]) if hunk[2] is not None else 1
            while index < len(lines) and (old > 0 or new > 0):
                body = lines[index]
                index += 1
                if body.startswith("\\"):
                    continue
                old -= not body.startswith("+")
                new -= not body.startswith("-")
            continue
        if line.startswith("diff --git "):
            for path in line.split()[2:4]:
                add(path)
        elif line.startswith(("--- ", "+++ ")):
            add(line[4:])
        elif line.startswith(("rename from ", "rename to ", "copy from ", "copy to ")):
            add(line.split(" ", 2)[2], prefixed=False)
        elif line.startswith("Binary files "):
            match = re.match(r"Binary files (\S+) and (\S+) differ", line)
            if match:
                add(match[1])
                add(match[2])
    return paths


def file_digest(path):
    """SHA-256 of a file. In a GDS the dates of the library and each structure are read as zero,
    because they change with every write of the same layout."""
    if path.suffix.lower() != ".gds":
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        return digest.hexdigest()

    data = path.read_bytes()
    digest = hashlib.sha256()
    position = 0
    start = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            raise ValueError(f"{path}: GDS record of {length} bytes at byte {position}")
        kind = data[position + 2]
        if kind in GDS_DATED and data[position + 3] == 0x02:
            digest.update(data[start:position + 4])
            digest.update(bytes(length - 4))
            start = position + length
        position += length
        if kind == GDS_ENDLIB:
            break
    else:
        if position != len(data):
            raise ValueError(f"{path}: GDS ends inside a record")
    digest.update(data[start:])
    return digest.hexdigest()


def git_blob(commit, path):
    result = subprocess.run(["git", "cat-file", "blob", f"{commit}:{path}"], capture_output=True)
    if result.returncode != 0:
        return None
    return result.stdout


def check_patches(args, report, partition_files):
    print(f"Patches against the {len(partition_files)} files of {args.design}", flush=True)
    if not args.patch:
        report.check(False, "no patch given")
    for patch in args.patch:
        if not patch.is_file():
            report.check(False, f"{patch}: no such patch")
            continue
        touched = patched_files(patch.read_text())
        report.check(bool(touched), f"{patch} touches {', '.join(sorted(touched)) or 'no file that could be read'}")
        shared = sorted(touched & set(partition_files))
        report.check(not shared, f"{patch} touches {'partition files ' + ', '.join(shared) if shared else 'no partition file'}")


def check_copy(args, report, partition_files):
    where = f" and at {args.release_commit}" if args.release_commit else ""
    print(f"Partition files in {args.copy} against the sources{where}", flush=True)
    for name in partition_files:
        copied = args.copy / name
        released = Path(name)
        if not copied.is_file() or not released.is_file():
            report.check(False, f"{name}: {'no copy' if not copied.is_file() else 'no source'}")
            continue
        text = copied.read_bytes()
        digest = hashlib.sha256(text).hexdigest()[:12]
        same = text == released.read_bytes()
        if args.release_commit:
            blob = git_blob(args.release_commit, name)
            if blob is None:
                report.check(False, f"{name}: not readable at {args.release_commit}")
                continue
            same = same and text == blob
        report.check(same, f"{name} {digest} {'equal' if same else 'differs'}")

    if args.eco_design:
        eco_files = set(json.loads(args.eco_design.read_text())["files"])
        missing = [name for name in partition_files if (args.copy / name).as_posix() not in eco_files]
        report.check(not missing, f"{args.eco_design} reads the {len(partition_files)} partition files from {args.copy}"
                     + (f", except {', '.join(missing)}" if missing else ""))


def macro_views(config_path, macro):
    config = tomllib.loads(config_path.read_text())
    entries = [entry for entry in config.get("macro", []) if entry.get("name") == macro]
    if len(entries) != 1:
        return None
    entry = entries[0]
    views = {key: entry[key] for key in ("lef", "gds", "model") if key in entry}
    views.update({f"lib {corner}": path for corner, path in entry.get("lib", {}).items()})
    return views


def check_config(args, report, manifest):
    print(f"Macro {args.macro} in {args.config} against {args.release_config}", flush=True)
    eco = macro_views(args.config, args.macro)
    release = macro_views(args.release_config, args.macro)
    if eco is None or release is None:
        report.check(False, f"macro {args.macro} is not named exactly once in {args.config if eco is None else args.release_config}")
        return
    for key in sorted(set(eco) | set(release)):
        same = eco.get(key) == release.get(key)
        report.check(same, f"{key}: {eco.get(key, 'none')}" + ("" if same else f", release {release.get(key, 'none')}"))
        if manifest is not None and same and key != "model":
            report.check(eco[key] in manifest, f"{eco[key]} has a released digest")


def read_manifest(path):
    manifest = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            raise SystemExit(f"partition_unchanged: {path}: unreadable line '{line}'")
        manifest[fields[1]] = fields[0]
    if not manifest:
        raise SystemExit(f"partition_unchanged: {path} lists no file")
    return manifest


def check_manifest(args, report, manifest):
    print(f"Partition files against the released digests in {args.manifest}", flush=True)
    for name, released in manifest.items():
        path = Path(name)
        if not path.is_file():
            report.check(False, f"{name}: no such file")
            continue
        digest = file_digest(path)
        report.check(digest == released, f"{name} {digest[:12]} " + ("equal" if digest == released else f"differs from {released[:12]}"))


def write_manifest(args):
    lines = ["# SHA-256 of the partition files as released, written by scripts/partition_unchanged.py --write-manifest.",
             "# In a GDS the library and structure dates are read as zero."]
    for path in args.files:
        if not path.is_file():
            print(f"partition_unchanged: no file {path}", file=sys.stderr)
            return 1
        lines.append(f"{file_digest(path)}  {path.as_posix()}")
        print(lines[-1], flush=True)
    args.write_manifest.write_text("\n".join(lines) + "\n")
    print(f"partition_unchanged: wrote {args.write_manifest}, {len(args.files)} files")
    return 0


def main():
    args = parse_arguments()
    if args.write_manifest:
        return write_manifest(args)

    needed = {"--design": args.design, "--copy": args.copy, "--config": args.config, "--release-config": args.release_config}
    missing = [option for option, value in needed.items() if value is None]
    if missing:
        print(f"partition_unchanged: {', '.join(missing)} missing", file=sys.stderr)
        return 1

    report = Report()
    partition_files = json.loads(args.design.read_text())["files"]
    manifest = read_manifest(args.manifest) if args.manifest else None

    check_patches(args, report, partition_files)
    check_copy(args, report, partition_files)
    check_config(args, report, manifest)
    if manifest is not None:
        check_manifest(args, report, manifest)

    print(f"partition unchanged: {report.checks} checks, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
