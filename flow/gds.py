# ---------------------------------------------------------------
# gds.py : stream the final DEF with the kit's cell layouts
# ---------------------------------------------------------------

# Run as: klayout -zz -r flow/gds.py -rd top=NAME -rd in_def=DEF -rd out=GDS
#         -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..."

import re
import sys

import pya

# ---------------------------------------------------------------
# DEF with the platform's layer map
# ---------------------------------------------------------------

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The LEF paths are given whole, because the technology file's own are
# counted from the DEF's folder and a miss there only warns, leaving the
# GDS without its vias
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# ---------------------------------------------------------------
# Short end segments
# ---------------------------------------------------------------

# A routed path may end in a stub shorter than its half width with no
# extension, as in "( 13110 * ) ( 13113 * 0 )". The reader joins the stub
# into the path and ends the path there, so the default extension at the
# vertex before it is lost. That square is put back on the same layer.
def stub_squares(def_path):
    squares = []
    with open(def_path) as text:
        body = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))
    start = body.find("\nNETS ")
    end = body.find("\nEND NETS", start)
    for statement in body[start:end].split(";"):
        for wire in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", statement)[1:]:
            layer = wire.split()[0]
            points = []
            for point in re.findall(r"\(([^)]*)\)", wire):
                fields = point.split()
                x = points[-1][0] if fields[0] == "*" else int(fields[0])
                y = points[-1][1] if fields[1] == "*" else int(fields[1])
                points.append((x, y, fields[2] if len(fields) > 2 else None))
            if len(points) < 2 or points[-1][2] != "0":
                continue
            (x0, y0, _), (x1, y1, _) = points[-2], points[-1]
            squares.append((layer, x0 / units, y0 / units, (abs(x1 - x0) + abs(y1 - y0)) / units))
    return squares


widths = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024,
          "M6": 0.032, "M7": 0.032, "M8": 0.04, "M9": 0.04}
layer_index = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in widths and info.datatype == 0:
        layer_index[info.name] = index

restored = 0
for layer, x, y, length in stub_squares(in_def):
    half = widths.get(layer, 0) / 2
    if layer in layer_index and length < half:
        box = pya.DBox(x - half, y - half, x + half, y + half)
        layout.cell(top_index).shapes(layer_index[layer]).insert(box)
        restored += 1
print(f"[INFO] {restored} end extensions restored under short stubs")

# ---------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------

# The DEF reader fills each cell from its LEF. Those abstracts are
# emptied and the kit's layouts read into the same cells, so that every
# cell stays an instance under the top.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Each stream overwrites the cells it holds. A hardened block's stream
# holds the kit's cells again, which would otherwise be added to them a
# second time.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cells.split():
    layout.read(path, cell_options)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is placed nowhere")
        errors += 1

vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
instances = stream.cell(top).child_instances()
print(f"[INFO] {top}: {instances} instances, {vias} via cells, {stream.cells()} cells in all")
if vias == 0:
    print("[ERROR] the stream holds no via cells")
    errors += 1

if errors:
    sys.exit(1)
stream.write(out)
print(f"[INFO] wrote {out}")
