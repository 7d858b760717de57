# Static drop picture
import argparse
import hashlib
import os
import re
import subprocess
import sys

import numpy

PIXEL_UM = 1.0
ZOOM = 3
BAR_HEIGHT = 14
MARGIN = 24

# Colour ramp from no drop to the scale's top
RAMP = numpy.array([
    (48, 18, 59), (65, 69, 171), (70, 117, 237), (57, 162, 252), (27, 207, 212),
    (36, 236, 166), (97, 252, 108), (164, 252, 59), (209, 232, 52), (243, 198, 58),
    (254, 155, 45), (243, 99, 21), (217, 56, 6), (177, 25, 1), (122, 4, 3)], dtype=float)
EMPTY = (224, 224, 224)


def colours(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(RAMP) - 1)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[high] * weight).astype(numpy.uint8)


def supply_volts(map_path, net):
    # Take the supply from the analysis log, or from the source points of a shift window run
    folder = os.path.dirname(map_path)
    log = os.path.join(folder, "VDD.log")
    if os.path.exists(log):
        with open(log) as handle:
            found = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", handle.read())
        if found:
            return float(found.group(1))
    sources = os.path.join(folder, "VDD.vsrc")
    if os.path.exists(sources):
        with open(sources) as handle:
            return float(handle.readline().split(",")[3])
    sys.exit(f"IR picture: no supply voltage beside {map_path} (VDD.log or VDD.vsrc)")


def read_layout(def_path, lef_folder):
    # Read the die and the macros' outlines from the DEF, with their sizes from the kit's LEF
    die = None
    units = 1000.0
    macros = []
    sizes = {}
    with open(def_path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+(\S+)\s+(fake\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if found:
                    master = found.group(2)
                    if master not in sizes:
                        with open(os.path.join(lef_folder, master + ".lef")) as lef:
                            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read())
                        sizes[master] = (float(size.group(1)), float(size.group(2)))
                    width, height = sizes[master]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = float(found.group(3)) / units
                    y = float(found.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"IR picture: {def_path} has no DIEAREA")
    return die, macros


def layout_checksum(record_path, def_path):
    # Name the layout that the run read, by the checksum that the run's record gives the DEF
    # A record may name several DEFs (an ECO's sign-off also reads its start's DEF), so the
    # checksum is the one recorded for this DEF's path.
    with open(record_path) as handle:
        text = handle.read()
    path = re.escape(def_path)
    found = re.search(rf'^([0-9a-f]{{64}})\s+{path}\s*$|"{path}":\s*"([0-9a-f]{{64}})"', text, re.MULTILINE)
    if not found:
        sys.exit(f"IR picture: {record_path} names no checksum for {def_path}")
    return found.group(1) or found.group(2)


def read_map(map_path):
    # Read the terminal voltages of every cell
    try:
        table = numpy.loadtxt(map_path, delimiter=",", skiprows=1, usecols=(3, 4, 5))
    except ValueError as error:
        sys.exit(f"IR picture: {map_path} not understood: {error}")
    if table.ndim != 2 or len(table) == 0:
        sys.exit(f"IR picture: {map_path} holds no voltages")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--image", default="magick")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    print(f"IR picture: {options.map}")
    supply = supply_volts(options.map, options.net)
    checksum = layout_checksum(options.record, options.def_path)
    title = f"{options.title}, layout DEF {checksum[:8]}"

    # Refuse outlines from another layout than the map's
    digest = hashlib.sha256()
    with open(options.def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    if digest.hexdigest() != checksum:
        sys.exit(f"IR picture: {options.map} is of DEF {checksum[:8]}, but {options.def_path} is {digest.hexdigest()[:8]}")
    (die_width, die_height), macros = read_layout(options.def_path, options.lef_folder)
    table = read_map(options.map)
    voltage = table[:, 2]
    drop_mv = 1000.0 * (supply - voltage if options.net == "VDD" else voltage)

    # Keep the worst drop in each pixel
    columns = int(numpy.ceil(die_width / PIXEL_UM))
    rows = int(numpy.ceil(die_height / PIXEL_UM))
    column = numpy.clip((table[:, 0] / PIXEL_UM).astype(int), 0, columns - 1)
    row = numpy.clip(rows - 1 - (table[:, 1] / PIXEL_UM).astype(int), 0, rows - 1)
    worst = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(worst, (row, column), drop_mv)

    # Choose a round scale above the worst drop
    peak = float(drop_mv.max())
    top = next(step for step in (1, 2, 2.5, 4, 5, 8, 10, 12, 15, 16, 20, 25, 30, 40, 50, 100) if step >= peak)

    # Paint the map, the macros and the colour bar
    picture = numpy.empty((rows, columns, 3), dtype=numpy.uint8)
    picture[:] = EMPTY
    filled = numpy.isfinite(worst)
    picture[filled] = colours(worst[filled] / top)
    picture = picture.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)
    scale = ZOOM / PIXEL_UM
    for left, bottom, right, upper in macros:
        x0 = int(left * scale)
        x1 = min(int(right * scale), picture.shape[1] - 1)
        y0 = max(int((die_height - upper) * scale), 0)
        y1 = min(int((die_height - bottom) * scale), picture.shape[0] - 1)
        picture[y0:y1 + 1, [x0, x1]] = 0
        picture[[y0, y1], x0:x1 + 1] = 0
    width = picture.shape[1]
    bar = colours(numpy.linspace(0.0, 1.0, width))[None, :, :].repeat(BAR_HEIGHT, axis=0)
    gap = numpy.full((MARGIN // 2, width, 3), 255, dtype=numpy.uint8)
    below = numpy.full((MARGIN, width, 3), 255, dtype=numpy.uint8)
    canvas = numpy.concatenate([picture, gap, bar, below])

    # Write the raw picture, then label it and cut it to 64 colours
    raw = options.output + ".ppm"
    with open(raw, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (canvas.shape[1], canvas.shape[0]))
        handle.write(canvas.tobytes())
    label_y = picture.shape[0] + MARGIN // 2 + BAR_HEIGHT + 2
    subtitle = f"{options.net} drop, worst {peak:.2f} mV of {1000 * supply:.0f} mV ({peak / (10 * supply):.2f}%)"
    command = [
        options.image, raw, "-background", "white", "-gravity", "north", "-splice", "0x44",
        "-font", "DejaVu-Sans", "-pointsize", "14", "-fill", "black",
        "-annotate", "+0+4", title, "-pointsize", "12", "-annotate", "+0+24", subtitle,
        "-gravity", "northwest",
        "-annotate", f"+2+{label_y + 44}", "0 mV",
        "-gravity", "north", "-annotate", f"+0+{label_y + 44}", f"{top / 2:g} mV",
        "-gravity", "northeast", "-annotate", f"+2+{label_y + 44}", f"{top:g} mV",
        "+dither", "-colors", "64", "-strip", options.output]
    result = subprocess.run(command)
    os.remove(raw)
    if result.returncode != 0 or not os.path.exists(options.output):
        sys.exit(f"IR picture: {options.image} did not write {options.output}")
    print(f"IR picture: {options.output}, worst {peak:.2f} mV, scale 0 to {top:g} mV, "
          f"{os.path.getsize(options.output)} bytes")


if __name__ == "__main__":
    main()
