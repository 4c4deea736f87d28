"""Map the trial global route's guide demand against the track capacity of every gcell, as a PNG and a summary."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
DIRECTIONS = (("horizontal", HORIZONTAL), ("vertical", VERTICAL))
TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ((?:\S+ ?)+) ;$")
OVERFLOW_ROW = re.compile(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)$")

# White through blue, green and yellow to red at full capacity, and purple above it.
STOPS = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
COLOURS = numpy.array([[255, 255, 255], [150, 190, 235], [90, 180, 90], [240, 210, 40], [210, 30, 30]], dtype=float)
OVER = numpy.array([130, 0, 150])
NO_TRACKS = numpy.array([170, 170, 170])
OUTLINE = numpy.array([0, 0, 0])
ZOOM = 2
GAP = 24
HEADER = 58
FOOTER = 46


class Failure(Exception):
    pass


def read_lef_directions(path):
    directions = {}
    layer = None
    for line in open(path, errors="replace"):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) == 3 and words[0] == "DIRECTION" and layer and layer not in directions:
            directions[layer] = words[1]
        elif len(words) == 2 and words[0] == "END" and words[1] == layer:
            layer = None
    if not directions:
        raise Failure(f"no routing layer directions in {path}")
    return directions


def read_macro_size(path):
    size = None
    block = False
    for line in open(path, errors="replace"):
        words = line.split()
        if len(words) >= 4 and words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[:2] == ["CLASS", "BLOCK"]:
            block = True
    return size if block else None


def read_def(path, lef_dir):
    """Die, database units, track positions by layer and direction, and macro outlines in um."""
    if not os.path.isfile(path):
        raise Failure(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure(f"no units or rectangular die area in {path}")
    tracks = {}
    for line in text.splitlines():
        if not line.startswith("TRACKS"):
            continue
        match = TRACKS.match(line.strip())
        if not match:
            raise Failure(f"unparsed TRACKS line in {path}: {line.strip()}")
        axis, start, count, step = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        for layer in match.group(5).split():
            tracks.setdefault((layer, axis), set()).update(range(start, start + count * step, step))
    if not tracks:
        raise Failure(f"no TRACKS in {path}")

    macros = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"no COMPONENTS section in {path}")
    sizes = {}
    scale = int(units[1])
    for component in section[1].split(";"):
        head = re.match(r"\s*- (\S+) (\S+)", component)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", component)
        if not head or not place:
            continue
        master = head[2]
        if master not in sizes:
            lef = os.path.join(lef_dir, f"{master}.lef")
            sizes[master] = read_macro_size(lef) if os.path.isfile(lef) else None
        if sizes[master] is None:
            continue
        width, height = sizes[master]
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place[1]) / scale, int(place[2]) / scale
        macros.append((head[1].replace("\\", ""), x, y, x + width, y + height))
    box = tuple(int(value) for value in die.groups())
    return scale, box, {key: numpy.array(sorted(value)) for key, value in tracks.items()}, macros


def read_guides(path, layers):
    """Every net's guide rectangles as (net, layer, x1, y1, x2, y2) rows, in database units."""
    if not os.path.isfile(path):
        raise Failure(f"no guide file {path}")
    rows = []
    names = []
    state = "name"
    net = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if state == "name":
            if len(words) != 1 or words[0] in ("(", ")"):
                raise Failure(f"{path}:{number}: unparsed line where a net name belongs: {line.rstrip()}")
            net = words[0]
            names.append(net)
            state = "open"
        elif state == "open":
            if words != ["("]:
                raise Failure(f"{path}:{number}: unparsed line after net {net}: {line.rstrip()}")
            state = "guides"
        elif words == [")"]:
            state = "name"
        else:
            if len(words) != 5 or words[4] not in layers:
                raise Failure(f"{path}:{number}: unparsed guide of net {net}: {line.rstrip()}")
            try:
                x1, y1, x2, y2 = (int(word) for word in words[:4])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed guide of net {net}: {line.rstrip()}") from None
            if x2 <= x1 or y2 <= y1:
                raise Failure(f"{path}:{number}: empty guide rectangle of net {net}: {line.rstrip()}")
            rows.append((len(names) - 1, layers[words[4]], x1, y1, x2, y2))
    if state != "name":
        raise Failure(f"{path} ends inside net {net}")
    if not rows:
        raise Failure(f"{path} holds no guide")
    return names, numpy.array(rows, dtype=numpy.int64)


