"""Draw the static drop of one rail from the voltages of the sign-off's drop analysis, as a PNG."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tempfile

import numpy

SUPPLY_V = 0.7
LIMIT_PCT = 3.0           # of the supply, at 1.25 times the workload's power
WORKLOAD_SCALE = 1.25
BIN_UM = 1.0

# Blue through green and yellow to red, for no drop up to the largest.
COLOURS = numpy.array([[40, 60, 170], [40, 170, 200], [80, 190, 80], [240, 220, 40], [220, 40, 30]], dtype=float)


def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(COLOURS) - 1)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[high] * weight).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the drop analysis")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--run", required=True, help="the run's name, printed on the map")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die")
    parser.add_argument("--png", required=True)
    parser.add_argument("--region", action="append", default=[],
                        help="NAME:X1,Y1,X2,Y2 in um, a region whose worst drop is printed too")
    args = parser.parse_args()

    report = json.load(open(args.report))
    power_mw = report.get("figures", {}).get("power_mw")
    if power_mw is None:
        sys.exit(f"ir map: {args.report} gives no power_mw figure")

    points = []
    with open(args.voltages) as table:
        reader = csv.DictReader(table)
        expected = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if not expected <= set(reader.fieldnames or []):
            sys.exit(f"ir map: {args.voltages} lacks the columns {sorted(expected)}")
        for row in reader:
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                sys.exit(f"ir map: unparsed line in {args.voltages}: {row}")
    if not points:
        sys.exit(f"ir map: no voltages in {args.voltages}")
    data = numpy.array(points)
    drop = SUPPLY_V - data[:, 2] if args.rail == "VDD" else data[:, 2]

    with open(args.def_file) as layout:
        head = layout.read(20000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", head)
    if not units or not die:
        sys.exit(f"ir map: no units or die area from the origin in {args.def_file}")
    columns = int(numpy.ceil(int(die[1]) / int(units[1]) / BIN_UM))
    rows = int(numpy.ceil(int(die[2]) / int(units[1]) / BIN_UM))
    grid = numpy.full((rows, columns), numpy.nan)
    x_bin = numpy.clip((data[:, 0] / BIN_UM).astype(int), 0, columns - 1)
    y_bin = numpy.clip((data[:, 1] / BIN_UM).astype(int), 0, rows - 1)
    for x, y, value in zip(x_bin, y_bin, drop):
        if numpy.isnan(grid[y, x]) or value > grid[y, x]:
            grid[y, x] = value

    worst = int(numpy.argmax(drop))
    worst_mv = drop[worst] * 1000
    worst_pct = 100 * drop[worst] / SUPPLY_V
    scaled_pct = worst_pct * WORKLOAD_SCALE
    image = colour(numpy.nan_to_num(grid, nan=0.0) / drop[worst])
    image[numpy.isnan(grid)] = 255
    image = image[::-1]

    raw = tempfile.NamedTemporaryFile(suffix=".ppm", delete=False).name
    with open(raw, "wb") as out:
        out.write(f"P6 {columns} {rows} 255\n".encode())
        out.write(image.tobytes())
    lines = [
        f"{args.rail} static drop, run {args.run}, workload at {power_mw:.1f} mW",
        f"worst {worst_mv:.1f} mV ({worst_pct:.2f}%) at ({data[worst, 0]:.1f}, {data[worst, 1]:.1f}) um",
        f"at {WORKLOAD_SCALE} times the power: {scaled_pct:.2f}% of {SUPPLY_V} V, limit {LIMIT_PCT}%",
        f"scale: blue 0 mV to red {worst_mv:.1f} mV, circle at the worst point, white where no cell pin lies (SRAMs)",
    ]
    zoom = 3
    header = 64
    mark_x = data[worst, 0] / BIN_UM * zoom
    mark_y = header + (rows - data[worst, 1] / BIN_UM) * zoom
    subprocess.run(["convert", raw, "-filter", "point", "-resize", f"{zoom * 100}%", "-gravity", "north",
                    "-background", "white", "-splice", f"0x{header}", "-font", "DejaVu-Sans", "-pointsize", "12",
                    "-annotate", "+0+2", "\n".join(lines), "-gravity", "northwest", "-fill", "none", "-stroke", "black",
                    "-strokewidth", "2", "-draw", f"circle {mark_x:.0f},{mark_y:.0f} {mark_x + 8:.0f},{mark_y:.0f}",
                    args.png], check=True)
    os.remove(raw)
    print(f"ir map {args.rail}: worst {worst_mv:.2f} mV ({worst_pct:.3f}%) at ({data[worst, 0]:.3f}, {data[worst, 1]:.3f}),"
          f" {scaled_pct:.2f}% at {WORKLOAD_SCALE} times {power_mw:.1f} mW")
    for region in args.region:
        match = re.fullmatch(r"(\w+):([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", region)
        if not match:
            sys.exit(f"ir map: unparsed region {region}: NAME:X1,Y1,X2,Y2 in um")
        x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
        inside = (data[:, 0] >= x1) & (data[:, 0] <= x2) & (data[:, 1] >= y1) & (data[:, 1] <= y2)
        if not inside.any():
            sys.exit(f"ir map: region {match[1]} holds no voltage point")
        local = int(numpy.flatnonzero(inside)[numpy.argmax(drop[inside])])
        print(f"ir map {args.rail}, region {match[1]}: worst {drop[local] * 1000:.2f} mV"
              f" ({100 * drop[local] / SUPPLY_V:.3f}%) at ({data[local, 0]:.3f}, {data[local, 1]:.3f})")


if __name__ == "__main__":
    main()
