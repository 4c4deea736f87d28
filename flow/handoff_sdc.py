#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Objects that only the routed netlist has. The model's own check keeps to ports and clocks.
INNER_OBJECTS = ("get_pins", "get_cells", "get_nets", "get_lib_cells")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) (.*)-reference_pin \[get_pins \{([^}]+)\}\] (.*)$")
CLOCK = re.compile(r"-clock \[get_clocks \{(\S+)\}\]")
CLK_PERIOD = re.compile(r"^create_clock -name clk -period ([\d.]+) ")


class SdcError(Exception):
    pass


def read_references(path):
    references = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[0] != "REFERENCE":
            raise SdcError(f"{path}:{number}: unparsed line: {line}")
        references[words[1]] = (float(words[2]), float(words[3]))
    return references


def statements(path):
    joined = Path(path).read_text().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in joined.splitlines() if line.strip() and not line.startswith("#")]


# PORT DELAYS
# A budget with a reference pin counts from the clock's arrival at that register, late on the
# launching side and early on the capturing side, as the timer reads it. The number written adds
# that arrival to an input delay and takes it off an output delay.
def resolve(line, references, used):
    found = PORT_DELAY.match(line)
    if not found:
        if "-reference_pin" in line:
            raise SdcError(f"unparsed port delay: {line}")
        return [line]
    command, value, before, pin, after = found.groups()
    if pin not in references:
        raise SdcError(f"no clock arrival for the reference pin {pin}")
    clock = CLOCK.search(before)
    sides = [side for side in ("max", "min") if f" -{side} " in f" {before} "] or ["max", "min"]
    early, late = references[pin]
    flags = re.sub(r" -(min|max)\b", "", f" {before}").strip()
    lines = []
    for side in sides:
        if command == "set_input_delay":
            delay = float(value) + (late if side == "max" else early)
        else:
            delay = float(value) - (early if side == "max" else late)
        lines.append(f"{command} {delay:.3f} {flags} -{side} {after}")
    used[pin] = clock.group(1) if clock else "?"
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes a mode's constraints at one corner with every port budget as a number.")
    parser.add_argument("--raw", required=True, help="the constraints as the timer wrote them back")
    parser.add_argument("--references", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--grade", required=True, help="the speed grade's name")
    parser.add_argument("--grade-period", type=int, required=True, help="the grade's CLK_PERIOD_PS")
    parser.add_argument("--at-speed", action="store_true", help="the mode runs clk at the grade's period")
    parser.add_argument("--out", required=True, help="the hand-off SDC")
    parser.add_argument("--no-drive", required=True, help="the same without the driving cells, for the timing model")
    parser.add_argument("--ports-only", required=True, help="the port constraints alone, for timing the model")
    args = parser.parse_args()
    try:
        references = read_references(args.references)
        used = {}
        lines = [resolved for line in statements(args.raw) for resolved in resolve(line, references, used)]
    except (OSError, SdcError, ValueError) as error:
        print(f"SDC FAIL {error}")
        return 1
    if not any(line.startswith("create_clock") for line in lines):
        print(f"SDC FAIL {args.raw} creates no clock")
        return 1
    periods = [float(found.group(1)) for found in map(CLK_PERIOD.match, lines) if found]
    if len(periods) != 1 or (args.at_speed and abs(periods[0] - args.grade_period) > 1e-6):
        print(f"SDC FAIL {args.raw} gives clk the periods {periods}, not the {args.grade_period} ps of grade {args.grade}")
        return 1

    header = [
        f"# Constraints of bafa_rld in the {args.mode} mode at {args.corner.upper()} for grade {args.grade} "
        f"(CLK_PERIOD_PS {args.grade_period}),",
        f"# written by flow/handoff_sdc.py from constraints/{args.mode}.sdc as the timer read it on the routed block.",
        "# The port budgets count from the mean clock arrival at the registers. Each delay below holds the",
        "# arrival at the register nearest that mean, late where it launches and early where it captures:",
    ]
    for pin, clock in sorted(used.items(), key=lambda item: item[1]):
        early, late = references[pin]
        header.append(f"#   {clock}: {early:.3f} ps early, {late:.3f} ps late, at {pin}")
    Path(args.out).write_text("\n".join(header + lines) + "\n")
    without_drive = [line for line in lines if not line.startswith("set_driving_cell")]
    Path(args.no_drive).write_text("\n".join(header + without_drive) + "\n")
    ports_only = [line for line in without_drive if not any(name in line for name in INNER_OBJECTS)]
    Path(args.ports_only).write_text("\n".join(ports_only) + "\n")
    print(f"{args.mode} {args.corner} at {args.grade}: clk {periods[0]:g} ps, {len(lines)} constraints, "
          f"{len(used)} reference arrivals resolved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
