#!/usr/bin/env python3
import argparse
import re
import sys

HELD_DEFAULT = "M5 M6 M7 M8 M9 V4 V5 V6 V7 V8"
VIA_NAME = re.compile(r"^VIA(\d)(\d)")


class Unreadable(Exception):
    pass


# NETS SECTION
# Each net keeps its head (name, pins, options) and its wiring as a list of statements, one for the
# ROUTED path and one for each NEW path, with their spacing made even.
def read_nets(text, path):
    start = re.search(r"^NETS (\d+) ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise Unreadable(f"{path} has no NETS section")
    nets = {}
    order = []
    body = text[start.end():end.start()]
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise Unreadable(f"{path}: unparsed net entry {entry[:60]}")
        name = entry.split()[1]
        routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\s", entry)
        if routed:
            head = entry[:routed.start()].rstrip()
            wiring = entry[routed.end():]
            kind = routed.group(1)
            rest = ""
            option = re.search(r"\s\+ (?!ROUTED|FIXED|COVER|NOSHIELD)\w", wiring)
            if option:
                rest = wiring[option.start():].strip()
                wiring = wiring[:option.start()]
            statements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", wiring)]
        else:
            head, kind, statements, rest = entry, None, [], ""
        if any(not statement for statement in statements):
            raise Unreadable(f"{path}: net {name} has an empty wiring statement")
        nets[name] = {"head": head, "kind": kind, "statements": statements, "rest": rest}
        order.append(name)
    if len(order) != int(start.group(1)):
        raise Unreadable(f"{path}: NETS gives {start.group(1)} nets, {len(order)} read")
    return nets, order, start, end


# LAYERS OF A STATEMENT
# A path starts on its layer and moves to the upper layer of each via that it passes.
def layers_of(statement):
    words = statement.split()
    layer = words[0]
    found = {layer}
    for word in words[1:]:
        match = VIA_NAME.match(word)
        if match:
            found.add(f"V{match.group(1)}")
            found.add(f"M{match.group(2)}")
    return found


# A via on a held cut layer whose lower pad lost its wire is put back with a patch on the free
# layer below that gives the pad the layer's minimum area, along the layer's direction.
def lone_via_pad(statement, held, rules, units):
    match = re.fullmatch(r"(M\d) \( (-?\d+) (-?\d+) \) VIA(\d)\d\w*", statement)
    if not match or f"V{match.group(4)}" not in held or match.group(1) in held:
        return None
    layer, x, y = match.group(1), match.group(2), match.group(3)
    if layer not in rules:
        raise Unreadable(f"the technology LEF gives no width, area and direction of {layer}")
    width, area, direction = rules[layer]
    half_length = int(round(area / width / 2 * units)) + 1
    half_width = int(round(width / 2 * units))
    if direction == "HORIZONTAL":
        box = (-half_length, -half_width, half_length, half_width)
    else:
        box = (-half_width, -half_length, half_width, half_length)
    return f"{layer} ( {x} {y} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"


def read_rules(path):
    rules = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^LAYER (M\d)\s*\n(.*?)^END \1", text, re.M | re.S):
        body = match.group(2)
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        area = re.search(r"^\s*AREA ([\d.]+) ;", body, re.M)
        direction = re.search(r"^\s*DIRECTION (\w+) ;", body, re.M)
        if width and area and direction:
            rules[match.group(1)] = (float(width.group(1)), float(area.group(1)), direction.group(1))
    return rules


def write_net(net):
    if net["kind"] is None:
        return net["head"] + " ;"
    lines = [net["head"], f"      + {net['kind']} {net['statements'][0]}"]
    lines += [f"      NEW {statement}" for statement in net["statements"][1:]]
    if net["rest"]:
        lines.append(f"      {net['rest']}")
    return "\n".join(lines) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--routed", required=True, help="DEF after the change was routed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--held", default=HELD_DEFAULT, help="layers whose masks are held")
    parser.add_argument("--lef", required=True, help="technology LEF, for the minimum area of each metal")
    args = parser.parse_args()
    held = set(args.held.split())

    try:
        with open(args.start) as handle:
            start_nets, _, _, _ = read_nets(handle.read(), args.start)
        with open(args.routed) as handle:
            routed_text = handle.read()
        routed_nets, order, section_start, section_end = read_nets(routed_text, args.routed)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", routed_text, re.M)
        if not units:
            raise Unreadable(f"{args.routed} gives no UNITS DISTANCE MICRONS")
        units = int(units.group(1))
        rules = read_rules(args.lef)
    except (OSError, Unreadable) as error:
        print(f"FAIL {error}")
        return 1

    # RESTORE
    # A wire on a held layer that the router took off a net that it kept is put back, and stays on
    # the net as a stub where its lower end lost its pin.
    lines = []
    restored = 0
    mixed = []
    added = []
    for name in order:
        net = routed_nets[name]
        before = start_nets.get(name)
        if before is None:
            for statement in net["statements"]:
                if layers_of(statement) & held:
                    added.append((name, statement))
            continue
        kept = set(net["statements"])
        old = set(before["statements"])
        for statement in net["statements"]:
            if statement not in old and layers_of(statement) & held:
                added.append((name, statement))
        for statement in before["statements"]:
            if statement in kept or not layers_of(statement) & held:
                continue
            pad = lone_via_pad(statement, held, rules, units)
            if layers_of(statement) - held and pad is None:
                mixed.append((name, statement))
                continue
            if net["kind"] is None:
                net["kind"] = before["kind"]
            net["statements"].append(statement)
            restored += 1
            lines.append(f"restored {name}: {statement}")
            if pad:
                net["statements"].append(pad)
                lines.append(f"pad for {name}: {pad}")


    for name, statement in added:
        lines.append(f"added on a held layer {name}: {statement}")
    for name, statement in mixed:
        lines.append(f"not restored, it joins held and free layers {name}: {statement}")
    lines.append(f"held layers {' '.join(sorted(held))}")
    lines.append(f"wires restored {restored}, added on held layers {len(added)}, not restorable {len(mixed)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])

    body = "\n".join(write_net(routed_nets[name]) for name in order)
    text = routed_text[:section_start.end()] + "\n" + body + "\n" + routed_text[section_end.start():]
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
