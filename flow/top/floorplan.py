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


def dbu(value):
    return int(round(float(value) * micron))


def um(value):
    return value / micron


def setting(name):
    return dbu(flow_settings.scalar(settings, name))


die = block.getDieArea()
core = block.getCoreArea()
side = die.xMax() - die.xMin()
half = side // 2
rows = list(block.getRows())
row_height = rows[0].getSite().getHeight()
site_width = rows[0].getSite().getWidth()

# MACROS BY MASTER
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "l2c_tag_bank"),
               key=lambda inst: inst.getName())
victims = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"),
                 key=lambda inst: inst.getName())
if [inst.getName() for inst in banks] != [f"u_bank{index}" for index in range(4)]:
    sys.exit(f"floorplan.py: expected banks u_bank0 to u_bank3, found {[inst.getName() for inst in banks]}")
if len(victims) != 2:
    sys.exit(f"floorplan.py: expected two victim-buffer macros, found {len(victims)}")
bank_width = banks[0].getMaster().getWidth()
if core.dx() - 2 * bank_width > setting("bank_channel"):
    sys.exit("floorplan.py: the core is wider than two banks and the middle channel")


def track_grids():
    found = {}
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer()
        if layer.getDirection() == "HORIZONTAL":
            found[layer.getName()] = ("y", set(grid.getGridY()))
        else:
            found[layer.getName()] = ("x", set(grid.getGridX()))
    return found


grids = track_grids()


def off_track(inst):
    count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, box in iterm.getGeometries():
            if layer.getName() not in grids:
                continue
            axis, tracks = grids[layer.getName()]
            centre = (box.xMin() + box.xMax()) // 2 if axis == "x" else (box.yMin() + box.yMax()) // 2
            count += centre not in tracks
    return count


def place(inst, orient, x, y, step_x, step_y, halo=0, tries=16):
    # Step the macro by whole sites and rows until its signal pins sit on the top's tracks,
    # because a macro off the track grid, mirrored ones most of all, puts pins between tracks.
    inst.setOrient(orient)
    steps = sorted(((across, up) for across in range(tries) for up in range(tries)), key=sum)
    for across, up in steps:
        inst.setLocation(x + across * step_x, y + up * step_y)
        if off_track(inst) == 0:
            break
    else:
        inst.setLocation(x, y)
        print(f"floorplan: {inst.getName()} has {off_track(inst)} pins off track")
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(f"macro {inst.getName()} {orient} at {um(box.xMin()):.3f} {um(box.yMin()):.3f}")
    return box


# BANKS
# Bank 0 and bank 1 share the south edge around the middle channel, bank 1 mirrored about Y.
# The spine lies above them, then bank 2 and bank 3, both mirrored about X so that their
# lookup and result pins face south toward the spine.
spine = setting("spine_height")
gap = setting("bank_gap")
bank0 = place(banks[0], "R0", core.xMin(), core.yMin(), site_width, row_height)
bank1 = place(banks[1], "MY", core.xMax() - bank_width, core.yMin(), -site_width, row_height)
bank2 = place(banks[2], "MX", core.xMin(), bank0.yMax() + spine, site_width, row_height)
bank3 = place(banks[3], "MX", core.xMin(), bank2.yMax() + gap, site_width, -row_height)
port_strip = core.yMax() - bank3.yMax()
print(f"floorplan: middle channel {um(bank1.xMin() - bank0.xMax()):.3f} um, spine {um(bank2.yMin() - bank0.yMax()):.3f} um, "
      f"bank channel {um(bank3.yMin() - bank2.yMax()):.3f} um, port strip {um(port_strip):.3f} um")
if bank1.xMin() - bank0.xMax() > setting("bank_channel") or bank3.yMin() - bank2.yMax() > setting("bank_channel"):
    sys.exit("floorplan.py: a channel between banks is wider than its limit")
if bank3.yMax() > core.yMax() or bank2.xMax() > half:
    sys.exit("floorplan.py: the west column does not fit beside the notch")

# VICTIM BUFFER
# Both macros stand just east of the middle channel against the notch's south edge, pins west
# toward the match hub. Bank 1's buses pass beneath them on their way west to the hub, which
# the macros and their straps blocked when they stood lower. The gap between them holds the
# second macro's pin buffers.
halo = setting("buffer_halo")
y = (die.yMin() + half - halo - victims[0].getMaster().getHeight()) // row_height * row_height
x = bank1.xMin() + halo
for inst in victims:
    # The macro is not a whole number of sites wide, so each one starts on the next site.
    x = core.xMin() - (core.xMin() - x) // site_width * site_width
    box = place(inst, "R0", x, y, site_width, -row_height, halo)
    x = box.xMax() + setting("victim_gap")
    if box.yMax() > half:
        sys.exit("floorplan.py: the victim buffer reaches into the notch")

