#!/usr/bin/env python3

DIE_WIDTH = 639.9
DIE_HEIGHT = 356.4
BUMP_PITCH = 50.0
PAD = 16.0
STRAP_PITCH = 5.4
STRAP_WIDTH = 0.96
STEP = 3.2

# first M9 strap centre of each supply, and its bump array's first bump
SUPPLIES = {
    "VDD": {"strap": 2.22, "first": (25.0, 25.0)},
    "VSS": {"strap": 4.92, "first": (50.0, 50.0)},
}


def bumps(first):
    x0, y0 = first
    x = x0
    while x + PAD / 2 <= DIE_WIDTH:
        y = y0
        while y + PAD / 2 <= DIE_HEIGHT:
            yield x, y
            y += BUMP_PITCH
        x += BUMP_PITCH


def points(supply):
    strap = SUPPLIES[supply]["strap"]
    reach = PAD / 2 - STRAP_WIDTH / 2
    steps = int(reach // STEP)
    for x, y in bumps(SUPPLIES[supply]["first"]):
        first = int((x - reach - strap) // STRAP_PITCH) + 1
        centre = strap + first * STRAP_PITCH
        while centre <= x + reach:
            for k in range(-steps, steps + 1):
                yield centre, y + k * STEP
            centre += STRAP_PITCH


def main():
    for supply in SUPPLIES:
        entries = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in points(supply)]
        if not entries:
            raise SystemExit(f"bump_sources: no feed point for {supply}")
        print(f"sources.{supply} = [")
        for start in range(0, len(entries), 6):
            print("    " + ", ".join(entries[start:start + 6]) + ",")
        print("]")


if __name__ == "__main__":
    main()
