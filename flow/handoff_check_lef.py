#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

from check_layout import PIN_SIDES

RAILS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}
BUMP_LAYER = "M9"
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


class CheckError(Exception):
    pass


def to_nm(value):
    return round(float(value) * 1000)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def text(box):
    return " ".join(f"{value / 1000:.3f}" for value in box)


# INPUTS
def read_dump(path):
    size, pins, obstructions = None, {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) == 4:
            size = (to_nm(words[1]), to_nm(words[2]), words[3])
        elif words[:1] == ["PIN"] and len(words) == 5 and words[4] == "NONE":
            pins.setdefault(words[1], {"direction": words[2], "use": words[3], "shapes": []})
        elif words[:1] == ["PIN"] and len(words) == 9:
            pin = pins.setdefault(words[1], {"direction": words[2], "use": words[3], "shapes": []})
            pin["shapes"].append((words[4], tuple(to_nm(value) for value in words[5:9])))
        elif words[:1] == ["OBS"] and len(words) == 6:
            obstructions.append((words[1], tuple(to_nm(value) for value in words[2:6])))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if size is None:
        raise CheckError(f"{path} gives no size of the macro")
    return size, pins, obstructions


def read_ports(path):
    text = Path(path).read_text()
    header = re.search(r"^module bafa_rld\s*\(", text, re.MULTILINE)
    end = text.find("endmodule", header.end() if header else 0)
    if not header or end < 0:
        raise CheckError(f"{path} holds no module bafa_rld")
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;"
    for kind, high, low, name in re.findall(pattern, text[header.end():end], re.MULTILINE):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = DIRECTIONS[kind]
        else:
            ports[name] = DIRECTIONS[kind]
    if not ports:
        raise CheckError(f"{path} declares no ports of bafa_rld")
    return ports


