#!/usr/bin/env python3
import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off files with their size, digest, release, commit and make target.")
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("entries", nargs="+", help="TARGET=FILE, one for each file")
    args = parser.parse_args()
    try:
        revision = commit()
        rows = []
        for entry in args.entries:
            target, _, name = entry.partition("=")
            if not target or not name:
                raise ValueError(f"entry {entry} is not TARGET=FILE")
            path = Path(name)
            rows.append([path.name, path.stat().st_size, digest(path), args.release, revision, target])
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"MANIFEST FAIL {error}")
        return 1
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "release", "commit", "target"])
        writer.writerows(sorted(rows))
    print(f"{args.out}: {len(rows)} files of release {args.release} at {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