def gcell_grid(guides, low, high):
    """The gcell pitch is the commonest guide size along the axis. The last gcell reaches the die edge."""
    sizes, counts = numpy.unique(guides[:, 1] - guides[:, 0], return_counts=True)
    pitch = int(sizes[numpy.argmax(counts)])
    cells = (high - low) // pitch
    if cells < 1:
        raise Failure(f"gcell pitch {pitch} is larger than the die")
    for edge in numpy.unique(guides):
        if edge != high and ((edge - low) % pitch or not 0 <= (edge - low) // pitch < cells):
            raise Failure(f"guide edge {edge} is off the gcell grid of pitch {pitch} from {low}")
    return pitch, cells


def read_overflow(path):
    rows = {}
    for line in open(path):
        match = OVERFLOW_ROW.match(line.strip())
        if match:
            rows[match[1]] = (int(match[2]), int(match[3]), float(match[4]))
    if not rows:
        raise Failure(f"no congestion table in {path}")
    return rows


def colour(ratio):
    position = numpy.clip(ratio, 0.0, 1.0)
    high = numpy.clip(numpy.searchsorted(STOPS, position, side="right"), 1, len(STOPS) - 1)
    low = high - 1
    weight = ((position - STOPS[low]) / (STOPS[high] - STOPS[low]))[..., None]
    image = COLOURS[low] * (1 - weight) + COLOURS[high] * weight
    image[ratio > 1.0] = OVER
    return image.astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True, help="the router's route guides")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF, for die, tracks and macros")
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder, with the tech LEF and the macro LEFs")
    parser.add_argument("--tech-lef", default="asap7_tech_1x_201209.lef")
    parser.add_argument("--overflow", help="the router's congestion table, set beside the guide demand")
    parser.add_argument("--run", required=True, help="the run's name, printed on the map")
    parser.add_argument("--png", required=True)
    parser.add_argument("--region", action="append", default=[],
                        help="NAME:X1,Y1,X2,Y2 in um, a region whose gcells get their own rows per layer")
    args = parser.parse_args()
    try:
        lines = draw(args)
    except (Failure, OSError, subprocess.CalledProcessError) as error:
        print(f"CONGESTION FAIL {error}")
        return 1
    print("\n".join(lines))
    return 0


