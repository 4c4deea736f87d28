#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

RAILS = {"VDD": "POWER", "VSS": "GROUND"}
SHOWN = 4


class TableError(Exception):
    pass


def to_nm(word, where):
    try:
        value = Decimal(word) * 1000
    except InvalidOperation:
        raise TableError(f"{where}: {word} is not a number")
    if value != value.to_integral_value():
        raise TableError(f"{where}: {word} um is not a whole number of nm")
    return int(value)


def microns(value):
    return f"{value / 1000:.3f}"


# LEF
# Statements end with a semicolon. Only what a block abstract holds is read, and anything else
# stops the table, so that no shape is left out unseen.
class Statements:
    def __init__(self, path):
        self.path = path
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        self.words = text.replace(";", " ; ").split()
        self.at = 0

    def take(self, count):
        if self.at + count > len(self.words):
            raise TableError(f"{self.path} ends inside a statement or block")
        self.at += count
        return self.words[self.at - count:self.at]

    # END closes PORT and OBS alone, and every other block with its name.
    def next(self, bare_end=False):
        word = self.take(1)[0]
        if word == "END":
            return ["END"] if bare_end else ["END"] + self.take(1)
        if word in ("MACRO", "PIN"):
            return [word] + self.take(1)
        if word in ("PORT", "OBS", "UNITS"):
            return [word]
        words = [word]
        while True:
            word = self.take(1)[0]
            if word == ";":
                return words
            words.append(word)


def read_port(statements, pin, shapes):
    layer = None
    while True:
        words = statements.next(bare_end=True)
        where = f"{statements.path}: pin {pin}"
        if words == ["END"]:
            return
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and layer:
            numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if len(numbers) != 4:
                raise TableError(f"{where}: unparsed rectangle: {' '.join(words)}")
            x1, y1, x2, y2 = (to_nm(number, where) for number in numbers)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            raise TableError(f"{where}: unparsed port statement: {' '.join(words)}")


def read_pin(statements, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        words = statements.next()
        if words == ["END", name]:
            break
        if words[0] == "DIRECTION" and len(words) == 2:
            pin["direction"] = words[1]
        elif words[0] == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif words == ["PORT"]:
            read_port(statements, name, pin["shapes"])
        else:
            raise TableError(f"{statements.path}: pin {name}: unparsed statement: {' '.join(words)}")
    if pin["direction"] is None or not pin["shapes"]:
        raise TableError(f"{statements.path}: pin {name} has no direction or no shape")
    return pin


def skip_obstructions(statements):
    while statements.next(bare_end=True) != ["END"]:
        pass


def read_lef(path):
    statements = Statements(path)
    macro = None
    while True:
        words = statements.next()
        if words == ["END", "LIBRARY"]:
            break
        if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            continue
        if words == ["UNITS"]:
            while statements.next() != ["END", "UNITS"]:
                pass
            continue
        if words[0] != "MACRO" or macro is not None:
            raise TableError(f"{path}: unparsed statement outside the macro: {' '.join(words)}")
        macro = {"name": words[1], "class": None, "foreign": None, "origin": (0, 0), "size": None, "pins": {}}
        while True:
            words = statements.next()
            where = f"{path}: macro {macro['name']}"
            if words == ["END", macro["name"]]:
                break
            if words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "FOREIGN" and len(words) == 4:
                macro["foreign"] = (words[1],) + tuple(microns(to_nm(word, where)) for word in words[2:])
            elif words[0] == "ORIGIN" and len(words) == 3:
                macro["origin"] = tuple(to_nm(word, where) for word in words[1:])
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (to_nm(words[1], where), to_nm(words[3], where))
            elif words[0] == "PIN":
                if words[1] in macro["pins"]:
                    raise TableError(f"{where}: pin {words[1]} is given twice")
                macro["pins"][words[1]] = read_pin(statements, words[1])
            elif words == ["OBS"]:
                skip_obstructions(statements)
            else:
                raise TableError(f"{where}: unparsed statement: {' '.join(words)}")
    if macro is None or macro["size"] is None or macro["foreign"] is None or not macro["pins"]:
        raise TableError(f"{path} holds no macro with its foreign cell, size and pins")
    return macro


# TABLE
def write_table(lef, source, output):
    macro = read_lef(lef)
    digest = hashlib.sha256(Path(lef).read_bytes()).hexdigest()
    lines = [
        f"# Generated by flow/handoff_pin_table.py from {source}, whose sha256 is {digest}.",
        "# Lines: pin ORDER NAME DIRECTION USE LAYER RECT in the LEF's order, then supply NAME DIRECTION USE",
        "# LAYER RECT, each rectangle as x1 y1 x2 y2 in um.",
        f"macro {macro['name']} {macro['class'] or '-'}",
        f"foreign {' '.join(macro['foreign'])}",
        f"origin {microns(macro['origin'][0])} {microns(macro['origin'][1])}",
        f"size {microns(macro['size'][0])} {microns(macro['size'][1])}",
    ]
    order = 0
    for name, pin in macro["pins"].items():
        if name in RAILS:
            continue
        order += 1
        for layer, box in pin["shapes"]:
            lines.append(f"pin {order} {name} {pin['direction']} {pin['use']} {layer} "
                         + " ".join(microns(value) for value in box))
    for rail in RAILS:
        pin = macro["pins"].get(rail)
        if pin is None:
            raise TableError(f"{lef} has no supply pin {rail}")
        for layer, box in pin["shapes"]:
            lines.append(f"supply {rail} {pin['direction']} {pin['use']} {layer} " + " ".join(microns(value) for value in box))
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"{output}: {order} signal pins and {len(RAILS)} supply pins of {macro['name']} from {lef}")


