#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A model slack this far above the block's own is optimistic and fails the check.
OPTIMISM_PS = 2.0


class ReportError(Exception):
    pass


# CONTEXT
# A module around the block with the block's own ports, in which the timing model is timed.
def read_ports(path):
    text = Path(path).read_text()
    header = re.search(r"^module bafa_rld\s*\(", text, re.MULTILINE)
    end = text.find("endmodule", header.end() if header else 0)
    if not header or end < 0:
        raise ReportError(f"{path} holds no module bafa_rld")
    pattern = r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;"
    ports = re.findall(pattern, text[header.end():end], re.MULTILINE)
    if not ports:
        raise ReportError(f"{path} declares no ports of bafa_rld")
    return ports


def write_context(netlist, output):
    ports = read_ports(netlist)
    lines = ["module bafa_rld_context (" + ", ".join(name for _, _, name in ports) + ");"]
    lines += [f"  {kind} {width}{name};" for kind, width, name in ports]
    lines.append("  bafa_rld u_block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    Path(output).write_text("\n".join(lines) + "\n")


# SLACKS
# Slack by port and check, and the ports that paths start from, which are the inputs.
def read_slacks(path, inputs=None):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] != ["SLACK"] or len(words) not in (4, 6) or words[2] not in ("setup", "hold"):
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        slacks[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        if inputs is not None and len(words) == 6 and words[4] == words[1]:
            inputs.add(words[1])
    if not slacks:
        raise ReportError(f"{path} holds no slack")
    return slacks


def value(slack):
    return "-" if slack is None else f"{slack:.1f}"


def difference(first, second):
    if first is None and second is None:
        return None, ""
    if first is None or second is None:
        return None, "only one"
    return second - first, ""


def write_report(folder, grades, modes, corners, ports, output):
    runs = {}
    inputs = set()
    for grade, _ in grades:
        for mode in modes:
            for corner in corners:
                base = Path(folder) / f"{grade}_{mode}_{corner}"
                runs[grade, mode, corner] = {kind: read_slacks(base / f"{kind}_slacks.txt", inputs)
                                             for kind in ("signoff", "handoff_sdc", "full", "model")}
                for kind, slacks in runs[grade, mode, corner].items():
                    missing = [f"{port} {check}" for port in ports for check in ("setup", "hold")
                               if (port, check) not in slacks]
                    if missing:
                        raise ReportError(f"{grade} {mode} {corner} {kind}: no slack for {', '.join(missing)}")

    lines = [
        "Timing views of bafa_rld against full timing of the routed block",
        "",
        "Each Liberty view is timed in a context that gives its pins the port budgets, clocks and derates",
        "of the hand-off SDC of its grade, mode and corner, and its slack at each port is set against full",
        "timing of the routed block with the extracted parasitics and the same SDC. Both leave out the",
        "driving cells. Slacks are in ps, model minus full in the last column of each mode. Figures that",
        "rest on the SRAM macros are estimates, because their Liberty is typical only.",
        "",
    ]
    optimistic = []
    for grade, period in grades:
        for corner in corners:
            lines.append(f"Grade {grade} (clk {period} ps in func and mbist), corner {corner.upper()}")
            lines.append(f"{'port':<20}{'check':<7}" + "".join(f"{mode + ' full':>12}{'model':>9}{'diff':>8}" for mode in modes))
            for port in ports:
                for check in ("setup", "hold"):
                    row = f"{port:<20}{check:<7}"
                    for mode in modes:
                        full = runs[grade, mode, corner]["full"][port, check]
                        model = runs[grade, mode, corner]["model"][port, check]
                        delta, note = difference(full, model)
                        row += f"{value(full):>12}{value(model):>9}{(note or value(delta)):>8}"
                        if note or (delta is not None and delta > OPTIMISM_PS):
                            optimistic.append(f"{grade} {mode} {corner.upper()} {port} {check}: "
                                              f"full {value(full)}, model {value(model)}")
                    lines.append(row)
            lines.append("")

    lines.append(f"Model slack above full timing by more than {OPTIMISM_PS:g} ps, or on one side only:")
    lines += [f"  {entry}" for entry in optimistic] or ["  none"]
    lines.append("")

    lines += [
        "Hand-off SDC against the sign-off constraints",
        "",
        "The hand-off SDC writes each budget as a number that holds the clock arrival at the reference",
        "register. A number can't carry the credit for the clock path that an output's register shares",
        "with the reference register, so outputs lose that credit. Slack change against the committed",
        "constraints, with the driving cells, at the same ports (ps):",
        f"  {'grade':<7}{'mode':<7}{'corner':<8}{'inputs':>18}{'outputs':>18}",
    ]
    for grade, _ in grades:
        for mode in modes:
            for corner in corners:
                signoff = runs[grade, mode, corner]["signoff"]
                handoff = runs[grade, mode, corner]["handoff_sdc"]
                unmatched = [key for key in signoff if (signoff[key] is None) != (handoff[key] is None)]
                if unmatched:
                    raise ReportError(f"{grade} {mode} {corner}: the hand-off SDC times {unmatched[0]} "
                                      "differently from the constraints")
                row = f"  {grade:<7}{mode:<7}{corner.upper():<8}"
                for group in (True, False):
                    deltas = [handoff[key] - signoff[key] for key in signoff
                              if signoff[key] is not None and (key[0] in inputs) == group]
                    row += f"{min(deltas):>+9.1f} to {max(deltas):+.1f}" if deltas else f"{'-':>16}"
                lines.append(row)
    lines.append("")
    Path(output).write_text("\n".join(lines))
    if optimistic:
        raise ReportError(f"{len(optimistic)} optimistic model slacks, such as {optimistic[0]}; report in {output}")
    print(f"timing views: no port with an optimistic model, report in {output}")


def grade_list(text):
    grades = []
    for item in text.split():
        name, _, period = item.partition("=")
        if not name or not period.isdigit():
            raise ReportError(f"grade {item} is not NAME=PERIOD_PS")
        grades.append((name, f"{int(period):,}"))
    return grades


def main():
    parser = argparse.ArgumentParser(description="Sets the timing views against full timing of the block.")
    commands = parser.add_subparsers(dest="command", required=True)
    context = commands.add_parser("context")
    context.add_argument("--netlist", required=True)
    context.add_argument("--out", required=True)
    report = commands.add_parser("report")
    report.add_argument("--work", required=True)
    report.add_argument("--grades", required=True, help="each grade as NAME=PERIOD_PS")
    report.add_argument("--modes", required=True)
    report.add_argument("--corners", required=True)
    report.add_argument("--ports", required=True)
    report.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "context":
            write_context(args.netlist, args.out)
        else:
            write_report(args.work, grade_list(args.grades), args.modes.split(), args.corners.split(),
                         args.ports.split(), args.out)
    except (OSError, ReportError) as error:
        print(f"TIMING VIEWS FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
