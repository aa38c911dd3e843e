# Bump feed points for static IR
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb_cells

CHECK = "ir bumps"
PITCH = float(os.environ.get("OWN_BUMP_PITCH", "50"))
PAD = float(os.environ.get("OWN_BUMP_PAD", "16"))
LAYER = os.environ.get("OWN_BUMP_LAYER", "M9")
RAILS = ("VDD", "VSS")
PITCH_LIMIT = 50.0

# Feed points along the strap, at the pad's centre and 3/8 of its width either side
OFFSET = 0.375 * PAD

# Read the top's database
if len(sys.argv) != 3:
    odb_cells.fail(CHECK, "usage: ir_bumps.py TOP_DB OUT_TOML")
if PITCH > PITCH_LIMIT:
    odb_cells.fail(CHECK, f"bump pitch {PITCH} um is over {PITCH_LIMIT:.0f} um")
[(path, block, _)] = odb_cells.databases(CHECK, sys.argv[1:2])
out_path = sys.argv[2]
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_x0, die_y0, die_x1, die_y1 = (value / scale for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
print(f"{CHECK}: die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, layer {LAYER}, "
      f"pitch {PITCH:g} um a rail, pad {PAD:g} um", flush=True)

# Collect the straps of each rail on the bump layer
straps = {}
for rail in RAILS:
    net = block.findNet(rail)
    if net is None:
        odb_cells.fail(CHECK, f"no net {rail}")
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            boxes.append(tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not boxes:
        odb_cells.fail(CHECK, f"{rail} has no straps on {LAYER}")
    straps[rail] = boxes
    print(f"{CHECK}: {rail} has {len(boxes)} straps on {LAYER}", flush=True)

# Place the bumps
# Each bump stands over a strap of its own rail. VDD takes every other VDD
# strap and VSS the VSS straps in between, and VSS rows sit half a pitch
# from VDD rows, so each rail keeps the pitch in both directions and every
# bump has the other rail's bumps around it.
vertical = all(box[3] - box[1] > box[2] - box[0] for boxes in straps.values() for box in boxes)
if not vertical:
    odb_cells.fail(CHECK, f"the straps on {LAYER} are not all vertical")
centers = {rail: sorted({round((box[0] + box[2]) / 2, 3) for box in straps[rail]}) for rail in RAILS}
if min(len(centers[rail]) for rail in RAILS) < 2:
    odb_cells.fail(CHECK, f"each rail needs at least two straps on {LAYER}")
fits = lambda x: x - PAD / 2 >= die_x0 and x + PAD / 2 <= die_x1
period = min(b - a for rail in RAILS for a, b in zip(centers[rail], centers[rail][1:]))
origin = min(centers["VDD"][0], centers["VSS"][0])
slot = lambda x: int(round((x - origin) / period))

# Give the first period to the rail whose strap there takes a whole pad
first = "VDD" if fits(centers["VDD"][0]) or not fits(centers["VSS"][0]) else "VSS"
columns = {rail: [x for x in centers[rail] if fits(x) and slot(x) % 2 == (0 if rail == first else 1)] for rail in RAILS}
height = die_y1 - die_y0
row_count = int((height - PAD) // (PITCH / 2)) + 1
y_start = die_y0 + (height - (row_count - 1) * PITCH / 2) / 2

# Give the first row to the rail with fewer columns, to even out the counts
low = "VDD" if len(columns["VDD"]) < len(columns["VSS"]) else "VSS"
rows = {rail: [y_start + index * PITCH / 2 for index in range(0 if rail == low else 1, row_count, 2)] for rail in RAILS}

# Feed each bump at the straps under its pad
sources = {rail: [] for rail in RAILS}
bumps = {rail: 0 for rail in RAILS}
for rail in RAILS:
    for x in columns[rail]:
        for y in rows[rail]:
            points = []
            for box in straps[rail]:
                center = (box[0] + box[2]) / 2
                if abs(center - x) <= PAD / 2 and box[1] <= y - OFFSET and box[3] >= y + OFFSET:
                    points += [[LAYER, round(center, 3), round(y + offset, 3)] for offset in (-OFFSET, 0.0, OFFSET)]
            if not points:
                odb_cells.fail(CHECK, f"{rail} bump at ({x:.3f}, {y:.3f}) has no {rail} strap under it")
            sources[rail] += points
            bumps[rail] += 1

# Check the pitch of each rail
for rail in RAILS:
    if bumps[rail] == 0:
        odb_cells.fail(CHECK, f"no {rail} bump")
    gaps = [b - a for a, b in zip(columns[rail], columns[rail][1:])] + [b - a for a, b in zip(rows[rail], rows[rail][1:])]
    if not gaps:
        odb_cells.fail(CHECK, f"a single {rail} bump has no pitch to judge")
    if max(gaps) > PITCH_LIMIT + 1e-6:
        odb_cells.fail(CHECK, f"{rail} bumps stand {max(gaps):.3f} um apart, over {PITCH_LIMIT:.0f} um")
    print(f"{CHECK}: {rail} bumps in {len(columns[rail])} columns at x {', '.join(f'{x:g}' for x in columns[rail])} "
          f"and {len(rows[rail])} rows from y {rows[rail][0]:.3f}, at most {max(gaps):.3f} um apart", flush=True)
print(f"{CHECK}: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, {len(sources['VDD'])} and "
      f"{len(sources['VSS'])} feed points", flush=True)

# Write the sources
with open(out_path, "w") as out:
    out.write("# Bump feed points of the top, written by scripts/own/ir_bumps.py\n")
    out.write(f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps of {PAD:g} um at {PITCH:g} um a rail, "
              f"staggered, fed at the {LAYER} straps under each pad\n")
    out.write("[power]\n")
    for rail in RAILS:
        out.write(f"sources.{rail} = [\n")
        out.write(",\n".join(f'  ["{layer}", {x}, {y}]' for layer, x, y in sources[rail]))
        out.write("\n]\n")
print(f"{CHECK}: wrote {out_path}")
print(f"{CHECK}: PASS")
