#!/usr/bin/env python3
import argparse
import re
import sys


def bit_ranges(text):
    if text == "-":
        return "-"
    bits = [int(bit) for bit in text.split(",")]
    runs = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        runs.append(str(start) if start == previous else f"{start}-{previous}")
        if bit is not None:
            start = previous = bit
    return ",".join(runs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--monitor", default="xcheck_monitor")
    arguments = parser.parse_args()

    with open(arguments.log, errors="replace") as handle:
        lines = handle.read().splitlines()
    tag = re.escape(arguments.monitor)

    armed = None
    ended = False
    unknown = []
    exposed = []
    excess = []
    settled = []
    resets = []
    for line in lines:
        if match := re.match(rf"{tag} armed cycle (\d+)$", line):
            armed = int(match[1])
        elif match := re.match(rf"{tag} unknown (\S+) (\S+) (\S+) cycles (\d+) (\d+) bits (\S+)$", line):
            unknown.append((match[1], match[2], match[3], int(match[4]), int(match[5]), match[6]))
        elif match := re.match(rf"{tag} exposed (\S+) (\S+) cycles (\d+) (\d+)$", line):
            exposed.append((match[1], match[2], int(match[3]), int(match[4])))
        elif match := re.match(rf"{tag} bench (\d+) errors in cycle (\d+) with (\d+) outputs unknown$", line):
            excess.append(line[len(arguments.monitor) + 1:])
        elif match := re.match(rf"{tag} settled (\S+) cycle (\d+)$", line):
            settled.append((match[1], int(match[2])))
        elif match := re.match(rf"{tag} reset (\S+) ([01xz]) cycle (\d+)$", line):
            resets.append(f"{match[1]}={match[2]} at {match[3]}")
        elif re.match(rf"{tag} end cycle \d+", line):
            ended = True
    bench_ended = any(line.startswith("FIGURE cycles") for line in lines)
    verdict = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]

    faults = []
    if not ended:
        faults.append("the simulation did not reach its end")
    if not bench_ended:
        faults.append("the bench did not reach its end")
    if armed is None:
        faults.append("the resets were never low together long enough to arm the check")
        armed = 0

    after = [row for row in unknown if row[4] >= armed]
    print(f"armed at cycle {armed}; resets: {', '.join(resets) or 'none'}")
    print(f"{'output':<20} {'kind':<8} {'qualified by':<16} {'cycles':<14} bits")
    for name, kind, valid, first, last, bits in sorted(after, key=lambda row: (row[1], row[0], row[3])):
        print(f"{name:<20} {kind:<8} {valid:<16} {f'{first}-{last}':<14} {bit_ranges(bits)}")
    if not after:
        print("(no output unknown after reset)")
    late = [f"{name} {cycle}" for name, cycle in settled if cycle > armed]
    known = max((cycle for _, cycle in settled), default=0)
    print(f"control outputs known from cycle {known}" + (f", after arming: {', '.join(late)}" if late else ""))

    for name, kind, valid, first, last, bits in after:
        if kind == "control":
            faults.append(f"control output {name} unknown in cycles {max(first, armed)}-{last}")
    for name, valid, first, last in exposed:
        if last >= armed:
            faults.append(f"{name} unknown while {valid} is not 0, cycles {max(first, armed)}-{last}")
    faults.extend(f"bench: {line}" for line in excess)

    if verdict and verdict[-1].startswith("BENCH FAIL") and not excess:
        print(f"bench: {verdict[-1]}, each in a cycle with as many outputs unknown or more")
    else:
        print(f"bench: {verdict[-1] if verdict else 'no verdict'}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("XCHECK FAIL" if faults else "XCHECK PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
