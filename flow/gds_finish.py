import argparse
import json
import math
import os
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--sealring", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

start = time.time()


def log(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


# KIT RULE VALUES
# Read as the kit's DRC deck reads them: the defaults, then the process values on top.

deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
rules = {}
for path in (os.path.join(deck_dir, "sg13g2_tech_default.json"),
             os.path.join(deck_dir, "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json")):
    if os.path.exists(path):
        with open(path) as handle:
            rules.update(json.load(handle)["drc_rules"])

GRID = 0.005


def on_grid(value, up=False):
    steps = value / GRID
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return round(steps * GRID, 3)


# DESIGN AND SEAL RING

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
die_area = die.area() * dbu * dbu
log(f"read {args.input}: top {top.name}, die {top.dbbox()}")


def layer(number, datatype=0):
    return layout.layer(number, datatype)


seal_layout = db.Layout()
seal_layout.read(args.sealring)
seal_top = seal_layout.top_cell()
if seal_top.bbox() != die:
    raise SystemExit(f"seal ring outline {seal_top.dbbox()} does not match the die {top.dbbox()}")

# The seal ring goes into the design's top cell as plain shapes, so the GDS keeps the database's
# cell tree exactly and gains no extra instance.
for index in seal_layout.layer_indexes():
    info = seal_layout.get_info(index)
    target = layout.layer(info.layer, info.datatype)
    top.shapes(target).insert(db.Region(seal_top.begin_shapes_rec(index)))
log("seal ring added")

# FILL AREA
# Everything inside the seal ring, held off it by the Activ to seal ring space (Seal.b).

inside = db.Region(top.shapes(layer(39, 0))).merged().holes()
inside = inside.sized(-int(round(rules["Seal_b"] / dbu)))

# KEEP-OUT OF INSTANCES
# Cells are read as their per-layer outlines, not as flat shapes: the flat merge of every standard
# cell's Activ alone takes minutes, and fill could not fit between a cell's shapes anyway. The I/O
# cells are the exception on Metal2 to Metal5. Their Metal2 covers only 7 to 66% of the cell, so
# those layers are read flat there and the pad ring gets fill between the cell's own shapes.

metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                "TopMetal1": 126, "TopMetal2": 134}
flat_in_io = {"Metal2", "Metal3", "Metal4", "Metal5"}
metal_keepout = {name: db.Region() for name in metal_layers}
feol_keepout = db.Region()
layer_groups = {name: [layer(number, 0), layer(number, 2), layer(number, 23)]
                for name, number in metal_layers.items()}
no_metal_fill = layer(160, 0)
cell_keepout = {}
instance_count = 0
for instance in top.each_inst():
    instance_count += 1
    cell_index = instance.cell_index
    if cell_index not in cell_keepout:
        cell = layout.cell(cell_index)
        is_io = cell.name.startswith("sg13g2_IOPad")
        keepout = {}
        for name, indexes in layer_groups.items():
            box = cell.bbox(no_metal_fill)
            if is_io and name in flat_in_io:
                shapes = db.Region(box) if not box.empty() else db.Region()
                for index in indexes:
                    shapes += db.Region(cell.begin_shapes_rec(index))
                if not shapes.is_empty():
                    keepout[name] = shapes.merged()
                continue
            for index in indexes:
                box += cell.bbox(index)
            if not box.empty():
                keepout[name] = box
        cell_keepout[cell_index] = keepout
    transform = instance.cplx_trans
    feol_keepout.insert(instance.bbox())
    for name, shapes in cell_keepout[cell_index].items():
        metal_keepout[name].insert(shapes.transformed(transform))
log(f"keep-out of {instance_count} instances")

# EXISTING DENSITY
# Deep mode keeps the cell tree, so the layer areas come without a flat merge.

store = db.DeepShapeStore()
store.threads = args.threads


def existing_area(indexes):
    region = db.Region()
    for index in indexes:
        region += db.Region(top.begin_shapes_rec(index), store)
    return region.merged().area() * dbu * dbu


# FILL ENGINE
# Each pattern is a fill cell on a grid anchored at the die origin. Tiles go where the whole
# cell fits, a smaller pattern then takes the leftovers, and the result is flattened into the top.


def make_pattern(name, shapes, footprint):
    cell = layout.create_cell(name)
    for index, box in shapes:
        cell.shapes(index).insert(db.DBox(*box).to_itype(dbu))
    return cell, db.DBox(*footprint).to_itype(dbu)


