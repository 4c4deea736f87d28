#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RAILS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ("M8", "M9")
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


class LefError(Exception):
    pass


# RAW ABSTRACT
# The layout tool's abstract is split into its header, the macro's own statements, its pins by
# name, and the obstructions, which are dropped.
def read_abstract(path):
    lines = Path(path).read_text().splitlines()
    header, statements, pins = [], [], {}
    macro = None
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro is None:
            if not line.startswith("#"):
                header.append(line)
        elif words[:1] == ["PIN"]:
            name = words[1]
            end = next((at for at in range(index + 1, len(lines)) if lines[at].split() == ["END", name]), None)
            if end is None:
                raise LefError(f"{path}: pin {name} has no END")
            pins[name] = lines[index:end + 1]
            index = end
        elif words[:1] == ["OBS"]:
            end = next((at for at in range(index + 1, len(lines)) if lines[at].split() == ["END"]), None)
            if end is None:
                raise LefError(f"{path}: obstructions have no END")
            index = end
        elif words[:2] == ["END", macro]:
            break
        elif words:
            statements.append(line)
        index += 1
    if macro is None or not pins:
        raise LefError(f"{path} holds no macro with pins")
    size = [line.split() for line in statements if line.split()[:1] == ["SIZE"]]
    if len(size) != 1 or len(size[0]) < 4:
        raise LefError(f"{path}: macro {macro} has no SIZE")
    return macro, header, statements, pins, (to_nm(size[0][1]), to_nm(size[0][3]))


def pin_shapes(block):
    shapes = []
    layer = None
    for line in block:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) < 5:
                raise LefError(f"unparsed pin shape: {line.strip()}")
            shapes.append((layer, tuple(to_nm(value) for value in words[1:5])))
    return shapes


def to_nm(value):
    return round(float(value) * 1000)


def microns(value):
    return f"{value / 1000:.3f}"


# SUPPLY STRAPS
# The M8 and M9 straps of each rail, as rectangles, from the special nets of the DEF. The DEF's
# straps end flush with their end points.
def read_straps(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    if not units or not die or start < 0 or end < 0:
        raise LefError(f"{path} has no units, no two-corner die area or no special nets")
    scale = 1000 / int(units.group(1))
    die = tuple(round(int(value) * scale) for value in die.groups())
    straps = {rail: [] for rail in RAILS}
    layer_pattern = "|".join(SUPPLY_LAYERS)
    wire = re.compile(rf"\b({layer_pattern}) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$")
    via = re.compile(rf"\b({layer_pattern}) \d+ \+ SHAPE \w+ \( -?\d+ -?\d+ \) \w+\s*$")
    for entry in text[start:end].split(";")[1:]:
        name = re.match(r"\s*- (\S+)", entry)
        if not name or name.group(1) not in RAILS:
            continue
        for line in entry.splitlines():
            if not re.search(rf"\b({layer_pattern})\b", line) or via.search(line):
                continue
            found = wire.search(line)
            if not found:
                raise LefError(f"unparsed supply wire of {name.group(1)} in {path}: {line.strip()}")
            layer, width, x1, y1, x2, y2 = found.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) * scale / 2
            x1, y1, x2, y2 = (int(value) * scale for value in (x1, y1, x2, y2))
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            elif y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                raise LefError(f"supply wire of {name.group(1)} in {path} is not straight: {line.strip()}")
            straps[name.group(1)].append((layer, tuple(round(value) for value in box)))
    for rail in RAILS:
        for layer in SUPPLY_LAYERS:
            if not any(strap[0] == layer for strap in straps[rail]):
                raise LefError(f"{path} has no {layer} strap on {rail}")
    return die, straps


def layer_spacings(path):
    spacings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise LefError(f"{path}:{number}: unparsed line: {line}")
        spacings[words[0]] = to_nm(words[1])
    return spacings


# OBSTRUCTIONS
# Each signal layer is closed over the whole die, except for a gap of the layer's minimum spacing
# around every pin on it. The chip's router can then reach a pin from outside the block, but can't
# put a wire beside it.
def subtract(outline, holes):
    xs = sorted({outline[0], outline[2]} | {value for hole in holes for value in (hole[0], hole[2])})
    ys = sorted({outline[1], outline[3]} | {value for hole in holes for value in (hole[1], hole[3])})
    column = {value: at for at, value in enumerate(xs)}
    row = {value: at for at, value in enumerate(ys)}
    closed = [[True] * (len(xs) - 1) for _ in range(len(ys) - 1)]
    for hole in holes:
        for y in range(row[hole[1]], row[hole[3]]):
            for x in range(column[hole[0]], column[hole[2]]):
                closed[y][x] = False

    # Runs along each band of rows, then bands with the same runs joined upwards.
    boxes = []
    open_runs = {}
    for y in range(len(ys) - 1):
        runs = []
        x = 0
        while x < len(xs) - 1:
            if closed[y][x]:
                start = x
                while x < len(xs) - 1 and closed[y][x]:
                    x += 1
                runs.append((xs[start], xs[x]))
            else:
                x += 1
        still_open = {}
        for run in runs:
            still_open[run] = open_runs.pop(run, ys[y])
        for run, bottom in open_runs.items():
            boxes.append((run[0], bottom, run[1], ys[y]))
        open_runs = still_open
    for run, bottom in open_runs.items():
        boxes.append((run[0], bottom, run[1], ys[-1]))
    return sorted(boxes, key=lambda box: (box[1], box[0]))


