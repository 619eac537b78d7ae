"""Metal fill of the final GDS as rectangles, for the fill's capacitance estimate.

Reads the fill shapes that flow/metal_fill.py drew in the top cell (the kit's filler
datatype 22 on Metal1 to TopMetal1), cuts each polygon into rectangles and writes one
line a rectangle: layer, then x1 y1 x2 y2 in database units of the GDS (1 nm, the same
unit as the DEF). Fails if a layer has no fill or a piece is not a rectangle.

Usage: fill_rects.py FINAL.gds OUT.txt
"""
import sys

import klayout.db as db

# GDS layer numbers of the kit's metal layers, drawing datatype 0 and filler datatype 22
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FILL_DATATYPE = 22


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    gds, out = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds)
    if abs(layout.dbu - 0.001) > 1e-12:
        raise SystemExit(f"{gds}: database unit {layout.dbu} um, expected 0.001")
    top = layout.top_cell()
    total = 0
    with open(out, "w") as stream:
        for name, number in LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                raise SystemExit(f"{gds}: no fill layer {number}/{FILL_DATATYPE} ({name})")
            region = db.Region(top.shapes(index))
            if region.is_empty():
                raise SystemExit(f"{gds}: no fill on {name}")
            count = 0
            for polygon in region.each():
                for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                    box = piece.bbox()
                    if piece.area() != box.area():
                        raise SystemExit(f"{gds}: a fill piece on {name} at {box} is not a rectangle")
                    stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
            area = region.area() * layout.dbu ** 2
            print(f"fill_rects: {name} {region.count()} shapes, {count} rectangles, {area:.0f} um2")
            total += count
    print(f"fill_rects: {total} rectangles written to {out}")


if __name__ == "__main__":
    main()
