import time
import pya

# Metal5 fill in the gaps that finish_gds.py's 2 x 5 um shapes leave
# between routed Metal5 wires, for release 1.2's layout. Its patch routes
# more Metal5 over the inner corner of the L, and run 026's layout had two
# 800 um windows there at 24.7% and 24.8%, under the 25% minimum (M5Fil.h),
# while Metal5 over the die stood at 47.8% against the 60% maximum (M5.k).
# The squares are 2 x 2 um, at finish_gds.py's Metal5 spacings (1.2 um
# between fill shapes, 1.0 um from other metal), on four grids offset by
# half a pitch, as its small-square passes on Metal1 to Metal4 are.
# Releases 1.0 and 1.1 keep their layouts, which pass M5Fil.h without it.

started = time.time()

source = globals().get("input")
target = globals().get("output")
if not isinstance(source, str) or not isinstance(target, str):
    raise RuntimeError("fill_metal5_gaps.py needs -rd input=IN.gds -rd output=OUT.gds")

layout = pya.Layout()
layout.read(source)
top = layout.cell("dsa_chip")
if top is None or [cell.name for cell in layout.top_cells()] != ["dsa_chip"]:
    raise RuntimeError(f"{source}: dsa_chip is not the only top cell")

macros = "RM_IHPSG13_"
metal5 = 67
fill_space = 1.2
metal_space = 1.0
wide_space = 0.65
seal_space = 4.9
square = 2.0


def um(value):
    return int(round(value / layout.dbu))


def flat_region(number, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))


# drawn Metal5, with the bounding box of a macro that draws Metal5, as in
# finish_gds.py
layers = [index for index in layout.layer_indexes()
          if layout.get_info(index).layer == metal5 and layout.get_info(index).datatype != 22]
shapes = pya.RecursiveShapeIterator(layout, top, layers)
shapes.unselect_cells(macros + "*")
metal = pya.Region(shapes)
for instance in top.each_inst():
    if instance.cell.name.startswith(macros):
        if any(not instance.cell.bbox(index).empty() for index in layers):
            metal.insert(instance.bbox())
metal.merge()

seal = flat_region(39, 0)
if seal.is_empty():
    raise RuntimeError(f"{source}: no seal ring; run finish_gds.py first")
fill = flat_region(metal5, 22)
if fill.is_empty():
    raise RuntimeError(f"{source}: no Metal5 fill; run finish_gds.py first")

margin = fill_space / 2
inside = seal.merged().holes().sized(-um(seal_space))
no_metal_fill = flat_region(160, 0) + flat_region(26, 0).sized(um(4.9))
wide = metal.sized(-um(4.99)).sized(um(4.99)) & metal
keepout = metal.sized(um(metal_space - margin)) + wide.sized(um(max(metal_space, wide_space) - margin))
free = inside - keepout - flat_region(metal5, 23) - no_metal_fill

index = layout.layer(metal5, 22)
pitch = square + fill_space
before = fill.area()
total = 0
for column_offset, row_offset in [(0.0, 0.0), (pitch / 2, pitch / 2), (pitch / 2, 0.0), (0.0, pitch / 2)]:
    gaps = free - pya.Region(top.shapes(index)).sized(um(margin))
    tile = layout.create_cell("fill_tile")
    tile.shapes(index).insert(pya.DBox(margin, margin, margin + square, margin + square))
    scratch = layout.create_cell("fill_scratch")
    scratch.fill_region(gaps, tile.cell_index(), pya.Box(0, 0, um(pitch), um(pitch)),
                        pya.Vector(um(pitch), 0), pya.Vector(0, um(pitch)),
                        pya.Point(um(column_offset), um(row_offset)))
    added = pya.Region(scratch.begin_shapes_rec(index))
    top.shapes(index).insert(added)
    total += added.count()
    print(f"Metal5 squares at offset ({column_offset}, {row_offset}): {added.count()}")
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(tile.cell_index())

after = pya.Region(top.shapes(index)).area()
print(f"Metal5 gap squares: {total}, Metal5 fill area {before * layout.dbu ** 2:.0f} -> "
      f"{after * layout.dbu ** 2:.0f} um2")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
print(f"wrote {target} at {time.time() - started:.0f} s")
