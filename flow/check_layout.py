#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

SCAN_CHAINS = 8
SLVT_SHARE = 32.0
TOP_SIGNAL_LAYER = "M7"
LOWEST_SIGNAL_LAYER = "M1"

# PIN SIDES
PIN_SIDES = [
    (r"s_chunk_", "south"),
    (r"m_val_", "north"),
    (r"sel_", "west"),
    (r"scan_", "west"),
    (r"(clk|rst_n|tck|tms|tdi|tdo|trst_n)$", "west"),
]

# Flops that stay out of scan: the reset synchronizer and the level synchronizers, whose set and
# clear pins no scan flop has, and the TAP registers on tck.
UNSCANNED_FLOPS = r"DFFASRHQN"
PLAIN_FLOPS = r"^(DFF|DFFH|DFFL)"
SCAN_FLOPS = r"^SDF"
# A spare flop stays off the chains and the clock tree, with these pins on tie cells.
SPARE_FLOP = r"^spare_\d\d_\d+$"
SPARE_FLOP_PINS = ("CLK", "D", "SI", "SE")
TIE_CELL = r"^TIE(HI|LO)"
PASS_THROUGH = r"^(BUF|HB|INV)"
# A scan output may be gated by scan_en itself, so that it stays low outside shift.
OUTPUT_GATE = r"^AND2"


def lef_sizes(folder):
    sizes = {}
    for lef in Path(folder).glob("*.lef"):
        master = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def sections(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    body = text[text.index(";", start) + 1:end]
    return [entry.strip() for entry in body.split(";") if entry.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"\nROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text):
        x, y, _, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))
    components = {}
    for entry in sections(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        components[words[1]] = {
            "master": words[2],
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(value) / units for value in halo.groups()] if halo else None,
        }
    pins = {}
    for entry in sections(text, "PINS"):
        name = entry.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if place and shape:
            x, y = float(place.group(2)), float(place.group(3))
            low_x, low_y, high_x, high_y = map(float, shape.groups())
            pins[name] = ((x + low_x) / units, (y + low_y) / units, (x + high_x) / units, (y + high_y) / units)
        else:
            pins[name] = None
    nets = {}
    for entry in sections(text, "NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


# The core is the die inset by the settings' core margin. The rows can't give it, since the macros
# against the core's edges cut them short.
CORE_MARGIN = None


def core_box(layout):
    left, bottom, right, top = layout["die"]
    return (left + CORE_MARGIN, bottom + CORE_MARGIN, right - CORE_MARGIN, top - CORE_MARGIN)


def area(sizes, master):
    width, height = sizes[master]
    return width * height


# Each layout's settings give its starting utilization and the band around it.
def layout_setting(path, name):
    match = re.search(rf"^set {name} (\S+)", Path(path).read_text(), re.MULTILINE)
    if not match:
        raise SystemExit(f"LAYOUT CHECK FAIL {path} sets no {name}")
    return float(match.group(1))


def check_utilization(layout, sizes, band, faults):
    target, tolerance = band
    left, bottom, right, top = core_box(layout)
    core = (right - left) * (top - bottom)
    used = sum(area(sizes, part["master"]) for part in layout["components"].values())
    utilization = 100 * used / core
    print(f"floorplan utilization {utilization:.2f}% of a {right - left:.3f} x {top - bottom:.3f} um core")
    if abs(utilization - target) > tolerance:
        faults.append(f"utilization {utilization:.2f}% is not within {tolerance} of {target}%")


def macro_boxes(layout, sizes):
    boxes = {}
    for name, part in layout["components"].items():
        if part["master"].startswith("fakeram"):
            width, height = sizes[part["master"]]
            x, y = part["at"]
            if part["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_keepouts(layout, sizes, halo, faults):
    boxes = macro_boxes(layout, sizes)
    if len(boxes) != 10:
        faults.append(f"{len(boxes)} macros placed, not 10")
    keepouts = {}
    for name, box in boxes.items():
        given = layout["components"][name]["halo"]
        if not given or min(given) < halo - 1e-6:
            faults.append(f"{name} has a halo of {given}, under {halo} um")
        keepouts[name] = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    crowded = 0
    for name, part in layout["components"].items():
        if name in boxes or part["at"] is None:
            if part["at"] is None:
                faults.append(f"{name} is not placed")
            continue
        width, height = sizes[part["master"]]
        cell = (part["at"][0], part["at"][1], part["at"][0] + width, part["at"][1] + height)
        for macro, keepout in keepouts.items():
            if overlaps(cell, keepout):
                crowded += 1
                if crowded <= 5:
                    faults.append(f"{name} lies in the keep-out of {macro}")
    for row in layout["rows"]:
        strip = (row[0], row[1], row[2], row[1] + 0.27)
        for macro, keepout in keepouts.items():
            if overlaps(strip, keepout):
                faults.append(f"a row at ({row[0]:.3f}, {row[1]:.3f}) runs into the keep-out of {macro}")
                break
    if crowded > 5:
        faults.append(f"{crowded} cells in all lie in macro keep-outs")


def side_of(box, die):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


def check_pins(layout, faults):
    for pin, point in sorted(layout["pins"].items()):
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, pin)), None)
        if wanted is None:
            faults.append(f"pin {pin} has no side in the floorplan's rules")
        elif point is None:
            faults.append(f"pin {pin} is not placed")
        elif side_of(point, layout["die"]) != wanted:
            faults.append(f"pin {pin} is on the {side_of(point, layout['die'])} edge, not the {wanted}")


