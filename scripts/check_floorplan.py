import fnmatch
import re
import sys

import odb

sys.path.insert(0, "flow")
import settings as flow_settings

settings = {}
for path in sys.argv[1:-1]:
    settings.update(flow_settings.load(path))
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[-1])
block = database.getChip().getBlock()
tech = database.getTech()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def value(name):
    return flow_settings.scalar(settings, name)


def layer_number(name):
    return int(name[1:])


# UTILIZATION
start = odb.dbDoubleProperty.find(block, "flow_start_utilization")
target = float(value("utilization"))
if start is None:
    fail("the database has no starting utilization")
elif abs(start.getValue() - target) > 1.5:
    fail(f"starting utilization {start.getValue():.1f}% against {target:.0f}%")
else:
    print(f"starting utilization {start.getValue():.1f}%")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
rows = block.getRows()
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
halo_needed = int(round(float(value("macro_halo")) * micron))
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    if inst.getOrient() not in ("R0", "MX", "MY", "R180"):
        fail(f"macro {name} in orientation {inst.getOrient()}")
    if (box.xMin() - core.xMin()) % site_width or (box.yMin() - core.yMin()) % row_height:
        fail(f"macro {name} off the placement grid")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"macro {name} outside the core")
    if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {name} is not fixed")
    halo = inst.getHalo()
    if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < halo_needed:
        fail(f"macro {name} has no {value('macro_halo')} um halo")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            fail(f"macros {first.getName()} and {second.getName()} overlap")
print(f"macros: {len(macros)}")

# Once legalized, standard cells stay out of the halos.
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
legal = all((inst.getLocation()[0] - core.xMin()) % site_width == 0
            and (inst.getLocation()[1] - core.yMin()) % row_height == 0 for inst in cells)
for inst in cells if legal else []:
    cell = inst.getBBox()
    for macro in macros:
        box = macro.getBBox()
        halo = macro.getHalo()
        if halo is None:
            continue
        if (cell.xMin() < box.xMax() + halo.xMax() and box.xMin() - halo.xMin() < cell.xMax()
                and cell.yMin() < box.yMax() + halo.yMax() and box.yMin() - halo.yMin() < cell.yMax()):
            fail(f"cell {inst.getName()} inside the halo of {macro.getName()}")
            break

# PINS
edges = {"north": die.yMax(), "south": die.yMin(), "east": die.xMax(), "west": die.xMin()}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next((side for side in edges for prefix in settings.get("pins_" + side, [])
                   if name.startswith(prefix)), None)
    pins = list(bterm.getBPins())
    if wanted is None:
        fail(f"port {name} has no side in the settings")
        continue
    if not pins:
        fail(f"port {name} is not placed")
        continue
    layer = value("pin_layer_horizontal_edge" if wanted in ("north", "south") else "pin_layer_vertical_edge")
    for box in pins[0].getBoxes():
        touching = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                    "east": box.xMax() == die.xMax(), "west": box.xMin() == die.xMin()}
        if not touching[wanted]:
            fail(f"port {name} is not on the {wanted} edge")
        if box.getTechLayer().getName() != layer:
            fail(f"port {name} on {box.getTechLayer().getName()}, not {layer}")
        grid = block.findTrackGrid(box.getTechLayer())
        centre = (box.xMin() + box.xMax()) // 2 if wanted in ("north", "south") else (box.yMin() + box.yMax()) // 2
        tracks = grid.getGridX() if wanted in ("north", "south") else grid.getGridY()
        if centre not in set(tracks):
            fail(f"port {name} off the {layer} tracks")

# ROUTING LAYERS
top = layer_number(value("max_route_layer"))
if top > 6:
    fail(f"routing reaches {value('max_route_layer')}, the partition stops at M6")
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.getTechLayer() is not None and wire.getTechLayer().getType() == "ROUTING" \
                    and layer_number(wire.getTechLayer().getName()) > top:
                fail(f"supply net {net.getName()} has a wire on {wire.getTechLayer().getName()}")
                break

# SUPPLIES
unconnected = 0
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            unconnected += 1
if unconnected:
    fail(f"{unconnected} supply pins are unconnected")
for kind in ("POWER", "GROUND"):
    if not any(net.getSigType() == kind and net.getBTerms() for net in block.getNets()):
        fail(f"no {kind.lower()} net with a block pin")

# SCAN
keep = settings.get("sync_first_stage", [])
scan = plain = stray = 0
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith("SDFH"):
        scan += 1
    elif re.match(r"DFF|DHL|DLL|ASYNC", master):
        if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in keep):
            plain += 1
        else:
            stray += 1
            if stray <= 5:
                fail(f"plain flop {inst.getName()} ({master}) was not swapped")
if stray > 5:
    fail(f"{stray} plain flops in all were not swapped")
print(f"scan flops {scan}, synchronizer first stages {plain}")

enable = block.findNet(value("scan_enable"))
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("ICG"):
        net = inst.findITerm("SE").getNet()
        if enable is None or net is None or net.getName() != enable.getName():
            fail(f"clock gate {inst.getName()} has SE off {value('scan_enable')}")

# Chains are followed from each scan input port through SI pins, once stitched.
limit = int(value("max_chain"))
for bterm in block.getBTerms():
    if not bterm.getName().startswith("scan_in"):
        continue
    length = 0
    net = bterm.getNet()
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        following = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
        if not following:
            break
        length += 1
        net = following[0].getInst().findITerm("QN").getNet()
    if length > limit:
        fail(f"chain from {bterm.getName()} holds {length} flops, over {limit}")
    elif length:
        print(f"chain from {bterm.getName()}: {length} flops")

print(f"check_floorplan: {len(failures)} failures")
sys.exit(1 if failures else 0)
