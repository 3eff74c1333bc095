#!/usr/bin/env python3
import re
import sys

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
BAND_TOP_UM = 50.4
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|NEW)\s+(\w+)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: routed_layers.py ROUTED.def")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"routed_layers: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets:
        sys.exit(f"routed_layers: no units or no NETS section in {sys.argv[1]}")
    band_top = BAND_TOP_UM * int(units.group(1))
    high = {}
    in_band = {}
    segments = 0
    for net in nets.group(1).split(";"):
        name = net.split()[1] if len(net.split()) > 1 else "?"
        for part in re.split(r"(?=\b(?:ROUTED|NEW)\b)", net):
            layer = LAYER.match(part.strip())
            if not layer:
                continue
            layer = layer.group(1)
            points = POINT.findall(part)
            segments += 1
            if layer not in LAYERS and not layer.startswith("VIA"):
                high.setdefault(name, layer)
            ys = [int(y) for _, y in points if y != "*"]
            reaches_m6 = layer == "M6" or re.search(r"\bVIA56", part)
            if reaches_m6 and ys and min(ys) < band_top:
                in_band.setdefault(name, ys[0])
    if not segments:
        sys.exit(f"routed_layers: no routed wire in {sys.argv[1]}")
    failed = False
    if high:
        print(f"FAIL: {len(high)} nets route above M6, first {next(iter(high.items()))}")
        failed = True
    else:
        print(f"ok: {segments} routed segments, none above M6")
    if in_band:
        print(f"FAIL: {len(in_band)} nets use M6 in the top's band below y = {BAND_TOP_UM} um, first {next(iter(in_band))}")
        failed = True
    else:
        print(f"ok: no signal on M6 below y = {BAND_TOP_UM} um")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