def place(region, patterns, spacing, indexes):
    scratch = layout.create_cell("FILL_SCRATCH")
    remaining = region
    tiles = 0
    area = [0.0 for _ in indexes]
    margin = db.Vector(int(round(spacing / dbu)), int(round(spacing / dbu)))
    for cell, footprint, pitch, origin in patterns:
        # Each pattern takes only the polygons that the patterns before it left untouched. Refilling
        # the margins of partly filled polygons as well took the run from 2 to 19 minutes and drove
        # Metal5 to 58%.
        leftover = db.Region()
        before = sum(instance.size() for instance in scratch.each_inst())
        scratch.fill_region(remaining, cell.cell_index(), footprint,
                            db.Vector(int(round(pitch[0] / dbu)), 0),
                            db.Vector(0, int(round(pitch[1] / dbu))),
                            db.DPoint(*origin).to_itype(dbu), None, margin, leftover)
        placed = sum(instance.size() for instance in scratch.each_inst()) - before
        tiles += placed
        for position, index in enumerate(indexes):
            area[position] += placed * db.Region(cell.shapes(index)).area() * dbu * dbu / die_area
        remaining = leftover
    return scratch, tiles, area


def commit(scratch, patterns):
    scratch.flatten(False)
    for index in layout.layer_indexes():
        if not scratch.shapes(index).is_empty():
            top.shapes(index).insert(scratch.shapes(index))
    scratch.delete()
    for cell in patterns:
        cell.delete()


results = []

# METAL FILL
# Three patterns, each on its own grid anchored at the die origin. Squares just under the filler's
# maximum width (MFil.a2) take the open areas. Their spacing is chosen per layer from a ladder,
# densest first, as the densest that keeps the layer's global density a margin under its maximum
# (M1.k, Mn.k), since open core area filled at full density would break that limit. Squares of
# 2 um, then of the minimum filler width (M2Fil.a1, 1 um) take the gaps that the wires leave.
#
# The minimum squares run on four grids shifted along the diagonal by a quarter of their pitch,
# so that a gap between two wires gets a square whatever its offset. Every offset is on the
# manufacturing grid.

metal_side = on_grid(rules["MFil_a2"] - 0.1)
small_side = on_grid(rules["MFil_size_y"])
unit_side = 1.0
# Filler to metal and filler to filler at 0.03 um over the rules (MFil.c, M2Fil.b), which keeps
# the narrow Metal2 gaps in the logic fillable. The kit's own filler defaults to 1.5 um and more.
metal_clearance = on_grid(rules["MFil_c"] + 0.03, up=True)
fine_space = metal_clearance
metal_space_ladder = [rules["MFil_space"], 2.0, 3.0, 4.5, 6.0]
unit_pitch = on_grid(unit_side + fine_space)
unit_origins = [(on_grid(step * unit_pitch / 4), on_grid(step * unit_pitch / 4)) for step in range(4)]

for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    number = metal_layers[name]
    drawn, filler = layer(number, 0), layer(number, 22)
    maximum = rules["M1_k"] if name == "Metal1" else rules["Mn_k"]
    minimum = rules["M1_j"] if name == "Metal1" else rules["Mn_j"]
    cap = maximum - 0.05

    blocked = metal_keepout[name]
    blocked += db.Region(top.shapes(drawn)) + db.Region(top.shapes(layer(number, 2)))
    region = inside - blocked.merged().sized(int(round(metal_clearance / dbu)))
    before = existing_area([drawn]) / die_area

    for space in metal_space_ladder:
        big, big_box = make_pattern(f"FILL_{name}_LARGE", [(filler, (0, 0, metal_side, metal_side))],
                                    (0, 0, metal_side, metal_side))
        small, small_box = make_pattern(f"FILL_{name}_SMALL", [(filler, (0, 0, small_side, small_side))],
                                        (0, 0, small_side, small_side))
        unit, unit_box = make_pattern(f"FILL_{name}_UNIT", [(filler, (0, 0, unit_side, unit_side))],
                                      (0, 0, unit_side, unit_side))
        big_pitch = on_grid(metal_side + space)
        small_pitch = on_grid(small_side + fine_space)
        patterns = [(big, big_box, (big_pitch, big_pitch), (0, 0)),
                    (small, small_box, (small_pitch, small_pitch), (0, 0))]
        patterns += [(unit, unit_box, (unit_pitch, unit_pitch), origin) for origin in unit_origins]
        scratch, tiles, added = place(region, patterns, fine_space, [filler])
        added = added[0]
        if before + added <= cap or space == metal_space_ladder[-1]:
            break
        scratch.delete()
        for cell in (big, small, unit):
            cell.delete()
    commit(scratch, [big, small, unit])
    results.append((name, before, added, minimum, maximum, space))
    log(f"{name}: {tiles} tiles, large ones at spacing {space} um, {100 * before:.1f}% + {100 * added:.1f}%")

# TOPMETAL FILL
# The kit's filler size (TM1Fil_size, TM2Fil_size). Spacings are 0.05 um over the minimum, as in the
# kit's own TopMetal fill, which gets spacing markers at exactly 3.0 um.