def draw(args):
    # INPUTS
    directions = read_lef_directions(os.path.join(args.lef_dir, args.tech_lef))
    scale, (die_x1, die_y1, die_x2, die_y2), tracks, macros = read_def(args.def_file, args.lef_dir)
    layer_names = sorted(directions)
    names, guides = read_guides(args.guide, {name: index for index, name in enumerate(layer_names)})
    pitch_x, columns = gcell_grid(guides[:, [2, 4]], die_x1, die_x2)
    pitch_y, rows = gcell_grid(guides[:, [3, 5]], die_y1, die_y2)
    x_edges = numpy.append(die_x1 + pitch_x * numpy.arange(columns), die_x2)
    y_edges = numpy.append(die_y1 + pitch_y * numpy.arange(rows), die_y2)

    # CAPACITY
    # Every track of the layer counts, so the grid straps and the macros' obstructions are not taken
    # off. Over the macros and under the M5 to M7 straps the ratio reads low.
    capacity = {}
    for layer in HORIZONTAL + VERTICAL:
        horizontal = layer in HORIZONTAL
        expected = "HORIZONTAL" if horizontal else "VERTICAL"
        if directions.get(layer) != expected:
            raise Failure(f"{layer} is {directions.get(layer, 'not a routing layer')} in the tech LEF, not {expected}")
        positions = tracks.get((layer, "Y" if horizontal else "X"))
        if positions is None:
            raise Failure(f"the DEF has no {'Y' if horizontal else 'X'} tracks for {layer}")
        edges = y_edges if horizontal else x_edges
        per_cell = numpy.diff(numpy.searchsorted(positions, edges, side="left"))
        capacity[layer] = numpy.broadcast_to(per_cell[:, None] if horizontal else per_cell[None, :], (rows, columns))

    # DEMAND
    # Each net counts once in every gcell that any of its guides on a layer covers.
    demand = {layer: numpy.zeros((rows, columns), dtype=numpy.int32) for layer in HORIZONTAL + VERTICAL}
    column_low = numpy.minimum((guides[:, 2] - die_x1) // pitch_x, columns - 1)
    column_high = numpy.minimum((guides[:, 4] - die_x1 - 1) // pitch_x, columns - 1)
    row_low = numpy.minimum((guides[:, 3] - die_y1) // pitch_y, rows - 1)
    row_high = numpy.minimum((guides[:, 5] - die_y1 - 1) // pitch_y, rows - 1)
    spans_x = column_high - column_low + 1
    spans = (row_high - row_low + 1) * spans_x
    owner = numpy.repeat(numpy.arange(len(guides)), spans)
    offset = numpy.arange(len(owner)) - numpy.repeat(numpy.cumsum(spans) - spans, spans)
    cell = (row_low[owner] + offset // spans_x[owner]) * columns + column_low[owner] + offset % spans_x[owner]
    cell_count = rows * columns
    keys = numpy.unique((guides[owner, 1] * len(names) + guides[owner, 0]) * cell_count + cell)
    key_layers = keys // (cell_count * len(names))
    left_out = 0
    for index, layer in enumerate(layer_names):
        if layer not in demand:
            left_out += int((guides[:, 1] == index).sum())
            continue
        numpy.add.at(demand[layer].reshape(-1), keys[key_layers == index] % cell_count, 1)

    # RATIOS
    ratio = {}
    with numpy.errstate(divide="ignore", invalid="ignore"):
        for layer in demand:
            ratio[layer] = numpy.where(capacity[layer] > 0, demand[layer] / numpy.maximum(capacity[layer], 1), numpy.nan)
        for direction, layers in DIRECTIONS:
            total = sum(capacity[layer].astype(float) for layer in layers)
            used = sum(demand[layer].astype(float) for layer in layers)
            ratio[direction] = numpy.where(total > 0, used / numpy.maximum(total, 1), numpy.nan)

    # SUMMARY
    router = read_overflow(args.overflow) if args.overflow else {}
    um = 1.0 / scale
    lines = [
        f"congestion map, run {args.run}: guide demand over raw track capacity per gcell",
        f"{len(names)} nets, {len(guides)} guides, gcell {pitch_x * um:.3f} x {pitch_y * um:.3f} um,"
        f" {columns} x {rows} gcells (the last column {(die_x2 - x_edges[-2]) * um:.3f} um wide,"
        f" the last row {(die_y2 - y_edges[-2]) * um:.3f} um high)",
        f"{left_out} guides on other layers (M1 pin access and above M7) are left out",
        "",
        f"{'layer':6} {'dir':4} {'tracks':>7} {'max':>6} {'p99':>6} {'mean':>6} {'net-gcells':>11}"
        + (f" {'router resource':>16} {'router demand':>14} {'usage':>7}" if router else ""),
    ]
    for layer in HORIZONTAL + VERTICAL:
        values = ratio[layer][~numpy.isnan(ratio[layer])]
        text = (f"{layer:6} {'H' if layer in HORIZONTAL else 'V':4} {capacity[layer].mean():7.2f} {values.max():6.2f}"
                f" {numpy.percentile(values, 99):6.2f} {values.mean():6.3f} {int(demand[layer].sum()):11d}")
        if router:
            if layer not in router:
                raise Failure(f"no {layer} row in the congestion table {args.overflow}")
            resource, used, usage = router[layer]
            text += f" {resource:16d} {used:14d} {usage:6.2f}%"
        lines.append(text)
    lines.append("")
    lines.append(f"{'direction':11} {'max':>6} {'p99':>6} {'over 0.9':>9} {'over 1.0':>9}   of {rows * columns} gcells")
    for direction, _ in DIRECTIONS:
        values = ratio[direction][~numpy.isnan(ratio[direction])]
        lines.append(f"{direction:11} {values.max():6.2f} {numpy.percentile(values, 99):6.2f}"
                     f" {int((values > 0.9).sum()):9d} {int((values > 1.0).sum()):9d}")
    # REGIONS
    # Each region takes the gcells whose centres lie inside it.
    centre_x = (x_edges[:-1] + x_edges[1:]) / 2 * um
    centre_y = (y_edges[:-1] + y_edges[1:]) / 2 * um
    for region in args.region:
        match = re.fullmatch(r"(\w+):([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", region)
        if not match:
            raise Failure(f"unparsed region {region}: NAME:X1,Y1,X2,Y2 in um")
        x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
        inside = ((centre_y[:, None] >= y1) & (centre_y[:, None] <= y2)
                  & (centre_x[None, :] >= x1) & (centre_x[None, :] <= x2))
        if not inside.any():
            raise Failure(f"region {match[1]} holds no gcell")
        lines.append("")
        lines.append(f"region {match[1]} ({x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} um), {int(inside.sum())} gcells")
        lines.append(f"{'layer':6} {'dir':4} {'max':>6} {'p99':>6} {'mean':>6} {'over 0.9':>9} {'over 1.0':>9}")
        for layer in HORIZONTAL + VERTICAL:
            values = ratio[layer][inside & ~numpy.isnan(ratio[layer])]
            if not len(values):
                raise Failure(f"region {match[1]} has no {layer} tracks")
            lines.append(f"{layer:6} {'H' if layer in HORIZONTAL else 'V':4} {values.max():6.2f}"
                         f" {numpy.percentile(values, 99):6.2f} {values.mean():6.3f}"
                         f" {int((values > 0.9).sum()):9d} {int((values > 1.0).sum()):9d}")

    lines.append("")
    lines.append("hottest gcells (x1 y1 x2 y2 in um, nets over tracks per layer)")
    hottest = numpy.fmax(ratio["horizontal"], ratio["vertical"])
    order = numpy.argsort(numpy.nan_to_num(hottest, nan=-1.0), axis=None)[::-1][:5]
    for flat in order:
        y, x = divmod(int(flat), columns)
        across = numpy.nan_to_num(ratio["vertical"][y, x])
        direction = "vertical" if across > numpy.nan_to_num(ratio["horizontal"][y, x]) else "horizontal"
        box = f"({x_edges[x] * um:7.3f} {y_edges[y] * um:7.3f} {x_edges[x + 1] * um:7.3f} {y_edges[y + 1] * um:7.3f})"
        layers = " ".join(f"{layer} {demand[layer][y, x]}/{capacity[layer][y, x]}" for layer in HORIZONTAL + VERTICAL)
        lines.append(f"  {hottest[y, x]:5.2f} {direction:10} {box}  {layers}")

    # PICTURE
    panel_width = columns * ZOOM
    panel_height = rows * ZOOM
    width = 2 * panel_width + 3 * GAP
    height = HEADER + panel_height + FOOTER
    canvas = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    panel_left = [GAP, 2 * GAP + panel_width]
    for (direction, _), left in zip(DIRECTIONS, panel_left):
        values = ratio[direction]
        image = colour(numpy.nan_to_num(values))
        image[numpy.isnan(values)] = NO_TRACKS
        image = numpy.repeat(numpy.repeat(image[::-1], ZOOM, axis=0), ZOOM, axis=1)
        canvas[HEADER:HEADER + panel_height, left:left + panel_width] = image
        frame = canvas[HEADER - 1:HEADER + panel_height + 1, left - 1:left + panel_width + 1]
        frame[[0, -1], :] = OUTLINE
        frame[:, [0, -1]] = OUTLINE
        for _, x1, y1, x2, y2 in macros:
            column_1, column_2 = (int(round((value * scale - die_x1) / pitch_x * ZOOM)) for value in (x1, x2))
            row_1, row_2 = (panel_height - int(round((value * scale - die_y1) / pitch_y * ZOOM)) for value in (y2, y1))
            column_1, column_2 = max(column_1, 0), min(column_2, panel_width - 1)
            row_1, row_2 = max(row_1, 0), min(row_2, panel_height - 1)
            box = canvas[HEADER + row_1:HEADER + row_2 + 1, left + column_1:left + column_2 + 1]
            box[[0, -1], :] = OUTLINE
            box[:, [0, -1]] = OUTLINE

    bar_left = GAP
    bar_top = HEADER + panel_height + 8
    bar_width = 360
    scale_values = numpy.linspace(0.0, 1.2, bar_width)
    canvas[bar_top:bar_top + 12, bar_left:bar_left + bar_width] = colour(scale_values)[None, :, :]

    raw = tempfile.NamedTemporaryFile(suffix=".ppm", delete=False).name
    try:
        with open(raw, "wb") as out:
            out.write(f"P6 {width} {height} 255\n".encode())
            out.write(canvas.tobytes())
        title = f"Trial global route, run {args.run}: guide demand over track capacity per gcell, not the router's exact track use"
        labels = [
            (GAP, 6, title),
            (GAP, HEADER - 20, "horizontal layers M2 M4 M6"),
            (panel_left[1], HEADER - 20, "vertical layers M3 M5 M7"),
            (bar_left + bar_width + 12, bar_top - 2,
             "demand/capacity 0 to 1.2 (purple above 1.0, grey without tracks), macros outlined"),
            (bar_left, bar_top + 14, "0"),
            (bar_left + int(bar_width / 1.2) - 8, bar_top + 14, "1.0"),
        ]
        command = ["convert", raw, "-font", "DejaVu-Sans", "-pointsize", "12", "-fill", "black"]
        for x, y, text in labels:
            command += ["-annotate", f"+{x}+{y + 12}", text]
        command += ["-colors", "64", "+dither", "-define", "png:exclude-chunks=date,time", f"PNG8:{args.png}"]
        subprocess.run(command, check=True, env={**os.environ, "MAGICK_THREAD_LIMIT": "4"})
    finally:
        os.remove(raw)
    lines.append("")
    lines.append(f"picture {args.png}, {os.path.getsize(args.png) // 1024} KB")
    return lines


if __name__ == "__main__":
    sys.exit(main())
