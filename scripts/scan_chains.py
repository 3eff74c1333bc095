#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

CHAINS = 5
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
    length = 0
    inverted = 0
    while True:
        reached = reach(net, cells, loads, aliases)
        flops = [(name, parity) for _, name, parity in reached if name]
        ends = [parity for current, name, parity in reached if not name and current == end]
        if ends and not flops:
            return length, inverted ^ ends[0]
        if len(flops) != 1:
            sys.exit(f"scan_chains: chain {index} has {len(flops)} next flops after {length}, at net {net}")
        name, parity = flops[0]
        length += 1
        inverted ^= parity ^ 1
        net = cells[name][1].get("QN")
        if net is None or length > len(cells):
            sys.exit(f"scan_chains: chain {index} breaks at {name}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_chains.py NETLIST")
    try:
        cells, loads, aliases = read(sys.argv[1])
    except OSError as error:
        sys.exit(f"scan_chains: {error}")
    flops = sum(1 for master, _ in cells.values() if master.startswith("SDFH"))
    if not flops:
        sys.exit(f"scan_chains: no scan flops in {sys.argv[1]}")
    words = []
    total = 0
    for index in range(CHAINS):
        length, inverted = trace(index, cells, loads, aliases)
        print(f"chain {index}: {length} flops, {'inverting' if inverted else 'not inverting'}", file=sys.stderr)
        words += [f"+length{index}={length}", f"+inverted{index}={inverted}"]
        total += length
    if total != flops:
        sys.exit(f"scan_chains: {total} of {flops} scan flops are in chains")
    print(" ".join(words))


if __name__ == "__main__":
    main()
