"""Adds filler shapes to the streamed lph layout, after the kit's fill rules."""

import os
import sys
import time

import klayout.db as db

source_gds, filled_gds = sys.argv[1:3]
threads = int(os.environ.get("THREADS", "1"))
started = time.time()

layout = db.Layout()
layout.read(source_gds)
top = layout.cell("lph")
if top is None:
    sys.exit(f"{source_gds} holds no cell lph")
dbu = layout.dbu
die = top.bbox()
memory = layout.cell("RM_IHPSG13_1P_1024x64_c2_bm_bist")
filled = {}


def um(value):
    return round(value / dbu)


def unmerged(region):
    region.merged_semantics = False
    return region


def drawn(layers, depth=None):
    """Shapes of the hierarchy but the memories, each polygon on its own so that sizing needs no merge."""
    region = unmerged(db.Region())
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells([memory.cell_index()])
            if depth is not None:
                shapes.max_depth = depth
            region.insert(shapes)
    return region


def keep_out(rules, depth=None):
    """Union of the blocking shapes, each grown by its distance."""
    blocked = unmerged(db.Region())
    for layers, distance in rules:
        shapes = layers if isinstance(layers, db.Region) else drawn(layers, depth)
        blocked += shapes.sized(um(distance)) if distance else shapes
    return unmerged(blocked)


def pattern(name, shapes, width, height, row_step, column_step, blocked, margin):
    """Places a fill cell on the kit's lattice wherever its footprint stays clear of the keep-out.

    Returns the footprints placed.
    """
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(*box))

    # Lattice points i * row_step + j * column_step whose footprint lies inside the die
    ax, ay = um(row_step[0]), um(row_step[1])
    bx, by = um(column_step[0]), um(column_step[1])
    w, h = um(width), um(height)
    corners = []
    for i in range(die.width() // ax + 1):
        for j in range(-(ay * i) // by - 1, (die.height() - ay * i) // by + 2):
            x, y = i * ax + j * bx, i * ay + j * by
            if die.left <= x and x + w <= die.right and die.bottom <= y and y + h <= die.top:
                corners.append((j, i, x, y))
    candidates = unmerged(db.Region([db.Box(x, y, x + w, y + h) for _, _, x, y in corners]))
    inside = unmerged(candidates.inside(db.Region(die).sized(-um(margin))))
    placed = unmerged(inside.not_interacting(blocked))
    kept = {(box.left, box.bottom) for box in (polygon.bbox() for polygon in placed.each())}

    # Runs of neighbours along the row step become one array.
    step = db.Vector(ax, ay)
    run = []
    for corner in sorted(corners) + [None]:
        if run and (corner is None or corner[:2] != (run[-1][0], run[-1][1] + 1) or (corner[2], corner[3]) not in kept):
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(run[0][2], run[0][3]), step, db.Vector(), len(run), 1))
            run = []
        if corner is not None and (corner[2], corner[3]) in kept:
            run.append(corner)

    for (number, _), box in shapes:
        filled[number] = filled.get(number, 0.0) + len(kept) * db.DBox(*box).area()
    print(f"{name}: {len(kept)} placed")
    return placed


def pieces(name, layer, free, size, gap):
    """Fills what is left of the free area: cut into squares of at most size, with gap between them,
    and trimmed so that every part is at least 1 um wide and 1 um2 large (AFil.a, a1, b and MFil.a1,
    a2, b)."""
    cell = layout.create_cell(name)
    cut = um(size + gap)
    grid = unmerged(db.Region([db.Box(x, y, x + um(size), y + um(size))
                               for x in range(die.left, die.right, cut) for y in range(die.bottom, die.top, cut)]))
    parts = (free & grid).sized(-um(0.5)).sized(um(0.5))
    faults = parts.width_check(um(1.0)).polygons() + parts.space_check(um(gap)).polygons()
    parts = parts.not_interacting(faults).with_area(um(1.0) * um(1.0), None, False).rectilinear()
    cell.shapes(layout.layer(*layer)).insert(parts)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    filled[layer[0]] = filled.get(layer[0], 0.0) + parts.area() * dbu * dbu
    print(f"{name}: {parts.count()} placed")


