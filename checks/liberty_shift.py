import argparse
import glob
import gzip
import math
import os
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)

VT_SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}

# TABLE POINTS
# Constraints are read at 40 ps on the data pin and 20 ps on the clock, near the median slews at the
# SRAM pins in run R10 at FF, and over a grid that spans the slews seen there. Delays are read at
# 20 ps in and 2.88 fF out.
DATA_SLEW = 40.0          # ps
CLOCK_SLEW = 20.0         # ps
DATA_SLEWS = [10.0, 20.0, 40.0, 80.0]
CLOCK_SLEWS = [10.0, 20.0, 40.0]
DELAY_SLEW = 20.0         # ps
DELAY_LOAD = 2.88         # fF

# CELLS
# Sequential cells: name, clock pin, constrained pins, output pin.
SEQUENTIAL = [
    ("DFFHQNx1", "CLK", ["D"], "QN"),
    ("DFFHQNx2", "CLK", ["D"], "QN"),
    ("DFFLQNx1", "CLK", ["D"], "QN"),
    ("DFFASRHQNx1", "CLK", ["D"], "QN"),
    ("SDFHx1", "CLK", ["D", "SI", "SE"], "QN"),
    ("DHLx1", "CLK", ["D"], "Q"),
    ("DLLx1", "CLK", ["D"], "Q"),
    ("ICGx1", "CLK", ["ENA", "SE"], "GCLK"),
    ("ICGx2", "CLK", ["ENA", "SE"], "GCLK"),
]
# Combinational cells: library group, name, input pin, output pin.
COMBINATIONAL = [
    ("INVBUF", "INVx1", "A", "Y"),
    ("INVBUF", "INVx2", "A", "Y"),
    ("INVBUF", "BUFx2", "A", "Y"),
    ("INVBUF", "BUFx4", "A", "Y"),
    ("INVBUF", "HB1xp67", "A", "Y"),
    ("SIMPLE", "NAND2xp5", "A", "Y"),
    ("SIMPLE", "NOR2xp33", "A", "Y"),
    ("SIMPLE", "XOR2xp5", "A", "Y"),
    ("AO", "AO21x1", "A1", "Y"),
    ("AO", "AOI22xp5", "A1", "Y"),
]

HOLD_TYPES = {"hold_rising", "hold_falling"}
SETUP_TYPES = {"setup_rising", "setup_falling"}
EDGE_TYPES = {"rising_edge", "falling_edge"}
# A clock gate's output follows its clock through a combinational arc.
GATE_TYPES = {None, "combinational", "combinational_rise", "combinational_fall"}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]

    def attribute(self, name):
        return self.attributes.get(name)


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_body(tokens, position, group):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        if token == ";":
            position += 1
            continue
        name = token
        position += 1
        if position >= len(tokens):
            raise LibertyError(f"statement {name} is cut off")
        if tokens[position] == ":":
            # One value, since the kit leaves out the semicolon after some of them.
            if position + 1 >= len(tokens):
                raise LibertyError(f"attribute {name} has no value")
            group.attributes[name] = unquote(tokens[position + 1])
            position += 2
        elif tokens[position] == "(":
            position += 1
            args = []
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, args)
                position = parse_body(tokens, position + 1, child)
                group.groups.append(child)
            else:
                group.attributes[name] = args
        else:
            raise LibertyError(f"cannot parse the statement at {name} {tokens[position]}")
    return position


