import re
import sys

import odb

sys.path.insert(0, "flow")
import settings as flow_settings

settings = flow_settings.load(sys.argv[1])
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[2])
block = database.getChip().getBlock()
tech = database.getTech()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
SIDES = ("north", "south", "east", "west")


def side_of(name):
    for side in SIDES:
        for prefix in settings.get("pins_" + side, []):
            if name.startswith(prefix):
                return side
    return None


def natural(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def group_rank(side, name):
    prefixes = settings.get("pins_" + side, [])
    return next(index for index, prefix in enumerate(prefixes) if name.startswith(prefix))


# PORTS BY SIDE
ports = {side: [] for side in SIDES}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = side_of(bterm.getName())
    if side is None:
        sys.exit(f"pins.py: no side for port {bterm.getName()}")
    ports[side].append(bterm)
for side in SIDES:
    ports[side].sort(key=lambda bterm: (group_rank(side, bterm.getName()), natural(bterm.getName())))

# Clock and reset go to the middle of the north edge, which faces their source.
north = ports["north"]
centre = [bterm for bterm in north if bterm.getName() in ("clk", "rst_n")]
north = [bterm for bterm in north if bterm not in centre]
ports["north"] = north[:len(north) // 2] + centre + north[len(north) // 2:]


def tracks(layer_name, horizontal_edge):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    return layer, (grid.getGridX() if horizontal_edge else grid.getGridY())


def place(bterm, layer, position, side):
    width = layer.getWidth()
    length = max(4 * width, -(-int(layer.getArea() * micron * micron) // width))
    if side in ("north", "south"):
        edge = die.yMax() if side == "north" else die.yMin()
        y0, y1 = (edge - length, edge) if side == "north" else (edge, edge + length)
        box = (position - width // 2, y0, position + width // 2, y1)
    else:
        edge = die.xMax() if side == "east" else die.xMin()
        x0, x1 = (edge - length, edge) if side == "east" else (edge, edge + length)
        box = (x0, position - width // 2, x1, position + width // 2)
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


# EVEN SPREAD ON THE NORTH AND SOUTH EDGES
margin = int(2 * micron)
for side in ("north", "south"):
    if not ports[side]:
        continue
    layer, grid = tracks(flow_settings.scalar(settings, "pin_layer_horizontal_edge"), True)
    free = [x for x in grid if die.xMin() + margin <= x <= die.xMax() - margin]
    step = len(free) // len(ports[side])
    if step < 2:
        sys.exit(f"pins.py: {len(ports[side])} ports do not fit the {side} edge")
    offset = (len(free) - step * (len(ports[side]) - 1)) // 2
    for index, bterm in enumerate(ports[side]):
        place(bterm, layer, free[offset + index * step], side)

# Spans of an edge that a macro closes off, with its halo and a 2 um margin.
def blocked(side):
    spans = []
    reach = int(2 * micron)
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        near = box.xMax() + reach >= die.xMax() if side == "east" else box.xMin() - reach <= die.xMin()
        if near:
            spans.append((box.yMin() - reach, box.yMax() + reach))
    return spans


# PACKED FROM THE SOUTH END OF THE EAST AND WEST EDGES
pitch = int(flow_settings.scalar(settings, "pin_pitch_tracks", "4"))
for side in ("east", "west"):
    if not ports[side]:
        continue
    layer, grid = tracks(flow_settings.scalar(settings, "pin_layer_vertical_edge"), False)
    spans = blocked(side)
    free = [y for y in grid if die.yMin() + margin <= y <= die.yMax() - margin
            and not any(low <= y <= high for low, high in spans)]
    if len(ports[side]) * pitch > len(free):
        sys.exit(f"pins.py: {len(ports[side])} ports do not fit the {side} edge")
    for index, bterm in enumerate(ports[side]):
        place(bterm, layer, free[index * pitch], side)

print("pins: " + ", ".join(f"{side} {len(ports[side])}" for side in SIDES))
odb.write_db(database, sys.argv[2])
