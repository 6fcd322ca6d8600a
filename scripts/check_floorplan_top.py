import re
import sys

import odb

sys.path.insert(0, "flow")
import settings as flow_settings

# The specification's limits, which no setting may relax
CHANNEL_LIMIT = 12.0
TOP_LAYER_LIMIT = 7
SLVT_LIMIT = 25.0

settings = {}
for path in sys.argv[1:-1]:
    settings.update(flow_settings.load(path))
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[-1])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
half = (die.xMax() - die.xMin()) // 2
failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def value(name):
    return flow_settings.scalar(settings, name)


def um(distance):
    return distance / micron


def layer_number(name):
    return int(name[1:])


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


# MACROS BY MASTER
banks = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "l2c_tag_bank"}
victims = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"]
names = [f"u_bank{index}" for index in range(4)]
if sorted(banks) != names:
    fail(f"expected banks u_bank0 to u_bank3, found {sorted(banks)}")
    print(f"check_floorplan_top: {len(failures)} failures")
    sys.exit(1)
if len(victims) != 2:
    fail(f"expected two victim-buffer macros, found {len(victims)}")

# CHANNELS
limit = float(value("bank_channel"))
if limit > CHANNEL_LIMIT:
    fail(f"channel limit {limit} um in the settings is over the specification's {CHANNEL_LIMIT} um")
limit = min(limit, CHANNEL_LIMIT)
box = {name: banks[name].getBBox() for name in names}
channels = {
    "middle channel (banks 0 and 1)": box["u_bank1"].xMin() - box["u_bank0"].xMax(),
    "channel between banks 2 and 3": box["u_bank3"].yMin() - box["u_bank2"].yMax(),
}
for name, width in channels.items():
    if width < 0 or um(width) > limit:
        fail(f"{name} is {um(width):.3f} um, limit {limit} um")
print("channels: " + ", ".join(f"{name} {um(width):.3f} um" for name, width in channels.items())
      + f" (limit {limit} um)")

# ORIENTATION AND GRID
rows = list(block.getRows())
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
wanted = {"u_bank0": "R0", "u_bank1": "MY", "u_bank2": "MX", "u_bank3": "MX"}
wanted.update({inst.getName(): "R0" for inst in victims})
macros = [banks[name] for name in names] + sorted(victims, key=lambda inst: inst.getName())
for inst in macros:
    name = inst.getName()
    outline = inst.getBBox()
    if inst.getOrient() != wanted[name]:
        fail(f"macro {name} in {inst.getOrient()}, planned {wanted[name]}")
    offset = ((outline.xMin() - core.xMin()) % site_width, (outline.yMin() - core.yMin()) % row_height)
    if any(offset):
        fail(f"macro {name} off the placement grid by {um(offset[0]):.3f} um in x and {um(offset[1]):.3f} um in y")
    if (outline.xMin() < core.xMin() or outline.yMin() < core.yMin()
            or outline.xMax() > core.xMax() or outline.yMax() > core.yMax()):
        fail(f"macro {name} outside the core")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {name} is not fixed")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlaps(first.getBBox(), second.getBBox()):
            fail(f"macros {first.getName()} and {second.getName()} overlap")
print("orientations: " + ", ".join(f"{inst.getName()} {inst.getOrient()}" for inst in macros))

# NOTCH
notch = odb.Rect(die.xMin() + half, die.yMin() + half, die.xMax(), die.yMax())
rows_inside = sum(overlaps(row.getBBox(), notch) for row in rows)
cells_inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox(), notch)]
if rows_inside:
    fail(f"{rows_inside} rows reach into the notch")
for name in cells_inside[:5]:
    fail(f"instance {name} inside the notch")
if len(cells_inside) > 5:
    fail(f"{len(cells_inside)} instances in all inside the notch")
print(f"notch: {rows_inside} rows, {len(cells_inside)} instances")

# PIN SIDES
# clk and rst_n come from the controller in the notch, so they sit on the notch's own
# edges within a few microns of its inner corner instead of on the die edge.
groups = ("north", "south", "east", "west", "notch")
corner_reach = int(5 * micron)


def group_of(name):
    for group in groups:
        for prefix in settings.get("pins_" + group, []):
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                return group
    return None


def on_side(group, shape):
    if group == "west":
        return shape.xMin() == die.xMin() and shape.yMax() <= die.yMax()
    if group == "south":
        return shape.yMin() == die.yMin()
    if group == "east":
        return shape.xMax() == die.xMax() and shape.yMax() <= notch.yMin()
    if group == "north":
        return shape.yMax() == die.yMax() and shape.xMax() <= notch.xMin()
    below = shape.yMax() == notch.yMin() and notch.xMin() <= shape.xMin() <= notch.xMin() + corner_reach
    beside = shape.xMax() == notch.xMin() and notch.yMin() <= shape.yMin() <= notch.yMin() + corner_reach
    return below or beside


counts = {group: 0 for group in groups}
misplaced = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    group = group_of(name)
    pins = list(bterm.getBPins())
    if group is None:
        fail(f"port {name} has no side in the settings")
        misplaced += 1
        continue
    if not pins:
        fail(f"port {name} is not placed")
        misplaced += 1
        continue
    shapes = list(pins[0].getBoxes())
    if not all(on_side(group, shape) for shape in shapes):
        misplaced += 1
        if misplaced <= 5:
            fail(f"port {name} is not on the {group} side")
    for shape in shapes:
        if layer_number(shape.getTechLayer().getName()) > TOP_LAYER_LIMIT:
            fail(f"port {name} on {shape.getTechLayer().getName()}, above M{TOP_LAYER_LIMIT}")
    counts[group] += 1
if misplaced > 5:
    fail(f"{misplaced} ports in all off their side")
print("pin sides: " + ", ".join(f"{group} {count}" for group, count in counts.items()) + f", {misplaced} misplaced")

# ROUTING LAYERS
top = layer_number(value("max_route_layer"))
if top > TOP_LAYER_LIMIT:
    fail(f"signal routing reaches {value('max_route_layer')}, the top stops at M{TOP_LAYER_LIMIT}")
high_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > top:
            high_nets += 1
            break
if high_nets:
    fail(f"{high_nets} signal nets routed above {value('max_route_layer')}")
print(f"routing layers: signal up to {value('max_route_layer')}, {high_nets} nets above")

# SLVT SHARE
# Taps, fill and decaps are left out, as in the timing report's threshold-voltage mix.
flavours = {"L": 0, "R": 0, "SL": 0}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if re.match(r"TAPCELL|FILLER|DECAP", master):
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    if match:
        flavours[match.group(1)] += 1
total = sum(flavours.values())
share = 100.0 * flavours["SL"] / max(total, 1)
if total == 0:
    fail("no standard cells to count")
elif share > SLVT_LIMIT:
    fail(f"SLVT share {share:.1f}% over {SLVT_LIMIT:.0f}%")
print(f"SLVT: {flavours['SL']} of {total} cells ({share:.1f}%), limit {SLVT_LIMIT:.0f}%")

print(f"check_floorplan_top: {len(failures)} failures")
sys.exit(1 if failures else 0)