def block_at(text, start):
    """The text inside the group whose opening brace is the first after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise LibertyError("unbalanced braces")


class Library:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise LibertyError(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            self.text = handle.read()
        self.path = path
        self.cells = {}
        first_cell = re.search(r"\bcell\s*\(", self.text)
        if not first_cell:
            raise LibertyError(f"no cell in {path}")
        header = Group("library", [])
        library_start = re.search(r"\blibrary\s*\([^)]*\)\s*\{", self.text)
        if not library_start:
            raise LibertyError(f"no library group in {path}")
        parse_body(tokens_of(self.text[library_start.end():first_cell.start()]) + ["}"], 0, header)
        self.time_unit = header.attribute("time_unit")
        if self.time_unit != "1ps":
            raise LibertyError(f"{path} has time unit {self.time_unit}, expected 1ps")
        self.templates = {group.args[0]: group for group in header.children("lu_table_template")}
        if not self.templates:
            raise LibertyError(f"no table templates in {path}")

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        found = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)", self.text)
        if not found:
            raise LibertyError(f"no cell {name} in {self.path}")
        cell = Group("cell", [name])
        try:
            parse_body(tokens_of(block_at(self.text, found.end())) + ["}"], 0, cell)
        except LibertyError as error:
            raise LibertyError(f"cell {name} in {self.path}: {error}") from None
        self.cells[name] = cell
        return cell

    def lookup(self, table, point, where):
        """The table's value at an exact grid point, given by variable name."""
        template = self.templates.get(table.args[0] if table.args else "")
        if template is None:
            raise LibertyError(f"{where}: no template {table.args} in {self.path}")
        indices = []
        for number in (1, 2):
            variable = template.attribute(f"variable_{number}")
            index = table.attribute(f"index_{number}") or template.attribute(f"index_{number}")
            if variable is None or index is None:
                raise LibertyError(f"{where}: template {table.args[0]} lacks variable_{number} or index_{number}")
            if variable not in point:
                raise LibertyError(f"{where}: no table point given for {variable}")
            values = [float(word) for word in " ".join(index).replace(",", " ").split()]
            matches = [position for position, value in enumerate(values) if abs(value - point[variable]) < 1e-6]
            if not matches:
                raise LibertyError(f"{where}: {variable} has no point at {point[variable]} ({values})")
            indices.append(matches[0])
        rows = table.attribute("values")
        if rows is None:
            raise LibertyError(f"{where}: table without values")
        grid = [[float(word) for word in row.replace(",", " ").split()] for row in rows]
        try:
            return grid[indices[0]][indices[1]]
        except IndexError:
            raise LibertyError(f"{where}: the values do not fill the table") from None


def arcs(cell, pin_name, related, types):
    pins = cell.children("pin", pin_name)
    if not pins:
        raise LibertyError(f"{cell.args[0]} has no pin {pin_name}")
    found = [timing for timing in pins[0].children("timing")
             if timing.attribute("timing_type") in types and timing.attribute("related_pin") == related]
    if not found:
        kinds = "/".join(sorted(str(kind) for kind in types))
        raise LibertyError(f"{cell.args[0]}/{pin_name} has no {kinds} arc from {related}")
    return found


def table_values(library, timings, table_kinds, point, where):
    """(table kind, value) for every table of the named kinds over the given arcs, every condition included."""
    values = []
    for timing in timings:
        condition = timing.attribute("when") or ""
        for kind in table_kinds:
            for table in timing.children(kind):
                values.append((kind, library.lookup(table, point, f"{where} {kind} {condition}".strip())))
    if not values:
        raise LibertyError(f"{where}: no {' or '.join(table_kinds)} table")
    return values


