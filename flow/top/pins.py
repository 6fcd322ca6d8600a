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
half = (die.xMax() - die.xMin()) // 2
margin = int(1.0 * micron)
GROUPS = ("north", "south", "east", "west", "notch")


def group_of(name):
    for group in GROUPS:
        for prefix in settings.get("pins_" + group, []):
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                return group
    return None


def natural(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def bank(name):
    inst = block.findInst(name)
    if inst is None or not inst.getPlacementStatus() in ("FIRM", "LOCKED", "PLACED"):
        sys.exit(f"pins.py: {name} is not placed yet")
    return inst.getBBox()


# SUPPLY STRAPS
# The script runs twice: in the floorplan stage, before the grid exists, and again once the
# power grid is built, when a pin must not lie under a strap of its own layer that comes
# within REACH of the pin's edge, where its wire could leave the edge only by a via.
REACH = int(10.0 * micron)


def straps(layer, edge_at):
    spans = []
    vertical = layer.getDirection() == "VERTICAL"
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() != layer:
                    continue
                if vertical and box.getDY() > box.getDX() and box.yMin() - REACH < edge_at < box.yMax() + REACH:
                    spans.append((box.xMin(), box.xMax()))
                elif not vertical and box.getDX() > box.getDY() and box.xMin() - REACH < edge_at < box.xMax() + REACH:
                    spans.append((box.yMin(), box.yMax()))
    return spans


def tracks(layer_name, low, high, edge_at, edge=margin):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    positions = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
    clear = layer.getSpacing() + layer.getWidth() // 2
    blocked = straps(layer, edge_at)
    return layer, [
        position
        for position in positions
        if low + edge <= position <= high - edge
        and not any(start - clear < position < end + clear for start, end in blocked)
    ]


def place(bterm, layer, position, edge, side):
    width = layer.getWidth()
    length = max(4 * width, -(-int(layer.getArea() * micron * micron) // width))
    if side in ("north", "south"):
        y0, y1 = (edge - length, edge) if side == "north" else (edge, edge + length)
        box = (position - width // 2, y0, position + width // 2, y1)
    else:
        x0, x1 = (edge - length, edge) if side == "east" else (edge, edge + length)
        box = (x0, position - width // 2, x1, position + width // 2)
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def spread(bterms, layer, free, edge, side, centre=None, widest=8):
    step = min(len(free) // len(bterms), widest)
    if step < 1:
        sys.exit(f"pins.py: {len(bterms)} ports do not fit their window on the {side} edge")
    first = (len(free) - step * (len(bterms) - 1)) // 2
    if centre is not None:
        middle = min(range(len(free)), key=lambda index: abs(free[index] - centre))
        first = max(0, min(len(free) - 1 - step * (len(bterms) - 1), middle - step * (len(bterms) - 1) // 2))
    for index, bterm in enumerate(bterms):
        place(bterm, layer, free[first + index * step], edge, side)
    print(f"pins: {side} {len(bterms)} on {layer.getName()} every {step} tracks")


# PORTS BY GROUP
ports = {group: [] for group in GROUPS}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    group = group_of(bterm.getName())
    if group is None:
        sys.exit(f"pins.py: no edge for port {bterm.getName()}")
    ports[group].append(bterm)
for group in GROUPS:
    ports[group].sort(key=lambda bterm: natural(bterm.getName()))

bank0, bank1, bank2 = bank("u_bank0"), bank("u_bank1"), bank("u_bank2")
vertical_edge = flow_settings.scalar(settings, "pin_layer_vertical_edge")
horizontal_edge = flow_settings.scalar(settings, "pin_layer_horizontal_edge")
over_banks = flow_settings.scalar(settings, "pin_layer_over_banks")

# WEST: L1 LINKS ACROSS THE SPINE'S WEST END
layer, free = tracks(vertical_edge, bank0.yMax(), bank2.yMin(), die.xMin())
spread(ports["west"], layer, free, die.xMin(), "west")

# EAST: HOME AGENT BETWEEN BANK 1 AND THE NOTCH
layer, free = tracks(vertical_edge, bank1.yMax(), half, die.xMax())
spread(ports["east"], layer, free, die.xMax(), "east")

# SOUTH: DATA ARRAYS AT THE FOOT OF THE MIDDLE CHANNEL
# Every pin stands within the channel's width, so that no wire has to turn east-west over a
# bank, which has no horizontal capacity for the top. Outputs (commands) take M5 and inputs
# (read data) take M7, the two vertical layers above the cells' own, each on the track
# nearest the channel's middle first.
south_layers = {"OUTPUT": horizontal_edge, "INPUT": over_banks}
for io_type, layer_name in south_layers.items():
    group = [bterm for bterm in ports["south"] if bterm.getIoType() == io_type]
    layer, free = tracks(layer_name, bank0.xMax(), bank1.xMin(), die.yMin(), edge=int(0.3 * micron))
    spread(group, layer, free, die.yMin(), "south", centre=(bank0.xMax() + bank1.xMin()) // 2, widest=2)
if sum(1 for bterm in ports["south"] if bterm.getIoType() not in south_layers):
    sys.exit("pins.py: a south port is neither input nor output")

# NORTH: AHB, TEST AND FABRIC CLOCK ALONG THE WEST COLUMN
layer, free = tracks(horizontal_edge, die.xMin(), half, die.yMax())
spread(ports["north"], layer, free, die.yMax(), "north")

# NOTCH CORNER: CLK AND RST_N FROM THE CLOCK AND POWER CONTROLLER
# Both sit on the notch's edges next to its inner corner (S/2, S/2), which is inside the
# rectangular die until the hand-off LEF gives the L outline.
for bterm in ports["notch"]:
    if bterm.getName() == "clk":
        layer, free = tracks(over_banks, half, half + int(4 * micron), half)
        place(bterm, layer, free[0], half, "north")
    else:
        layer, free = tracks(vertical_edge, half, half + int(4 * micron), half)
        place(bterm, layer, free[0], half, "east")
print("pins: notch " + ", ".join(bterm.getName() for bterm in ports["notch"]))

odb.write_db(database, sys.argv[2])
