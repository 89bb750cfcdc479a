# Read the hand-off GDS
#
# Run in KLayout's batch mode with -rd files="NAME=GDS ...", where NAME is the top cell that the file must have.
import sys

import pya

failed = 0
for entry in files.split():
    name, path = entry.split("=", 1)
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"try_gds: FAIL {path} could not be read: {error}")
        failed += 1
        continue

    # Count cells, layers and shapes, each cell's own shapes counted once
    tops = [cell.name for cell in layout.top_cells()]
    numbers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    layers = [f"{layer}/{datatype}" for layer, datatype in numbers]
    shapes = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
    print(f"try_gds: {path}: top cell {', '.join(tops)}, {layout.cells()} cells, {len(layers)} layers, {shapes} shapes")
    print(f"try_gds: layers {' '.join(layers)}")
    if tops != [name]:
        print(f"try_gds: FAIL {path} has top cells {tops}, not {name}")
        failed += 1
        continue
    bbox = layout.cell(name).dbbox()
    print(f"try_gds: {name} is {bbox.width():.3f} x {bbox.height():.3f} um")

    # Name the cells without geometry, which stand in as black boxes
    empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty()]
    if empty:
        print(f"try_gds: note: {len(empty)} cells have no geometry: {', '.join(sorted(empty))}")
    if shapes == 0:
        print(f"try_gds: FAIL {name} has no shapes")
        failed += 1

print(f"try_gds: {len(files.split()) - failed} of {len(files.split())} files read with geometry")
sys.exit(1 if failed else 0)