def read_table(path):
    table = {"macro": None, "foreign": None, "origin": None, "size": None, "order": [], "pins": {}, "supply": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro" and len(words) == 3:
            table["macro"] = tuple(words[1:])
        elif words[0] == "foreign" and len(words) == 4:
            table["foreign"] = tuple(words[1:])
        elif words[0] in ("origin", "size") and len(words) == 3:
            table[words[0]] = tuple(to_nm(word, where) for word in words[1:])
        elif words[0] == "pin" and len(words) == 10:
            order, name, direction, use, layer = words[1:6]
            pin = table["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": Counter()})
            if name not in table["order"]:
                table["order"].append(name)
                if int(order) != len(table["order"]):
                    raise TableError(f"{where}: pin {name} has order {order}, not {len(table['order'])}")
            pin["shapes"][layer, tuple(to_nm(word, where) for word in words[6:])] += 1
        elif words[0] == "supply" and len(words) == 9:
            rail, direction, use, layer = words[1:5]
            pin = table["supply"].setdefault(rail, {"direction": direction, "use": use, "shapes": Counter()})
            pin["shapes"][layer, tuple(to_nm(word, where) for word in words[5:])] += 1
        else:
            raise TableError(f"{where}: unparsed line: {line}")
    if any(table[key] is None for key in ("macro", "foreign", "origin", "size")) or not table["order"]:
        raise TableError(f"{path} lacks the macro, its foreign cell, origin or size, or its signal pins")
    return table


# COMPARISON
def shape_text(shape):
    layer, box = shape
    return f"{layer} " + " ".join(microns(value) for value in box)


