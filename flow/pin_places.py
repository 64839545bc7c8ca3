#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_places.py   Pin table of a floorplan DEF, for the floorplan
# ----------------------------------------------------------------------------
"""Writes flow/pin_places.tcl from the pins of a floorplan DEF: each pin's
edge and its distance along that edge from the die's south-west corner.

    pin_places.py FLOORPLAN.def SOURCE > flow/pin_places.tcl
"""

import re
import sys

EDGES = ("west", "north", "east", "south")


def main():
    path, source = sys.argv[1], sys.argv[2]
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)

    places = {edge: [] for edge in EDGES}
    for name, x, y in re.findall(r"^\s*- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins, re.M | re.S):
        x, y = int(x), int(y)
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(gaps, key=gaps.get)
        along = y - die[1] if edge in ("west", "east") else x - die[0]
        places[edge].append((along / units, name))

    print("# " + "-" * 76)
    print("# pin_places.tcl   Pin places of release 1.2, by edge")
    print("# " + "-" * 76)
    print()
    print(f"# Written by flow/pin_places.py from the floorplan of {source}.")
    print("# Each pin's distance along its edge from the die's south-west corner, in um.")
    print("# West and east pins are ordered from south to north, south and north pins")
    print("# from west to east, on a die of the side given.")
    print(f"set pin_places_side {(die[2] - die[0]) / units:.3f}")
    print("set pin_places {")
    for edge in EDGES:
        print(f"    {edge} {{")
        for along, name in sorted(places[edge]):
            print(f"        {name:<18}{along:7.3f}")
        print("    }")
    print("}")


if __name__ == "__main__":
    main()
