#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay
import numpy

UNITS = [
    ("pixel_input", "#1f77b4"),
    ("line_store", "#ff7f0e"),
    ("block_former", "#2ca02c"),
    ("flatness", "#d62728"),
    ("transform", "#9467bd"),
    ("sizer", "#8c564b"),
    ("rate_control", "#e377c2"),
    ("packer", "#17becf"),
    ("rate_buffer", "#bcbd22"),
    ("link_output", "#1a237e"),
    ("reg_block", "#6b8e23"),
    ("clock_reset", "#800000"),
    ("tap_controller", "#ff1493"),
    ("mbist", "#ffd700"),
]
FLOW_PREFIXES = ("hold", "rebuffer", "clkbuf", "clk_reg_delay_", "load_slew", "remap",
                 "input", "output", "scan_", "macro_clock_")
FLOW_COLOR = "#a8a8a8"
TOP_COLOR = "#404040"
STRAP_COLOR = "#c4c9e4"
MACRO_COLOR = "#000000"
SPARE_COLOR = "#00ff00"
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}
STRAP_LAYERS = {"M8", "M9"}
MACRO_LABELS = {"line_store": "line store", "rate_buffer": "rate buffer", "rate_control": "rate"}

# picture sizes in pixels
MARGIN = 8
LEGEND_GAP = 14
TEXT_HEIGHT = 11
SWATCH = 11
ROW_PITCH = 17
MIN_DENSITY = 0.1


class PictureError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "CORE", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(lines):
    pending = []
    for line in lines:
        pending.extend(line.split())
        if pending and pending[-1] == ";":
            yield pending
            pending = []
        elif pending and pending[-1].endswith(";"):
            pending[-1] = pending[-1][:-1]
            yield pending
            pending = []


def read_def(path):
    design = {"units": 1000, "die": None, "components": [], "straps": []}
    section = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise PictureError(f"{path}: only rectangular die areas are drawn")
                    design["die"] = db.Box(*numbers)
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                    declared = int(words[1])
                    body = []
                elif words[0] == "NETS":
                    break
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS":
                    design["components"] = [parse_component(words) for words in statements(body)]
                    if len(design["components"]) != declared:
                        raise PictureError(f"{path}: {len(design['components'])} of {declared} components read")
                else:
                    design["straps"] = parse_straps(body)
                section = None
            else:
                body.append(line)
    if design["die"] is None:
        raise PictureError(f"{path}: no DIEAREA")
    if section:
        raise PictureError(f"{path}: no END {section}")
    return design


def parse_component(words):
    if words[0] != "-" or len(words) < 3:
        raise PictureError(f"unparsed component: {' '.join(words)}")
    component = {"name": words[1].replace("\\", ""), "master": words[2], "location": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component["location"] = (int(words[index + 2]), int(words[index + 3]))
            component["orient"] = words[index + 5]
    return component


def parse_straps(lines):
    straps = []
    for line in lines:
        match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+(.*)", line)
        if not match or match.group(1) not in STRAP_LAYERS or int(match.group(2)) == 0:
            continue
        width = int(match.group(2))
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(3))
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous:
                straps.append(db.Path([db.Point(*previous), db.Point(x, y)], width).polygon())
            previous = (x, y)
    return straps


def footprint(component, masters, dbu):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise PictureError(f"no LEF size for {component['master']} ({component['name']})")
    width, height = (round(size / dbu) for size in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return db.Box(x, y, x + width, y + height)


def classify(name, unit_names):
    first = name.split(".")[0]
    if first.startswith("u_") and first[2:] in unit_names:
        return first[2:]
    if name.startswith(FLOW_PREFIXES):
        return "flow"
    return "top"


def macro_labels(macros):
    by_unit = defaultdict(list)
    for name, box in macros:
        by_unit[name.split(".")[0].removeprefix("u_")].append((name, box))
    labels = []
    for unit, members in by_unit.items():
        title = MACRO_LABELS.get(unit, unit.replace("_", " "))
        members.sort()
        for index, (name, box) in enumerate(members):
            if len(members) > 1:
                labels.append((f"{title} {index}", box))
            else:
                leaf = [part for part in name.split(".") if part != "u_macro"][-1]
                labels.append((f"{title} {leaf.removeprefix('u_')}", box))
    return labels


def text_region(text, height, dbu):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, dbu, height * dbu / generator.dheight())


