#!/usr/bin/env python3
"""SPEF with scaled wires."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--scale", type=float, required=True, help="factor on every resistance and capacitance")
    arguments = parser.parse_args()

    # Scale the values of the capacitance and resistance sections and the nets' totals
    section = None
    scaled = 0
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                words = line.split()
                words[2] = f"{float(words[2]) * arguments.scale:.6g}"
                line = " ".join(words) + "\n"
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*END", "*CONN")):
                section = None
            elif section and re.match(r"^\d+ ", line):
                words = line.split()
                words[-1] = f"{float(words[-1]) * arguments.scale:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
            target.write(line)
    if scaled == 0:
        raise SystemExit(f"scale_spef: no value found in {arguments.input}")
    print(f"scale_spef: {scaled} values scaled by {arguments.scale} into {arguments.output}")


if __name__ == "__main__":
    main()