# Cell and memory outlines
# Diffusion and poly fill stay out of every cell and memory, so that no device layer lies over one.
# Their outlines, grown by the largest keep-out, stand for their own shapes, which would take far
# longer to size.
outlines = db.Region()
memories = db.Region()
for instance in top.each_inst():
    if instance.cell_index == memory.cell_index():
        memories.insert(instance.bbox())
    if not instance.cell.name.startswith("VIA"):
        outlines.insert(instance.bbox())

# Activ and GatPoly
# The kit's pattern: a 3.4 um Activ square with a GatPoly bar across it, on a staggered 5 um lattice.
# Its keep-outs (AFil.c, c1, d, e, i and GFil.d, e, f) are taken at the largest distance, 1.1 um, and
# 1.5 um from a PWell block. Fill keeps 1.1 um from the die edge too, since the next block in the array
# abuts there.
front = keep_out([
    (outlines, 1.1),
    ([(1, 0), (1, 2), (5, 0), (5, 2), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0)], 1.1),
    ([(46, 21)], 1.5),
    ([(1, 23), (5, 23)], 0),
], depth=0)
placed = pattern("lph_fill_activ", [((1, 22), (0.8, 0, 4.2, 3.4)), ((5, 22), (0, 1.0, 5.0, 2.4))],
                 5.0, 3.4, (5.0, 2.5), (0, 5.0), front, 1.1)

# The lattice leaves strips of the margin and the channels empty. They take Activ alone, 1.1 um from
# the GatPoly bars.
free = db.Region(die).sized(-um(1.1)) - front - placed.sized(um(1.1))
pieces("lph_fill_activ_rest", (1, 22), free, 5.0, 0.6)

# Metal1 to Metal5
# The kit's large squares first, 0.42 um from other metal (MFil.c) and from the die edge. Where wiring
# leaves too little room for them, the rest of the free area is cut into pieces. The kit's 1 um squares
# in their place brought Metal2 to 29.3% only. Metal1 to Metal4 stay off the memories, whose own layout
# already covers 38 to 48% of their area on those layers. Metal5 runs over them, as the supply straps do.
for level, number, distance in [(1, 8, 1.5), (2, 10, 1.5), (3, 30, 2.0), (4, 50, 2.0), (5, 67, 2.0)]:
    rules = [([(number, 0), (number, 2)], 0.42), ([(26, 0)], 1.0), ([(number, 23), (number, 24), (160, 0)], 0)]
    if level < 5:
        rules.append((memories, 0.42))
    blocked = keep_out(rules)
    large = 2.0 + distance
    placed = pattern(f"lph_fill_metal{level}_large", [((number, 22), (0, 0, large, large))],
                     large, large, (large + distance, 0), (0, large + distance), blocked, 0.42)
    free = db.Region(die).sized(-um(0.42)) - blocked - placed.sized(um(0.6))
    pieces(f"lph_fill_metal{level}", (number, 22), free, 5.0, 0.6)

# TopMetal1
# 5 x 10 um rectangles, 3.05 um apart and from TopMetal1 (TM1Fil.b, c). TopMetal2 is the array's, so
# it gets no fill here.
blocked = keep_out([([(126, 0), (126, 2)], 3.05), ([(26, 0)], 4.9), ([(126, 23), (126, 24), (160, 0)], 0)])
pattern("lph_fill_topmetal1", [((126, 22), (0, 0, 5.0, 10.0))], 5.0, 10.0, (8.05, 0), (0, 13.05), blocked, 3.05)


# Coverage of the die, drawn and filled
# Fill never overlaps drawn shapes or other fill, so its area adds to the drawn area.
class Total(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area += value


die_area = die.area() * dbu * dbu
for name, number in [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                     ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]:
    total = Total()
    processor = db.TilingProcessor()
    processor.input("shapes", layout, top.cell_index(), layout.layer(number, 0))
    processor.output("total", total)
    processor.dbu = dbu
    processor.tile_size(200, 200)
    processor.threads = threads
    processor.queue("_output(total, to_f(shapes.area(_tile.bbox)) * _dbu * _dbu)")
    processor.execute(name)
    drawn_pct = 100 * total.area / die_area
    fill_pct = 100 * filled.get(number, 0.0) / die_area
    print(f"{name:10s} {drawn_pct:6.2f}% drawn {fill_pct:6.2f}% fill {drawn_pct + fill_pct:6.2f}% in all")

# Without time stamps the same input always gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(filled_gds, options)
print(f"wrote {filled_gds} in {time.time() - started:.0f} s")
