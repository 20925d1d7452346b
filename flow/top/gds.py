# GDS of the top: klayout -zz -rd def_file=.. -rd slice_lef=.. -rd slice_gds=.. -rd macros=.. -rd gds_file=..
import os
import re
import sys
import tempfile

import pya

platform = os.environ["PLATFORM_DIR"]
sys.path.insert(0, os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "util"))
from generate_klayout_tech import generate_klayout_tech

design = "mre_top"
slice_cell = "mre_slice"

# KLayout reads the LEF files of the technology file relative to the DEF's folder.
def_folder = os.path.dirname(os.path.abspath(def_file))
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros.split()]
lef_files.append(os.path.abspath(slice_lef))
tech_file = os.path.join(def_folder, f"{design}.lyt")
generate_klayout_tech(os.path.join(platform, "KLayout", "asap7.lyt"), tech_file, lef_files, def_folder, [], True)
technology = pya.Technology()
technology.load(tech_file)

# The DEF gives the top's own wires and vias. The cells that it places are
# emptied and take their layouts from the files below.
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# The slice's GDS holds the same cells and many vias again. Its copy of a cell
# that matches ours is skipped, so that no shape is drawn twice. A via of the
# same name but another shape, as the two grids made them, keeps the slice's
# shape under a name of its own.
slice_layout = pya.Layout()
slice_layout.read(slice_gds)
if slice_layout.dbu != layout.dbu or slice_layout.top_cell().name != slice_cell:
    print(f"[ERROR] {slice_gds} must hold {slice_cell} at {layout.dbu} um a unit")
    sys.exit(1)


def shape_counts(cell):
    owner = cell.layout()
    return sorted((owner.get_info(layer).layer, owner.get_info(layer).datatype, cell.shapes(layer).size())
                  for layer in owner.layer_indexes() if cell.shapes(layer).size())


for cell in slice_layout.each_cell():
    ours = layout.cell(cell.name)
    if cell.name == slice_cell or ours is None or ours.is_empty():
        continue
    if ours.bbox() != cell.bbox() or shape_counts(ours) != shape_counts(cell):
        if not cell.name.startswith("VIA_"):
            print(f"[ERROR] cell {cell.name} differs between the slice's GDS and the kit's")
            sys.exit(1)
        print(f"[INFO] via {cell.name} of the slice renamed {cell.name}_{slice_cell}")
        cell.name = f"{cell.name}_{slice_cell}"

with tempfile.TemporaryDirectory() as folder:
    renamed = os.path.join(folder, f"{slice_cell}.gds")
    slice_layout.write(renamed)
    layout.cell(slice_cell).ghost_cell = True
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(renamed, options)

# Only the top and what it places go out. The kit's macros have no layout and
# stay empty, as abstracts.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
empty_allowed = re.compile("|".join(["fakeram_.*", "fakeregfile_.*"]))
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
if output.cell(slice_cell).is_empty() or output.cell(slice_cell).child_cells() == 0:
    print(f"[ERROR] {slice_cell} did not take the slice's layout")
    errors += 1
if errors:
    sys.exit(1)

output.write(gds_file)
print(f"[INFO] wrote {gds_file} with {output.cells()} cells")
