import os
import subprocess
import sys

import klayout.db as db


def settings(names):
    script = "source flow/settings.tcl\n" + "".join(f"puts [list {{*}}${name}]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("gds: cannot read the flow settings: " + result.stderr.strip())
    return [line.split() for line in result.stdout.splitlines()]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py ROUTED.def OUTPUT.gds")
    def_file, output = sys.argv[1:]
    design, tech_lef, cell_lef, sram_lefs, cell_gds, sram_gds, layer_map = settings(
        ["design", "tech_lef", "cell_lef", "sram_lefs", "cell_gds", "sram_gds", "layer_map"])
    design = design[0]
    layer_map = layer_map[0]
    lefs = tech_lef + cell_lef + sram_lefs
    cell_gds = cell_gds + sram_gds
    for path in [def_file, layer_map] + lefs + cell_gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: cannot read {path}")

    # the DEF with the LEF views, on the kit's layer numbers; LEF paths are
    # absolute, so that no via is lost to a path taken from the DEF's folder
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.abspath(layer_map)
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    lefdef.read_lef_with_def = False
    lefdef.produce_lef_pins = True
    lefdef.produce_labels = True
    lefdef.produce_lef_labels = True
    lefdef.dbu = 0.001
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: no cell {design} in {def_file}")

    # the LEF views of cells and macros give way to the kit's layouts of the same
    # name; the vias of the DEF stay
    masters = set()
    for path in lefs:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    masters.add(words[1])
    used = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name in masters:
            used.add(name)
    for name in used:
        layout.cell(name).clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in cell_gds:
        layout.read(path, merge)

    missing = [name for name in sorted(used) if layout.cell(name).is_empty()]
    if missing:
        sys.exit("gds: no layout for " + " ".join(missing))

    # cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != design:
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        sys.exit("gds: more than one top cell")

    layout.write(output)
    print(f"gds: {output} with {len(used)} cell layouts from {len(cell_gds)} libraries")


if __name__ == "__main__":
    main()
