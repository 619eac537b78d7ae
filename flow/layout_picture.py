import argparse
import fnmatch
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

TRUNK_NET = re.compile(r"clk_core_(root|trunk_.+|gates_.+)")
TRUNK_BUFFER = re.compile(r"clk_core_(trunk|tap|gates)_.+_buffer")
GATE_TAP = re.compile(r"clk_core_gates_[a-z]+_\d+_\d+")
FILLER = re.compile(r"sg13g2_(fill|decap)_")
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOROUTE"}
SWAPPED = {"E", "W", "FE", "FW", "R90", "R270", "MX90", "MY90"}

WIDTH = 900
TRUNK_WIDTH = 10.0
TAP_WIDTH = 4.0
BIN = 12.0
SMOOTH = 2

# the view's stroke font, its glyphs from DESCENT below the base line to
# ASCENT above it, in text heights
TEXT_FONT = 2
ASCENT = 1.15
DESCENT = 0.2
MIDDLE = (ASCENT - DESCENT) / 2

REGION_COLOURS = {
    "seam_lane0": 0x1b9e77,
    "seam_lane1": 0xd95f02,
    "seam_lane2": 0x7570b3,
    "bus_stage1": 0x0b84a5,
    "bus_stage2": 0xa6761d,
    "clock_switch": 0xe7298a,
}
SPARE_COLOURS = [0x66a61e, 0x1f78b4, 0x6a3d9a, 0xb15928]
DENSITY_GREYS = [0xf0f0f0, 0xe4e4e4, 0xd4d4d4]


def fail(message):
    sys.exit("layout_picture: " + message)


