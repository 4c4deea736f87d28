#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("damaged")
    damage = parser.add_mutually_exclusive_group(required=True)
    damage.add_argument("--close-gate", action="store_true", help="tie both enables of the first clock gate low")
    damage.add_argument("--float-output", metavar="PORT", help="leave the input of the buffer at PORT undriven")
    args = parser.parse_args()

    statements = Path(args.netlist).read_text().split(";")
    for index, statement in enumerate(statements):
        if args.close_gate and re.match(r"\s*ICG\w+\s", statement):
            damaged = re.sub(r"\.(ENA|SE)\(([^()]*)\)", r".\1(1'b0)", statement)
        elif args.float_output and re.search(rf"\.Y\({re.escape(args.float_output)}\)", statement):
            damaged = re.sub(r"\.A\(([^()]*)\)", ".A(floating_selftest_net)", statement)
        else:
            continue
        if damaged == statement:
            sys.exit(f"found the cell to damage but could not change it: {statement.strip()[:80]}")
        statements[index] = damaged
        print(f"damaged: {' '.join(damaged.split()[:2])}")
        Path(args.damaged).write_text(";".join(statements))
        return
    sys.exit("found no cell to damage")


if __name__ == "__main__":
    main()
