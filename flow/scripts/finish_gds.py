import time
import pya

started = time.time()

# input and output come from -rd, where input alone is the python builtin
source = globals().get("input")
target = globals().get("output")
if not isinstance(source, str) or not isinstance(target, str):
    raise RuntimeError("finish_gds.py needs -rd input=IN.gds -rd output=OUT.gds")

layout = pya.Layout()
layout.read(source)
top = layout.cell("dsa_chip")
if top is None or [cell.name for cell in layout.top_cells()] != ["dsa_chip"]:
    raise RuntimeError(f"{source}: dsa_chip is not the only top cell")

# metal fill stays out of the sram macros on the layers that they draw, as
# their arrays hold millions of shapes and bring their own density
macros = "RM_IHPSG13_*"


def um(value):
    return int(round(value / layout.dbu))


def top_region(number, datatype):
    return pya.Region(top.shapes(layout.layer(number, datatype)))


def flat_region(number, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))


def drawn(number):
    layers = [index for index in layout.layer_indexes()
              if layout.get_info(index).layer == number and layout.get_info(index).datatype != 22]
    shapes = pya.RecursiveShapeIterator(layout, top, layers)
    shapes.unselect_cells(macros)
    region = pya.Region(shapes)
    for instance in top.each_inst():
        if instance.cell.name.startswith(macros.rstrip("*")):
            if any(not instance.cell.bbox(index).empty() for index in layers):
                region.insert(instance.bbox())
    return region


def fill(area, tile_width, tile_height, shapes, row_pitch=None, row_offset=0.0, column_offset=0.0):
    tile = layout.create_cell("fill_tile")
    for number, datatype, left, bottom, right, top_edge in shapes:
        tile.shapes(layout.layer(number, datatype)).insert(pya.DBox(left, bottom, right, top_edge))
    scratch = layout.create_cell("fill_scratch")
    scratch.fill_region(area, tile.cell_index(), pya.Box(0, 0, um(tile_width), um(tile_height)),
                        pya.Vector(um(tile_width), 0), pya.Vector(0, um(row_pitch or tile_height)),
                        pya.Point(um(column_offset), um(row_offset)))
    for number, datatype in sorted({(shape[0], shape[1]) for shape in shapes}):
        index = layout.layer(number, datatype)
        added = pya.Region(scratch.begin_shapes_rec(index))
        top.shapes(index).insert(added)
        print(f"{number}/{datatype}: {added.count()} fill shapes")
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(tile.cell_index())


# die from the def die area
die = top_region(189, 4).bbox()
if die.empty():
    raise RuntimeError(f"{source}: no die area on 189/4 in dsa_chip")

# cell outlines
# the def import turns vias into VIA_ cells, which are routing and not cells
cells = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        cells.insert(instance.bbox())
cells.merge()

# seal ring
# the kit's sealring.py hands the die width to the pcell's y size, so the
# pcell is placed here directly with l along x and w along y. Its shapes are
# copied into dsa_chip without the pcell's text labels.
if not flat_region(39, 0).is_empty() or not flat_region(39, 4).is_empty():
    raise RuntimeError(f"{source} already has an EdgeSeal layer")
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise RuntimeError("no SG13_dev library: run klayout with -n sg13g2 and KLAYOUT_PATH on the kit")
sealring = library.layout().pcell_declaration("sealring")
edge_box = float(sealring.params_as_hash(sealring.get_parameters())["edgeBox"].default.rstrip("u"))
length = die.width() * layout.dbu - 2 * edge_box
width = die.height() * layout.dbu - 2 * edge_box
variant = layout.cell(layout.add_pcell_variant(library, sealring.id(), {"l": f"{length}u", "w": f"{width}u"}))
seal = pya.Region()
for index in layout.layer_indexes():
    shapes = pya.Region(variant.begin_shapes_rec(index)).moved(die.left, die.bottom)
    if shapes.is_empty():
        continue
    top.shapes(index).insert(shapes)
    if layout.get_info(index).datatype == 0:
        seal += shapes
layout.delete_cell(variant.cell_index())
layout.cleanup()

# seal ring inside the die and Pad.d clear of all cells
pad_space = 7.5
if not (seal - pya.Region(die)).is_empty():
    raise RuntimeError("seal ring leaves the die")
if not (seal & cells.sized(um(pad_space))).is_empty():
    raise RuntimeError(f"seal ring within {pad_space} um of a cell or bond pad")
print(f"seal ring {seal.bbox().to_dtype(layout.dbu)}, {pad_space} um clear of all cells")

# fill area inside the seal ring, Seal.b clear of it
seal_space = 4.9
inside = top_region(39, 0).merged().holes().sized(-um(seal_space))

# kit no-fill markers
trans = flat_region(26, 0)
no_metal_fill = flat_region(160, 0) + trans.sized(um(4.9))

