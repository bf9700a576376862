#!/usr/bin/env python3
# ==========================================================================
# pin_list.py  Signal pin shapes of a routed DEF, for a level laid out again
# ==========================================================================
#
# pin_list.py DEF LIST [SOURCE]
# Writes one line a signal pin: name, layer, placement status and the
# shape's corners in database units from the die origin. SOURCE names the
# layout in the file's header.

import re
import sys


def pins(text):
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pin_list: no PINS section")
    for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        places = re.findall(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if len(layers) != 1 or len(places) != 1:
            sys.exit(f"pin_list: pin {name} has {len(layers)} shapes and {len(places)} places")
        layer, x1, y1, x2, y2 = layers[0]
        status, x, y, orientation = places[0]
        if orientation != "N":
            sys.exit(f"pin_list: pin {name} has orientation {orientation}")
        x, y = int(x), int(y)
        yield name, layer, status, x + int(x1), y + int(y1), x + int(x2), y + int(y2)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: pin_list.py DEF LIST [SOURCE]")
    with open(sys.argv[1]) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not design:
        sys.exit("pin_list: no UNITS or DESIGN line")
    lines = [" ".join(str(field) for field in pin) for pin in pins(text)]
    if not lines:
        sys.exit("pin_list: no signal pin")
    source = sys.argv[3] if len(sys.argv) == 4 else sys.argv[1]
    with open(sys.argv[2], "w") as file:
        file.write(f"# Signal pins of {design.group(1)}, written by scripts/pin_list.py from {source}\n")
        file.write(f"# name layer status x1 y1 x2 y2, in units of 1/{units.group(1)} um\n")
        file.write(f"units {units.group(1)}\n")
        file.write("\n".join(lines) + "\n")


main()