def text_size(text, height, dbu):
    box = text_region(text, height, dbu).bbox()
    return box.width(), box.height()


def place_label(cell, layer, back_layer, text, box, height, dbu):
    margin = round(height * 0.5)
    width, _ = text_size(text, height, dbu)
    if width + 2 * margin <= box.width():
        region = text_region(text, height, dbu)
        shift = db.Trans(box.center().x - region.bbox().center().x, box.center().y - region.bbox().center().y)
    elif width + 2 * margin <= box.height():
        region = text_region(text, height, dbu).transformed(db.Trans(db.Trans.R90))
        shift = db.Trans(box.center().x - region.bbox().center().x, box.center().y - region.bbox().center().y)
    else:
        region = text_region(text, height, dbu)
        shift = db.Trans(box.center().x - region.bbox().center().x, box.top + margin - region.bbox().bottom)
        cell.shapes(back_layer).insert(region.transformed(shift).bbox().enlarged(margin // 2))
    cell.shapes(layer).insert(region.transformed(shift))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=760)
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare cells, drawn apart")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_path)
    if not design["components"]:
        raise PictureError(f"{args.def_path}: no components")

    # sort cells by unit
    dbu = 1.0 / design["units"]
    unit_names = [unit for unit, _ in UNITS]
    cells = defaultdict(list)
    macros = []
    spares = []
    for component in design["components"]:
        if component["location"] is None:
            raise PictureError(f"{component['name']} is not placed")
        master_class = masters.get(component["master"], {}).get("class", "")
        box = footprint(component, masters, dbu)
        if master_class.startswith("BLOCK"):
            macros.append((component["name"], box))
        elif args.spare_prefix and component["name"].startswith(args.spare_prefix):
            spares.append(box)
        elif not PHYSICAL_CLASSES.intersection(master_class.split()):
            cells[classify(component["name"], unit_names)].append(box)
    empty = [unit for unit in unit_names if not cells[unit]]
    if empty:
        raise PictureError(f"no cells for unit(s) {', '.join(empty)}")

    counts = Counter({group: len(boxes) for group, boxes in cells.items()})
    print(" ".join(f"{group}={counts[group]}" for group in unit_names + ["flow", "top"]), f"macros={len(macros)}",
          f"spares={len(spares)}")

    # scale from the legend width
    legend = [(unit.replace("_", " "), unit) for unit in unit_names]
    legend += [("repair and clock buffers", "flow"), ("top-level logic", "top")]
    legend += [("SPARE CELLS", "spare")] if spares else []
    legend += [("SRAM macro", "macro"), ("M8/M9 power straps", "strap")]
    die = design["die"]
    probe = 1000
    label_width = max(text_size(text, probe, dbu)[0] for text, _ in legend) * TEXT_HEIGHT / probe
    scale = (args.width - 2 * MARGIN - LEGEND_GAP - SWATCH - 6 - label_width) / die.width()
    pixel = 1.0 / scale
    height = max(round(die.height() * scale) + 2 * MARGIN, len(legend) * ROW_PITCH + 2 * MARGIN)

    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("picture")
    layers = {}
    for key in unit_names + ["flow", "top", "strap", "spare", "macro", "die", "label_back", "text"]:
        layers[key] = layout.layer(len(layers) + 1, 0)

    # each pixel takes the group with the most cell area in its 3 x 3 neighbourhood
    groups = unit_names + ["flow", "top"]
    columns = math.ceil(die.width() / pixel)
    rows = math.ceil(die.height() / pixel)
    area = numpy.zeros((len(groups), rows + 2, columns + 2))
    for number, group in enumerate(groups):
        for box in cells[group]:
            column = int((box.center().x - die.left) / pixel) + 1
            row = int((box.center().y - die.bottom) / pixel) + 1
            area[number, row, column] += box.area()
    window = sum(area[:, 1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1))
    winner = numpy.where(window.sum(axis=0) >= MIN_DENSITY * 9 * pixel * pixel, window.argmax(axis=0), -1)
    for number, group in enumerate(groups):
        region = db.Region()
        for row, column in zip(*numpy.nonzero(winner == number)):
            region.insert(db.Box(die.left + round(column * pixel), die.bottom + round(row * pixel),
                                 die.left + round((column + 1) * pixel), die.bottom + round((row + 1) * pixel)))
        top.shapes(layers[group]).insert(region.merged())
    shown = numpy.bincount(winner[winner >= 0], minlength=len(groups))
    print(" ".join(f"{group}={count}" for group, count in zip(groups, shown)), "pixels")
    if not shown[groups.index("top")]:
        legend.remove(("top-level logic", "top"))

    # straps as one-pixel centre lines
    line = max(1, round(pixel))
    for polygon in design["straps"]:
        box = polygon.bbox()
        if box.width() > box.height():
            top.shapes(layers["strap"]).insert(db.Box(box.left, box.center().y - line // 2, box.right, box.center().y + line // 2))
        else:
            top.shapes(layers["strap"]).insert(db.Box(box.center().x - line // 2, box.bottom, box.center().x + line // 2, box.top))
    top.shapes(layers["die"]).insert(die)

    # spare islands as their cells, a pixel wider all round so that an island of a few microns shows
    region = db.Region()
    for box in spares:
        region.insert(box.enlarged(round(pixel)))
    top.shapes(layers["spare"]).insert(region.merged())

    # macros with their labels
    label_height = round(TEXT_HEIGHT * pixel)
    for text, box in macro_labels(macros):
        top.shapes(layers["macro"]).insert(box)
        place_label(top, layers["text"], layers["label_back"], text, box, label_height, dbu)

    # legend
    left = die.right + round(LEGEND_GAP * pixel)
    for row, (text, key) in enumerate(legend):
        y_top = die.top - round(row * ROW_PITCH * pixel)
        swatch = db.Box(left, y_top - round(SWATCH * pixel), left + round(SWATCH * pixel), y_top)
        if key == "strap":
            center = swatch.center()
            top.shapes(layers["strap"]).insert(db.Box(swatch.left, center.y - line // 2, swatch.right, center.y + line // 2))
            top.shapes(layers["strap"]).insert(db.Box(center.x - line // 2, swatch.bottom, center.x + line // 2, swatch.top))
        else:
            top.shapes(layers[key]).insert(swatch)
        region = text_region(text, label_height, dbu)
        shift = db.Trans(swatch.right + round(6 * pixel) - region.bbox().left,
                         swatch.center().y - region.bbox().center().y)
        top.shapes(layers["text"]).insert(region.transformed(shift))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add(key, fill, frame=None, width=1):
        properties = lay.LayerProperties()
        properties.source = f"{layers[key] + 1}/0@{index + 1}"
        if fill:
            properties.fill_color = int(fill.lstrip("#"), 16)
            properties.dither_pattern = 0
        else:
            properties.dither_pattern = 1
        properties.frame_color = int((frame or fill).lstrip("#"), 16)
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # the last layer in the list is drawn on top
    add("flow", FLOW_COLOR)
    add("top", TOP_COLOR)
    for unit, color in UNITS:
        add(unit, color)
    add("strap", STRAP_COLOR)
    add("spare", SPARE_COLOR, frame="#000000")
    add("macro", None, frame=MACRO_COLOR, width=2)
    add("die", None, frame="#000000")
    add("label_back", "#ffffff")
    add("text", "#000000")

    corner = db.DPoint(die.left - MARGIN * pixel, die.top + MARGIN * pixel)
    target = db.DBox(corner.x, corner.y - height * pixel, corner.x + args.width * pixel, corner.y)
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, target * dbu, False)
    print(f"wrote {args.png} ({args.width} x {height} px)")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError) as error:
        print(f"unit_picture: {error}", file=sys.stderr)
        sys.exit(1)
