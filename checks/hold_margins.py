"""Derive each stage's hold margin from the slack that endpoints lose between its estimate and the extraction."""

import argparse
import math
import os
import re
import sys

CENSUS_LINE = re.compile(r"^(\S+) \(([^()]+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
CENSUS_HEADER = re.compile(r"^(min_delay/hold group \S+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
SETTING = re.compile(r"^\s*set\s+(hold_margin_\w+)\s+(-?[\d.]+)")
CORNERS = (("FF", "fast"), ("SS", "slow"))

# STAGE PAIRS
# Each pair is (stage, setting, estimate census, extracted census), by the census's stem.
# * The tree stage repairs hold on placement parasitics and writes cts_hold after its repair. The
#   first extraction behind it is route_hold, the routed layout timed on route.spef. The route
#   stage's own repair lies between them, so each endpoint's gain in that repair (global_route_hold
#   less global_route_before_repair_hold) is taken out of its change.
# * The route stage repairs on global route parasitics and writes global_route_hold after the repair.
#   Only detailed routing lies between it and route_hold, so this pair is the cleanest of the three.
# * The ECO round writes eco_start_hold when it has read route.spef, before it repairs, and writes no
#   census after its repair. eco_hold is the round's database timed on its own extraction eco.spef.
#   The pair eco_start against eco is therefore the nearest to the round's estimate against the
#   extraction. On endpoints that the round left alone it is the loss to its rerouted and
#   extracted wires. On endpoints that it repaired, the repair's gain hides that loss, so the
#   figure is a lower bound there. A census written after the repair would give the full figure.
PAIRS = (
    ("tree stage", "hold_margin_placement", "cts", "route", ("global_route_before_repair", "global_route")),
    ("global route", "hold_margin_global_route", "global_route", "route", None),
    ("ECO round", "hold_margin_eco", "eco_start", "eco", None),
)


class Unreadable(Exception):
    pass


def read_census(path):
    """The worst hold slack of every endpoint in ps, with the endpoint's cell or direction."""
    if not os.path.isfile(path):
        raise Unreadable(f"no census {path}")
    slacks = {}
    kinds = {}
    group = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if CENSUS_HEADER.match(line):
            if line.startswith("min_delay/hold group"):
                group = line.split()[-1]
            continue
        match = CENSUS_LINE.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        if group is None:
            raise Unreadable(f"{path}:{number}: endpoint before any path group header")
        required, actual, slack = (float(match.group(index)) for index in (3, 4, 5))
        if abs(actual - required - slack) > 0.015:
            raise Unreadable(f"{path}:{number}: slack {slack} is not actual minus required: {line}")
        endpoint = match.group(1)
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
        kinds[endpoint] = match.group(2)
    if not slacks:
        raise Unreadable(f"{path} holds no endpoint")
    return slacks, kinds


def read_settings(paths):
    margins = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no settings file {path}")
        for line in open(path):
            match = SETTING.match(line)
            if match:
                margins[match.group(1)] = float(match.group(2))
    return margins


def percentile(ordered, fraction):
    """Linear interpolation between the closest ranks of an ascending list."""
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def is_sram_input(endpoint, kind):
    return "u_macro/" in endpoint and kind.startswith("fakeram")


def statistics(changes):
    """changes are extracted minus estimated slacks; the losses are their negatives."""
    ordered = sorted(changes)
    change_1 = percentile(ordered, 0.01)
    figures = {
        "median": -percentile(ordered, 0.5),
        "loss_1": -change_1,
        "loss_01": -percentile(ordered, 0.001),
        "worst": -ordered[0],
        "margin": max(0.0, math.ceil(-change_1 * 2) / 2),
    }
    # Rounded first, so that a loss of -0.001 ps prints as 0.00 rather than -0.00.
    figures = {name: round(value, 2) + 0.0 for name, value in figures.items()}
    figures["count"] = len(ordered)
    return figures


def compare(flow_dir, estimate, extracted, corner, window, gain=None):
    estimate_slacks, kinds = read_census(os.path.join(flow_dir, f"{estimate}_hold_{corner}.rpt"))
    extracted_slacks, _ = read_census(os.path.join(flow_dir, f"{extracted}_hold_{corner}.rpt"))
    matched = sorted(set(estimate_slacks) & set(extracted_slacks))
    if gain:
        before, _ = read_census(os.path.join(flow_dir, f"{gain[0]}_hold_{corner}.rpt"))
        after, _ = read_census(os.path.join(flow_dir, f"{gain[1]}_hold_{corner}.rpt"))
        matched = [name for name in matched if name in before and name in after]
        extracted_slacks = {name: extracted_slacks[name] - (after[name] - before[name]) for name in matched}
    if not matched:
        raise Unreadable(f"{estimate} and {extracted} censuses at {corner} share no endpoint")
    unmatched = len(estimate_slacks) + len(extracted_slacks) - 2 * len(matched)
    rows = []
    for label, chosen in (("endpoints", lambda name: not is_sram_input(name, kinds[name])),
                          ("SRAM inputs", lambda name: is_sram_input(name, kinds[name]))):
        names = [name for name in matched if chosen(name)]
        for scope, kept in (("all", names), (f"< {window:g} ps", [name for name in names if estimate_slacks[name] < window])):
            if not kept:
                rows.append((label, scope, None))
                continue
            rows.append((label, scope, statistics([extracted_slacks[name] - estimate_slacks[name] for name in kept])))
    return rows, unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", required=True, help="folder of the stage hold censuses")
    parser.add_argument("--window", type=float, default=60.0,
                        help="estimated hold slack in ps below which an endpoint counts in the windowed rows")
    parser.add_argument("--settings", action="append", default=[], help="Tcl settings that set the hold margins")
    parser.add_argument("--pair", nargs=3, action="append", metavar=("NAME", "ESTIMATE", "EXTRACTED"),
                        help="a pair of census stems in place of the default pairs")
    args = parser.parse_args()

    pairs = PAIRS if not args.pair else tuple((name, None, estimate, extracted, None) for name, estimate, extracted in args.pair)
    lines = [
        f"Hold slack lost from each stage's estimate to the extraction, census by census in {args.flow_dir}",
        "loss = estimated minus extracted slack, ps; 1st pct is the loss that 99% of endpoints stay within",
        f"(the 1st percentile of extracted minus estimated slack); windowed rows take endpoints under {args.window:g} ps",
        "in the estimate; the implied margin is the 1st pct loss rounded up to 0.5 ps",
        "",
        f"{'stage':13} {'estimate':13} {'extracted':10} {'corner':6} {'class':12} {'scope':9} {'count':>6}"
        f" {'median':>7} {'1st pct':>8} {'0.1st':>7} {'worst':>7} {'margin':>7} {'set':>5}",
    ]
    try:
        margins = read_settings(args.settings)
        for name, setting, estimate, extracted, gain in pairs:
            set_margin = margins.get(setting) if setting else None
            for corner, flow_corner in CORNERS:
                rows, unmatched = compare(args.flow_dir, estimate, extracted, flow_corner, args.window, gain)
                for label, scope, figures in rows:
                    head = f"{name:13} {estimate:13} {extracted:10} {corner:6} {label:12} {scope:9}"
                    if figures is None:
                        lines.append(f"{head} {0:6d}   no endpoint")
                        continue
                    shown = "-" if set_margin is None or corner != "FF" or label != "endpoints" else f"{set_margin:.1f}"
                    lines.append(f"{head} {figures['count']:6d} {figures['median']:7.2f} {figures['loss_1']:8.2f}"
                                 f" {figures['loss_01']:7.2f} {figures['worst']:7.2f} {figures['margin']:7.1f} {shown:>5}")
                if unmatched:
                    lines.append(f"{name:13} {estimate:13} {extracted:10} {corner:6} {unmatched} endpoints in one census only")
            lines.append("")
    except Unreadable as error:
        print("\n".join(lines))
        print(f"HOLD MARGINS FAIL {error}")
        return 1
    lines.append("The SRAM inputs are repaired with the SRAM margin on top of each stage's, so their rows stand apart.")
    lines.append("The set margin is compared on FF endpoints alone, the corner where hold binds.")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
