# Wire length by layer of chosen nets
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_wires(def_path, names):
    # Sum each chosen net's routed segments by layer
    units = 1000.0
    lengths = {name: defaultdict(float) for name in names}
    with open(def_path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"Net layers: {def_path} has no NETS section")
    for statement in text[start:end].split(";"):
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found:
            continue
        name = found.group(1).replace("\\", "")
        if name not in lengths:
            continue
        for piece in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            points = []
            for x, y in POINT.findall(piece):
                previous = points[-1] if points else (0.0, 0.0)
                points.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[name][layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="one net name a line")
    options = parser.parse_args()
    with open(options.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    lengths = read_wires(options.def_path, names)
    layers = sorted({layer for per_net in lengths.values() for layer in per_net}, key=lambda name: (len(name), name))
    unrouted = [name for name in names if not lengths[name]]
    print(f"Net layers: {len(names)} nets of {options.nets} in {options.def_path}, {len(unrouted)} without wires")
    for layer in layers:
        nets = sum(1 for name in names if lengths[name].get(layer, 0.0) > 0)
        total = sum(lengths[name].get(layer, 0.0) for name in names)
        print(f"{layer:4s} {nets:4d} nets {total:9.1f} um")
    print(f"all  {len(names) - len(unrouted):4d} nets {sum(sum(v.values()) for v in lengths.values()):9.1f} um")


if __name__ == "__main__":
    main()