def check_orientation(layout, sizes, faults):
    boxes = macro_boxes(layout, sizes)
    parts = layout["components"]
    core = core_box(layout)
    for name, box in boxes.items():
        master, orient = parts[name]["master"], parts[name]["orient"]
        half = re.search(r"g_half\\?\[(\d)\\?\]", name)
        if master == "fakeram7_64x256" and half and half.group(1) == "0":
            if orient != "FN":
                faults.append(f"even-word macro {name} is {orient}, not FN with its pins east")
        elif master == "fakeram7_64x256" and half:
            if orient != "N" or abs(box[2] - core[2]) > 0.06:
                faults.append(f"odd-word macro {name} is {orient} at x {box[0]:.3f}, not N against the east edge")
        elif master == "fakeram7_128x64" and orient != "N":
            faults.append(f"selection macro {name} is {orient}, not N with its pins west")
        elif master == "fakeram7_64x256":
            faults.append(f"chunk buffer macro {name} has no word half in its name")
    pages = sorted((box[0], parts[name]["orient"], name) for name, box in boxes.items() if parts[name]["master"] == "fakeram_256x128")
    if [page[1] for page in pages] != ["FN", "N"]:
        faults.append(f"index pages are {[page[1] for page in pages]} from west to east, not a facing pair FN, N")


