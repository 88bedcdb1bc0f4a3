# ============================================================================
# lane_abstract_check.py  Lane abstract in the top against a new lane LEF
# ============================================================================

# The top keeps the lane master that it was routed with. A lane built again
# behind the frozen outline may replace it only with the same size, pins and
# obstructions, so every shape of the master in the top database is compared
# with the new abstract. The signal type is left out, because the top marks
# the lane's clock pins as clock pins itself.

import os
import sys

import odb


def shapes(master):
    pins = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(),
                              box.xMax(), box.yMax()))
        pins[mterm.getName()] = (mterm.getIoType(), sorted(boxes))
    obstructions = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(),
                           box.xMax(), box.yMax()) for box in master.getObstructions())
    return (master.getWidth(), master.getHeight()), pins, obstructions


# ---- master in the routed top -----------------------------------------------

top_db = odb.dbDatabase.create()
odb.read_db(top_db, os.environ["CHECK_TOP_ODB"])
placed = top_db.findMaster("bsd_lane")
if placed is None:
    sys.exit("lane_abstract_check: no bsd_lane master in the top database")

# ---- new abstract -------------------------------------------------------------

lef_db = odb.dbDatabase.create()
odb.read_lef(lef_db, os.environ["CHECK_TECH_LEF"])
odb.read_lef(lef_db, os.environ["CHECK_LANE_LEF"])
fresh = lef_db.findMaster("bsd_lane")
if fresh is None:
    sys.exit("lane_abstract_check: no bsd_lane macro in the new LEF")

# ---- compare --------------------------------------------------------------

old_size, old_pins, old_obs = shapes(placed)
new_size, new_pins, new_obs = shapes(fresh)
faults = []
if old_size != new_size:
    faults.append(f"size {old_size} against {new_size}")
for name in sorted(set(old_pins) | set(new_pins)):
    if old_pins.get(name) != new_pins.get(name):
        faults.append(f"pin {name}: {old_pins.get(name)} against {new_pins.get(name)}")
if old_obs != new_obs:
    faults.append(f"obstructions differ ({len(old_obs)} against {len(new_obs)} shapes)")

print(f"lane abstract: {len(new_pins)} pins, {len(new_obs)} obstruction shapes")
for fault in faults[:20]:
    print(f"  {fault}")
if faults:
    print(f"RESULT FAIL ({len(faults)} differences)")
    sys.exit(1)
print("RESULT PASS")
