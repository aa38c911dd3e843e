# Core utilization
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb_cells

CHECK = "utilization"

# Limits by stage
# Placement may take the 53% start up to 60%. The tree and repair add up to
# 10 points to that, and a denser slice leaves the SRAM band's channel no room
# for the repair buffers, so a database with its clock tree is held to 70%.
PLACED_LIMIT_PCT = 60.0
TREE_LIMIT_PCT = 70.0

# Measure each database
# Logic cells, taps and macros count over the core, fill and decap do not. A
# level that holds hardened partitions (DB:free) is judged on its cells and
# taps over the core that its macros leave free.
arguments = [argument[:-len(":free")] if argument.endswith(":free") else argument for argument in sys.argv[1:]]
free_area = [argument.endswith(":free") for argument in sys.argv[1:]]
failures = 0
for index, (path, block, count) in enumerate(odb_cells.databases(CHECK, arguments)):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    core_area = (core.dx() / scale) * (core.dy() / scale)
    if core_area <= 0:
        odb_cells.fail(CHECK, f"{path} has no core area")
    areas = {"logic": 0.0, "macro": 0.0, "tap": 0.0}
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = odb_cells.kind(master)
        if kind == "physical":
            if master.getType() != "CORE_WELLTAP":
                continue
            kind = "tap"
        areas[kind] += odb_cells.area_um2(block, master)
        if not inst.isPlaced():
            unplaced += 1
    tree = any(inst.getName().startswith("clkbuf_") for inst in block.getInsts())
    limit = float(os.environ.get("OWN_UTILIZATION_LIMIT_PCT", TREE_LIMIT_PCT if tree else PLACED_LIMIT_PCT))
    print(f"{CHECK}: {block.getName()}: {'clock tree built' if tree else 'no clock tree yet'}, limit {limit:.0f}%",
          flush=True)
    if areas["logic"] == 0.0:
        odb_cells.fail(CHECK, f"{path} has no logic cells")
    if unplaced:
        print(f"{CHECK}: {block.getName()}: {unplaced} instances are not placed")
        failures += 1
    if free_area[index]:
        used = areas["logic"] + areas["tap"]
        free = core_area - areas["macro"]
        share = 100.0 * used / free
        basis = f"of the {free:.1f} um2 that the macros leave free"
    else:
        used = areas["logic"] + areas["macro"] + areas["tap"]
        share = 100.0 * used / core_area
        basis = "of the core, macros included"
    print(f"{CHECK}: {block.getName()}: cells {areas['logic']:.1f} um2, taps {areas['tap']:.1f} um2, "
          f"macros {areas['macro']:.1f} um2, core {core_area:.1f} um2", flush=True)
    print(f"{CHECK}: {block.getName()}: {share:.1f}% {basis} (limit {limit:.0f}%)", flush=True)
    if share > limit:
        print(f"{CHECK}: {block.getName()}: {share:.1f}% is over {limit:.0f}%")
        failures += 1

# Judge the levels
if failures:
    odb_cells.fail(CHECK, f"{failures} item(s) over the limit")
print(f"{CHECK}: PASS")
