"""Draw a placed DEF as a map of the block's units, one colour a unit, as an ImageMagick vector file."""

import argparse
import glob
import os
import re
import subprocess
import sys

UNITS = [
    ("u_unpacker", "#e6194b", "unpacker"),
    ("u_value_out", "#f58231", "value_out"),
    ("u_walker", "#3cb44b", "run_walker"),
    ("u_chunk_in", "#ffe119", "chunk_in"),
    ("u_chunk_buffer", "#4363d8", "chunk_buffer"),
    ("u_skip", "#911eb4", "skip_unit"),
    ("u_run_index", "#00b3b3", "run_index"),
    ("u_select_in", "#f032e6", "select_in"),
    ("u_mbist", "#808000", "mbist"),
    ("u_tap", "#fabebe", "tap"),
]
CLOCK = "#7a7a7a"
FILL = "#d4d4d4"
MACRO = "#404040"
SPARE = "#000000"
SPARE_CELL = re.compile(r"spare_\d+_")
CLOCK_CELL = re.compile(r"(clkbuf_|clkload|sram_clock|cts_)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_nets(text):
    """Each net's driving instance and its loads, from the DEF's NETS section."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("unit map: the DEF has no NETS section")
    drivers = {}
    loads = {}
    for net in section[1].split(";"):
        pins = re.findall(r"\( (\S+) (\S+) \)", net.split("+")[0])
        driver = [inst for inst, pin in pins if inst != "PIN" and pin in OUTPUT_PINS]
        sinks = [inst for inst, pin in pins if inst != "PIN" and pin not in OUTPUT_PINS]
        for inst in driver:
            loads.setdefault(inst.replace("\\", ""), []).extend(sink.replace("\\", "") for sink in sinks)
        for sink in sinks:
            drivers.setdefault(sink.replace("\\", ""), []).extend(inst.replace("\\", "") for inst in driver)
    return drivers, loads


def assign_units(names, drivers, loads):
    """A cell without a unit in its name, such as a repair buffer, takes the unit that most of the
    cells it drives belong to, found through other such cells; failing that, the unit of its driver."""
    unit = {}
    for name in names:
        if CLOCK_CELL.match(name):
            unit[name] = "clock"
        elif SPARE_CELL.match(name):
            unit[name] = "spare"
        else:
            unit[name] = next((prefix for prefix, _, _ in UNITS if name.startswith(prefix + ".")), None)
    for _ in range(24):
        open_cells = [name for name in names if unit[name] is None]
        if not open_cells:
            break
        for name in open_cells:
            votes = {}
            for sink in loads.get(name, []):
                if unit.get(sink) not in (None, "clock"):
                    votes[unit[sink]] = votes.get(unit[sink], 0) + 1
            if votes:
                unit[name] = max(sorted(votes), key=votes.get)
                continue
            found = [unit.get(driver) for driver in drivers.get(name, []) if unit.get(driver) not in (None, "clock")]
            if found:
                unit[name] = found[0]
    for name in names:
        if unit[name] is None:
            unit[name] = "other"
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = lef_sizes(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("unit map: the DEF has no COMPONENTS section")
    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    legend = 18 * ((len(UNITS) + 4 + 4) // 5) + 8
    drawing = [f"viewbox 0 0 {args.width} {height + legend}", "font-family 'DejaVu Sans'", "font-size 12", "fill white", f"rectangle 0 0 {args.width} {height + legend}"]
    placed = re.findall(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", section[1], re.M)
    drivers, loads = read_nets(text)
    logic = [name.replace("\\", "") for name, master, _, _ in placed
             if not re.match(r"(TAPCELL|FILLER|DECAP)", master)]
    unit = assign_units(logic, drivers, loads)
    colours = {prefix: colour for prefix, colour, _ in UNITS}
    colours["clock"] = CLOCK
    colours["spare"] = SPARE
    counts = {}
    macros = 0
    for name, master, x, y in placed:
        if master not in sizes:
            sys.exit(f"unit map: no LEF size for {master}")
        width, tall = sizes[master]
        left = (float(x) / units - die[0]) * scale
        top = height - (float(y) / units - die[1] + tall) * scale
        name = name.replace("\\", "")
        if master.startswith("fakeram"):
            colour = MACRO
            macros += 1
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
            colour = FILL
        else:
            if unit[name] == "other":
                sys.exit(f"unit map: no unit found for {name} ({master})")
            colour = colours[unit[name]]
            counts[unit[name]] = counts.get(unit[name], 0) + 1
        drawing += [f"fill {colour}", f"rectangle {left:.1f} {top:.1f} {left + max(width * scale, 1):.1f} {top + max(tall * scale, 1):.1f}"]
    drawing += ["fill none", "stroke black", f"rectangle 0 0 {args.width - 1} {height - 1}", "stroke none"]
    for index, (_, colour, label) in enumerate(UNITS + [(None, CLOCK, "clock tree"), (None, FILL, "taps and fill"), (None, MACRO, "SRAM"), (None, SPARE, "spare cells")]):
        x = 8 + (index % 5) * (args.width // 5)
        y = height + 8 + 18 * (index // 5)
        drawing += [f"fill {colour}", f"rectangle {x} {y} {x + 12} {y + 12}", "fill black", f"text {x + 16} {y + 11} '{label}'"]
    vector = args.png + ".mvg"
    with open(vector, "w") as out:
        out.write("\n".join(drawing) + "\n")

    # The 8-bit palette holds the map's own colours and the commonest blends at cell edges, so the legend
    # keeps its exact colours in a file of about a seventh of the 16-bit RGBA size. The blends are
    # rounded to 8 bits first, because the PNG writer truncates and would shift a unit's colour by a step.
    swatches = [f"xc:{colour}" for colour in ["white", CLOCK, FILL, MACRO, SPARE] + [colour for _, colour, _ in UNITS]]
    subprocess.run(["convert", "-limit", "thread", "4", f"mvg:{vector}", "-alpha", "off",
                    "(", "+clone", "+dither", "-colors", "240", "-unique-colors", "-fx", "round(u*255)/255",
                    "(", "-size", "1x1", *swatches, "+append", ")", "+append", "-unique-colors", "-write", "mpr:palette", "+delete", ")",
                    "+dither", "-remap", "mpr:palette", "-define", "png:exclude-chunks=date,time", f"PNG8:{args.png}"],
                   check=True)
    print(f"unit map: {sum(counts.values())} cells and {macros} macros drawn into {args.png}")
    for key in sorted(counts, key=counts.get, reverse=True):
        print(f"unit map: {key} {counts[key]}")


if __name__ == "__main__":
    main()
