#!/usr/bin/env python3
"""Write place_pin commands that put every signal pin where a DEF has it."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("output")
arguments = parser.parse_args()

# Read the PINS section
units = None
section = []
inside = False
with open(arguments.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            section.append(line)
if units is None or not section:
    sys.exit(f"pins: {arguments.def_file} has no units or no PINS section")

# One command for each signal pin with a single shape
commands = []
for entry in " ".join(section).split(";"):
    if not entry.strip():
        continue
    name = re.match(r"\s*-\s+(\S+)", entry)
    if not name:
        sys.exit(f"pins: entry not understood: {entry.strip()[:100]}")
    if "+ SPECIAL" in entry:
        continue
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if len(shapes) != 1 or not place or place.group(4) != "N":
        sys.exit(f"pins: {name.group(1)} is not one shape placed north: {entry.strip()[:100]}")
    layer, x0, y0, x1, y1 = shapes[0][0], *map(int, shapes[0][1:])
    x, y = int(place.group(2)), int(place.group(3))
    centre_x = (x + (x0 + x1) / 2) / units
    centre_y = (y + (y0 + y1) / 2) / units
    commands.append(f"place_pin -pin_name {{{name.group(1)}}} -layer {layer} -location {{{centre_x:.4f} {centre_y:.4f}}} "
                    f"-pin_size {{{(x1 - x0) / units:.4f} {(y1 - y0) / units:.4f}}} -placed_status")

# Write the commands
with open(arguments.output, "w") as out:
    out.write(f"# Pins of {arguments.def_file}, written by flow/pins_from_def.py\n")
    out.write("\n".join(commands) + "\n")
print(f"pins: {len(commands)} signal pins of {arguments.def_file} written to {arguments.output}")
