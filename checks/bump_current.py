#!/usr/bin/env python3
import argparse
import csv
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from bump_sources import BUMP_LAYER, BumpError, read_straps

RAILS = ("VDD", "VSS")
SUPPLY_V = 0.7
WORKLOAD_SCALE = 1.25
SUM_TOLERANCE_PCT = 0.1   # the current file keeps four digits a segment
QUIET_AMPS = 1e-6
UNITS = 10000             # coordinates in tenths of a nanometre, the file's own resolution
BUCKET = 5 * UNITS

BUMP_COLUMNS = ["rail", "row", "column", "layer", "x_um", "y_um"]
SEGMENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CurrentError(Exception):
    pass


def read_power(path):
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise CurrentError(f"{path} is not JSON: {error}")
    power_mw = report.get("figures", {}).get("power_mw") if isinstance(report, dict) else None
    if not isinstance(power_mw, (int, float)) or power_mw <= 0:
        raise CurrentError(f"{path} gives no positive power_mw figure")
    return power_mw


def read_bumps(path):
    bumps = {}
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != BUMP_COLUMNS:
            raise CurrentError(f"{path} is empty or does not start with the header {','.join(BUMP_COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            try:
                rail, row, column, layer, x, y = fields
                key = (rail, int(row), int(column))
                point = (layer, float(x), float(y))
            except ValueError:
                raise CurrentError(f"unparsed line {number} of {path}: {','.join(fields)}")
            if rail not in RAILS or layer != BUMP_LAYER:
                raise CurrentError(f"line {number} of {path} feeds {rail} on {layer}, not VDD or VSS on {BUMP_LAYER}")
            bumps.setdefault(key, []).append(point)
    for rail in RAILS:
        if not any(key[0] == rail for key in bumps):
            raise CurrentError(f"{path} lists no feed point of {rail}")
    return bumps


# FEED SQUARES
# Sign-off holds every grid node within a square of the strap's width around a feed point at the
# supply, so the square comes from the strap under the point in the layout. A square too small
# loses current and fails the sum, and one too large takes in a segment that carries current.
def feed_squares(bumps, straps):
    squares = []
    for (rail, row, column), points in sorted(bumps.items()):
        for _, x, y in points:
            under = [strap for strap in straps[rail] if strap[0] <= x <= strap[2] and strap[1] <= y <= strap[3]]
            if not under:
                raise CurrentError(f"feed point ({x:.3f}, {y:.3f}) of the {rail} bump at row {row}, column {column}"
                                   f" lies on no {BUMP_LAYER} strap of {rail}")
            half = (under[0][2] - under[0][0]) / 2
            squares.append({"bump": (rail, row, column), "x": x, "y": y,
                            "box": [round(value * UNITS) for value in (x - half, y - half, x + half, y + half)],
                            "amps": 0.0, "segments": 0})
    return squares


def bucket_index(squares):
    index = {}
    for number, square in enumerate(squares):
        left, bottom, right, top = square["box"]
        for column in range(left // BUCKET, right // BUCKET + 1):
            for row in range(bottom // BUCKET, top // BUCKET + 1):
                index.setdefault((column, row), []).append(number)
    return index


def square_of(index, squares, layer, x, y):
    if layer != BUMP_LAYER:
        return None
    for number in index.get((x // BUCKET, y // BUCKET), ()):
        left, bottom, right, top = squares[number]["box"]
        if left <= x <= right and bottom <= y <= top:
            return number
    return None


# SEGMENT SUMS
# The file gives each segment's current without its direction. A feed node is at the supply, the
# highest (VDD) or lowest (VSS) voltage of the grid, so every segment that leaves a square carries
# current away from it, and the magnitudes add.
def read_segments(path, squares):
    index = bucket_index(squares)
    quiet_worst = 0.0
    count = 0
    with open(path) as table:
        header = table.readline()
        if not header:
            raise CurrentError(f"{path} is empty")
        if header.rstrip("\n").split(",") != SEGMENT_COLUMNS:
            raise CurrentError(f"{path} does not start with the header {','.join(SEGMENT_COLUMNS)}")
        for number, line in enumerate(table, start=2):
            if not line.endswith("\n"):
                raise CurrentError(f"line {number} of {path} has no line end, so the file is cut short: {line.strip()}")
            fields = line.rstrip("\n").split(",")
            try:
                layer0, x0, y0, layer1, x1, y1, amps = fields
                x0, y0, x1, y1 = (round(float(value) * UNITS) for value in (x0, y0, x1, y1))
                amps = float(amps)
            except ValueError:
                raise CurrentError(f"unparsed line {number} of {path}: {line.strip()}")
            if not layer0 or not layer1 or not math.isfinite(amps) or amps < 0:
                raise CurrentError(f"unparsed line {number} of {path}: {line.strip()}")
            count += 1

            first = square_of(index, squares, layer0, x0, y0)
            second = square_of(index, squares, layer1, x1, y1)
            if first is not None and second is not None:
                quiet_worst = max(quiet_worst, amps)
            elif first is not None or second is not None:
                square = squares[first if first is not None else second]
                square["amps"] += amps
                square["segments"] += 1
    if count == 0:
        raise CurrentError(f"{path} has no segments")
    return quiet_worst


def check_rail(rail, path, squares, expected_amps):
    failures = []
    quiet_worst = read_segments(path, squares)

    # Two nodes in feed squares are both at the supply. A current between them means that the
    # squares reach nodes that sign-off did not feed.
    if quiet_worst > QUIET_AMPS:
        failures.append(f"a segment between two feed nodes of {rail} carries {quiet_worst * 1e3:.3f} mA,"
                        f" so the feed squares are wider than sign-off's")

    for square in squares:
        if square["segments"] == 0:
            _, row, column = square["bump"]
            failures.append(f"feed point ({square['x']:.3f}, {square['y']:.3f}) of the {rail} bump at row {row},"
                            f" column {column} has no segment in {path}")

    total = sum(square["amps"] for square in squares)
    apart_pct = 100 * (total - expected_amps) / expected_amps
    if abs(apart_pct) > SUM_TOLERANCE_PCT:
        failures.append(f"the {rail} bumps feed {total * 1e3:.3f} mA, but the rail draws {expected_amps * 1e3:.3f} mA"
                        f" ({apart_pct:+.3f}%, more than {SUM_TOLERANCE_PCT}% apart)")
    return failures, total, apart_pct


def bump_table(rail, squares, total):
    bumps = {}
    for square in squares:
        entry = bumps.setdefault(square["bump"], {"xs": [], "ys": [], "amps": 0.0, "points": 0})
        entry["xs"].append(square["x"])
        entry["ys"].append(square["y"])
        entry["amps"] += square["amps"]
        entry["points"] += 1
    rows = []
    for (_, row, column), entry in sorted(bumps.items()):
        rows.append({
            "rail": rail, "row": row, "column": column,
            "x": (min(entry["xs"]) + max(entry["xs"])) / 2,
            "y": (min(entry["ys"]) + max(entry["ys"])) / 2,
            "points": entry["points"],
            "ma": entry["amps"] * 1e3,
            "share": 100 * entry["amps"] / total,
        })
    return rows


# OUTPUT
def write_csv(path, run, rows):
    lines = [f"# Generated by checks/bump_current.py from the drop analysis of run {run}",
             "rail,row,column,x_um,y_um,feed_points,current_ma,current_ma_at_1.25,share_pct"]
    for row in rows:
        lines.append(f"{row['rail']},{row['row']},{row['column']},{row['x']:.3f},{row['y']:.3f},{row['points']},"
                     f"{row['ma']:.3f},{row['ma'] * WORKLOAD_SCALE:.3f},{row['share']:.2f}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_table(path, run, power_mw, rows, summaries):
    heads = ["rail", "row", "column", "x (um)", "y (um)", "points", "mA at 1x", "mA at 1.25x", "share"]
    cells = [[row["rail"], str(row["row"]), str(row["column"]), f"{row['x']:.1f}", f"{row['y']:.1f}",
              str(row["points"]), f"{row['ma']:.2f}", f"{row['ma'] * WORKLOAD_SCALE:.2f}", f"{row['share']:.1f}%"]
             for row in rows]
    widths = [max(len(text) for text in column) for column in zip(heads, *cells)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Generated by checks/bump_current.py from the drop analysis of run {run},"
             f" at the workload's {power_mw:.2f} mW and {SUPPLY_V} V.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in cells]
    lines += [rule]
    for summary in summaries:
        lines += ["", summary]
    Path(path).write_text("\n".join(lines) + "\n")


def fail(failures):
    for failure in failures:
        print(f"FAIL {failure}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Sums the current that each bump feeds into the grid, from the"
                                     " segment currents of the sign-off's drop analysis.")
    parser.add_argument("--vdd-currents", required=True, help="VDD.current.csv of the drop analysis")
    parser.add_argument("--vss-currents", required=True, help="VSS.current.csv of the drop analysis")
    parser.add_argument("--bumps", required=True, help="bumps.csv, the feed points by bump")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF with the M9 straps, for their width")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--run", required=True, help="the run's name, written into the outputs")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    paths = {"VDD": args.vdd_currents, "VSS": args.vss_currents}

    try:
        power_mw = read_power(args.report)
        expected_amps = power_mw / 1e3 / SUPPLY_V
        bumps = read_bumps(args.bumps)
        _, straps = read_straps(args.def_file)
    except OSError as error:
        return fail([f"cannot read {error.filename}: {error.strerror}"])
    except (CurrentError, BumpError) as error:
        return fail([str(error)])

    # Each rail is checked even when the other fails.
    failures = []
    rows = []
    summaries = []
    for rail in RAILS:
        try:
            squares = feed_squares({key: value for key, value in bumps.items() if key[0] == rail}, straps)
            rail_failures, total, apart_pct = check_rail(rail, paths[rail], squares, expected_amps)
        except OSError as error:
            failures.append(f"cannot read {error.filename}: {error.strerror}")
            continue
        except CurrentError as error:
            failures.append(str(error))
            continue
        failures += rail_failures
        if rail_failures:
            continue
        rail_rows = bump_table(rail, squares, total)
        rows += rail_rows
        largest = max(rail_rows, key=lambda row: row["ma"])
        summaries.append(f"{rail}: the {len(rail_rows)} bumps feed {total * 1e3:.2f} mA against {expected_amps * 1e3:.2f} mA"
                         f" from {power_mw:.2f} mW at {SUPPLY_V} V ({apart_pct:+.3f}%). The largest is at row"
                         f" {largest['row']}, column {largest['column']} ({largest['x']:.1f}, {largest['y']:.1f} um),"
                         f" with {largest['ma']:.2f} mA, {largest['ma'] * WORKLOAD_SCALE:.2f} mA at"
                         f" {WORKLOAD_SCALE} times the power.")

    if failures:
        return fail(failures)

    write_csv(args.csv, args.run, rows)
    write_table(args.table, args.run, power_mw, rows, summaries)
    for line in summaries:
        print(line)
    print(f"PASS bump currents of run {args.run} in {args.csv} and {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