# Pin shapes of the signal pins as the layout placed them, in nm.
def read_def_pins(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if not units or not die or start < 0 or end < 0:
        raise CheckError(f"{path} has no units, die area or pins")
    scale = 1000 / int(units.group(1))
    die = tuple(round(int(value) * scale) for value in die.groups())
    pins = {}
    for entry in text[text.index(";", start) + 1:end].split(";"):
        if not entry.strip().startswith("-") or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        name = entry.split()[1]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not shape or place.group(3) != "N":
            raise CheckError(f"pin {name} of {path} is not placed upright with one shape")
        x, y = int(place.group(1)), int(place.group(2))
        low_x, low_y, high_x, high_y = (int(value) for value in shape.groups()[1:])
        pins[name] = (shape.group(1), tuple(round(value * scale) for value in (x + low_x, y + low_y, x + high_x, y + high_y)))
    return die, pins


def setting(path, name):
    match = re.search(rf"^set {name} (\S+)", Path(path).read_text(), re.MULTILINE)
    if not match:
        raise CheckError(f"{path} sets no {name}")
    return match.group(1)


def read_bumps(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or any(row.get("layer") != BUMP_LAYER or row.get("rail") not in RAILS for row in rows):
        raise CheckError(f"{path} lists no {BUMP_LAYER} feed points of VDD and VSS")
    return [(row["rail"], int(row["row"]), int(row["column"]), to_nm(row["x_um"]), to_nm(row["y_um"])) for row in rows]


# A list is given as PHASE=PATH, or as PATH alone where the layout has one bump phase.
def read_phases(entries):
    phases = []
    for entry in entries:
        phase, _, path = entry.rpartition("=")
        if len(entries) > 1 and not phase:
            raise CheckError(f"bump list {entry} names no phase, as PHASE=PATH")
        phases.append((phase, read_bumps(path)))
    return phases


# CHECKS
def expected_side(name):
    for pattern, side in PIN_SIDES:
        if re.match(pattern, name):
            return side
    return None


def on_side(box, side, width, height):
    return {"west": box[0] == 0, "east": box[2] == width, "south": box[1] == 0, "north": box[3] == height}[side]


def check_signal_pins(pins, ports, layout_pins, layers, width, height, faults):
    sides = Counter()
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"port {name} has no pin")
    for name in sorted(set(pins) - set(ports) - set(RAILS)):
        faults.append(f"pin {name} is no port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        pin = pins[name]
        side = expected_side(name)
        if pin["use"] != "SIGNAL" or pin["direction"] != ports[name]:
            faults.append(f"pin {name} reads as {pin['direction']} {pin['use']}, the netlist has {ports[name]}")
        if side is None:
            faults.append(f"pin {name} has no side in the interface")
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, box = pin["shapes"][0]
        if layer != layers[side]:
            faults.append(f"pin {name} is on {layer}, not {layers[side]}")
        if not on_side(box, side, width, height):
            faults.append(f"pin {name} at {text(box)} is not on the {side} edge")
        if layout_pins.get(name) != (layer, box):
            placed = layout_pins.get(name)
            where = f"{placed[0]} {text(placed[1])}" if placed else "nowhere"
            faults.append(f"pin {name} at {layer} {text(box)} is not where the layout has it, at {where}")
        sides[side] += 1
    return sides


def check_overlaps(pins, faults):
    shapes = sorted((box, layer, name) for name, pin in pins.items() for layer, box in pin["shapes"])
    count = 0
    for index, (box, layer, name) in enumerate(shapes):
        for other_box, other_layer, other_name in shapes[index + 1:]:
            if other_box[0] >= box[2]:
                break
            if other_layer == layer and other_name != name and overlaps(box, other_box):
                faults.append(f"pins {name} and {other_name} overlap on {layer}")
                count += 1
    return count


def check_supply(pins, phases, faults):
    straps = {}
    for rail, use in RAILS.items():
        pin = pins.get(rail)
        if not pin:
            faults.append(f"supply pin {rail} is missing")
            continue
        if pin["use"] != use or pin["direction"] != "INOUT":
            faults.append(f"supply pin {rail} reads as {pin['direction']} {pin['use']}, not INOUT {use}")
        layers = Counter(layer for layer, _ in pin["shapes"])
        if set(layers) != SUPPLY_LAYERS:
            faults.append(f"supply pin {rail} has shapes on {sorted(layers)}, not on {sorted(SUPPLY_LAYERS)}")
        straps[rail] = layers
    # Each feed point must lie on a strap of its bump's rail and on none of the other rail.
    for phase, bumps in phases:
        missed = Counter()
        for rail, row, column, x, y in bumps:
            on_rail = {name for name in RAILS for layer, box in pins.get(name, {}).get("shapes", [])
                       if layer == BUMP_LAYER and contains(box, x, y)}
            missed[rail, row, column] += on_rail != {rail}
        where = f" of the {phase} phase" if phase else ""
        for (rail, row, column), count in sorted(missed.items(), key=lambda item: item[0][1:]):
            if count:
                total = sum(1 for bump in bumps if bump[:3] == (rail, row, column))
                faults.append(f"the {rail} bump{where} at row {row}, column {column} has {count} of its {total} "
                              f"feed points off the {BUMP_LAYER} straps of {rail}")
    return straps


def covered(area, boxes):
    xs = sorted({area[0], area[2]} | {min(max(value, area[0]), area[2]) for box in boxes for value in (box[0], box[2])})
    ys = sorted({area[1], area[3]} | {min(max(value, area[1]), area[3]) for box in boxes for value in (box[1], box[3])})
    for low_y, high_y in zip(ys, ys[1:]):
        for low_x, high_x in zip(xs, xs[1:]):
            middle = ((low_x + high_x) / 2, (low_y + high_y) / 2)
            if not any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                return False
    return True


def check_obstructions(obstructions, pins, core, faults):
    by_layer = {}
    for layer, box in obstructions:
        by_layer.setdefault(layer, []).append(box)
    for layer in sorted(set(by_layer) - set(OBSTRUCTED_LAYERS)):
        faults.append(f"obstructions on {layer}, which must stay open above the block")
    for layer in OBSTRUCTED_LAYERS:
        if not covered(core, by_layer.get(layer, [])):
            faults.append(f"the obstructions on {layer} leave part of the core open")
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            if any(overlaps(box, other) for other in by_layer.get(layer, [])):
                faults.append(f"an obstruction on {layer} covers pin {name}")


def main():
    parser = argparse.ArgumentParser(description="Holds the LEF abstract, as the layout tool read it back, to the layout.")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--bumps", required=True, nargs="+",
                        help="the feed points of each bump phase as PHASE=PATH, or PATH alone for one phase")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    faults = []
    try:
        (width, height, kind), pins, obstructions = read_dump(args.dump)
        ports = read_ports(args.netlist)
        die, layout_pins = read_def_pins(args.def_file)
        phases = read_phases(args.bumps)
        horizontal = setting(args.settings, "pin_layer_horizontal")
        vertical = setting(args.settings, "pin_layer_vertical")
        margin = to_nm(setting(args.settings, "core_margin"))
    except (OSError, CheckError, ValueError, KeyError) as error:
        faults.append(str(error))
    else:
        layers = {"west": horizontal, "east": horizontal, "south": vertical, "north": vertical}
        if (0, 0, width, height) != die or kind != "BLOCK":
            faults.append(f"the macro is a {kind} of {width / 1000} x {height / 1000} um, not a block the size of the die")
        sides = check_signal_pins(pins, ports, layout_pins, layers, width, height, faults)
        check_overlaps(pins, faults)
        straps = check_supply(pins, phases, faults)
        check_obstructions(obstructions, pins, (margin, margin, width - margin, height - margin), faults)
    lines = [f"LEF FAIL {fault}" for fault in faults]
    if not faults:
        if len(phases) == 1 and not phases[0][0]:
            feed = f"{len(phases[0][1])} bump feed points"
        else:
            feed = "bump feed points (" + ", ".join(f"{len(bumps)} of the {phase} phase" for phase, bumps in phases) + ")"
        lines.append(f"LEF PASS {len(ports)} ports as pins ("
                     + ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
                     + "), none overlapping; "
                     + ", ".join(f"{rail} straps {dict(sorted(counts.items()))}" for rail, counts in straps.items())
                     + f"; {feed} on their own rail's {BUMP_LAYER} straps; "
                     + f"{', '.join(OBSTRUCTED_LAYERS)} closed over the core")
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
