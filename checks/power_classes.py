"""Standard-cell power of a signed-off layout by class of cell, from the sign-off's per-instance power
table and the layout's filled DEF, and the hold cells that the flow added, by endpoint class.

The classes: the macros (their Liberty power, apart), scan flops, other registers and latches, clock
gates, clock tree buffers (every buffer that drives a clock net, the SRAMs' own clock buffers among
them), hold cells by the class of endpoint that they delay, spare cells, and the other logic. The
standard cells' sum must equal the sign-off's power_mw less its macro_power_mw, which counts the
macros' Liberty power and the limits' estimates, so a table that lost or gained a row fails.

With --tree the clock tree buffers are also given by level (counted from the leaves), by master and
by the leaf nets that draw the most. With --max-hold-cells and --max-cell-power-mw a figure over its
bound is a miss. Every figure is a FIGURE line and every miss a MISS line; the script exits 1 on a
miss and 2 on input that it cannot read.
"""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_cells  # noqa: E402

OUTPUT_PINS = hold_cells.OUTPUT_PINS
HOLD_CELL = hold_cells.HOLD_CELL
HOLD_CLASSES = {
    "scan input (shift)": "hold cells, scan input",
    "register data": "hold cells, register data",
    "SRAM input": "hold cells, SRAM input",
}
CLASS_ORDER = [
    "scan flops", "other registers", "clock gates", "clock tree buffers",
    "hold cells, scan input", "hold cells, register data", "hold cells, SRAM input", "hold cells, mixed",
    "hold cells, other", "spare cells", "other logic", "physical cells",
]
TOLERANCE_MW = 0.01


def fail(text):
    print(f"POWER CLASSES FAIL {text}")
    sys.exit(2)


def read_def(path):
    """Masters by instance, the loads of each driver, the drivers of clock nets and each clock net's
    driver and loads."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        fail(f"{path} lacks a COMPONENTS or NETS section")
    masters = {name.replace("\\", ""): master
               for name, master in re.findall(r"^\s*- (\S+) (\S+)", components[1], re.M)}
    loads = {}
    clock_nets = {}
    for net in nets[1].split(";"):
        head = net.split("+")[0]
        name = re.match(r"\s*- (\S+)", head)
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        drivers = [inst for inst, pin in pins if inst != "PIN" and pin in OUTPUT_PINS]
        sinks = [(inst, pin) for inst, pin in pins if inst == "PIN" or pin not in OUTPUT_PINS]
        for driver in drivers:
            loads[driver] = sinks
        if name and "USE CLOCK" in net:
            clock_nets[name[1].replace("\\", "")] = (drivers, sinks)
    return masters, loads, clock_nets


def read_instances(path):
    """Internal, switching, leakage and total power of each instance, in watts."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected heading in {path}: {lines[0] if lines else 'empty file'}")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            if len(words) != 6:
                raise ValueError
            rows[words[0].replace("\\", "")] = (words[1], [float(value) for value in words[2:]])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def cell_class(name, master, clock_drivers, hold_class):
    if master.startswith("fakeram"):
        return "macros"
    if HOLD_CELL.match(name):
        return hold_class[name]
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        return "physical cells"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("SDF"):
        return "scan flops"
    if master.startswith(("DFF", "DHL", "DLL", "ASYNC")):
        return "other registers"
    if name in clock_drivers:
        return "clock tree buffers"
    return "other logic"