def sram_lefs():
    script = "source flow/settings.tcl\nputs [list {*}$sram_lefs]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail("cannot read the flow settings: " + result.stderr.strip())
    return result.stdout.split()


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def points_of(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def wires_of(statement):
    # one wire per ROUTED or NEW element, without its RECT and VIRTUAL patches
    wires = []
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    routing = False
    points = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if points:
                wires.append(points)
                points = []
            routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTE_STARTS
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            if points:
                wires.append(points)
            points = []
        elif token in ("RECT", "VIRTUAL"):
            index = tokens.index(")", index) + 1
            continue
        elif token == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index = tokens.index(")", index) + 1
            continue
        index += 1
    if points:
        wires.append(points)
    return [wire for wire in wires if len(set(wire)) > 1]


def read_def(path, only_regions=False):
    design = {"name": "layout", "units": None, "die": None, "rows": [], "regions": {}, "components": [],
              "nets": {}, "sections": set(), "complete": False}
    section = None
    statement = []
    keep = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        try:
            for line in stream:
                if section == "NETS":
                    if statement:
                        if keep:
                            statement.append(line)
                        if line.rstrip().endswith(";"):
                            if keep:
                                design["nets"][name] = wires_of(" ".join(statement))
                            statement = []
                        continue
                    words = line.split(None, 2)
                    if not words:
                        continue
                    if words[0] == "END":
                        design["sections"].add(section)
                        section = None
                    elif words[0] == "-" and len(words) > 1:
                        name = words[1]
                        keep = TRUNK_NET.fullmatch(name) is not None
                        if line.rstrip().endswith(";"):
                            if keep:
                                design["nets"][name] = []
                        else:
                            statement = [line]
                    continue

                if section in ("REGIONS", "COMPONENTS"):
                    if not statement and line.lstrip().startswith("END "):
                        design["sections"].add(section)
                        if only_regions and section == "REGIONS":
                            return design
                        section = None
                        continue
                    statement.append(line)
                    if not line.rstrip().endswith(";"):
                        continue
                    text = " ".join(statement)
                    statement = []
                    words = text.split()
                    if len(words) < 2 or words[0] != "-":
                        continue
                    if section == "REGIONS":
                        corners = points_of(text.split("+")[0])
                        boxes = [db.Box(*corners[i], *corners[i + 1]) for i in range(0, len(corners) - 1, 2)]
                        design["regions"][words[1]] = boxes
                    else:
                        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                        if placed:
                            design["components"].append(
                                (words[1], words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4)))
                    continue

                if section is not None:
                    if line.lstrip().startswith("END " + section):
                        design["sections"].add(section)
                        section = None
                    continue

                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) > 1:
                    design["name"] = words[1]
                elif words[0] == "UNITS" and len(words) > 3:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = points_of(line)
                    if corners:
                        xs = [x for x, _ in corners]
                        ys = [y for _, y in corners]
                        design["die"] = db.Box(min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW" and len(words) >= 12:
                    design["rows"].append(tuple(int(words[i]) for i in (3, 4, 7, 9, 11)))
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    design["complete"] = True
                elif len(words) >= 2 and words[-1] == ";" and words[1].isdigit() and words[0].isupper():
                    section = words[0]
                    statement = []
        except UnicodeDecodeError:
            fail(f"{path} is not a DEF file")
    return design


def core_box(rows):
    # a row gives its origin, site count and step, not its height, so the
    # height is taken as the smallest pitch between rows
    ys = sorted({y for _, y, _, _, _ in rows})
    pitches = [b - a for a, b in zip(ys, ys[1:]) if b > a]
    height = min(pitches) if pitches else 0
    x0 = min(x for x, _, _, _, _ in rows)
    x1 = max(x + count * step for x, _, count, _, step in rows)
    return db.Box(x0, ys[0], x1, ys[-1] + height)


def memory_name(instance):
    parts = [part for part in instance.split(".") if part != "u_macro"]
    name = parts[-1] if parts else instance
    return name[2:] if name.startswith("u_") else name


def add_layer(view, layout, number, fill, frame=None, pattern=0, width=1, style=None):
    index = layout.layer(number, 0)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = pattern
    node.width = width
    if style is not None:
        node.line_style = style
    view.insert_layer(view.end_layers(), node)
    return layout.cell(0).shapes(index)


def text_width(text, size):
    return len(text) * size * 0.95


def label(shapes, text, x, y, size, halign=db.HAlign.HAlignLeft):
    item = db.DText(text, db.DTrans(db.DVector(x, y)))
    item.size = size
    item.font = TEXT_FONT
    item.halign = halign
    shapes.insert(item)


def main():
    parser = argparse.ArgumentParser(description="Draw the routed layout as a small PNG.")
    parser.add_argument("def_file", metavar="ROUTED.def")
    parser.add_argument("image", metavar="OUTPUT.png")
    parser.add_argument("--fences", metavar="PLACED.def",
                        help="DEF whose regions are drawn where the routed DEF has none of that name")
    parser.add_argument("--width", type=int, default=WIDTH)
    arguments = parser.parse_args()

    path = arguments.def_file
    design = read_def(path)
    if not design["complete"]:
        fail(f"{path} has no END DESIGN, it is cut off or not a DEF file")
    if design["units"] is None or design["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not design["rows"]:
        fail(f"{path} has no rows, so the core outline is unknown")
    for section in ("COMPONENTS", "NETS"):
        if section not in design["sections"]:
            fail(f"{path} has no {section} section")
    nets = design["nets"]
    for pattern in ("clk_core_root", "clk_core_trunk_*", "clk_core_gates_*"):
        if not any(fnmatch.fnmatchcase(name, pattern) for name in nets):
            fail(f"{path} has no net {pattern}")
    unrouted = sorted(name for name, wires in nets.items() if not wires)
    if unrouted:
        fail(f"{path} has no routing for {len(unrouted)} trunk nets, {unrouted[0]} among them")

    sizes = macro_sizes(sram_lefs())
    macros = [item for item in design["components"] if item[1] in sizes]
    if not macros:
        fail(f"{path} places none of the SRAM masters {' '.join(sorted(sizes))}")

    regions = dict(design["regions"])
    if arguments.fences:
        fences = read_def(arguments.fences, only_regions=True)
        if "REGIONS" not in fences["sections"]:
            fail(f"{arguments.fences} has no REGIONS section")
        scale = design["units"] / (fences["units"] or design["units"])
        for name, boxes in fences["regions"].items():
            if name not in regions:
                regions[name] = [box * scale for box in boxes]

    # layout in DEF units, drawn bottom up in the order the layers are added
    layout = db.Layout()
    layout.dbu = 1.0 / design["units"]
    layout.create_cell(design["name"])
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    um = design["units"]
    die = design["die"].to_dtype(layout.dbu)
    text_size = die.width() / 90.0

    # cell density, smoothed over a few bins
    counts = {}
    step = int(BIN * um)
    for _, master, x, y, _ in design["components"]:
        if master not in sizes and not FILLER.match(master):
            key = (x // step, y // step)
            counts[key] = counts.get(key, 0) + 1
    density = {}
    for (column, row) in counts:
        total = sum(counts.get((column + i, row + j), 0) for i in range(-SMOOTH, SMOOTH + 1)
                    for j in range(-SMOOTH, SMOOTH + 1))
        density[(column, row)] = total
    ranked = sorted(density.values())
    peak = ranked[int(0.95 * (len(ranked) - 1))] if ranked else 1
    levels = [add_layer(view, layout, 10 + index, grey) for index, grey in enumerate(DENSITY_GREYS)]
    shading = [db.Region() for _ in levels]
    for (column, row), value in density.items():
        level = min(len(levels) - 1, len(levels) * value // (peak + 1))
        shading[level].insert(db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))
    for shapes, region in zip(levels, shading):
        shapes.insert(region.merged())

    # die and core
    add_layer(view, layout, 1, 0x303030, pattern=1, width=2).insert(design["die"])
    add_layer(view, layout, 2, 0x909090, pattern=1, width=1, style=2).insert(core_box(design["rows"]))

    # region outlines, named later above the trunk
    spare = iter(SPARE_COLOURS)
    region_labels = []
    for number, name in enumerate(sorted(regions)):
        colour = REGION_COLOURS.get(name) or next(spare, 0x404040)
        area = db.Region(regions[name]).merged()
        add_layer(view, layout, 20 + number, colour, pattern=1, width=2).insert(area)
        box = max(regions[name], key=lambda box: box.area()).to_dtype(layout.dbu)
        span = text_width(name, text_size)
        gap = text_size * 0.4
        if box.height() < 2.5 * text_size:
            x, y = box.center().x - span / 2, box.center().y - MIDDLE * text_size
        elif box.width() < span + 2 * gap:
            x, y = box.left - gap - span, box.center().y - MIDDLE * text_size
        else:
            x, y = box.left + gap, box.top - gap - ASCENT * text_size
        region_labels.append((name, colour, x, y))

    # macros
    fill = add_layer(view, layout, 3, 0x4a6f96, frame=0x263b52)
    macro_boxes = []
    for instance, master, x, y, orientation in macros:
        width, height = sizes[master]
        if orientation in SWAPPED:
            width, height = height, width
        box = db.DBox(x / um, y / um, x / um + width, y / um + height)
        fill.insert(box)
        macro_boxes.append((memory_name(instance), box))

    # clk_core trunk, with the taps to the clock gates lighter and thinner
    taps = add_layer(view, layout, 4, 0xf4a0a0)
    trunk = add_layer(view, layout, 5, 0xe41a1c)
    wire_count = 0
    for name, wires in nets.items():
        tap = GATE_TAP.fullmatch(name) is not None
        width = int((TAP_WIDTH if tap else TRUNK_WIDTH) * um)
        for wire in wires:
            path = db.Path([db.Point(x, y) for x, y in wire], width, width // 2, width // 2)
            (taps if tap else trunk).insert(path)
            wire_count += 1
    marks = add_layer(view, layout, 6, 0x000000)
    mark = int(TRUNK_WIDTH * um)
    buffers = 0
    for name, _, x, y, _ in design["components"]:
        if TRUNK_BUFFER.fullmatch(name):
            marks.insert(db.Box(x - mark, y - mark, x + mark, y + mark))
            buffers += 1

    # names, the region names on a white ground so that they read over the trunk
    ground = add_layer(view, layout, 7, 0xffffff, width=0)
    pad = text_size * 0.2
    for number, (name, colour, x, y) in enumerate(region_labels):
        ground.insert(db.DBox(x - pad, y - DESCENT * text_size - pad,
                              x + text_width(name, text_size) + pad, y + ASCENT * text_size + pad))
        label(add_layer(view, layout, 40 + number, colour, width=0), name, x, y, text_size)
    names = add_layer(view, layout, 8, 0xffffff, width=0)
    for name, box in macro_boxes:
        label(names, name, box.center().x, box.center().y - MIDDLE * text_size * 1.2, text_size * 1.2,
              db.HAlign.HAlignCenter)

    # title and legend
    legend = add_layer(view, layout, 9, 0x303030, width=0)
    label(legend, f"{design['name']} routed layout, {die.width():,.0f} x {die.height():,.0f} um",
          die.left, die.top + text_size * 0.8, text_size)
    y = die.bottom - text_size * 2.2
    x = die.left
    for shapes, text in [(trunk, "clk_core trunk"), (taps, "gate taps"), (marks, "clock buffers"),
                         (fill, "SRAM"), (levels[1], "standard cells")]:
        shapes.insert(db.DBox(x, y, x + 2.5 * text_size, y + text_size))
        label(legend, text, x + 3.1 * text_size, y, text_size)
        x += 3.1 * text_size + text_width(text, text_size) + 2.5 * text_size

    # image
    view.max_hier()
    target = db.DBox(die.left - text_size, die.bottom - text_size * 3.6,
                     die.right + text_size, die.top + text_size * 2.8)
    height = round(arguments.width * target.height() / target.width())
    stem, suffix = os.path.splitext(arguments.image)
    partial = stem + ".partial" + suffix
    try:
        view.save_image_with_options(partial, arguments.width, height, 0, 2, 0, target, False)
        with open(partial, "rb") as stream:
            if stream.read(8) != b"\x89PNG\r\n\x1a\n":
                raise OSError("the renderer wrote no PNG image")
        os.replace(partial, arguments.image)
    except (RuntimeError, OSError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        fail(f"cannot write {arguments.image}: {error}")
    print(f"layout_picture: {arguments.image} {arguments.width} x {height} px, "
          f"{os.path.getsize(arguments.image) // 1024} KB, {len(macros)} macros, {len(regions)} regions, "
          f"{len(nets)} trunk nets in {wire_count} wires, {buffers} trunk buffers")


if __name__ == "__main__":
    main()