def check_chains(layout, faults):
    parts = layout["components"]
    net_of_pin = {(instance, pin): net for net, pins in layout["nets"].items() for instance, pin in pins}
    scan = {name for name, part in parts.items() if re.match(SCAN_FLOPS, part["master"])}
    plain = {name for name, part in parts.items()
             if re.match(PLAIN_FLOPS, part["master"]) and not re.match(UNSCANNED_FLOPS, part["master"])}

    # Spare flops
    def tied(net):
        return any(instance in parts and re.match(TIE_CELL, parts[instance]["master"]) and pin in ("H", "L")
                   for instance, pin in layout["nets"].get(net, []))

    spares = set()
    for name in sorted(flop for flop in scan | plain if re.match(SPARE_FLOP, flop)):
        loose = [pin for pin in SPARE_FLOP_PINS if not tied(net_of_pin.get((name, pin)))]
        if not loose:
            spares.add(name)
        elif "CLK" in loose:
            faults.append(f"spare flop {name} is clocked by {net_of_pin.get((name, 'CLK'), 'no net')}, not held by a tie cell")
        else:
            faults.append(f"spare flop {name} has {loose[0]} on {net_of_pin.get((name, loose[0]), 'no net')}, not on a tie cell")
    print(f"{len(spares)} spare flops held by tie cells")
    scan -= spares
    plain = sorted(plain - spares)
    for name in plain[:5]:
        faults.append(f"flop {name} ({parts[name]['master']}) is on no chain")
    if len(plain) > 5:
        faults.append(f"{len(plain)} flops in all are on no chain")

    # The flop or scan input behind a net, back through buffers and inverters.
    def driver(net, start):
        while net is not None:
            found = [(instance, pin) for instance, pin in layout["nets"][net]
                     if pin in ("QN", "Y") and instance in parts or (instance, pin) == ("PIN", start)]
            if len(found) != 1:
                return None
            instance, pin = found[0]
            if instance == "PIN" or instance in scan:
                return instance
            gated = (re.match(OUTPUT_GATE, parts[instance]["master"])
                     and net_of_pin.get((instance, "B")) == net_of_pin.get(("PIN", "scan_en")))
            if not re.match(PASS_THROUGH, parts[instance]["master"]) and not gated:
                return None
            net = net_of_pin.get((instance, "A"))
        return None

    # Each chain is walked back from its scan output to its scan input.
    seen = set()
    for chain in range(SCAN_CHAINS):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        flop = driver(net_of_pin.get(("PIN", end)), start)
        last, length = flop, 0
        while flop in scan and flop not in seen:
            seen.add(flop)
            length += 1
            flop = driver(net_of_pin.get((flop, "SI")), start)
        if flop != "PIN":
            faults.append(f"chain {chain} from {end} is broken or loops after {length} flops, at {flop}")
            continue
        print(f"chain {chain}: {start} to {end}, {length} flops")
        if last and re.search(r"first_stage|u_reset_sync\.u_first", last):
            faults.append(f"chain {chain} ends on the synchronizer stage {last}")
    missing = scan - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")


def check_thresholds(layout, faults):
    cells = [part["master"] for part in layout["components"].values()
             if re.search(r"_ASAP7_75t_(L|R|SL)$", part["master"]) and not part["master"].startswith("TAPCELL")]
    share = 100 * sum(master.endswith("_SL") for master in cells) / len(cells)
    print(f"SLVT {share:.1f}% of {len(cells)} cells")
    if share > SLVT_SHARE:
        faults.append(f"SLVT is {share:.1f}% of the cells, over {SLVT_SHARE}%")


def check_layers(settings, flow_folder, faults):
    text = Path(settings).read_text()
    match = re.search(r"^set signal_layers (\S+)-(\S+)", text, re.MULTILINE)
    if not match:
        faults.append(f"{settings} sets no signal_layers")
        return
    if match.groups() != (LOWEST_SIGNAL_LAYER, TOP_SIGNAL_LAYER):
        faults.append(f"signal routing is {match.group(1)} to {match.group(2)}, not {LOWEST_SIGNAL_LAYER} to {TOP_SIGNAL_LAYER}")
    for script in sorted(Path(flow_folder).glob("*.tcl")):
        for line in script.read_text().splitlines():
            if line.strip().startswith("set_routing_layers") and "-signal $signal_layers" not in line:
                faults.append(f"{script.name} sets routing layers of its own: {line.strip()}")


