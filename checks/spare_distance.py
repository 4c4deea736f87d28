#!/usr/bin/env python3
import argparse
import contextlib
import io
import re
import subprocess
import sys
from pathlib import Path

NOT_STANDARD = re.compile(r"^(fakeram|TAPCELL|FILLER|DECAP)")
SPARE_NAME = re.compile(r"^spare_(\d\d)_(\d+|tie)$")
TIE_NET = "spare_{group}_low"


class Unreadable(Exception):
    pass


def miss(text):
    print(f"MISS {text}")


def figure(name, value):
    print(f"FIGURE {name} {value}")


# SETTINGS
# Each value is the first word after the name, or a braced list that may run over several lines.
def read_settings(path):
    text = Path(path).read_text()
    values = {}
    for match in re.finditer(r"^set (\w+)[ \t]+", text, re.M):
        start = match.end()
        if text.startswith("{", start):
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise Unreadable(f"{path}: the list of {match.group(1)} has no closing brace")
            values[match.group(1)] = text[start + 1:end]
        else:
            values[match.group(1)] = text[start:].split(None, 1)[0]
    return values


def spare_settings(path):
    values = read_settings(path)
    wanted = ["spare_group", "spare_tie", "spare_reach", "spare_reach_weighted", "spare_weighted_units"]
    absent = [name for name in wanted if name not in values]
    if absent:
        raise Unreadable(f"{path} sets no {', '.join(absent)}")
    words = values["spare_group"].split()
    if not words or len(words) % 2:
        raise Unreadable(f"{path}: spare_group is not a list of master and count pairs")
    members = []
    for master, count in zip(words[0::2], words[1::2]):
        if not count.isdigit() or int(count) == 0:
            raise Unreadable(f"{path}: spare_group gives {master} the count {count}")
        members += [master] * int(count)
    try:
        reach = float(values["spare_reach"])
        reach_weighted = float(values["spare_reach_weighted"])
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    units = values["spare_weighted_units"].split()
    if not units:
        raise Unreadable(f"{path}: spare_weighted_units is empty")
    return {"members": members, "tie": values["spare_tie"], "reach": reach,
            "reach_weighted": reach_weighted, "units": units}


# KIT VIEWS
def lef_sizes(folder):
    sizes = {}
    for lef in sorted(Path(folder).glob("*.lef")):
        master = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    if not sizes:
        raise Unreadable(f"no cell sizes in the LEF files of {folder}")
    return sizes


# The kit's LEF leaves most pin directions out, so they come from the cell models.
def pin_directions(model_files):
    directions = {}
    for path in model_files:
        cell = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(",", " ").replace(";", " ").split()
            if words[:1] == ["module"]:
                cell = re.sub(r"_ASAP7_75t_\w+$", "", words[1].split("(")[0])
                directions[cell] = {}
            elif words[:1] == ["endmodule"]:
                cell = None
            elif cell and words[:1] in (["input"], ["output"]):
                for pin in words[1:]:
                    directions[cell][pin] = words[0]
    if not directions:
        raise Unreadable("no cell models given")
    return directions


def pins_of(directions, master, direction):
    cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if cell not in directions:
        raise Unreadable(f"no cell model gives the pins of {master}")
    return sorted(pin for pin, way in directions[cell].items() if way == direction)


# DEF
def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"the DEF has no {name} section")
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)) or not all(entry.startswith("- ") for entry in entries):
        raise Unreadable(f"the {name} section holds {len(entries)} entries, its header says {match.group(1)}")
    return entries


