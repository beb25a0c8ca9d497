#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py    Manifest of the hand-off views
# ==============================================================================

import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path

# file, view, corner, mode
VIEWS = [
    ("esc_chip.gds",               "gds",              "",     ""),
    ("esc_chip.lef",               "abstract_lef",     "",     ""),
    ("esc_chip_slow.lib",          "liberty",          "slow", "func"),
    ("esc_chip_fast.lib",          "liberty",          "fast", "func"),
    ("esc_chip.v",                 "netlist",          "",     ""),
    ("esc_chip_physical.v",        "netlist_physical", "",     ""),
    ("esc_chip_slow.spef",         "spef",             "slow", ""),
    ("esc_chip_fast.spef",         "spef",             "fast", ""),
    ("esc_chip_func.sdc",          "sdc",              "",     "func"),
    ("esc_chip_shift.sdc",         "sdc",              "",     "shift"),
    ("source/esc_chip_func.sdc",   "sdc_source",       "",     "func"),
    ("source/esc_chip_shift.sdc",  "sdc_source",       "",     "shift"),
]

COLUMNS = ["file", "view", "corner", "mode", "bytes", "sha256",
           "commit", "variant", "database", "database_sha256"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(project):
    head = subprocess.run(["git", "-C", str(project), "rev-parse", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "-C", str(project), "status", "--porcelain",
                              "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("+" if changes else "")


def check(folder):
    manifest = folder / "manifest.csv"
    if not manifest.is_file():
        print(f"FAIL  manifest             no manifest.csv in {folder}")
        return 1
    with open(manifest, newline="") as stream:
        rows = list(csv.DictReader(stream))

    faults = []
    listed = {row.get("file") for row in rows}
    faults += [f"{name} not listed" for name, *_ in VIEWS if name not in listed]
    for row in rows:
        if any(not row.get(column) for column in COLUMNS if column not in ("corner", "mode")):
            faults.append(f"{row.get('file')} has an empty field")
            continue
        path = folder / row["file"]
        if not path.is_file():
            faults.append(f"{row['file']} is missing")
        elif path.stat().st_size != int(row["bytes"]) or sha256(path) != row["sha256"]:
            faults.append(f"{row['file']} differs from its checksum")

    if faults:
        print(f"FAIL  manifest             {', '.join(faults)}")
        return 1
    runs = {(row["commit"], row["variant"], row["database_sha256"][:12]) for row in rows}
    commit_id, variant, database = sorted(runs)[0]
    print(f"PASS  manifest             {len(rows)} files with their checksums, variant {variant}, "
          f"commit {commit_id[:12]}{'+' if commit_id.endswith('+') else ''}, database {database}"
          + ("" if len(runs) == 1 else f", {len(runs)} runs"))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--variant")
    parser.add_argument("--database", type=Path)
    parser.add_argument("--project", type=Path, default=Path(__file__).resolve().parent.parent)
    args = parser.parse_args()
    if args.check:
        return check(args.folder)
    if not args.variant or not args.database:
        parser.error("--variant and --database are needed to write a manifest")

    missing = [name for name, *_ in VIEWS if not (args.folder / name).is_file()]
    for name in missing:
        print(f"MANIFEST FAIL: {name} was not written")
    if missing or not args.database.is_file():
        if not args.database.is_file():
            print(f"MANIFEST FAIL: no database at {args.database}")
        return 1

    run = {
        "commit": commit(args.project),
        "variant": args.variant,
        "database": str(args.database.absolute()),
        "database_sha256": sha256(args.database),
    }
    with open(args.folder / "manifest.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        for name, view, corner, mode in VIEWS:
            path = args.folder / name
            writer.writerow({"file": name, "view": view, "corner": corner, "mode": mode,
                             "bytes": path.stat().st_size, "sha256": sha256(path), **run})
    print(f"Manifest of {len(VIEWS)} views written to {args.folder / 'manifest.csv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
