#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PASSING = re.compile(r"^(BUF|HB|INV)")


def read(path):
    with open(path) as text:
        netlist = text.read()
    cells = {}
    loads = defaultdict(list)
    for master, name, body in INSTANCE.findall(netlist):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK"):
                loads[net].append((name, pin))
    aliases = defaultdict(set)
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", netlist):
        aliases[right].add(left)
        aliases[left].add(right)
    return cells, loads, aliases


def reach(net, cells, loads, aliases):
    """Scan inputs and nets reached from net through buffers and inverters, with the inversions."""
    found = []
    seen = set()
    queue = [(net, 0)]
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        found.append((current, None, inverted))
        for alias in aliases.get(current, ()):
            queue.append((alias, inverted))
        for name, pin in loads.get(current, ()):
            master, pins = cells[name]
            if pin == "SI" and master.startswith("SDFH"):
                found.append((current, name, inverted))
            elif PASSING.match(master) and pin == "A" and "Y" in pins:
                queue.append((pins["Y"], inverted ^ master.startswith("INV")))
    return found


def trace(index, cells, loads, aliases):
    net = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    order = []
    inverted = 0
    while True:
        reached = reach(net, cells, loads, aliases)
        flops = [(name, parity) for _, name, parity in reached if name]
        ends = [parity for current, name, parity in reached if not name and current == end]
        if ends and not flops:
            return order, inverted ^ ends[0]
        if len(flops) != 1:
            sys.exit(f"scan_chains: chain {index} has {len(flops)} next flops after {len(order)}, at net {net}")
        name, parity = flops[0]
        order.append(name)
        length = len(order)
        inverted ^= parity ^ 1
        net = cells[name][1].get("QN")
        if net is None or length > len(cells):
            sys.exit(f"scan_chains: chain {index} breaks at {name}")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=5)
    parser.add_argument("--order", help="file for each chained register's chain and position")
    arguments = parser.parse_args()
    try:
        cells, loads, aliases = read(arguments.netlist)
    except OSError as error:
        sys.exit(f"scan_chains: {error}")
    registers = sorted(name for name, (master, _) in cells.items() if REGISTER.match(master))
    if not any(cells[name][0].startswith("SDFH") for name in registers):
        sys.exit(f"scan_chains: no scan flops in {arguments.netlist}")
    words = []
    chained = {}
    for index in range(arguments.chains):
        order, inverted = trace(index, cells, loads, aliases)
        print(f"chain {index}: {len(order)} flops, {'inverting' if inverted else 'not inverting'}", file=sys.stderr)
        words += [f"+length{index}={len(order)}", f"+inverted{index}={inverted}"]
        for position, name in enumerate(order, 1):
            chained[name] = (index, position)

    # every register of the netlist, scan or not, must stand on a chain
    unchained = [name for name in registers if name not in chained]
    print(f"registers: {len(registers)}, {len(chained)} on chains, {len(unchained)} on none", file=sys.stderr)
    if unchained:
        for name in unchained[:60]:
            print(f"on no chain: {name} ({cells[name][0]})", file=sys.stderr)
        sys.exit(f"scan_chains: {len(unchained)} of {len(registers)} registers are on no chain")
    if arguments.order:
        with open(arguments.order, "w") as text:
            for name, (index, position) in sorted(chained.items(), key=lambda item: item[1]):
                text.write(f"{index} {position} {name}\n")
    print(" ".join(words))


if __name__ == "__main__":
    main()