def run_checks(floorplan, placed, settings, halo, band):
    sizes = lef_sizes(Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef")
    faults = []
    check_utilization(read_def(floorplan), sizes, band, faults)
    layout = read_def(placed)
    check_keepouts(layout, sizes, halo, faults)
    check_pins(layout, faults)
    check_orientation(layout, sizes, faults)
    check_chains(layout, faults)
    check_thresholds(layout, faults)
    check_layers(settings, Path(settings).parent, faults)
    return faults


# The check must fail on a layout with one chunk pin moved to the west edge, on one whose first spare
# flop is clocked by the clock net of a working flop, and on a floorplan whose die lost the height of
# its 30 northmost rows, so that its utilization leaves the layout's band.
def move_pin(text, layout):
    pattern = r"(- s_chunk_tvalid \+ NET s_chunk_tvalid[^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )\S+"
    moved, count = re.subn(pattern, r"\g<1>12 60000\g<4>N", text, count=1, flags=re.DOTALL)
    return moved if count == 1 else None


def clock_spare(text, layout):
    parts = layout["components"]
    spares = sorted(name for name, part in parts.items()
                    if re.match(SPARE_FLOP, name) and re.match(SCAN_FLOPS, part["master"]))
    clocks = sorted(net for net, pins in layout["nets"].items()
                    if any(pin == "CLK" and instance in parts and re.match(SCAN_FLOPS, parts[instance]["master"])
                           and not re.match(SPARE_FLOP, instance) for instance, pin in pins))
    if not spares or not clocks:
        return None
    start = text.index("\nNETS ")
    nets, removed = re.subn(rf" \( {spares[0]} CLK \)", "", text[start:], count=1)
    nets, added = re.subn(rf"(\n\s*- {re.escape(clocks[0])} )", rf"\g<1>( {spares[0]} CLK ) ", nets, count=1)
    return text[:start] + nets if removed == 1 and added == 1 else None


def cut_rows(text, layout):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        return None
    x1, y1, x2, y2 = (int(value) for value in match.groups())
    row = 270 * int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)) // 1000
    return text.replace(match.group(0), f"DIEAREA ( {x1} {y1} ) ( {x2} {y2 - 30 * row} )", 1)


def self_test(floorplan, placed, settings, halo, band):
    texts = {"placed": Path(placed).read_text(), "floorplan": Path(floorplan).read_text()}
    layouts = {"placed": read_def(placed), "floorplan": read_def(floorplan)}
    damages = [(move_pin, "placed", "s_chunk_tvalid moved to the west edge", r"pin s_chunk_tvalid "),
               (clock_spare, "placed", "a spare flop on a clock net", r"spare flop \S+ is clocked by "),
               (cut_rows, "floorplan", f"30 rows cut off, against the band {band[0]} +- {band[1]}%",
                rf"utilization \S+% is not within {band[1]} of {band[0]}%")]
    status = 0
    with tempfile.TemporaryDirectory() as folder:
        for damage, kind, description, expected in damages:
            broken = Path(folder) / f"{damage.__name__}.def"
            changed = damage(texts[kind], layouts[kind])
            if changed is None:
                print(f"self-test could not make a layout with {description}")
                status = 1
                continue
            broken.write_text(changed)
            inputs = (broken, placed) if kind == "floorplan" else (floorplan, broken)
            caught = [fault for fault in run_checks(*inputs, settings, halo, band) if re.match(expected, fault)]
            if caught:
                print(f"FAIL {caught[0]}")
                print(f"self-test: the check fails on a layout with {description}")
            else:
                print(f"self-test: the check passed a layout with {description}")
                status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and the placed design to the layout rules.")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--layout", required=True, help="the layout's own settings, with its utilization band")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    text = Path(args.settings).read_text()
    halo = float(re.search(r"^set macro_halo (\S+)", text, re.MULTILINE).group(1))
    global CORE_MARGIN
    CORE_MARGIN = float(re.search(r"^set core_margin (\S+)", text, re.MULTILINE).group(1))
    band = (layout_setting(args.layout, "target_utilization"), layout_setting(args.layout, "utilization_tolerance"))
    if args.self_test:
        return self_test(args.floorplan, args.placed, args.settings, halo, band)
    faults = run_checks(args.floorplan, args.placed, args.settings, halo, band)
    for fault in faults:
        print(f"FAIL {fault}")
    print("LAYOUT CHECK " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
