import sys

import odb

# Markers of the named rules in the sign-off's drc list of the top that lie on an M4 pin of an
# SRAM inside a partition. The SRAM has no layout, so in the top's GDS the partition's supply
# vias onto those pins stand alone. A marker of those rules anywhere else fails.
RULES = {"M4.W.3"}
REACH = 60  # database units around a pin shape

if len(sys.argv) != 5:
    sys.exit("usage: check_drc_sram_pins.py TOP.odb PARTITION.odb SRAM_MASTER VIOLATIONS.txt")
top_path, partition_path, sram_master, violations_path = sys.argv[1:]

top_db = odb.dbDatabase.create()
odb.read_db(top_db, top_path)
top = top_db.getChip().getBlock()
micron = top.getDbUnitsPerMicron()
partition_db = odb.dbDatabase.create()
odb.read_db(partition_db, partition_path)
partition = partition_db.getChip().getBlock()

# SRAM M4 PINS, IN PARTITION COORDINATES
pins = []
for inst in partition.getInsts():
    if inst.getMaster().getName() != sram_master:
        continue
    transform = inst.getTransform()
    for iterm in inst.getITerms():
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != "M4":
                    continue
                low = odb.Point(box.xMin(), box.yMin())
                high = odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                pins.append((min(low.x(), high.x()), min(low.y(), high.y()),
                             max(low.x(), high.x()), max(low.y(), high.y())))
if not pins:
    sys.exit(f"FAIL no M4 pin of {sram_master} in {partition_path}")

partitions = [inst.getTransform() for inst in top.getInsts()
              if inst.getMaster().getName() == partition.getName()]
if not partitions:
    sys.exit(f"FAIL no instance of {partition.getName()} in {top_path}")
for transform in partitions:
    transform.invert()


def on_pin(x, y):
    for transform in partitions:
        point = odb.Point(round(x * micron), round(y * micron))
        transform.apply(point)
        for x0, y0, x1, y1 in pins:
            if x0 - REACH <= point.x() <= x1 + REACH and y0 - REACH <= point.y() <= y1 + REACH:
                return True
    return False


# MARKERS
counts = {}
outside = []
with open(violations_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            sys.exit(f"FAIL {violations_path}:{number}: unread line: {line.strip()}")
        rule = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        counts[rule] = counts.get(rule, 0) + 1
        if rule in RULES and not on_pin((x0 + x1) / 2, (y0 + y1) / 2):
            outside.append(line.strip())

for rule in sorted(RULES):
    print(f"drc_sram_pins: {rule} {counts.get(rule, 0)} markers, all on an SRAM pin inside a partition"
          if not any(entry.startswith(rule + " ") for entry in outside) else
          f"drc_sram_pins: {rule} {counts.get(rule, 0)} markers")
for entry in outside[:10]:
    print(f"drc_sram_pins: off any SRAM pin: {entry}")
if outside:
    print(f"drc_sram_pins: FAIL, {len(outside)} markers off the SRAM pins")
    sys.exit(1)
print("drc_sram_pins: PASS")