class Kit:
    def __init__(self, lib_dir):
        self.lib_dir = lib_dir
        self.libraries = {}

    def path(self, group, vt, corner):
        # The other corners are taken from the same release as the typical view, as the flow does.
        pattern = os.path.join(self.lib_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*")
        found = sorted(glob.glob(pattern))
        if len(found) != 1:
            raise LibertyError(f"expected one file for {pattern}, found {len(found)}")
        return found[0].replace("_TT_", f"_{corner}_")

    def library(self, group, vt, corner):
        path = self.path(group, vt, corner)
        if path not in self.libraries:
            self.libraries[path] = Library(path)
        return self.libraries[path]


def constraint_point(data_slew, clock_slew):
    return {"constrained_pin_transition": data_slew, "related_pin_transition": clock_slew}


def delay_point(slew, load):
    return {"input_net_transition": slew, "total_output_net_capacitance": load}


def sequential_rows(kit, vt, corners, constraints, delays):
    """(vt, cell, pin, figure, [value at each corner]) for hold, setup and clock to output."""
    rows = []
    for name, clock, constrained, output in SEQUENTIAL:
        full = f"{name}_ASAP7_75t_{VT_SUFFIX[vt]}"
        per_corner = {}
        for corner in corners:
            library = kit.library("SEQ", vt, corner)
            cell = library.cell(full)
            figures = {}
            for pin in constrained:
                for label, types in (("hold", HOLD_TYPES), ("setup", SETUP_TYPES)):
                    values = table_values(library, arcs(cell, pin, clock, types),
                                          ("rise_constraint", "fall_constraint"), constraints,
                                          f"{full}/{pin} {label} at {corner}")
                    figures[(label, pin)] = max(value for kind, value in values)
            types = GATE_TYPES if name.startswith("ICG") else EDGE_TYPES
            values = table_values(library, arcs(cell, output, clock, types), ("cell_rise", "cell_fall"),
                                  delays, f"{full}/{output} at {corner}")
            figures[("clock_to_output", output)] = max(value for kind, value in values)
            per_corner[corner] = figures
        for key in per_corner[corners[0]]:
            rows.append((vt, name, key[1], key[0], [per_corner[corner][key] for corner in corners]))
    return rows


def combinational_rows(kit, vt, corners, delays):
    """(vt, cell, arc, edge, [value at each corner]), the worst condition of each edge."""
    rows = []
    for group, name, input_pin, output in COMBINATIONAL:
        full = f"{name}_ASAP7_75t_{VT_SUFFIX[vt]}"
        per_edge = {}
        for corner in corners:
            library = kit.library(group, vt, corner)
            cell = library.cell(full)
            values = table_values(library, arcs(cell, output, input_pin, {"combinational", None}),
                                  ("cell_rise", "cell_fall"), delays, f"{full} {input_pin} to {output} at {corner}")
            for kind in ("cell_rise", "cell_fall"):
                edge = [value for table, value in values if table == kind]
                if not edge:
                    raise LibertyError(f"{full} {input_pin} to {output} at {corner}: no {kind} table")
                per_edge.setdefault(kind, []).append(max(edge))
        for kind, values in per_edge.items():
            rows.append((vt, name, f"{input_pin}->{output}", kind.replace("cell_", ""), values))
    return rows


class Shift:
    """The derivation's figures at one constraint point."""

    def __init__(self, sequential, combinational, sram_hold):
        self.sequential = sequential
        self.clock_ratios = [entry[1] for entry in self.figure("clock_to_output")]
        self.combinational_ratios = [other / typical for *_, (typical, other) in combinational]
        delay_ratios = self.clock_ratios + self.combinational_ratios
        self.fastest = min(delay_ratios)
        self.slowest = max(delay_ratios)
        self.spread = self.slowest - self.fastest
        self.hold_rise = max(self.figure("hold"))
        self.hold_ratio = max(self.figure("hold", positive=True), key=lambda entry: entry[1])
        # The macro's hold is an internal clock path longer than its data path by the view's figure.
        # No credit is taken where the delays fall, since the kit's positive holds do not follow them.
        self.ratio_factor = max(self.spread, self.hold_ratio[1] - 1.0, self.slowest - 1.0)
        self.ratio_term = sram_hold * self.ratio_factor
        self.margin = max(self.hold_rise[0], 0.0) + self.ratio_term

    def figure(self, figure, positive=False):
        found = [(other - typical, other / typical, vt, name, pin)
                 for vt, name, pin, kind, (typical, other) in self.sequential
                 if kind == figure and (not positive or typical >= 10.0)]
        if not found:
            raise LibertyError(f"no {figure} figure{' of 10 ps or more at TT' if positive else ''}")
        return found


def place(entry):
    return f"{entry[2]} {entry[3]}/{entry[4]}"


def rounded(value):
    return 5.0 * math.ceil(value / 5.0)


def main():
    parser = argparse.ArgumentParser(
        description="Hold, setup and delay of the kit's cells at typical against another corner, and the "
                    "SRAM hold margin that follows from them.")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--corner", default="FF", help="the corner set against TT")
    parser.add_argument("--sram-hold", type=float, default=50.0, help="the SRAM views' hold, ps")
    parser.add_argument("--vt", nargs="+", default=["RVT", "LVT", "SLVT"])
    parser.add_argument("--data-slew", type=float, default=DATA_SLEW, help="constrained pin slew, ps")
    parser.add_argument("--clock-slew", type=float, default=CLOCK_SLEW, help="clock pin slew, ps")
    parser.add_argument("--delay-slew", type=float, default=DELAY_SLEW, help="input slew of the delays, ps")
    parser.add_argument("--load", type=float, default=DELAY_LOAD, help="load of the delays, fF")
    args = parser.parse_args()

    corners = ["TT", args.corner]
    kit = Kit(args.lib_dir)
    delays = delay_point(args.delay_slew, args.load)

    def measure(data_slew, clock_slew):
        constraints = constraint_point(data_slew, clock_slew)
        sequential = [row for vt in args.vt for row in sequential_rows(kit, vt, corners, constraints, delays)]
        combinational = [row for vt in args.vt for row in combinational_rows(kit, vt, corners, delays)]
        return sequential, combinational, Shift(sequential, combinational, args.sram_hold)

    try:
        sequential, combinational, shift = measure(args.data_slew, args.clock_slew)
        envelope = {(data, clock): measure(data, clock)[2] for data in DATA_SLEWS for clock in CLOCK_SLEWS}
    except (LibertyError, OSError) as error:
        sys.exit(f"liberty shift: {error}")

    print(f"kit {args.lib_dir}, TT against {args.corner}")
    print(f"constraints at {args.data_slew:g} ps data and {args.clock_slew:g} ps clock slew, delays at "
          f"{args.delay_slew:g} ps in and {args.load:g} fF out; worse of rise and fall, worst condition")

    # SEQUENTIAL CELLS
    print(f"\n{'vt':5} {'cell':12} {'pin':5} {'figure':16} {'TT':>8} {args.corner:>8} {'shift':>8} {'ratio':>6}")
    for vt, name, pin, figure, (typical, other) in sequential:
        ratio = f"{other / typical:6.3f}" if typical >= 10.0 else f"{'-':>6}"
        print(f"{vt:5} {name:12} {pin:5} {figure:16} {typical:8.2f} {other:8.2f} {other - typical:+8.2f} {ratio}")

    # COMBINATIONAL CELLS
    print(f"\n{'vt':5} {'cell':12} {'arc':8} {'edge':5} {'TT':>8} {args.corner:>8} {'ratio':>6}")
    for vt, name, arc, edge, (typical, other) in combinational:
        print(f"{vt:5} {name:12} {arc:8} {edge:5} {typical:8.2f} {other:8.2f} {other / typical:6.3f}")

    # SUMMARY
    print("\nsummary")
    print(f"delay ratio {args.corner}/TT: combinational {min(shift.combinational_ratios):.3f} to "
          f"{max(shift.combinational_ratios):.3f}, clock to output {min(shift.clock_ratios):.3f} to "
          f"{max(shift.clock_ratios):.3f}, spread {shift.slowest:.3f} - {shift.fastest:.3f} = {shift.spread:.3f}")
    for figure in ("setup", "hold"):
        shifts = shift.figure(figure)
        positive = shift.figure(figure, positive=True)
        low = min(positive, key=lambda entry: entry[1])
        high = max(positive, key=lambda entry: entry[1])
        print(f"{figure} shift {args.corner}-TT: {min(shifts)[0]:+.2f} ps ({place(min(shifts))}) to "
              f"{max(shifts)[0]:+.2f} ps ({place(max(shifts))}); ratio where TT is 10 ps or more: "
              f"{low[1]:.3f} ({place(low)}) to {high[1]:.3f} ({place(high)})")

    # MARGIN
    print(f"\nabsolute term: largest hold rise {shift.hold_rise[0]:+.2f} ps ({place(shift.hold_rise)})")
    print(f"ratio term: {args.sram_hold:g} ps x max(spread {shift.spread:.3f}, hold ratio - 1 "
          f"{shift.hold_ratio[1] - 1.0:+.3f}, delay ratio - 1 {shift.slowest - 1.0:+.3f}) = {shift.ratio_term:.2f} ps")
    print(f"sum {shift.margin:.2f} ps at this point")
    print(f"\n{'data ps':>8} {'clock ps':>8} {'hold rise':>10} {'ratio term':>10} {'sum':>7}")
    for (data, clock), point in envelope.items():
        print(f"{data:8g} {clock:8g} {point.hold_rise[0]:+10.2f} {point.ratio_term:10.2f} {point.margin:7.2f}")
    largest = max(envelope.items(), key=lambda item: item[1].margin)
    print(f"margin at {args.corner}: {rounded(largest[1].margin):g} ps, the largest sum {largest[1].margin:.2f} ps "
          f"(data {largest[0][0]:g} ps, clock {largest[0][1]:g} ps) rounded up to 5 ps")


if __name__ == "__main__":
    main()
