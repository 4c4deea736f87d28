"""Set the flow's hold slack at each corner against the sign-off's, endpoint by endpoint."""

import argparse
import os
import re
import shutil
import sys

CENSUS_LINE = re.compile(r"^(\S+) \(([^()]+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
CENSUS_HEADER = re.compile(r"^(min_delay/hold group \S+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
MIN_CHECKS = {"hold", "removal", "output hold"}
CORNERS = {"FF": "fast", "SS": "slow"}
MODES = ("func", "shift", "mbist")


class Unreadable(Exception):
    pass


def read_census(path):
    """The flow's worst hold slack of every endpoint, in ps, with the endpoint's cell or direction."""
    if not os.path.isfile(path):
        raise Unreadable(f"no census {path}")
    slacks = {}
    kinds = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or CENSUS_HEADER.match(line):
            continue
        match = CENSUS_LINE.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        endpoint, kind, slack = match.group(1), match.group(2), float(match.group(5))
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
        kinds[endpoint] = kind
    if not slacks:
        raise Unreadable(f"{path} holds no endpoint")
    return slacks, kinds


def read_signoff(path):
    """The sign-off's worst early slack of every endpoint in one mode and corner, in ps, with its startpoint."""
    if not os.path.isfile(path):
        raise Unreadable(f"no sign-off timing facts {path}")
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "min" or fields[2] not in MIN_CHECKS:
            continue
        if len(fields) != 7:
            raise Unreadable(f"{path}: unparsed slack line: {line.strip()}")
        slack = float(fields[4]) * 1000.0
        endpoint = fields[5]
        if endpoint not in found or slack < found[endpoint][0]:
            found[endpoint] = (slack, fields[6])
    if not found:
        raise Unreadable(f"{path} holds no early slack")
    return found


def compare(flow_dir, stage, signoff_dir, count, limit, exclude):
    lines = []
    failed = False
    for corner, flow_corner in CORNERS.items():
        census, kinds = read_census(os.path.join(flow_dir, f"{stage}_hold_{flow_corner}.rpt"))
        signoff = {}
        for mode in MODES:
            for endpoint, (slack, start) in read_signoff(os.path.join(signoff_dir, "timing", mode, corner, "sta.tsv")).items():
                if endpoint not in signoff or slack < signoff[endpoint][0]:
                    signoff[endpoint] = (slack, start, mode)

        def compared(endpoint):
            return not any(re.search(pattern, kinds.get(endpoint, "")) for pattern in exclude)

        ranked = sorted((item for item in signoff.items() if compared(item[0])), key=lambda item: item[1][0])
        ports = [item for item in ranked if not item[1][1].count("/") or kinds.get(item[0]) == "output"]
        chosen = []
        for item in ranked[:count] + ports[:count]:
            if item not in chosen:
                chosen.append(item)
        lines.append(f"CORNER {corner} ({stage} census against the sign-off's func, shift and mbist)")
        lines.append(f"  {'endpoint':58} {'startpoint':44} {'mode':6} {'sign-off':>9} {'flow':>9} {'flow-so':>8}")
        for endpoint, (slack, start, mode) in chosen:
            if endpoint not in census:
                lines.append(f"  {endpoint:58} {start:44} {mode:6} {slack:9.2f} {'missing':>9}")
                failed = True
                continue
            gap = census[endpoint] - slack
            mark = "" if abs(gap) <= limit else "  OUTSIDE"
            failed |= bool(mark)
            lines.append(f"  {endpoint:58} {start:44} {mode:6} {slack:9.2f} {census[endpoint]:9.2f} {gap:+8.2f}{mark}")
        worst = ranked[0]
        lines.append(f"  worst sign-off hold at {corner}: {worst[1][0]:+.2f} ps at {worst[0]} ({worst[1][2]})")
    return lines, failed


def self_test(flow_dir, stage, signoff_dir, count, limit, exclude, work):
    """A census with the worst compared endpoint moved by twice the limit, and one with an unparsed line, must fail."""
    lines, failed = compare(flow_dir, stage, signoff_dir, count, limit, exclude)
    if failed:
        print("SELFTEST the undamaged census already fails, so no damage can be told from it")
        return False
    target = next(line.split()[0] for line in lines if line.startswith("  u") or line.startswith("  s"))
    os.makedirs(work, exist_ok=True)
    results = []
    for damage in ("moved", "unparsed"):
        damaged = os.path.join(work, damage)
        os.makedirs(damaged, exist_ok=True)
        for corner in CORNERS.values():
            name = f"{stage}_hold_{corner}.rpt"
            shutil.copy(os.path.join(flow_dir, name), os.path.join(damaged, name))
        path = os.path.join(damaged, f"{stage}_hold_fast.rpt")
        text = open(path).read().split("\n")
        for number, line in enumerate(text):
            match = CENSUS_LINE.match(line)
            if damage == "moved" and match and match.group(1) == target:
                slack = float(match.group(5)) + 2 * limit
                text[number] = line[:match.start(5)] + f"{slack:.2f}" + line[match.end(5):]
            elif damage == "unparsed" and match:
                text[number] = line.replace("(MET)", "(MET?)").replace("(VIOLATED)", "(VIOLATED?)")
                break
        open(path, "w").write("\n".join(text))
        try:
            _, damaged_failed = compare(damaged, stage, signoff_dir, count, limit, exclude)
        except Unreadable as error:
            damaged_failed = True
            print(f"  {damage}: {error}")
        print(f"SELFTEST {damage}: {'failed as it should' if damaged_failed else 'PASSED, which it must not'}")
        results.append(damaged_failed)
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--stage", default="fill")
    parser.add_argument("--signoff-dir", required=True, help="the output folder of a sign-off run with timing")
    parser.add_argument("--count", type=int, default=10, help="worst endpoints, and worst port endpoints, per corner")
    parser.add_argument("--limit", type=float, default=1.0, help="largest allowed gap, in ps")
    parser.add_argument("--exclude", action="append", default=["^fakeram"],
                        help="cell pattern of endpoints that the flow times with a margin of its own")
    parser.add_argument("--self-test", metavar="WORK", help="run the check on two damaged copies of the census")
    args = parser.parse_args()
    if args.self_test:
        try:
            good = self_test(args.flow_dir, args.stage, args.signoff_dir, args.count, args.limit, args.exclude, args.self_test)
        except (Unreadable, ValueError, StopIteration) as error:
            print(f"HOLD CORRELATION SELFTEST FAIL {error!r}")
            return 1
        print(f"HOLD CORRELATION SELFTEST {'PASS' if good else 'FAIL'}")
        return 0 if good else 1
    try:
        lines, failed = compare(args.flow_dir, args.stage, args.signoff_dir, args.count, args.limit, args.exclude)
    except (Unreadable, ValueError) as error:
        print(f"HOLD CORRELATION FAIL {error}")
        return 1
    print("\n".join(lines))
    print(f"HOLD CORRELATION {'FAIL' if failed else 'PASS'} (limit {args.limit:.1f} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
