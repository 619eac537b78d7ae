import multiprocessing
import os
import sys

import klayout.db as db

# kit layer numbers: drawing, pin and filler datatypes
DRAWING, PIN, FILLER, NOFILL = 0, 2, 22, 23

# layer, preferred direction, routing track pitch across it, space to the layer's own
# shapes, whether the SRAMs keep it out (their obstructions reach Metal4)
LAYERS = [
    ("Metal1", 8, "x", 0.42, 0.45, True),
    ("Metal2", 10, "y", 0.48, 0.45, True),
    ("Metal3", 30, "x", 0.42, 0.42, True),
    ("Metal4", 50, "y", 0.48, 0.45, True),
    ("Metal5", 67, "x", 0.42, 0.42, False),
    ("TopMetal1", 126, "y", 0.0, 3.2, False),
]

# shapes in the order they are tried: length along the preferred direction, width, space
# between shapes, and the grid offsets (along, across) of each pass. Squares go first.
# Bars follow in the gaps between wires, centred between two routing tracks, because a
# gap of four free tracks is then just wide enough for one. The kit allows Metal1 to
# Metal5 fill of 1 to 5 um at 0.42 um spacing, and TopMetal1 fill of 5 to 10 um at 3 um.
SHAPES = {
    "metal": [
        (3.5, 3.5, 0.8, [(0.0, 0.0)]),
        (4.0, 1.0, 0.42, "tracks"),
        (2.0, 1.0, 0.42, "tracks"),
        (1.0, 1.0, 0.45, [(0.0, 0.0), (0.7, 0.7)]),
    ],
    # Metal2 and Metal3: the free space itself, cut into tiles (see fill_free)
    "Metal2": "free",
    "Metal3": "free",
    "TopMetal1": [
        (9.0, 9.0, 3.2, [(0.0, 0.0)]),
        (9.0, 5.0, 3.2, [(0.0, 0.0), (4.0, 4.0)]),
        (5.0, 5.0, 3.2, [(0.0, 0.0), (4.0, 4.0)]),
    ],
}

# free-space fill: the kit's Metal1 to Metal5 fill is 1 to 5 um wide at 0.42 um spacing
FREE_WIDTH = 1.0
FREE_TILE = 5.0
FREE_GAP = 0.42

EDGE_MARGIN = 2.0
MACRO_MARGIN = 1.0
MACRO_PREFIX = "RM_IHPSG13_"
WINDOW = 250.0

layout = None
top = None
die = None
macros = None


