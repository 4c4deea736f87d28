#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--prefix", required=True, help="folder of the patched copy")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)


def moved(path):
    new_path = os.path.join(args.prefix, path)
    if not os.path.exists(new_path):
        sys.exit(f"FAIL {path} has no patched copy in {args.prefix}")
    return new_path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

with open(args.target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