def clip(box, outline):
    return (max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))


def write_lef(abstract, def_file, spacing_file, output):
    macro, header, statements, pins, (width, height) = read_abstract(abstract)
    die, straps = read_straps(def_file)
    if die != (0, 0, width, height):
        raise LefError(f"the abstract's size {width / 1000} x {height / 1000} differs from the die of {def_file}")
    spacings = layer_spacings(spacing_file)

    signal_pins = {name: block for name, block in pins.items() if name not in RAILS}
    gaps = {layer: [] for layer in OBSTRUCTED_LAYERS}
    for name, block in signal_pins.items():
        shapes = pin_shapes(block)
        if not shapes:
            raise LefError(f"pin {name} has no shape in {abstract}")
        for layer, box in shapes:
            if layer not in gaps:
                raise LefError(f"pin {name} is on {layer}, outside the signal layers")
            if layer not in spacings:
                raise LefError(f"{spacing_file} gives no spacing for {layer}")
            space = spacings[layer]
            gaps[layer].append(clip((box[0] - space, box[1] - space, box[2] + space, box[3] + space), die))

    lines = [f"# Written by flow/handoff_lef.py from the layout tool's abstract and the supply straps of {Path(def_file).name}."]
    lines += header
    lines.append(f"MACRO {macro}")
    lines += statements
    for name in sorted(signal_pins):
        lines += signal_pins[name]

    # Both rails come out as their M8 and M9 straps, which the bumps land on.
    for rail, use in RAILS.items():
        lines += [f"  PIN {rail}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer in SUPPLY_LAYERS:
            lines.append(f"      LAYER {layer} ;")
            for strap_layer, box in sorted(straps[rail]):
                if strap_layer == layer:
                    lines.append("        RECT  " + " ".join(microns(value) for value in box) + " ;")
        lines += ["    END", f"  END {rail}"]

    lines.append("  OBS")
    for layer in OBSTRUCTED_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        for box in subtract(die, gaps[layer]):
            lines.append("     RECT  " + " ".join(microns(value) for value in box) + " ;")
    lines += ["  END", f"END {macro}", "END LIBRARY", ""]
    Path(output).write_text("\n".join(lines))
    counts = {layer: len(holes) for layer, holes in gaps.items() if holes}
    print(f"{macro}: {len(signal_pins)} signal pins {counts}, "
          + ", ".join(f"{rail} {len(straps[rail])} straps" for rail in RAILS))


# DAMAGED COPIES
# For the checks' own tests. One pin takes the shapes of another.
def move_pin(source, pin, onto, output):
    lines = Path(source).read_text().splitlines()
    blocks = {}
    for name in (pin, onto):
        start = next((at for at, line in enumerate(lines) if line.split() == ["PIN", name]), None)
        if start is None:
            raise LefError(f"{source} has no pin {name}")
        end = next((at for at in range(start, len(lines)) if lines[at].split() == ["END", name]), None)
        if end is None:
            raise LefError(f"{source}: pin {name} has no END")
        blocks[name] = (start, end)
    start, end = blocks[pin]
    other_start, other_end = blocks[onto]
    other_port = [line for line in lines[other_start:other_end] if line.split()[:1] in (["LAYER"], ["RECT"])]
    moved = [line for line in lines[start:end] if line.split()[:1] not in (["LAYER"], ["RECT"])]
    at_port = next(at for at, line in enumerate(moved) if line.split() == ["PORT"]) + 1
    moved[at_port:at_port] = other_port
    lines[start:end] = moved
    Path(output).write_text("\n".join(lines) + "\n")


# Two pins trade places in the file, with their shapes unchanged.
def swap_pins(source, first, second, output):
    lines = Path(source).read_text().splitlines()
    blocks = []
    for name in (first, second):
        start = next((at for at, line in enumerate(lines) if line.split() == ["PIN", name]), None)
        if start is None:
            raise LefError(f"{source} has no pin {name}")
        end = next((at for at in range(start, len(lines)) if lines[at].split() == ["END", name]), None)
        if end is None:
            raise LefError(f"{source}: pin {name} has no END")
        blocks.append((start, end + 1))
    (start, end), (other_start, other_end) = sorted(blocks)
    lines = lines[:start] + lines[other_start:other_end] + lines[end:other_start] + lines[start:end] + lines[other_end:]
    Path(output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the block's LEF abstract for the chip.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--abstract", required=True)
    write.add_argument("--def", dest="def_file", required=True)
    write.add_argument("--spacings", required=True, help="minimum spacing of each routing layer, in um")
    write.add_argument("--out", required=True)
    damage = commands.add_parser("move-pin")
    damage.add_argument("--pin", required=True)
    damage.add_argument("--onto", required=True)
    damage.add_argument("source")
    damage.add_argument("output")
    swap = commands.add_parser("swap-pins")
    swap.add_argument("--first", required=True)
    swap.add_argument("--second", required=True)
    swap.add_argument("source")
    swap.add_argument("output")
    args = parser.parse_args()
    try:
        if args.command == "write":
            write_lef(args.abstract, args.def_file, args.spacings, args.out)
        elif args.command == "move-pin":
            move_pin(args.source, args.pin, args.onto, args.output)
        else:
            swap_pins(args.source, args.first, args.second, args.output)
    except (OSError, LefError) as error:
        print(f"LEF FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