for name, prefix, maximum_key, minimum_key in (("TopMetal1", "TM1", "TM1_d", "TM1_c"),
                                               ("TopMetal2", "TM2", "TM2_d", "TM2_c")):
    number = metal_layers[name]
    drawn, filler = layer(number, 0), layer(number, 22)
    width = on_grid(rules[f"{prefix}Fil_size_x"])
    length = on_grid(rules[f"{prefix}Fil_size_y"])
    space = on_grid(rules[f"{prefix}Fil_space"] + 0.05)
    clearance = on_grid(rules[f"{prefix}Fil_c"] + 0.05)

    blocked = metal_keepout[name]
    blocked += db.Region(top.shapes(drawn)) + db.Region(top.shapes(layer(number, 2)))
    region = inside - blocked.merged().sized(int(round(clearance / dbu)))
    before = existing_area([drawn]) / die_area

    cell, box = make_pattern(f"FILL_{name}", [(filler, (0, 0, width, length))], (0, 0, width, length))
    scratch, tiles, (added,) = place(region, [(cell, box, (width + space, length + space), (0, 0))], space,
                                     [filler])
    commit(scratch, [cell])
    results.append((name, before, added, rules[minimum_key], rules[maximum_key], space))
    log(f"{name}: {tiles} tiles, {100 * before:.1f}% + {100 * added:.1f}%")

# ACTIV AND GATPOLY FILL
# One pattern carries both layers: a GatPoly filler just under its maximum width (GFil.a) that
# encloses an Activ filler by more than the end cap (GFil.j). The fill stays outside every cell
# outline, held off by the largest filler space to device layers (AFil.c, d, e, i, GFil.d, e).

activ_drawn, activ_filler = layer(1, 0), layer(1, 22)
poly_drawn, poly_filler = layer(5, 0), layer(5, 22)
feol_clearance = on_grid(max(rules[key] for key in ("AFil_c", "AFil_d", "AFil_e", "AFil_i",
                                                    "GFil_d", "GFil_e")), up=True)
region = inside - feol_keepout.merged().sized(int(round(feol_clearance / dbu)))

poly_width = on_grid(rules["GFil_a"] - 0.1)
poly_length = on_grid(2 * poly_width)
# The filler end cap of the extra rules (GFil.j, 0.18 um) has no key of its own in the rule values:
# GFil_j there is another figure. The plain GatPoly end cap (Gat_c) is the same 0.18 um.
end_cap = on_grid(rules["Gat_c"] + 0.02, up=True)
activ_width = on_grid(poly_width - 2 * end_cap)
activ_length = on_grid(poly_length - 2 * end_cap)
poly_space = on_grid(rules["GFil_c"] + 0.1)
pitch_x = on_grid(poly_width + poly_space)
# Row pitch set so that a window of pure fill stays under the local Activ maximum (AFil.g3)
pitch_y = max(on_grid(poly_length + poly_space),
              on_grid(activ_width * activ_length / (pitch_x * (rules["AFil_g3"] - 0.02)), up=True))

small_poly = on_grid(2.0)
small_activ = on_grid(small_poly - 2 * end_cap)
small_pitch = on_grid(small_poly + poly_space)

large, large_box = make_pattern("FILL_FEOL_LARGE",
                                [(poly_filler, (0, 0, poly_width, poly_length)),
                                 (activ_filler, (end_cap, end_cap, end_cap + activ_width,
                                                 end_cap + activ_length))],
                                (0, 0, poly_width, poly_length))
small, small_box = make_pattern("FILL_FEOL_SMALL",
                                [(poly_filler, (0, 0, small_poly, small_poly)),
                                 (activ_filler, (end_cap, end_cap, end_cap + small_activ,
                                                 end_cap + small_activ))],
                                (0, 0, small_poly, small_poly))
activ_before = existing_area([activ_drawn, layer(1, 20)]) / die_area
poly_before = existing_area([poly_drawn]) / die_area
patterns = [(large, large_box, (pitch_x, pitch_y), (0, 0)),
            (small, small_box, (small_pitch, small_pitch), (0, 0))]
scratch, tiles, (activ_added, poly_added) = place(region, patterns, poly_space,
                                                  [activ_filler, poly_filler])
commit(scratch, [large, small])
results.append(("Activ", activ_before, activ_added, rules["AFil_g"], rules["AFil_g1"], poly_space))
results.append(("GatPoly", poly_before, poly_added, rules["GFil_g"], 1.0, poly_space))
log(f"Activ and GatPoly: {tiles} tiles of {poly_width} x {poly_length} um at "
    f"{pitch_x} x {pitch_y} um")

# OUTPUT

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.output, options)
log(f"wrote {args.output}")

print(f"{'Layer':<10} {'Design':>8} {'Fill':>8} {'Total':>8} {'Min':>6} {'Max':>6}")
for name, before, added, minimum, maximum, _ in results:
    print(f"{name:<10} {100 * before:7.1f}% {100 * added:7.1f}% {100 * (before + added):7.1f}% "
          f"{100 * minimum:5.0f}% {100 * maximum:5.0f}%")