def read_def(path, sizes):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path} gives no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    cells = {}
    unplaced = []
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        if len(words) < 3:
            raise Unreadable(f"unparsed component: {entry[:80]}")
        name, master = words[1], words[2]
        if NOT_STANDARD.match(master):
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            unplaced.append(name)
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF gives the size of {master} ({name})")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(place.group(2)) / scale, float(place.group(3)) / scale
        cells[name] = {"master": master, "box": (x, y, x + width, y + height),
                       "centre": (x + width / 2, y + height / 2)}
    if unplaced:
        raise Unreadable(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    if not cells:
        raise Unreadable(f"{path} places no standard cell")

    # Only the connections matter, so each net is read up to its first option.
    spare_pins = {}
    tie_nets = {}
    for entry in section(text, "NETS"):
        head = entry.split("+", 1)[0]
        name = head.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        for instance, pin in connections:
            if instance.startswith("spare_"):
                spare_pins[(instance, pin)] = name
        if name.startswith("spare_"):
            tie_nets[name] = connections
    return cells, spare_pins, tie_nets


# GROUPS
# A group is full while its cells and nets are as the spare stage left them. A group that lacks a
# cell, has a cell of another master or leaves a pin that it holds without a driver is a fault on
# any layout. A group whose cells or tie reach design nets is used, as a metal-only change leaves
# it, and is reported but not counted as full.
def gather_groups(cells, spare_pins, tie_nets, settings, directions):
    groups = {}
    faults = []
    for name, cell in cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            faults.append(f"spare cell {name} is named neither spare_GG_K nor spare_GG_tie")
            continue
        group = groups.setdefault(match.group(1), {"members": {}, "tie": None})
        if match.group(2) == "tie":
            group["tie"] = name
        else:
            group["members"][int(match.group(2))] = name

    expected = settings["members"]
    for number, group in sorted(groups.items()):
        net = TIE_NET.format(group=number)
        reasons = []
        uses = []

        # Members and masters
        for index, master in enumerate(expected):
            member = group["members"].get(index)
            if member is None:
                reasons.append(f"spare_{number}_{index} ({master}) is missing")
            elif cells[member]["master"] != master:
                reasons.append(f"{member} is {cells[member]['master']}, not {master}")
        for index in sorted(set(group["members"]) - set(range(len(expected)))):
            reasons.append(f"spare_{number}_{index} is beyond the {len(expected)} members of a group")

        # Tie cell and its net
        tie = group["tie"]
        held = [(member, pin) for member in group["members"].values()
                for pin in pins_of(directions, cells[member]["master"], "input")
                if spare_pins.get((member, pin)) == net]
        if tie is None:
            reasons.append(f"spare_{number}_tie is missing")
        elif cells[tie]["master"] != settings["tie"]:
            reasons.append(f"{tie} is {cells[tie]['master']}, not {settings['tie']}")
        else:
            for pin in pins_of(directions, settings["tie"], "output"):
                found = spare_pins.get((tie, pin))
                if found != net and held:
                    reasons.append(f"{tie} pin {pin} is on {found or 'no net'}, so {net} has no driver")
                if found not in (None, net):
                    uses.append(f"{tie} {pin} drives {found}")
        if net not in tie_nets:
            uses.append(f"the net {net} is gone")
        else:
            strangers = [f"{instance} {pin}" for instance, pin in tie_nets[net]
                         if instance != tie and instance not in group["members"].values()]
            if strangers:
                uses.append(f"{net} also reaches " + ", ".join(strangers))

        # Inputs on the tie, outputs open
        for index, member in sorted(group["members"].items()):
            for pin in pins_of(directions, cells[member]["master"], "input"):
                found = spare_pins.get((member, pin))
                if found is None:
                    reasons.append(f"input {member} {pin} is on no net")
                elif found != net:
                    uses.append(f"{member} {pin} is on {found}")
            for pin in pins_of(directions, cells[member]["master"], "output"):
                if (member, pin) in spare_pins:
                    uses.append(f"{member} {pin} drives {spare_pins[(member, pin)]}")

        boxes = [cells[member]["box"] for member in group["members"].values()]
        if boxes:
            left = min(box[0] for box in boxes)
            bottom = min(box[1] for box in boxes)
            right = max(box[2] for box in boxes)
            top = max(box[3] for box in boxes)
            group["centre"] = ((left + right) / 2, (bottom + top) / 2)
            group["extent"] = max(manhattan(group["centre"], cells[member]["centre"])
                                  for member in group["members"].values())
        group["reasons"] = reasons
        group["uses"] = uses
        if reasons:
            shown = "; ".join(reasons[:3]) + (f"; {len(reasons) - 3} more" if len(reasons) > 3 else "")
            faults.append(f"spare group {number} is not full: {shown}")
    return groups, faults


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# DISTANCES
# Each standard cell keeps its nearest and second nearest full group, so that the self-test can
# tell what the loss of any one group does, and its nearest group as released, when every sound
# group was full, so that a change can be seen to move it.
def nearest_groups(cells, groups, settings):
    sound = [(number, group["centre"], not group["uses"]) for number, group in sorted(groups.items())
             if not group["reasons"] and "centre" in group]
    prefixes = tuple(unit + "." for unit in settings["units"])
    found = []
    for name, cell in cells.items():
        if name.startswith("spare_"):
            continue
        x, y = cell["centre"]
        best = (float("inf"), None)
        second = (float("inf"), None)
        released = (float("inf"), None)
        for number, (group_x, group_y), full in sound:
            distance = abs(x - group_x) + abs(y - group_y)
            if distance < released[0]:
                released = (distance, number)
            if not full:
                continue
            if distance < best[0]:
                best, second = (distance, number), best
            elif distance < second[0]:
                second = (distance, number)
        weighted = name.startswith(prefixes)
        bound = settings["reach_weighted"] if weighted else settings["reach"]
        found.append({"name": name, "weighted": weighted, "bound": bound, "best": best, "second": second,
                      "released": released})
    return found


def worst(found, weighted_only):
    chosen = [cell for cell in found if cell["weighted"] or not weighted_only]
    return max(chosen, key=lambda cell: cell["best"][0], default=None)


def check(def_path, settings_path, lef_folder, model_files):
    settings = spare_settings(settings_path)
    directions = pin_directions(model_files)
    for master in set(settings["members"]) | {settings["tie"]}:
        pins_of(directions, master, "input")
    cells, spare_pins, tie_nets = read_def(def_path, lef_sizes(lef_folder))
    groups, faults = gather_groups(cells, spare_pins, tie_nets, settings, directions)
    full = [number for number, group in groups.items() if not group["reasons"] and not group["uses"]]
    used = sorted(number for number, group in groups.items() if group["uses"])
    spares = sum(name.startswith("spare_") for name in cells)

    figure("spare_groups", len(groups))
    figure("spare_groups_full", len(full))
    figure("spare_groups_used", len(used))
    figure("spare_groups_used_names", ",".join(used) or "none")
    figure("spare_instances", spares)
    figure("spare_share_pct", f"{100.0 * spares / len(cells):.2f}")
    if groups:
        extent = max((group for group in groups.items() if "extent" in group[1]),
                     key=lambda group: group[1]["extent"], default=None)
        if extent:
            figure("spare_group_extent_max_um", f"{extent[1]['extent']:.2f}")
            figure("spare_group_extent_max_group", extent[0])
    if not groups:
        faults.append("the layout holds no spare group")
    elif not full:
        faults.append("the layout holds no full spare group")
    for number in used:
        print(f"USED spare group {number}: " + "; ".join(groups[number]["uses"]))

    found = nearest_groups(cells, groups, settings)
    if full:
        losses = group_losses(groups, found)
        figure("spare_groups_without_backup", sum(1 for loss in losses.values() if loss[0] > 0))

    # Cells that a used group was nearest to now reach further, to the next full group.
    moved = sorted((cell for cell in found if full and cell["released"][1] != cell["best"][1]),
                   key=lambda cell: (-cell["best"][0], cell["name"]))
    for cell in moved:
        print(f"REGROUPED {cell['name']} from group {cell['released'][1]} at {cell['released'][0]:.2f} um "
              f"to group {cell['best'][1]} at {cell['best'][0]:.2f} um, bound {cell['bound']:.1f} um")
    figure("spare_cells_regrouped", len(moved))
    if moved:
        figure("spare_regrouped_distance_max_um", f"{moved[0]['best'][0]:.2f}")
        figure("spare_regrouped_distance_max_cell", moved[0]["name"])
        figure("spare_regrouped_distance_max_group", moved[0]["best"][1])

    for label, weighted_only, bound in (("", False, settings["reach"]),
                                        ("_weighted", True, settings["reach_weighted"])):
        cell = worst(found, weighted_only)
        figure(f"spare_cells{label}", sum(1 for item in found if item["weighted"] or not weighted_only))
        if cell is None:
            faults.append("no standard cell is placed" if not weighted_only else
                          "no cell of the units " + " ".join(settings["units"]) + " is placed")
            continue
        if not full:
            continue
        figure(f"spare_distance{label}_max_um", f"{cell['best'][0]:.2f}")
        figure(f"spare_distance{label}_max_cell", cell["name"])
        figure(f"spare_distance{label}_max_group", cell["best"][1])
        if cell["best"][0] > bound:
            beyond = sum(1 for item in found if (item["weighted"] or not weighted_only) and item["best"][0] > bound)
            faults.append(f"{cell['name']} lies {cell['best'][0]:.2f} um from the nearest full spare group "
                          f"({cell['best'][1]}), over {bound:.1f} um, and {beyond} cells in all")
    for unit in settings["units"]:
        if not any(item["name"].startswith(unit + ".") for item in found):
            faults.append(f"no placed cell belongs to the unit {unit}")
    return groups, found, faults


# LOSS OF ONE GROUP
# The loss of a full group, to an ECO say, moves only the cells that it is nearest to. For each
# group the cell that it would leave furthest past its bound is kept: the excess in um, the cell,
# its new distance and its bound.
def group_losses(groups, found):
    losses = {}
    for cell in found:
        number = cell["best"][1]
        excess = cell["second"][0] - cell["bound"]
        if number is not None and (number not in losses or excess > losses[number][0]):
            losses[number] = (excess, cell["name"], cell["second"][0], cell["bound"])
    return losses


# SELF-TEST
# Three damaged copies of the DEF must each fail. The first lacks one full group (its members, its
# tie and its net), either the one named or the one whose loss takes a cell furthest past its
# bound, and must fail on a distance. The second gives one member of another group the master of
# the next member, and must fail on that group. The third uses the group of the first, as a change
# would: one input of a member leaves the tie net for a net of the cell that the group alone
# covers. It must name the group as used and fail on that cell's distance.
def remove_group(text, number):
    for name, pattern in (("COMPONENTS", rf"\n\s*- spare_{number}_(\d+|tie) [^;]*;"),
                          ("NETS", rf"\n\s*- spare_{number}_low [^;]*;")):
        start = text.index(f"\n{name} ")
        end = text.index(f"\nEND {name}", start)
        body, count = re.subn(pattern, "", text[start:end])
        if count == 0:
            raise Unreadable(f"no {name} entry of spare group {number} to remove")
        total = int(re.match(rf"\n{name} (\d+) ;", body).group(1))
        body = re.sub(rf"^\n{name} \d+ ;", f"\n{name} {total - count} ;", body)
        text = text[:start] + body + text[end:]
    return text


def change_master(text, member, master):
    text, count = re.subn(rf"(\n\s*- {member} )\S+", rf"\g<1>{master}", text, count=1)
    if count != 1:
        raise Unreadable(f"no component {member} to change")
    return text


def use_member(text, number, member, pin, cell):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    tie = re.search(rf"\n\s*- spare_{number}_low [^;]*;", body)
    connection = f"( {member} {pin} )"
    if not tie or connection not in tie.group(0):
        raise Unreadable(f"{member} {pin} is not on spare_{number}_low")
    body = body[:tie.start()] + tie.group(0).replace(connection + " ", "", 1).replace(connection, "", 1) \
        + body[tie.end():]
    target = re.search(rf"\n\s*- (?!spare_)(\S+) [^;+]*\( {re.escape(cell)} \S+ \)", body)
    if not target:
        raise Unreadable(f"no net reaches {cell}")
    at = target.start(1) + len(target.group(1))
    body = body[:at] + f" {connection}" + body[at:]
    return text[:start] + body + text[end:], target.group(1)


def check_copy(args, text, path, expected, shown=None):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)
    command = [sys.executable, __file__, "--def", path, "--settings", args.settings,
               "--lef-dir", args.lef_dir, "--models", *args.models]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    misses = [line for line in result.stdout.splitlines() if line.startswith("MISS ")]
    print("\n".join(misses))
    lines = result.stdout.splitlines()
    if shown and not shown(lines):
        return False
    return result.returncode == 1 and any(expected(line[5:]) for line in misses)