# NOTCH
# The clock and power controller owns the north-east quarter. The die stays a square, and
# the quarter is closed to placement and to every routing layer. The LEF written at hand-off
# gives the L outline, with the notch as an obstruction. The routing obstruction starts
# 0.1 um inside the notch, because the last row's rail lies on its edge.
notch = odb.Rect(die.xMin() + half, die.yMin() + half, die.xMax(), die.yMax())
odb.dbBlockage_create(block, notch.xMin(), notch.yMin(), notch.xMax(), notch.yMax())
rail_clearance = dbu(0.1)
for layer in tech.getLayers():
    if layer.getType() == "ROUTING":
        odb.dbObstruction_create(block, layer, notch.xMin() + rail_clearance, notch.yMin() + rail_clearance,
                                 notch.xMax(), notch.yMax())

# ROWS
# Rows end at the notch and at the macros, the victim buffer keeping a halo for its buffers.
# The west column above the spine holds no rows. The top's logic placed there (port strip, the
# channel between banks 2 and 3 and the strips beside the notch) joined the spine and the
# pocket by about 800 nets, which could only cross bank 2 on M7 or round the notch's corner,
# and global routing overflowed there. A placement blockage keeps the global placer out of it
# as well; the wire buffers that repair puts there later come back by the top's wider
# legalizer reach (dpl_max_displacement).
west_column = odb.Rect(bank2.xMin(), bank2.yMin(), half, die.yMax())
odb.dbBlockage_create(block, west_column.xMin(), west_column.yMin(), west_column.xMax(), west_column.yMax())
blocked = [notch, west_column]

# The middle channel holds rows only at its foot, for the data-array pin registers and the
# re-registers beside the banks' da_cmd_ pins. Above the foot it is a routing channel. With
# rows there the placer filled it with the spine's logic, whose wires could leave it only up
# the channel or sideways over a bank, and a bank gives the top no horizontal layer: global
# routing overflowed along both of the channel's flanks.
foot = bank0.yMin() + setting("channel_foot") // row_height * row_height
channel = odb.Rect(bank0.xMax(), foot, bank1.xMin(), bank0.yMax())
odb.dbBlockage_create(block, channel.xMin(), channel.yMin(), channel.xMax(), channel.yMax())
blocked.append(channel)

# The row along a bank's north or south edge stays empty. Its outer rail lies on that edge,
# where the core grid's M5 straps stop short of the bank's M5 obstruction, so the rail has no
# via up to M5 over the bank's whole width. Along the pin edge the grid keeps its straps 1 um
# clear of the bank (flow/top/pdn.tcl), so four more rows stay empty there. Rows within that
# gap had rails with no strap across them for the bank's whole width, and cells at their ends
# read up to 48% of static drop.
pin_edge_band = row_height + dbu(1.0)
for inst in banks:
    box = inst.getBBox()
    north_pins = inst.getOrient() in ("R0", "MY")
    below = pin_edge_band if not north_pins else row_height
    above = pin_edge_band if north_pins else row_height
    blocked.append(odb.Rect(box.xMin(), box.yMin() - below, box.xMax(), box.yMax() + above))
for inst in victims:
    box = inst.getBBox()
    blocked.append(odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

# The rows within 1.08 um (four rows) of the L outline's edges, the notch's included, stay
# empty. On the south edge between banks 0 and 1 the data-array pins stand on M5 and M7 at
# their minimum pitch, and a hold buffer in the second row took a via stack up through them,
# which the detailed route left as an M5 short between two of those ports. Under the notch's
# south edge a scan-out driver's via to M5 landed 0.03 um from the notch's obstruction, a
# spacing violation that both reroutes kept.
edge_band = 4 * row_height
blocked += [
    odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + edge_band),
    odb.Rect(die.xMin(), die.yMax() - edge_band, notch.xMin(), die.yMax()),
    odb.Rect(die.xMin(), die.yMin(), die.xMin() + edge_band, die.yMax()),
    odb.Rect(die.xMax() - edge_band, die.yMin(), die.xMax(), notch.yMin()),
    odb.Rect(notch.xMin(), notch.yMin() - edge_band, die.xMax(), notch.yMin()),
    odb.Rect(notch.xMin() - edge_band, notch.yMin(), notch.xMin(), die.yMax()),
]
kept = 0
for row in rows:
    box = row.getBBox()
    cuts = sorted((rect.xMin(), rect.xMax()) for rect in blocked
                  if rect.yMin() < box.yMax() and rect.yMax() > box.yMin() and rect.xMin() < box.xMax() and rect.xMax() > box.xMin())
    if not cuts:
        kept += 1
        continue
    segments = []
    start = box.xMin()
    for low, high in cuts:
        if low > start:
            segments.append((start, low))
        start = max(start, high)
    if start < box.xMax():
        segments.append((start, box.xMax()))
    site, orient, name = row.getSite(), row.getOrient(), row.getName()
    odb.dbRow_destroy(row)
    for index, (low, high) in enumerate(segments):
        low = -(-low // site_width) * site_width
        count = (high - low) // site_width
        if count < 10:
            continue
        odb.dbRow_create(block, f"{name}_{index}", site, low, box.yMin(), orient, "HORIZONTAL", count, site_width)
        kept += 1
print(f"floorplan: {kept} rows after cutting at the notch and the macros")

odb.write_db(database, sys.argv[2])