def tree_levels(clock_nets, masters):
    """Each clock buffer's level: 1 drives a leaf net (a net with no buffer among its loads), and a
    buffer one level above the highest buffer that it drives."""
    driven = {}
    for net, (drivers, sinks) in clock_nets.items():
        for driver in drivers:
            driven[driver] = (net, [inst for inst, pin in sinks if inst in masters])
    levels = {}

    def level(inst, depth=0):
        if inst in levels:
            return levels[inst]
        if depth > 64:
            fail(f"clock tree loop at {inst}")
        below = [load for load in driven[inst][1]
                 if load in driven and masters[load].startswith("BUF") and not HOLD_CELL.match(load)]
        levels[inst] = 1 + max((level(load, depth + 1) for load in below), default=0)
        return levels[inst]

    for inst in driven:
        if masters.get(inst, "").startswith("BUF"):
            level(inst)
    return levels, driven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the filled DEF that the sign-off read")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--stage-defs", nargs="*", default=[],
                        help="the flow's stage DEFs in order, the first before any hold repair, to count the hold cells added")
    parser.add_argument("--name", default="", help="suffix of the power figures' names")
    parser.add_argument("--tree", action="store_true")
    parser.add_argument("--max-hold-cells", type=int)
    parser.add_argument("--max-cell-power-mw", type=float)
    args = parser.parse_args()

    masters, loads, clock_nets = read_def(args.def_path)
    rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    try:
        figures = json.load(open(os.path.join(args.signoff, "report.json")))["figures"]
        power_mw = float(figures["power_mw"])
        macro_power_mw = float(figures["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power figures in {args.signoff}/report.json: {error!r}")

    missing = sorted(set(rows) - set(masters))
    if missing:
        fail(f"{len(missing)} instances of the power table are not in {args.def_path}, first {missing[0]}")
    unpowered = [name for name in masters if name not in rows]
    if unpowered:
        fail(f"{len(unpowered)} instances of {args.def_path} are not in the power table, first {unpowered[0]}")

    clock_drivers = {driver for drivers, _ in clock_nets.values() for driver in drivers}
    hold_class = {}
    for name in masters:
        if HOLD_CELL.match(name):
            kind = hold_cells.endpoint_class(name, loads, masters)
            if kind.startswith("mixed"):
                hold_class[name] = "hold cells, mixed"
            else:
                hold_class[name] = HOLD_CLASSES.get(kind, "hold cells, other")

    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, power) in rows.items():
        if master != masters[name]:
            fail(f"{name} is {master} in the power table and {masters[name]} in {args.def_path}")
        entry = totals[cell_class(name, master, clock_drivers, hold_class)]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += power[index] * 1e3

    cell_sum = sum(entry[4] for key, entry in totals.items() if key != "macros")
    expected = power_mw - macro_power_mw
    suffix = f"_{args.name}" if args.name else ""
    print(f"{'class':28s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
    for key in CLASS_ORDER + ["macros"]:
        count, internal, switching, leakage, total = totals.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        share = f"{100 * total / cell_sum:5.1f}%" if key != "macros" else ""
        print(f"{key:28s} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f} {share:>6s}")
    print(f"{'standard cells':28s} {sum(e[0] for k, e in totals.items() if k != 'macros'):6d} "
          f"{'':9s} {'':9s} {'':9s} {cell_sum:9.3f}")
    print(f"sign-off: power_mw {power_mw:.3f} less macro_power_mw {macro_power_mw:.3f} is {expected:.3f} mW, "
          f"of which the macros' estimates {macro_power_mw - totals['macros'][4]:.3f} mW")
    if abs(cell_sum - expected) > TOLERANCE_MW:
        fail(f"the table's standard cells sum to {cell_sum:.3f} mW, the sign-off's figures to {expected:.3f} mW")

    for key in CLASS_ORDER:
        slug = re.sub(r"[^a-z]+", "_", key.lower()).strip("_")
        print(f"FIGURE power_{slug}{suffix}_mw {totals.get(key, [0] * 5)[4]:.3f}")
    print(f"FIGURE standard_cell_power{suffix}_mw {expected:.3f}")
    standing = sum(1 for name in masters if HOLD_CELL.match(name))
    print(f"FIGURE hold_cells_standing {standing}")

    misses = []
    added = None
    if args.stage_defs:
        added = 0
        previous = None
        for path in args.stage_defs:
            stage_masters = read_def(path)[0]
            if previous is not None:
                added += sum(1 for name in stage_masters if name not in previous and HOLD_CELL.match(name))
            previous = stage_masters
        if set(previous) != set(masters):
            fail(f"the last stage DEF {args.stage_defs[-1]} does not hold the instances of {args.def_path}")
        print(f"FIGURE hold_cells_added {added}")
    if args.max_hold_cells is not None:
        if added is None:
            fail("--max-hold-cells needs --stage-defs")
        if added > args.max_hold_cells:
            misses.append(f"the flow added {added} hold cells, over {args.max_hold_cells}")
    if args.max_cell_power_mw is not None and expected > args.max_cell_power_mw:
        misses.append(f"standard-cell power{suffix.replace('_', ' at ', 1)} is {expected:.3f} mW, over {args.max_cell_power_mw:.3f} mW")

    if args.tree:
        levels, driven = tree_levels(clock_nets, masters)
        by_level = defaultdict(lambda: [0, 0.0])
        by_master = defaultdict(lambda: [0, 0.0])
        leaf_nets = []
        for inst, lvl in levels.items():
            total = rows[inst][1][3] * 1e3
            by_level[lvl][0] += 1
            by_level[lvl][1] += total
            by_master[masters[inst]][0] += 1
            by_master[masters[inst]][1] += total
            if lvl == 1:
                net, sinks = driven[inst]
                leaf_nets.append((total, net, masters[inst], len(sinks)))
        print("clock tree buffers by level, 1 driving the leaf nets:")
        for lvl in sorted(by_level):
            count, total = by_level[lvl]
            print(f"  level {lvl}: {count:4d} buffers {total:7.3f} mW")
        print("clock tree buffers by master:")
        for master in sorted(by_master):
            count, total = by_master[master]
            print(f"  {master:24s} {count:4d} buffers {total:7.3f} mW, {total / count * 1e3:6.1f} uW each")
        counts = [sinks for _, _, _, sinks in leaf_nets]
        if counts:
            print(f"leaf nets: {len(counts)}, loads per leaf net from {min(counts)} to {max(counts)}, "
                  f"mean {sum(counts) / len(counts):.1f}")
        print("leaf buffers that draw the most:")
        for total, net, master, sinks in sorted(leaf_nets, reverse=True)[:12]:
            print(f"  {net:40s} {master:22s} {sinks:3d} loads {total * 1e3:6.1f} uW")

    for text in misses:
        print(f"MISS {text}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
