#!/usr/bin/env python3
"""Floorplan picture of home_buffer from floorplan_dump.tcl's data: outline, SRAM banks, keep-out, pin groups
and cell density.

    $PYTHON_EXE scripts/floorplan_picture.py DATA PNG --title "run S2, 6_final.odb"
"""
import argparse
import collections
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

DBU = 0.001
BIN = 2.0
MARGIN = (44.0, 26.0, 44.0, 16.0)  # west, south, east, north, in um

BANKS = (
    (re.compile(r"^u_gather\.gen_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$"), "pos"),
    (re.compile(r"^u_rehome\.gen_velocity\[(\d+)\]\.u_sram\.u_macro$"), "vel"),
    (re.compile(r"^u_directory\.g_bank\[(\d+)\]\.u_bucket\.u_macro$"), "dir"),
)

# Pin groups by interface, each with its colour
GROUPS = (
    (re.compile(r"^term_"), "term", 0x2CA02C),
    (re.compile(r"^tuple_"), "tuple", 0x1F77B4),
    (re.compile(r"^intg_out_"), "intg out", 0x9467BD),
    (re.compile(r"^intg_wb_"), "intg wb", 0x9467BD),
    (re.compile(r"^(imp|exp)_"), "link", 0xFF7F0E),
    (re.compile(r"^(clk_|rst_|scan_|test_mode)"), "clocks, resets, scan", 0xD62728),
)

DENSITY = (0xF0F3F8, 0xE1E8F1, 0xCFDAE8, 0xBACADF)
DENSITY_LIMITS = (0.2, 0.35, 0.5)


def read_data(path):
    data = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace("\\", "").split()
            if not words:
                continue
            kind, rest = words[0], words[1:]
            try:
                if kind == "block":
                    data["block"] = rest
                elif kind in ("die", "core"):
                    data[kind] = [float(value) for value in rest]
                elif kind == "blockage":
                    data[kind].append([float(value) for value in rest])
                elif kind == "obstruction":
                    data[kind].append([rest[0]] + [float(value) for value in rest[1:]])
                elif kind == "pin":
                    data[kind].append(rest[:2] + [float(value) for value in rest[2:]])
                elif kind == "macro":
                    data[kind].append(rest[:2] + [float(value) for value in rest[2:]])
                elif kind == "cell":
                    data[kind].append([float(value) for value in rest])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"floorplan_picture.py: {path} line {number} is not understood: {line.strip()}")
    for kind in ("block", "die", "core", "macro", "pin", "cell"):
        if not data[kind]:
            sys.exit(f"floorplan_picture.py: {path} has no {kind}")
    return data


def bank_label(name):
    for pattern, prefix in BANKS:
        match = pattern.match(name)
        if match:
            return f"{prefix} {match.group(1)}"
    sys.exit(f"floorplan_picture.py: macro {name} is no known SRAM bank")


def group_of(name):
    for pattern, label, colour in GROUPS:
        if pattern.match(name):
            return label, colour
    sys.exit(f"floorplan_picture.py: pin {name} is in no interface group")


def box(x1, y1, x2, y2):
    return db.Box(round(x1 / DBU), round(y1 / DBU), round(x2 / DBU), round(y2 / DBU))