def self_test(args):
    with contextlib.redirect_stdout(io.StringIO()):
        groups, found, faults = check(args.def_file, args.settings, args.lef_dir, args.models)
    losses = group_losses(groups, found)
    if len(losses) < 2:
        print(f"SPARES SELFTEST FAIL the layout has {len(losses)} full spare groups nearest to a cell, "
              "and the test needs two")
        return 1
    if args.remove_group and args.remove_group not in losses:
        print(f"SPARES SELFTEST FAIL spare group {args.remove_group} is not a full group of the layout")
        return 1
    number = args.remove_group or max(sorted(losses), key=lambda key: losses[key][0])
    excess, name, distance, bound = losses[number]
    how = "as given" if args.remove_group else "as the group whose loss takes a cell furthest past its bound"
    print(f"removing spare group {number}, {how}: {name} would lie {distance:.2f} um from a full group, "
          f"against {bound:.1f} um")
    if excess <= 0:
        print(f"SPARES SELFTEST FAIL no cell passes its bound without group {number}, so the copy can't fail")
        return 1
    text = Path(args.def_file).read_text()
    before = set(faults)
    beyond = lambda fault: "from the nearest full spare group" in fault and fault not in before
    removed = check_copy(args, remove_group(text, number), args.self_test + ".removed.def", beyond)

    other = min(key for key in losses if key != number)
    settings = spare_settings(args.settings)
    index = next(index for index in range(1, len(settings["members"]))
                 if settings["members"][index] != settings["members"][index - 1])
    member = f"spare_{other}_{index - 1}"
    wrong = settings["members"][index]
    print(f"giving {member} the master {wrong}")
    changed = check_copy(args, change_master(text, member, wrong), args.self_test + ".master.def",
                         lambda fault: fault.startswith(f"spare group {other} is not full: {member} is {wrong}"))

    # The first member with a single input, an inverter in the release's group, takes the net.
    directions = pin_directions(args.models)
    single = next((index for index, master in enumerate(settings["members"])
                   if len(pins_of(directions, master, "input")) == 1), 0)
    user = f"spare_{number}_{single}"
    pin = pins_of(directions, settings["members"][single], "input")[0]
    damaged, net = use_member(text, number, user, pin, name)
    print(f"moving {user} {pin} from spare_{number}_low to {net}")
    named = lambda lines: any(line.startswith("FIGURE spare_groups_used_names ")
                              and number in line.split()[2].split(",") for line in lines)
    used = check_copy(args, damaged, args.self_test + ".used.def", beyond, named)

    for passed, damage in ((removed, f"without spare group {number}"), (changed, f"with {member} as {wrong}"),
                           (used, f"when spare group {number}, the only cover of {name}, is used")):
        print(f"SPARES SELFTEST {'PASS the check fails' if passed else 'FAIL the check passes'} {damage}")
    return 0 if removed and changed and used else 1


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups and their reach over the placed cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="kit cell models, for pin directions")
    parser.add_argument("--self-test", metavar="PREFIX", help="write damaged copies to PREFIX.*.def and check them")
    parser.add_argument("--remove-group", help="the group to remove in the self-test, such as 07")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        _, _, faults = check(args.def_file, args.settings, args.lef_dir, args.models)
    except (Unreadable, OSError) as error:
        miss(f"can't check the spare cells: {error}")
        return 1
    for fault in faults:
        miss(fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
