#!/usr/bin/env python3
"""Writes the top's bump feed points into the [power] table of signoff/hiiumaa.toml."""

import re
import sys

# Grid of flow/hiiumaa/pdn.tcl and outline of flow/hiiumaa/floorplan.tcl, in um
CORE = (2.16, 2.16, 240.624, 149.58)
STRAP_OFFSET = 10.0
STRAP_PITCH = 22.5
STRAP_WIDTH = 1.6
STRAP_SPACING = 2.4
ROW_PITCH = 22.5
PLL = (106.32, 2.16, 136.32, 32.16)
PLL_STRAPS = (7.5, 14.5)
# Centres of the PLL's VDDPLL bars on M8, from its own origin
PLL_BAR_FIRST = 4.356
PLL_BAR_PITCH = 6.08

# A bump pad is about 16 um across, so each bump feeds its strap at three
# points 7.5 um apart.
PAD_POINTS = (-7.5, 0.0, 7.5)


# pdngen's offset places a strap's centre.
def strap_centres(first):
    x = CORE[0] + STRAP_OFFSET + first
    while x + STRAP_WIDTH / 2 <= CORE[2]:
        yield x
        x += STRAP_PITCH


def points(x, y):
    return [(x, y + dy) for dy in PAD_POINTS if CORE[1] <= y + dy <= CORE[3]]


def main():
    centre = (CORE[1] + CORE[3]) / 2
    rows = [centre + ROW_PITCH * k for k in range(-3, 4)]
    sources = {"VDD": [], "VSS": []}
    # Checkerboard: VDD on the pair's first strap where pair and row add up
    # even, VSS on its second strap where they add up odd.
    vdd = list(strap_centres(0.0))
    vss = list(strap_centres(STRAP_WIDTH + STRAP_SPACING))
    for pair, x in enumerate(vdd):
        for row, y in enumerate(rows):
            if (pair + row) % 2 == 0:
                sources["VDD"] += points(x, y)
    for pair, x in enumerate(vss):
        for row, y in enumerate(rows):
            if (pair + row) % 2 == 1:
                sources["VSS"] += points(x, y)
    # The two VDDPLL bumps stand over the PLL, one on each of its straps, the
    # first over the PLL's three southern M8 supply bars and the second over
    # its three northern ones. Their feed points lie on the bars, where the
    # straps meet them.
    sources["VDDPLL"] = []
    for strap, bars in zip(PLL_STRAPS, ((0, 1, 2), (2, 3, 4))):
        sources["VDDPLL"] += [(PLL[0] + strap, PLL[1] + PLL_BAR_FIRST + PLL_BAR_PITCH * bar) for bar in bars]

    lines = ["# Bump feed points, written by signoff/bump_sources.py"]
    for net, found in sources.items():
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in found)
        lines.append(f"sources.{net} = [{entries}]")
    block = "\n".join(lines) + "\n# End of bump feed points\n"

    path = sys.argv[1] if len(sys.argv) > 1 else "signoff/hiiumaa.toml"
    with open(path) as file:
        text = file.read()
    pattern = re.compile(r"# Bump feed points, written by .*?# End of bump feed points\n", re.S)
    if pattern.search(text):
        text = pattern.sub(lambda match: block, text)
    else:
        marker = "# Feed points (sources.VDD, sources.VSS, sources.VDDPLL) follow the bump map and are added with the power grid.\n"
        if marker not in text:
            sys.exit("bump_sources: no place for the feed points in " + path)
        text = text.replace(marker, block)
    with open(path, "w") as file:
        file.write(text)
    print(f"bump_sources: {', '.join(f'{net} {len(found)}' for net, found in sources.items())} points")


main()