def text(cell, layer, string, x, y, height, anchor="centre"):
    """Text as polygons, height in um, placed by its centre, left end or right end at (x, y)."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, DBU, height / generator.dheight())
    bounds = region.bbox()
    dx = {"centre": -bounds.center().x, "left": -bounds.left, "right": -bounds.right}[anchor]
    region.move(round(x / DBU) + dx, round(y / DBU) - bounds.center().y)
    cell.shapes(layer).insert(region)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("png")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    data = read_data(args.data)

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell(data["block"][0])
    layers = {}
    styles = []

    def layer(name, colour, fill=True, frame=None, pattern=0, width=1):
        index = layout.layer(len(layers) + 1, 0)
        layers[name] = index
        styles.append((len(layers), colour, fill, frame, pattern, width))
        return index

    die = data["die"]
    core = data["core"]

    # Cell density, in bins of 2 um
    columns = int(numpy.ceil((die[2] - die[0]) / BIN))
    rows = int(numpy.ceil((die[3] - die[1]) / BIN))
    area = numpy.zeros((columns, rows))
    for x1, y1, x2, y2 in data["cell"]:
        column = min(int((x1 + x2) / 2 / BIN), columns - 1)
        row = min(int((y1 + y2) / 2 / BIN), rows - 1)
        area[column, row] += (x2 - x1) * (y2 - y1)
    density = area / (BIN * BIN)
    limits = (0.0,) + DENSITY_LIMITS + (numpy.inf,)
    density_layers = []
    for level, colour in enumerate(DENSITY):
        index = layer(f"density {level}", colour)
        density_layers.append(index)
        for column, row in zip(*numpy.nonzero((density > limits[level]) & (density <= limits[level + 1]))):
            x = die[0] + column * BIN
            y = die[1] + row * BIN
            top.shapes(index).insert(box(x, y, x + BIN, y + BIN))

    # Outline
    top.shapes(layer("core", 0x909090, fill=False, width=1)).insert(box(*core))
    top.shapes(layer("die", 0x202020, fill=False, width=2)).insert(box(*die))

    # SRAM banks
    macros = layer("macro", 0xF2D7A0, frame=0x9A6A10)
    labels = layer("macro label", 0x303030)
    for name, master, x1, y1, x2, y2 in data["macro"]:
        top.shapes(macros).insert(box(x1, y1, x2, y2))
        text(top, labels, bank_label(name), (x1 + x2) / 2, (y1 + y2) / 2, 3.2)

    # Keep-out: the placement blockage, with the layers that its obstructions close
    keepout = layer("keep-out", 0xC02020, frame=0xC02020, pattern=5, width=2)
    keepout_label = layer("keep-out label", 0x801010)
    for x1, y1, x2, y2 in data["blockage"]:
        top.shapes(keepout).insert(box(x1, y1, x2, y2))
        closed = sorted({name for name, *shape in data["obstruction"] if shape == [x1, y1, x2, y2]})
        text(top, keepout_label, "keep-out", (x1 + x2) / 2, (y1 + y2) / 2 + 1.8, 2.6)
        if closed:
            text(top, keepout_label, f"{closed[0]}-{closed[-1]}", (x1 + x2) / 2, (y1 + y2) / 2 - 1.8, 2.6)

    # Pins on the die edge, by interface and edge
    tick = 2.5
    clusters = collections.defaultdict(list)
    for name, _, x1, y1, x2, y2 in data["pin"]:
        label, colour = group_of(name)
        if label not in layers:
            layer(label, colour)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        if edge == "west":
            shape = box(die[0] - tick, y - 0.3, die[0], y + 0.3)
        elif edge == "east":
            shape = box(die[2], y - 0.3, die[2] + tick, y + 0.3)
        elif edge == "south":
            shape = box(x - 0.3, die[1] - tick, x + 0.3, die[1])
        else:
            shape = box(x - 0.3, die[3], x + 0.3, die[3] + tick)
        top.shapes(layers[label]).insert(shape)
        clusters[(label, edge)].append((name, x, y))

    # A group of a few pins is labelled with their names, on a second line below a larger group. Labels at
    # the sides are wrapped to fit the margin.
    colours = {label: colour for _, label, colour in GROUPS}
    pin_labels = {}
    for (label, edge), pins in sorted(clusters.items()):
        colour = colours[label]
        if colour not in pin_labels:
            pin_labels[colour] = layer(f"label {colour:06x}", colour)
        names = [name for name, _, _ in pins]
        words = f"{label} ({len(pins)})" if len(pins) > 3 else ", ".join(names)
        xs = [x for _, x, _ in pins]
        ys = [y for _, _, y in pins]
        if edge in ("north", "south"):
            y = die[3] + tick + 4.0 if edge == "north" else die[1] - tick - 4.0
            if len(pins) <= 3 and edge == "south":
                y -= 5.0
            text(top, pin_labels[colour], words, (min(xs) + max(xs)) / 2, y, 3.0)
            continue
        lines = [""]
        for word in words.split(", "):
            if lines[-1] and len(lines[-1]) + len(word) > 16:
                lines[-1] += ","
                lines.append(word)
            else:
                lines[-1] = f"{lines[-1]}, {word}" if lines[-1] else word
        x = die[0] - tick - 1.5 if edge == "west" else die[2] + tick + 1.5
        middle = (min(ys) + max(ys)) / 2 + (len(lines) - 1) * 2.25
        for offset, line in enumerate(lines):
            text(top, pin_labels[colour], line, x, middle - offset * 4.5, 3.0, "right" if edge == "west" else "left")

    # Title and density key
    title = layer("title", 0x404040)
    baseline = die[1] - MARGIN[1] + 4.0
    text(top, title, f"{data['block'][0]}, {args.title}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um",
         die[0], baseline, 3.0, "left")
    x = die[2] - 118.0
    text(top, title, "cell area in 2 um bins", x, baseline, 3.0, "left")
    x += 68.0
    for index, limit in zip(density_layers, [f"{100 * limit:.0f}%" for limit in DENSITY_LIMITS] + ["more"]):
        top.shapes(index).insert(box(x, baseline - 1.8, x + 5.0, baseline + 1.8))
        top.shapes(layers["core"]).insert(box(x, baseline - 1.8, x + 5.0, baseline + 1.8))
        text(top, title, limit, x + 6.0, baseline, 2.6, "left")
        x += 16.0

    # Drawing
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                       ("cell-box-visible", "false"), ("ghost-cells-visible", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, colour, fill, frame, pattern, width in styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = frame if frame is not None else colour
        properties.dither_pattern = pattern if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    extent = db.DBox(die[0] - MARGIN[0], die[1] - MARGIN[1], die[2] + MARGIN[2], die[3] + MARGIN[3])
    height = round(args.width * extent.height() / extent.width())
    view.zoom_box(extent)
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, extent, False)
    print(f"floorplan_picture.py: {args.png}, {args.width} x {height}, {len(data['macro'])} macros, "
          f"{len(data['pin'])} pins, {len(data['cell'])} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
