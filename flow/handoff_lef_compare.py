#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

RAILS = ("VDD", "VSS")
GEOMETRY = ("RECT", "POLYGON", "PATH", "VIA")
SHOWN = 4


class LefError(Exception):
    pass


def to_nm(word):
    try:
        return str(round(float(word) * 1000))
    except ValueError:
        return word


# Numbers are held in nm, so that 156.6 and 156.600 read the same.
def statement(words):
    return " ".join(to_nm(word) for word in words)


# READING
# Statements end with a semicolon. MACRO, PIN, PORT, OBS and UNITS open a block that END closes,
# by name for the first two and UNITS.
def tokens(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LefError(f"can't read {path}: {error}")
    return re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()


def read_lef(path):
    header, macros = [], {}
    blocks = []
    macro = pin = layer = None
    words = iter(tokens(path))
    for word in words:
        if word == "END":
            if not blocks:
                name = next(words, None)
                if name != "LIBRARY":
                    raise LefError(f"{path}: END {name} outside any block")
                break
            kind, name = blocks.pop()
            if kind not in ("PORT", "OBS") and next(words, None) != name:
                raise LefError(f"{path}: {kind} {name} has no matching END")
            continue
        if word in ("MACRO", "PIN"):
            name = next(words, None)
            if word == "MACRO" and not blocks:
                macro = macros.setdefault(name, {"statements": [], "pins": {}, "obstructions": Counter()})
            elif word == "PIN" and blocks and blocks[-1][0] == "MACRO":
                pin = macro["pins"].setdefault(name, {"statements": [], "shapes": Counter(), "ports": 0})
            else:
                raise LefError(f"{path}: {word} {name} in the wrong place")
            blocks.append((word, name))
            continue
        if word in ("PORT", "OBS", "UNITS"):
            inside = blocks[-1][0] if blocks else None
            if (word, inside) not in (("PORT", "PIN"), ("OBS", "MACRO"), ("UNITS", None)):
                raise LefError(f"{path}: {word} in the wrong place")
            if word == "PORT":
                pin["ports"] += 1
            layer = None
            blocks.append((word, "UNITS" if word == "UNITS" else None))
            continue

        # A plain statement up to its semicolon
        current = [word]
        for word in words:
            if word == ";":
                break
            current.append(word)
        else:
            raise LefError(f"{path} ends inside a statement: {' '.join(current[:8])}")
        inside = blocks[-1][0] if blocks else None
        if inside in ("PORT", "OBS"):
            if current[0] == "LAYER":
                layer = current[1]
            elif current[0] in GEOMETRY and (layer or current[0] == "VIA"):
                shape = (layer, statement(current))
                (pin["shapes"] if inside == "PORT" else macro["obstructions"])[shape] += 1
            else:
                raise LefError(f"{path}: unparsed statement: {' '.join(current)}")
        elif inside == "PIN":
            pin["statements"].append(statement(current))
        elif inside == "MACRO":
            macro["statements"].append(statement(current))
        else:
            header.append(statement(current))
    if blocks:
        raise LefError(f"{path} ends inside {blocks[-1][0]} {blocks[-1][1] or ''}".rstrip())
    if not macros:
        raise LefError(f"{path} holds no macro")
    return header, macros


# COMPARISON
def shape_text(shape):
    layer, words = shape
    numbers = [f"{int(word) / 1000:.3f}" if re.fullmatch(r"-?\d+", word) else word for word in words.split()]
    return f"{layer} {' '.join(numbers)}"


def listed(shapes):
    items = sorted(shapes.elements())
    text = ", ".join(shape_text(shape) for shape in items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def compare_shapes(old, new, what, faults):
    if old != new:
        faults.append(f"{what} has shapes that differ: {listed(new - old) or 'none'} only in the new LEF, "
                      f"{listed(old - new) or 'none'} only in the old")


def compare(old_path, new_path):
    old_header, old_macros = read_lef(old_path)
    new_header, new_macros = read_lef(new_path)
    faults = []
    if old_header != new_header:
        faults.append(f"the header differs: {sorted(set(new_header) ^ set(old_header))[:SHOWN]}")
    for name in sorted(set(old_macros) ^ set(new_macros)):
        faults.append(f"macro {name} is only in the {'old' if name in old_macros else 'new'} LEF")
    summary = []
    for name in sorted(set(old_macros) & set(new_macros)):
        old, new = old_macros[name], new_macros[name]
        if sorted(old["statements"]) != sorted(new["statements"]):
            faults.append(f"macro {name} has {sorted(set(new['statements']) - set(old['statements']))} "
                          f"in the new LEF where the old has {sorted(set(old['statements']) - set(new['statements']))}")
        for pin in sorted(set(old["pins"]) ^ set(new["pins"])):
            faults.append(f"pin {pin} is only in the {'old' if pin in old['pins'] else 'new'} LEF")
        for pin in sorted(set(old["pins"]) & set(new["pins"])):
            before, after = old["pins"][pin], new["pins"][pin]
            if sorted(before["statements"]) != sorted(after["statements"]):
                faults.append(f"pin {pin} reads {'; '.join(sorted(after['statements']))} in the new LEF, "
                              f"{'; '.join(sorted(before['statements']))} in the old")
            if before["ports"] != after["ports"]:
                faults.append(f"pin {pin} has {after['ports']} ports in the new LEF, {before['ports']} in the old")
            compare_shapes(before["shapes"], after["shapes"], f"pin {pin}", faults)
        compare_shapes(old["obstructions"], new["obstructions"], f"macro {name}'s obstruction", faults)

        # Summary of what was found equal
        size = next((line for line in new["statements"] if line.startswith("SIZE ")), "SIZE ?")
        signals = [pin for pin in new["pins"] if pin not in RAILS]
        rails = [f"{rail} {sum(new['pins'][rail]['shapes'].values())} shapes"
                 for rail in RAILS if rail in new["pins"]]
        if len(rails) != len(RAILS):
            faults.append(f"macro {name} lacks a supply pin of {', '.join(RAILS)}")
        summary.append(f"macro {name} {shape_text(('size', ' '.join(size.split()[1:])))}, {len(signals)} signal pins "
                       f"with {sum(sum(new['pins'][pin]['shapes'].values()) for pin in signals)} shapes, "
                       f"{', '.join(rails)}, {sum(new['obstructions'].values())} obstruction shapes")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description="Holds one LEF abstract equal to another.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        faults, summary = compare(args.old, args.new)
    except LefError as error:
        faults, summary = [str(error)], []
    lines = [f"LEF FAIL {fault}" for fault in faults]
    if not faults:
        lines.append(f"LEF PASS {args.new} equals {args.old}: " + "; ".join(summary))
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
