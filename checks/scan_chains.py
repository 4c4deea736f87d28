#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|ASSIGN)")
INVERTER = re.compile(r"^INV")
OUTPUT_GATE = re.compile(r"^AND2")
# A spare flop stays off the chains and the clock tree, with these pins on tie cells.
SPARE_FLOP = re.compile(r"^spare_\d\d_\d+$")
SPARE_FLOP_PINS = ("CLK", "D", "SI", "SE")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
REPORT_LINE = re.compile(r"^scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+) flops")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def cell_directions(model_files):
    """Pin directions of every kit cell, keyed by the cell name without its threshold suffix."""
    directions = {}
    for path in model_files:
        cell = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(",", " ").replace(";", " ").split()
            if words[:1] == ["module"]:
                cell = re.sub(r"_ASAP7_75t_\w+$", "", words[1].split("(")[0])
                directions[cell] = {}
            elif words[:1] == ["endmodule"]:
                cell = None
            elif cell and words[:1] in (["input"], ["output"]):
                for pin in words[1:]:
                    directions[cell][pin] = words[0]
    return directions


def read_netlist(path):
    """Instances with their pin connections, and plain assigns as buffers."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "wire", "input", "output", "inout"):
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^\s{}]+)$", statement)
            if not match:
                raise SystemExit(f"unparsed assign in the netlist: {statement[:80]}")
            target, source = map(plain, match.groups())
            instances[f"assign {target}"] = ("ASSIGN", {"A": source, "Y": target})
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"unparsed netlist statement: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", body):
            if net:
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    return instances


def read_ports(path):
    """Top-level ports, a bus as one name per bit, as the connections name them."""
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", Path(path).read_text(), re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for index in range(int(low), int(high) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitch stage")
    parser.add_argument("--models", nargs="+", required=True, help="kit cell models, for pin directions")
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the shift testbench")
    args = parser.parse_args()

    directions = cell_directions(args.models)
    instances = read_netlist(args.netlist)
    ports = read_ports(args.netlist)
    faults = []

    # DRIVERS
    driver = {name: ("PORT", name) for name, direction in ports.items() if direction == "input"}
    directions["ASSIGN"] = {"A": "input", "Y": "output"}
    for name, (master, pins) in instances.items():
        cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if cell not in directions:
            if master.startswith("fakeram"):
                continue
            raise SystemExit(f"no model gives the pin directions of {master}")
        for pin, net in pins.items():
            if pin not in directions[cell]:
                raise SystemExit(f"{master} has no pin {pin} in its model")
            if directions[cell][pin] == "output":
                if net in driver:
                    faults.append(f"net {net} has two drivers")
                driver[net] = (name, pin)

    def master_of(name):
        return instances[name][0]

    # CHAINS
    # Each chain is walked back from its scan output. Buffers pass, inverters and scan flops (QN
    # only) each invert, and any other cell breaks the chain.
    chains = {}
    on_chain = set()
    output_gates = []
    for chain in range(SCAN_CHAINS):
        net = f"scan_out[{chain}]"
        length, inverted, seen = 0, 0, set()
        while True:
            if net not in driver:
                faults.append(f"chain {chain}: net {net} has no driver")
                break
            name, pin = driver[net]
            if name == "PORT":
                if pin != f"scan_in[{chain}]":
                    faults.append(f"chain {chain} starts at port {pin}")
                else:
                    chains[chain] = (length, inverted)
                break
            if name in seen:
                faults.append(f"chain {chain} loops at {name}")
                break
            seen.add(name)
            master = master_of(name)
            if SCAN_FLOP.match(master) and pin == "QN":
                length += 1
                inverted ^= 1
                on_chain.add(name)
                net = instances[name][1].get("SI")
            elif BUFFER.match(master):
                net = instances[name][1].get("A")
            elif INVERTER.match(master):
                inverted ^= 1
                net = instances[name][1].get("A")
            elif OUTPUT_GATE.match(master) and not length:
                # The port may be gated by scan_en; the enable side is checked below.
                output_gates.append((chain, name, instances[name][1].get("B")))
                net = instances[name][1].get("A")
            else:
                faults.append(f"chain {chain} passes {master} {name} at pin {pin}")
                break

    # SPARE FLOPS
    # A spare flop that a metal-only change put on a chain is a scan flop like the others. Every
    # other one must have each pin held by a tie cell.
    spares = set()
    used_spares = set()
    for name, (master, pins) in sorted(instances.items()):
        if not SPARE_FLOP.match(name) or not (SCAN_FLOP.match(master) or master.startswith("DFF")):
            continue
        if name in on_chain:
            used_spares.add(name)
            continue
        loose = [pin for pin in SPARE_FLOP_PINS
                 if driver.get(pins.get(pin), ("PORT",))[0] == "PORT"
                 or not TIE_CELL.match(master_of(driver[pins[pin]][0]))]
        if not loose:
            spares.add(name)
        elif "CLK" in loose:
            faults.append(f"spare flop {name} is clocked by {pins.get('CLK', 'no net')}, not held by a tie cell")
        else:
            faults.append(f"spare flop {name} has {loose[0]} on {pins.get(loose[0], 'no net')}, not on a tie cell")

    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)} - spares
    missing = scan_flops - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

    # SCAN ENABLE
    # Every scan flop and every clock gate takes scan_en through buffers and inverter pairs alone,
    # so that shift selects SI and opens every gate.
    from_enable = {}

    def enable_parity(net):
        """Inversions (0 or 1) from the scan_en port to this net, or None where another cell lies between."""
        if net in from_enable:
            return from_enable[net]
        from_enable[net] = None
        source = driver.get(net)
        if source is None:
            return None
        name, pin = source
        if name == "PORT":
            result = 0 if pin == "scan_en" else None
        elif INVERTER.match(master_of(name)) or BUFFER.match(master_of(name)):
            before = enable_parity(instances[name][1].get("A"))
            result = None if before is None else before ^ bool(INVERTER.match(master_of(name)))
        else:
            result = None
        from_enable[net] = result
        return result

    def reaches_enable(net):
        return enable_parity(net) == 0

    for chain, name, enable in output_gates:
        if not reaches_enable(enable):
            faults.append(f"chain {chain} ends on {name}, whose B pin does not take scan_en")

    gates = 0
    for name, (master, pins) in sorted(instances.items()):
        if name in spares:
            continue
        if SCAN_FLOP.match(master) or CLOCK_GATE.match(master):
            gates += bool(CLOCK_GATE.match(master))
            if not reaches_enable(pins.get("SE")):
                faults.append(f"{master} {name} does not take scan_en at SE")

    # CHAIN REPORT
    reported = {}
    for line in Path(args.report).read_text().splitlines():
        match = REPORT_LINE.match(line)
        if match:
            scan_in, scan_out, length = map(int, match.groups())
            if scan_in != scan_out:
                faults.append(f"the report pairs scan_in[{scan_in}] with scan_out[{scan_out}]")
            reported[scan_in] = length
    for chain in range(SCAN_CHAINS):
        if chain not in reported:
            faults.append(f"the chain report has no line for chain {chain}")
        elif chain in chains and chains[chain][0] != reported[chain]:
            faults.append(f"chain {chain}: {chains[chain][0]} flops in the netlist, {reported[chain]} in the report")

    print(f"{len(scan_flops)} scan flops, {gates} clock gates, {len(spares)} spare flops held by tie cells, "
          f"{len(used_spares)} spare flops on the chains")
    for chain, (length, inverted) in sorted(chains.items()):
        print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults or len(chains) != SCAN_CHAINS:
        sys.exit(1)

    # The testbench expects the reported length, and the inversion that the netlist gives.
    with open(args.plusargs, "w") as out:
        for chain in range(SCAN_CHAINS):
            out.write(f"+chain_length_{chain}={reported[chain]} +chain_invert_{chain}={chains[chain][1]}\n")


if __name__ == "__main__":
    main()