def listed(shapes):
    items = sorted(shapes.elements())
    text = ", ".join(shape_text(shape) for shape in items[:SHOWN])
    return (text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")) or "none"


def layer_counts(shapes):
    counts = Counter()
    for (layer, _), count in shapes.items():
        counts[layer] += count
    return counts


def compare(reference, new, label):
    faults = []
    for key in ("macro", "foreign", "origin", "size"):
        if reference[key] != new[key]:
            show = (lambda value: " ".join(value)) if key in ("macro", "foreign") else (lambda value: " x ".join(microns(v) for v in value))
            faults.append(f"the {key} is {show(new[key])} in the new LEF, {show(reference[key])} in {label}")

    # Signal pins
    for name in reference["order"]:
        if name not in new["pins"]:
            faults.append(f"pin {name} of {label} is missing from the new LEF")
    for name in new["order"]:
        if name not in reference["pins"]:
            faults.append(f"pin {name} of the new LEF is not in {label}")
    for name in reference["order"]:
        before, after = reference["pins"][name], new["pins"].get(name)
        if after is None:
            continue
        if (before["direction"], before["use"]) != (after["direction"], after["use"]):
            faults.append(f"pin {name} is {after['direction']} {after['use']} in the new LEF, "
                          f"{before['direction']} {before['use']} in {label}")
        if before["shapes"] != after["shapes"]:
            faults.append(f"pin {name} is at {listed(after['shapes'])} in the new LEF, at {listed(before['shapes'])} in {label}")

    # Pin order
    common = set(reference["order"]) & set(new["order"])
    old_order = [name for name in reference["order"] if name in common]
    new_order = [name for name in new["order"] if name in common]
    moved = [(at, old, now) for at, (old, now) in enumerate(zip(old_order, new_order), 1) if old != now]
    if moved:
        faults.append(f"the pin order differs at {len(moved)} of {len(old_order)} places: "
                      + ", ".join(f"place {at} holds {now} in the new LEF and {old} in {label}" for at, old, now in moved[:SHOWN])
                      + (f" and {len(moved) - SHOWN} more" if len(moved) > SHOWN else ""))

    # Supply pins
    for rail in RAILS:
        before, after = reference["supply"].get(rail), new["supply"].get(rail)
        if before is None or after is None:
            faults.append(f"supply pin {rail} is {'missing from' if after is None else 'only in'} the new LEF")
            continue
        if (before["direction"], before["use"]) != (after["direction"], after["use"]):
            faults.append(f"supply pin {rail} is {after['direction']} {after['use']} in the new LEF, "
                          f"{before['direction']} {before['use']} in {label}")
        old_layers, new_layers = layer_counts(before["shapes"]), layer_counts(after["shapes"])
        for layer in sorted(set(old_layers) | set(new_layers)):
            if old_layers[layer] != new_layers[layer]:
                faults.append(f"supply pin {rail} has {new_layers[layer]} rectangles on {layer} in the new LEF, "
                              f"{old_layers[layer]} in {label}")
        if before["shapes"] != after["shapes"]:
            faults.append(f"supply pin {rail} differs in its rectangles: {listed(after['shapes'] - before['shapes'])} "
                          f"in the new LEF alone, {listed(before['shapes'] - after['shapes'])} in {label} alone")

    summary = (f"size {' x '.join(microns(value) for value in new['size'])} um, {len(new['order'])} signal pins "
               f"with the same name, direction, layer and rectangle in the same order, "
               + ", ".join(f"{rail} " + " and ".join(f"{count} {layer}" for layer, count in sorted(layer_counts(pin['shapes']).items()))
                           + " rectangles" for rail, pin in new["supply"].items()))
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description="Writes the pin table of a block's LEF and compares two such tables.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--lef", required=True)
    write.add_argument("--source", help="how the first line names the LEF, by default its path")
    write.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--reference", required=True)
    check.add_argument("--label", required=True, help="the release that the reference table belongs to")
    check.add_argument("--new", required=True)
    check.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.command == "write":
        try:
            write_table(args.lef, args.source or args.lef, args.out)
        except (OSError, TableError) as error:
            print(f"LEF FAIL {error}")
            return 1
        return 0
    try:
        faults, summary = compare(read_table(args.reference), read_table(args.new), args.label)
    except (OSError, TableError, ValueError) as error:
        faults, summary = [str(error)], ""
    lines = [f"LEF FAIL {fault}" for fault in faults]
    if not faults:
        lines.append(f"LEF PASS {args.new} matches the pin table of {args.label} ({args.reference}): {summary}")
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