def grid(area, window, width, height, step_x, step_y, offset_x, offset_y):
    # rectangles on a grid from the die's corner, each owned by the window that holds
    # its lower left corner, kept where the whole rectangle lies in the area
    dbu = layout.dbu
    width, height = int(round(width / dbu)), int(round(height / dbu))
    step_x, step_y = int(round(step_x / dbu)), int(round(step_y / dbu))
    # offsets snapped to the kit's 5 nm drawing grid, since a third of a bar pitch is not on it
    snap = int(round(0.005 / dbu))
    origin_x = die.left + int(round(offset_x / dbu / snap)) * snap
    origin_y = die.bottom + int(round(offset_y / dbu / snap)) * snap
    first_x = origin_x + max(0, -(-(window.left - origin_x) // step_x)) * step_x
    first_y = origin_y + max(0, -(-(window.bottom - origin_y) // step_y)) * step_y
    shapes = db.Region()
    y = first_y
    while y < window.top and y + height <= die.top:
        x = first_x
        while x < window.right and x + width <= die.right:
            shapes.insert(db.Box(x, y, x + width, y + height))
            x += step_x
        y += step_y
    return shapes.inside(area)


def grow(region, distance):
    # square corners, so that no corner comes closer than the distance
    amount = int(round(distance / layout.dbu))
    return region.sized(amount, amount, 4)


def fill_window(task):
    (name, number, direction, pitch, space, sram_keepout), window = task
    dbu = layout.dbu
    reach = window.enlarged(int(round((20.0 + space) / dbu)))
    shapes = db.Region()
    for datatype in (DRAWING, PIN, FILLER, NOFILL):
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes.insert(db.Region(top.begin_shapes_rec_touching(index, reach)))
    shapes &= db.Region(reach)

    area = db.Region(die.enlarged(-int(round(EDGE_MARGIN / dbu)))) & db.Region(reach)
    if sram_keepout:
        area -= grow(macros, MACRO_MARGIN)
    area -= grow(shapes, space)

    if SHAPES.get(name) == "free":
        return name, number, fill_free(area, window)

    # each kind of shape is laid out over the reach, so that neighbouring windows agree,
    # and kept from the shapes before it by its own spacing
    fill = db.Region()
    placed = db.Region()
    for length, width, gap, offsets in SHAPES.get(name, SHAPES["metal"]):
        step_across = width + gap
        if offsets == "tracks":
            # bar pitch in whole tracks, one pass for each track of the pitch
            tracks = -int(-round(step_across / pitch, 6) // 1)
            step_across = tracks * pitch
            offsets = [((length + gap) * k / tracks, pitch * (k + 1.5) - width / 2) for k in range(tracks)]
        for along, across in offsets:
            if direction == "x":
                size = (length, width, length + gap, step_across, along, across)
            else:
                size = (width, length, step_across, length + gap, across, along)
            free = area - grow(placed, gap)
            fill += grid(free, window, *size)
            placed += grid(free, reach, *size)
    boxes = [p.bbox() for p in fill.each()]
    return name, number, [[[(box.left, box.bottom), (box.left, box.top), (box.right, box.top),
                            (box.right, box.bottom)]] for box in boxes]


def opened(region, width):
    # the part of the region that a square of the given width can sweep: every piece
    # left is at least that wide
    half = int(round(width / 2 / layout.dbu))
    return region.sized(-half, -half, 4).sized(half, half, 4)


def fill_free(area, window):
    # Metal2 and Metal3 are cut up by pin access and lane wiring into gaps of every length
    # and of widths that fixed shapes on a grid fit poorly. Here the fill is the free space
    # itself: the area at the fill's spacing from every shape, less what is narrower than
    # the fill's least width, cut by a grid of tiles (the kit's greatest fill size, with the
    # fill's spacing between tiles) from the die's corner, each tile owned by the window
    # that holds its lower left corner. Pieces closer than the spacing inside one tile,
    # where a narrow neck of the free space was taken out, are left out, both of them.
    dbu = layout.dbu
    tile = int(round(FREE_TILE / dbu))
    step = tile + int(round(FREE_GAP / dbu))
    gap = int(round(FREE_GAP / dbu))
    first_x = die.left + max(0, -(-(window.left - die.left) // step)) * step
    first_y = die.bottom + max(0, -(-(window.bottom - die.bottom) // step)) * step
    tiles = db.Region()
    y = first_y
    while y < window.top:
        x = first_x
        while x < window.right:
            tiles.insert(db.Box(x, y, x + tile, y + tile))
            x += step
        y += step
    pieces = opened(opened(area, FREE_WIDTH) & tiles, FREE_WIDTH)
    pieces.merged_semantics = True
    close = pieces.isolated_check(gap).polygons(1) + pieces.notch_check(gap).polygons(1)
    close += pieces.width_check(int(round(FREE_WIDTH / dbu))).polygons(1)
    pieces -= pieces.interacting(close)
    # outlines and holes as points, since the window's result goes back to the parent
    return [[[(point.x, point.y) for point in polygon.each_point_hull()]]
            + [[(point.x, point.y) for point in polygon.each_point_hole(hole)] for hole in range(polygon.holes())]
            for polygon in pieces.each_merged()]


def main():
    global layout, top, die, macros
    if len(sys.argv) != 4:
        sys.exit("usage: metal_fill.py MERGED.gds TOP OUTPUT.gds")
    merged, design, output = sys.argv[1:]
    if not os.path.isfile(merged):
        sys.exit(f"metal fill: cannot read {merged}")
    layout = db.Layout()
    layout.read(merged)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"metal fill: no cell {design} in {merged}")

    die = top.bbox()
    macros = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(MACRO_PREFIX):
            macros.insert(instance.bbox())

    # windows of the die, filled in parallel
    step = int(round(WINDOW / layout.dbu))
    windows = []
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            windows.append(db.Box(x, y, min(x + step, die.right), min(y + step, die.top)))
    tasks = [(entry, window) for entry in LAYERS for window in windows]
    threads = int(os.environ.get("FILL_THREADS", "6"))
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        results = pool.map(fill_window, tasks, chunksize=1)

    counts = {}
    for name, number, boxes in results:
        target = top.shapes(layout.layer(number, FILLER))
        for hull, *holes in boxes:
            polygon = db.Polygon([db.Point(x, y) for x, y in hull])
            for hole in holes:
                polygon.insert_hole([db.Point(x, y) for x, y in hole])
            target.insert(polygon)
        counts[name] = counts.get(name, 0) + len(boxes)
    for name, *rest in LAYERS:
        print(f"metal fill: {name} {counts.get(name, 0)} shapes")

    layout.write(output)
    print(f"metal fill: {output}")


if __name__ == "__main__":
    main()
