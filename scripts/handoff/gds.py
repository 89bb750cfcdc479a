# Top GDS with the partitions merged
#
# Run in KLayout's batch mode with -rd top_gds=, part_gds=, part_cell= and out_gds=. The top's GDS from the
# flow already holds the partition when its merge read the partition's GDS, and is then copied unchanged.
import shutil
import sys

import pya


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def contents(layout, name):
    """Shapes and instances of the cell itself, or None when the layout has no such cell."""
    if not layout.has_cell(name):
        return None
    cell = layout.cell(name)
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances()


def stop(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# Measure the partition's own layout
partition = load(part_gds)
own = contents(partition, part_cell)
if own is None or own[0] == 0:
    stop(f"{part_gds} holds no geometry for {part_cell}")
print(f"gds: {part_cell} in its own GDS: {own[0]} shapes, {own[1]} instances")

# Copy the top when it already holds this partition, merge it in when the cell is there but empty
top = load(top_gds)
merged = contents(top, part_cell)
if merged == own:
    print(f"gds: the top's GDS already holds {part_cell} with the same shapes and instances, copied as it is")
    shutil.copyfile(top_gds, out_gds)
elif merged is None or merged[0] == 0:
    print(f"gds: the top's GDS has {part_cell} {'empty' if merged else 'missing'}, merging {part_gds}")
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    top.read(part_gds, options)
    top.write(out_gds)
else:
    stop(f"the top's GDS holds another {part_cell} ({merged[0]} shapes, {merged[1]} instances), so the top was "
         f"built over an older partition")

# Check what was written
written = load(out_gds)
if contents(written, part_cell) != own:
    stop(f"{out_gds} does not hold {part_cell} as its own GDS does")
tops = [cell.name for cell in written.top_cells()]
print(f"gds: {out_gds}: top cell {', '.join(tops)}, {written.cells()} cells, {written.layers()} layers")
