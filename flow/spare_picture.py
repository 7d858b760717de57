# Spare cell picture
import argparse
import os
import re
import subprocess
import sys

import numpy

PIXEL_UM = 1.0
ZOOM = 3
MARGIN = 36
TOP = 8
TITLE_HEIGHT = 44
LEGEND_HEIGHT = 32
SWATCH = 10
SPARE_PIXELS = 2
USED_PIXELS = 7
MARKER_PIXELS = 11
CHARACTER_PIXELS = 5.8

CELL_LEFS = (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef")
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
SPARE_NAME = re.compile(r"spare_(\d+)_[a-z][a-z0-9]*?\d+")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")

# Colours
BLACK = (0, 0, 0)
SHADE_DEPTH = 80
MACRO_FILL = (150, 150, 150)
MACRO_EDGE = (60, 60, 60)
SPARE = (220, 20, 20)
USED = (0, 170, 220)
KIND_COLOURS = {
    "grid": (20, 40, 140),
    "registers": (0, 140, 40),
    "context": (240, 130, 0)}


def read_cell_sizes(lef_folder):
    # Read every standard cell's size from the kit's cell LEFs
    sizes = {}
    for name in CELL_LEFS:
        path = os.path.join(lef_folder, name)
        if not os.path.exists(path):
            sys.exit(f"Spare picture: no cell LEF {path}")
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def macro_size(lef_folder, master):
    path = os.path.join(lef_folder, master + ".lef")
    if not os.path.exists(path):
        sys.exit(f"Spare picture: {master} is no standard cell and has no LEF in {lef_folder}")
    with open(path) as lef:
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read())
    return float(size.group(1)), float(size.group(2))


def read_layout(def_path, lef_folder):
    # Read the die, the macros, the placed cells and the spares from the DEF
    cell_sizes = read_cell_sizes(lef_folder)
    macro_sizes = {}
    die = None
    units = 1000.0
    macros = []
    cells = []
    spares = []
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
                found = COMPONENT.match(line)
                if not found:
                    continue
                name, master = found.groups()
                spare = SPARE_NAME.fullmatch(name)
                place = PLACEMENT.search(line)
                if not place:
                    if spare:
                        sys.exit(f"Spare picture: {name} is not placed")
                    continue

                # Size the component, turned by its orientation
                if master in cell_sizes:
                    width, height = cell_sizes[master]
                else:
                    if master not in macro_sizes:
                        macro_sizes[master] = macro_size(lef_folder, master)
                    width, height = macro_sizes[master]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = float(place.group(1)) / units
                y = float(place.group(2)) / units
                box = (x, y, x + width, y + height)

                # Sort it into spares, macros and ordinary cells
                if spare:
                    spares.append((int(spare.group(1)), name, box))
                elif master not in cell_sizes:
                    macros.append(box)
                elif not master.startswith(FILL_PREFIXES):
                    cells.append(box)
    if die is None:
        sys.exit(f"Spare picture: {def_path} has no DIEAREA")
    return die, macros, numpy.array(cells, dtype=float).reshape(-1, 4), spares


def read_clusters(path):
    # Read each cluster's index, kind and place
    clusters = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] != ["cluster"]:
                continue
            try:
                index = int(words[1])
                kind = words[2]
                x = float(words[3])
                y = float(words[4])
            except (IndexError, ValueError):
                sys.exit(f"Spare picture: {path} line {number} not understood: {line.strip()}")
            if len(words) != 5 or kind not in KIND_COLOURS:
                sys.exit(f"Spare picture: {path} line {number} not understood: {line.strip()}")
            if index in clusters:
                sys.exit(f"Spare picture: {path} names cluster {index} twice")
            clusters[index] = (kind, x, y)
    if not clusters:
        sys.exit(f"Spare picture: {path} names no cluster")
    return clusters


