#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py
# Writes and checks the hand-off folder's manifest
# =============================================================================

import argparse
import hashlib
import os
import sys

MANIFEST = "kgrid_manifest.txt"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------

def write(args):
    entries = []
    for entry in args.entry:
        fields = entry.split(":")
        if len(fields) != 3 or not all(fields):
            sys.exit(f"handoff_manifest: entry '{entry}' is not FILE:TARGET:SCRIPT")
        name, target, script = fields
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: {path} is missing")
        if not os.path.isfile(script):
            sys.exit(f"handoff_manifest: script {script} of {name} is missing")
        entries.append((name, target, script, sha256(path)))

    lines = ["# kgrid hand-off: each file, the make target and script that made it, and its SHA-256",
             f"# commit    {args.commit}",
             f"# database  {args.database}  {sha256(args.database)}",
             "#",
             f"# {'file':<22s} {'target':<16s} {'script':<26s} sha256"]
    for name, target, script, digest in sorted(entries):
        lines.append(f"{name:<24s} {target:<16s} {script:<26s} {digest}")
    with open(os.path.join(args.folder, MANIFEST), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(entries)} files listed in {os.path.join(args.folder, MANIFEST)}")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def check(args):
    path = os.path.join(args.folder, MANIFEST)
    if not os.path.isfile(path):
        print(f"views: FAIL {path} is missing")
        sys.exit(1)

    failures = []
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or len(fields[3]) != 64:
                failures.append(f"{MANIFEST} line {number} is not FILE TARGET SCRIPT SHA256")
                continue
            listed[fields[0]] = fields[3]

    for name, digest in sorted(listed.items()):
        file_path = os.path.join(args.folder, name)
        if not os.path.isfile(file_path):
            failures.append(f"{name} is listed but missing")
        elif sha256(file_path) != digest:
            failures.append(f"{name} does not match its checksum")
    present = {name for name in os.listdir(args.folder) if name != MANIFEST}
    for name in sorted(present - set(listed)):
        failures.append(f"{name} is in the folder but not listed")
    if not listed:
        failures.append(f"{MANIFEST} lists no file")

    for message in failures:
        print(f"views: FAIL {message}")
    if failures:
        print(f"views: manifest check failed {len(failures)} times")
        sys.exit(1)
    print(f"views: {MANIFEST} lists {len(listed)} files, every checksum matches")
    print("views: manifest check passed")


def main():
    parser = argparse.ArgumentParser(description="Write or check the hand-off manifest.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--folder", required=True)
    writer.add_argument("--commit", required=True)
    writer.add_argument("--database", required=True)
    writer.add_argument("--entry", action="append", default=[], help="FILE:TARGET:SCRIPT")
    checker = commands.add_parser("check")
    checker.add_argument("--folder", required=True)
    args = parser.parse_args()
    if args.command == "write":
        write(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
