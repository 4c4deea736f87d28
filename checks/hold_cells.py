"""Count the hold cells that each layout stage added, by the kind of endpoint that they delay, with their area."""

import argparse
import glob
import os
import re
import sys
from collections import Counter

HOLD_CELL = re.compile(r"hold\d+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def lef_areas(lef_dir):
    areas = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                areas[name] = float(words[1]) * float(words[3])
    return areas


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"hold cells: {path} lacks a COMPONENTS or NETS section")
    masters = {name.replace("\\", ""): master
               for name, master in re.findall(r"^\s*- (\S+) (\S+)", components[1], re.M)}
    loads = {}
    for net in nets[1].split(";"):
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net.split("+")[0])]
        drivers = [inst for inst, pin in pins if inst != "PIN" and pin in OUTPUT_PINS]
        for driver in drivers:
            loads[driver] = [(inst, pin) for inst, pin in pins if (inst, pin) != (driver, "Y") and pin not in OUTPUT_PINS]
    return masters, loads


def endpoint_kind(inst, pin, masters):
    """What a chain of hold cells ends on: a scan input, a register's data input, an SRAM pin, a port
    or another gate's input."""
    if inst == "PIN":
        return "output port"
    if pin == "SI":
        return "scan input (shift)"
    if pin == "D":
        return "register data"
    if masters.get(inst, "").startswith("fakeram"):
        return "SRAM " + re.sub(r"_in.*|\[.*", "", pin)
    return "gate input"


# A hold cell in front of a gate delays every endpoint that the gate feeds. Its class is found by
# following the gate's outputs forward until endpoints are reached; a cell whose gates reach endpoints
# of more than one class counts as mixed.
TRACE_DEPTH = 12


def endpoint_class(name, loads, masters):
    kinds = set()
    seen = set()
    front = [(inst, pin) for inst, pin in loads.get(name, [])]
    for _ in range(TRACE_DEPTH):
        following = []
        for inst, pin in front:
            kind = endpoint_kind(inst, pin, masters)
            if kind != "gate input":
                kinds.add(kind.split()[0] + " input" if kind.startswith("SRAM") else kind)
            elif inst not in seen:
                seen.add(inst)
                following += loads.get(inst, [])
        front = following
        if not front:
            break
    if front:
        kinds.add("unresolved")
    if len(kinds) == 1:
        return kinds.pop()
    return "mixed " + "/".join(sorted(kinds)) if kinds else "unresolved"


def sram_macros(name, loads, masters):
    """The SRAMs whose inputs a hold cell delays, followed forward as endpoint_class follows them."""
    macros = set()
    seen = set()
    front = list(loads.get(name, []))
    for _ in range(TRACE_DEPTH):
        following = []
        for inst, pin in front:
            kind = endpoint_kind(inst, pin, masters)
            if kind.startswith("SRAM"):
                macros.add(inst)
            elif kind == "gate input" and inst not in seen:
                seen.add(inst)
                following += loads.get(inst, [])
        front = following
        if not front:
            break
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("stages", nargs="+", help="stage names in flow order, the first one before any repair")
    args = parser.parse_args()

    areas = lef_areas(args.lef_dir)
    if not areas:
        sys.exit(f"hold cells: no LEF sizes in {args.lef_dir}")
    previous = None
    total_cells = 0
    total_area = 0.0
    for stage in args.stages:
        masters, loads = read_def(os.path.join(args.flow_dir, stage + ".def"))
        if previous is not None:
            added = [name for name in masters if name not in previous and HOLD_CELL.match(name)]
            kinds = Counter()
            classes = Counter()
            for name in added:
                classes[endpoint_class(name, loads, masters)] += 1
                targets = [(inst, pin) for inst, pin in loads.get(name, []) if not HOLD_CELL.match(inst)]
                for kind in sorted({endpoint_kind(inst, pin, masters) for inst, pin in targets}):
                    kinds[kind] += 1
            area = sum(areas[masters[name]] for name in added)
            total_cells += len(added)
            total_area += area
            print(f"{stage}: {len(added)} hold cells, {area:.2f} um2")
            for master, count in sorted(Counter(masters[name] for name in added).items()):
                print(f"  cell {master} {count}")
            for kind, count in kinds.most_common():
                print(f"  drives {kind} {count}")
            for kind, count in classes.most_common():
                print(f"  delays {kind} {count}")
            macros = Counter(macro for name in added for macro in sram_macros(name, loads, masters))
            for macro, count in sorted(macros.items()):
                print(f"  delays SRAM {macro} {count}")
        previous = masters
    standing = [name for name in previous if HOLD_CELL.match(name)]
    print(f"total added: {total_cells} hold cells, {total_area:.2f} um2")
    print(f"in the last stage: {len(standing)} hold cells of {len(previous)} instances")


if __name__ == "__main__":
    main()
