# Copy of the slice's GDS for merging into the top's GDS
#
# KLayout merges cells of the same name when it reads several files into one layout. The
# slice's and the top's grid generators both write vias such as VIA_VIA45_1_2_58_58, with
# different enclosures, so a plain merge drew the slice's larger M4 pads into the top's
# vias (top run 20: M4 spacing, width and bend markers in the strip, and an LVS short of
# VDD to VSS). Every cell of the slice's GDS other than the slice itself, the standard
# cells and the table macro is renamed with the slice's prefix.
#
# Usage: $PYTHON_EXE flow/nlc/slice_gds.py IN.gds OUT.gds CELLS.gds...
import sys
import klayout.db as db

source, target, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
keep = {"nlc_slice", "fakeregfile_64x64"}
for path in libraries:
    library = db.Layout()
    library.read(path)
    keep.update(library.cell(index).name for index in library.each_cell_bottom_up())

layout = db.Layout()
layout.read(source)
if layout.cell("nlc_slice") is None:
    sys.exit(f"slice_gds: no cell nlc_slice in {source}")
renamed = 0
for cell in list(layout.each_cell()):
    if cell.name in keep:
        continue
    new_name = "nlc_slice_" + cell.name
    if layout.cell(new_name) is not None:
        sys.exit(f"slice_gds: {new_name} exists already in {source}")
    cell.name = new_name
    renamed += 1
layout.write(target)
print(f"slice_gds: {renamed} cells of {source} renamed with the prefix nlc_slice_ into {target}")
