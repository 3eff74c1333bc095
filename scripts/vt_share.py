#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    flavours = Counter()
    with open(path) as text:
        for line in text:
            match = CELL.search(line)
            if not match or match.group(1).startswith(PHYSICAL):
                continue
            flavours[match.group(2)] += 1
    return flavours


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: vt_share.py NETLIST_OR_DEF [NETLIST_OR_DEF ...]")
    flavours = Counter()
    for path in sys.argv[1:]:
        try:
            flavours += count(path)
        except OSError as error:
            sys.exit(f"vt_share: {error}")
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"vt_share: no kit cells found in {' '.join(sys.argv[1:])}")
    for flavour in ("L", "SL", "R", "SRAM"):
        print(f"{flavour:5} {flavours[flavour]:7} {100.0 * flavours[flavour] / total:5.1f}%")
    share = 100.0 * flavours["SL"] / total
    if share > LIMIT_PCT:
        sys.exit(f"vt_share: SLVT is {share:.1f}% of {total} cells, over {LIMIT_PCT:.0f}%")
    print(f"vt_share: SLVT is {share:.1f}% of {total} cells, within {LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
