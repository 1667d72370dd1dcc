#!/usr/bin/env python3
"""Copies the signed-off files into the hand-off set and writes or checks its MANIFEST."""

import argparse
import hashlib
import json
import os
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_io import read_lines, stop, verdict  # noqa: E402

COLUMNS = ["sha256", "file", "made by", "commit", "run", "source"]
UNLISTED = {"MANIFEST", "logs"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def set_files(root, foreign):
    """Files of the set that must be listed: not the logs, and not another rule's working files."""
    found = set()
    for folder, subfolders, files in os.walk(root):
        relative = os.path.relpath(folder, root)
        if relative == ".":
            subfolders[:] = [name for name in subfolders if name not in UNLISTED and name not in foreign]
            files = [name for name in files if name not in UNLISTED]
        for name in files:
            found.add(os.path.normpath(os.path.join(relative, name)))
    return found


def write(args):
    # the sign-off runs and the checksums of what they judged
    runs, judged = {}, {}
    for report in args.reports:
        try:
            with open(report) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            stop(f"{report} cannot be read: {error}")
        folder = os.path.dirname(report)
        runs[folder] = data.get("verdict")
        for path, digest in data.get("inputs", {}).items():
            judged.setdefault(os.path.normpath(path), []).append((folder, digest))

    failures = 0
    for folder, outcome in runs.items():
        if outcome != "PASS":
            print(f"FAIL  run {folder}: verdict {outcome}, not PASS")
            failures += 1

    rows = []
    for destination, source, made_by in args.copy:
        if not os.path.isfile(source):
            print(f"FAIL  missing: {source}, for {destination}")
            failures += 1
            continue
        digest = sha256(source)
        source_key = os.path.normpath(source)
        judges = judged.get(source_key, [])
        for folder, expected in judges:
            if expected != digest:
                print(f"FAIL  changed since sign-off: {source} differs from the file that {folder} judged")
                failures += 1
        run_folders = [folder for folder, _ in judges]
        run_folders += [folder for folder in runs if source_key.startswith(os.path.normpath(folder) + os.sep)]
        if not run_folders:
            print(f"FAIL  unjudged: no sign-off run among {' '.join(runs)} read or wrote {source}")
            failures += 1
            continue
        target = os.path.join(args.set, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if not (os.path.isfile(target) and os.stat(target).st_size == os.stat(source).st_size
                and os.stat(target).st_mtime_ns == os.stat(source).st_mtime_ns):
            shutil.copy2(source, target)
        rows.append([digest, destination, made_by, args.commit, ", ".join(sorted(set(run_folders))), source])

    missing = []
    for destination, made_by in args.made:
        target = os.path.join(args.set, destination)
        if not os.path.isfile(target):
            if destination in args.require:
                missing.append(destination)
            else:
                print(f"FAIL  missing: {target}")
                failures += 1
            continue
        rows.append([sha256(target), destination, made_by, args.commit, "-", "-"])
    for destination in missing:
        print(f"FAIL  missing: {destination}, which the hand-off requires")
        failures += 1

    listed = {row[1] for row in rows}
    for stray in sorted(set_files(args.set, args.foreign) - listed):
        print(f"FAIL  unlisted: {stray} is in {args.set} but is no part of the set")
        failures += 1

    with open(os.path.join(args.set, "MANIFEST"), "w") as out:
        out.write(f"# Badger-EMT hand-off set, written by make handoff at commit {args.commit}\n")
        out.write("# Sign-off runs: " + ", ".join(f"{folder} ({outcome})" for folder, outcome in runs.items()) + "\n")
        out.write("# Check with: grep -v '^#' MANIFEST | cut -f1,2 | sed 's/\\t/  /' | sha256sum -c\n")
        out.write("# " + "\t".join(COLUMNS) + "\n")
        for row in sorted(rows, key=lambda row: row[1]):
            out.write("\t".join(row) + "\n")

    verdict(failures, f"hand-off set {args.set}", f"{len(rows)} files in its MANIFEST, faults: {failures}")


def verify(args):
    manifest = os.path.join(args.set, "MANIFEST")
    lines = read_lines(manifest)
    failures, listed = 0, set()
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or len(fields[0]) != 64:
            stop(f"{manifest} line {number} is not understood: {line}")
        digest, name = fields[0], fields[1]
        listed.add(os.path.normpath(name))
        path = os.path.join(args.set, name)
        if not os.path.isfile(path):
            print(f"FAIL  missing: {name}")
            failures += 1
        elif sha256(path) != digest:
            print(f"FAIL  checksum: {name} does not match its MANIFEST entry")
            failures += 1
    if not listed:
        stop(f"{manifest} lists no file")
    for stray in sorted(set_files(args.set, args.foreign) - listed):
        print(f"FAIL  unlisted: {stray} is not in the MANIFEST")
        failures += 1
    for name in args.require:
        if os.path.normpath(name) not in listed:
            print(f"FAIL  missing: {name} is not in the MANIFEST")
            failures += 1
    verdict(failures, f"hand-off MANIFEST {manifest}", f"{len(listed)} files checked, faults: {failures}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write")
    writer.add_argument("--set", required=True)
    writer.add_argument("--commit", required=True)
    writer.add_argument("--reports", nargs="+", required=True, help="report.json of each sign-off run")
    writer.add_argument("--copy", nargs=3, action="append", default=[], metavar=("FILE", "SOURCE", "MADE_BY"))
    writer.add_argument("--made", nargs=2, action="append", default=[], metavar=("FILE", "MADE_BY"))
    writer.add_argument("--require", nargs="*", default=[], help="files that may be missing until their rule exists")
    writer.add_argument("--foreign", nargs="*", default=[], help="folders where only the listed files are the set's")

    checker = commands.add_parser("verify")
    checker.add_argument("--set", required=True)
    checker.add_argument("--require", nargs="*", default=[])
    checker.add_argument("--foreign", nargs="*", default=[])

    args = parser.parse_args()
    write(args) if args.command == "write" else verify(args)


if __name__ == "__main__":
    main()