# activ and gatpoly fill
# the keep-out is the cell outlines grown by the largest fill spacing to a
# device layer (AFil.c, GFil.d, GFil.e, 1.1 um), so no device shape inside a
# cell needs to be read. The bond pads keep the recommended pad to Activ
# space (Pad.d1R). The gatpoly strips cross the activ square like the kit's
# own filler, with 0.35 um end caps (GFil.j).
device_space = 1.2
pad_activ_space = 11.2
device_area = inside - cells.sized(um(device_space)) - trans.sized(um(device_space))
device_area -= flat_region(41, 0).sized(um(pad_activ_space)) + flat_region(1, 23) + flat_region(5, 23)
fill(device_area, 4.6, 4.8, [
    (1, 22, 0.8, 0.5, 3.8, 4.3),
    (5, 22, 0.45, 0.95, 4.15, 1.95),
    (5, 22, 0.45, 2.85, 4.15, 3.85),
])
print(f"activ and gatpoly fill done at {time.time() - started:.0f} s")

# metal fill
# shape sizes and spacings follow the platform fill config. Each tile carries
# half the fill spacing around its shape, so the keep-out is cut by that much.
# Fill already in the input is kept at the fill spacing.
# Metal1 to Metal3 keep the kit's fill spacing (0.6 um), 0.45 um from other
# metal (MFil.c, 0.42 um) and 0.65 um from metal 10 um wide or more (Mn.f,
# 0.6 um); the platform's 1.2 and 1.0 um, and then 0.65 um from all metal,
# left an 800 um Metal2 window over the densest logic under 25% (run 010).
# Metal4 keeps 0.65 um from all metal, since 0.45 um took it over its 60%
# global maximum (M4.k, run 012), and Metal5 the platform's spacings, since
# the kit's took it over the same maximum (M5.k, run 010)
wide_space = 0.65
metals = [
    ("Metal1", 8, 2.0, 5.0, 0.6, 0.45),
    ("Metal2", 10, 5.0, 2.0, 0.6, 0.45),
    ("Metal3", 30, 2.0, 5.0, 0.6, 0.45),
    ("Metal4", 50, 5.0, 2.0, 0.6, 0.65),
    ("Metal5", 67, 2.0, 5.0, 1.2, 1.0),
    ("TopMetal1", 126, 10.0, 5.0, 3.0, 4.9),
    ("TopMetal2", 134, 5.0, 10.0, 3.0, 4.9),
]
free = {}
for name, number, shape_width, shape_height, fill_space, metal_space in metals:
    margin = fill_space / 2
    metal = drawn(number).merged()
    wide = metal.sized(-um(4.99)).sized(um(4.99)) & metal
    keepout = metal.sized(um(metal_space - margin)) + wide.sized(um(max(metal_space, wide_space) - margin)) \
        + flat_region(number, 22).sized(um(fill_space - margin))
    free[number] = inside - keepout - flat_region(number, 23) - no_metal_fill
    fill(free[number], shape_width + fill_space, shape_height + fill_space, [
        (number, 22, margin, margin, margin + shape_width, margin + shape_height),
    ])
    print(f"{name} fill done at {time.time() - started:.0f} s")

# metal1 between the cell rails
# The upright Metal1 shape above does not fit between the followpin rails,
# 3.34 um apart, which left core windows below M1Fil.h. This pass lays one
# 5 x 1.9 um strip per 3.78 um row, 0.7 um from metal and 0.6 um from the
# fill above, over the kit's 0.42 um (M1Fil.b, M1Fil.c). The rows start on
# that pitch from the die origin, so the offset centres the strips between
# the rails.
fill(free[8] - top_region(8, 22).sized(um(0.3)), 5.6, 2.5, [(8, 22, 0.3, 0.3, 5.3, 2.2)],
     row_pitch=3.78, row_offset=0.64)
print(f"Metal1 strips done at {time.time() - started:.0f} s")

# squares of the kit's smallest fill (2 x 2 um) in the gaps that the long
# shapes leave between routed wires, in four passes on grids offset by half
# a pitch, since one grid left an 800 um window over the densest logic 1.4%
# under M2Fil.h (run 010)
for name, number, *_ in metals[:4]:
    for column_offset, row_offset in [(0.0, 0.0), (1.3, 1.3), (1.3, 0.0), (0.0, 1.3)]:
        gaps = free[number] - top_region(number, 22).sized(um(0.3))
        fill(gaps, 2.6, 2.6, [(number, 22, 0.3, 0.3, 2.3, 2.3)],
             row_offset=row_offset, column_offset=column_offset)
print(f"small metal fill done at {time.time() - started:.0f} s")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
print(f"wrote {target} at {time.time() - started:.0f} s")