def paint_box(picture, box, die_height, scale, colour, smallest=1):
    # Fill a box given in um, at least the smallest size in pixels across
    left, bottom, right, upper = box
    centre_x = (left + right) / 2 * scale
    centre_y = (die_height - (bottom + upper) / 2) * scale
    width = max((right - left) * scale, smallest)
    height = max((upper - bottom) * scale, smallest)
    x0 = max(int(round(centre_x - width / 2)), 0)
    y0 = max(int(round(centre_y - height / 2)), 0)
    x1 = min(x0 + int(round(width)), picture.shape[1])
    y1 = min(y0 + int(round(height)), picture.shape[0])
    picture[y0:y1, x0:x1] = colour
    return x0, y0, x1, y1


def outline(picture, x0, y0, x1, y1, colour, thickness=1):
    # Draw a rectangle's edges inside the given pixels
    x0 = max(x0, 0)
    y0 = max(y0, 0)
    x1 = min(x1, picture.shape[1])
    y1 = min(y1, picture.shape[0])
    picture[y0:y0 + thickness, x0:x1] = colour
    picture[y1 - thickness:y1, x0:x1] = colour
    picture[y0:y1, x0:x0 + thickness] = colour
    picture[y0:y1, x1 - thickness:x1] = colour


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--image", default="magick")
    parser.add_argument("--used", help="list of the spares that a later ECO took, one name a line")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    print(f"Spare picture: {options.def_path}")
    (die_width, die_height), macros, cells, spares = read_layout(options.def_path, options.lef_folder)
    if not spares:
        sys.exit(f"Spare picture: {options.def_path} holds no spare cells (no instance named spare_<cluster>_<kind><n>)")
    clusters = read_clusters(options.clusters)
    print(f"Spare picture: {len(cells)} placed cells, {len(macros)} macros, {len(spares)} spares, {len(clusters)} clusters")

    # Refuse spares of clusters that the list lacks
    used = {cluster for cluster, _, _ in spares}
    missing = sorted(used - set(clusters))
    if missing:
        names = [name for cluster, name, _ in spares if cluster in missing]
        sys.exit(f"Spare picture: {len(names)} spares name clusters that {options.clusters} lacks: "
                 f"clusters {', '.join(map(str, missing))} (first {names[0]})")
    empty = sorted(set(clusters) - used)
    if empty:
        print(f"Spare picture: {len(empty)} clusters without spares: {', '.join(map(str, empty))}")

    # Read the spares that a later ECO took
    used_names = set()
    if options.used:
        with open(options.used) as handle:
            used_names = {line.strip() for line in handle if line.strip()}
        unknown = sorted(used_names - {name for _, name, _ in spares})
        if unknown:
            sys.exit(f"Spare picture: {options.used} names {len(unknown)} cells that are no spares (first {unknown[0]})")

    # Shade the cell area in each pixel
    columns = int(numpy.ceil(die_width / PIXEL_UM))
    rows = int(numpy.ceil(die_height / PIXEL_UM))
    centre_x = (cells[:, 0] + cells[:, 2]) / 2
    centre_y = (cells[:, 1] + cells[:, 3]) / 2
    column = numpy.clip((centre_x / PIXEL_UM).astype(int), 0, columns - 1)
    row = numpy.clip(rows - 1 - (centre_y / PIXEL_UM).astype(int), 0, rows - 1)
    area = numpy.zeros((rows, columns))
    numpy.add.at(area, (row, column), (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1]))
    shade = 255 - SHADE_DEPTH * numpy.clip(area / PIXEL_UM ** 2, 0.0, 1.0)
    picture = shade.astype(numpy.uint8)[:, :, None].repeat(3, axis=2)
    picture = picture.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)
    scale = ZOOM / PIXEL_UM

    # Paint the macros, then the spares over the cells
    for box in macros:
        x0, y0, x1, y1 = paint_box(picture, box, die_height, scale, MACRO_FILL)
        outline(picture, x0, y0, x1, y1, MACRO_EDGE)
    for _, _, box in spares:
        paint_box(picture, box, die_height, scale, SPARE, SPARE_PIXELS)
    for _, name, box in spares:
        if name in used_names:
            x0, y0, x1, y1 = paint_box(picture, box, die_height, scale, USED, USED_PIXELS)
            outline(picture, x0, y0, x1, y1, BLACK)

    # Mark each cluster in its kind's colour
    for kind, x, y in clusters.values():
        x0 = int(round(x * scale)) - MARKER_PIXELS // 2
        y0 = int(round((die_height - y) * scale)) - MARKER_PIXELS // 2
        outline(picture, x0, y0, x0 + MARKER_PIXELS, y0 + MARKER_PIXELS, KIND_COLOURS[kind], 2)

    # Frame the die and add the legend strip
    height, width = picture.shape[:2]
    canvas = numpy.full((TOP + height + 2 + LEGEND_HEIGHT, width + 2 * MARGIN, 3), 255, dtype=numpy.uint8)
    canvas[TOP:TOP + height, MARGIN:MARGIN + width] = picture
    outline(canvas, MARGIN - 1, TOP - 1, MARGIN + width + 1, TOP + height + 1, BLACK)
    legend = [
        ("spare cell", SPARE, None),
        *([("spare in use", USED, BLACK)] if used_names else []),
        ("grid cluster", None, KIND_COLOURS["grid"]),
        ("register cluster", None, KIND_COLOURS["registers"]),
        ("context cluster", None, KIND_COLOURS["context"]),
        ("macro", MACRO_FILL, MACRO_EDGE),
        ("standard cells", (255 - SHADE_DEPTH,) * 3, None)]
    spans = [SWATCH + 5 + int(len(label) * CHARACTER_PIXELS) + 18 for label, _, _ in legend]
    x = max((canvas.shape[1] - sum(spans)) // 2, 0)
    swatch_y = TOP + height + 2 + (LEGEND_HEIGHT - SWATCH) // 2
    labels = []
    for (label, fill, edge), span in zip(legend, spans):
        if fill:
            canvas[swatch_y:swatch_y + SWATCH, x:x + SWATCH] = fill
        if edge:
            outline(canvas, x, swatch_y, x + SWATCH, swatch_y + SWATCH, edge, 1 if fill else 2)
        labels.append((x + SWATCH + 5, label))
        x += span

    # Write the raw picture, then label it and cut it to 64 colours
    raw = options.output + ".ppm"
    with open(raw, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (canvas.shape[1], canvas.shape[0]))
        handle.write(canvas.tobytes())
    label_y = TITLE_HEIGHT + swatch_y - 3
    subtitle = f"{len(spares)} spare cells in {len(clusters)} clusters, {len(cells)} placed cells"
    if used_names:
        subtitle = f"{len(spares)} spare cells in {len(clusters)} clusters, {len(used_names)} in use, {len(cells)} placed cells"
    command = [
        options.image, raw, "-background", "white", "-gravity", "north", "-splice", f"0x{TITLE_HEIGHT}",
        "-font", "DejaVu-Sans", "-pointsize", "14", "-fill", "black",
        "-annotate", "+0+4", options.title, "-pointsize", "12", "-annotate", "+0+24", subtitle,
        "-gravity", "northwest", "-pointsize", "11"]
    for label_x, label in labels:
        command += ["-annotate", f"+{label_x}+{label_y}", label]
    command += ["+dither", "-colors", "64", "-strip", options.output]
    result = subprocess.run(command)
    os.remove(raw)
    if result.returncode != 0 or not os.path.exists(options.output):
        sys.exit(f"Spare picture: {options.image} did not write {options.output}")
    print(f"Spare picture: {len(spares)} spares drawn, {len(clusters)} clusters drawn, {options.output}")


if __name__ == "__main__":
    main()
