import sys

import odb

sys.path.insert(0, "flow")
import settings as flow_settings

settings = flow_settings.load(sys.argv[1])
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[2])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def dbu(value):
    return int(round(float(value) * micron))


# SRAMS BY MASTER
masters = flow_settings.scalar(settings, "macros").split()
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in masters),
               key=lambda inst: inst.getName())
if len(srams) != 5:
    sys.exit(f"macros.py: expected 5 SRAMs, found {len(srams)}")

core = block.getCoreArea()
row = block.getRows()[0]
site_width = row.getSite().getWidth()
halo = dbu(flow_settings.scalar(settings, "macro_halo"))
least_channel = dbu(flow_settings.scalar(settings, "macro_channel"))
width = srams[0].getMaster().getWidth()


def on_grid(x):
    return core.xMin() + (x - core.xMin()) // site_width * site_width


# Pins sit on the west edge in R0 and on the east edge in MY. The first two and the next two
# face each other across a channel, and the state SRAM's pins face a channel of their own.
# The end macros are flush with the core's west and east edges, and the slack goes into
# the three channels, because a row narrower than 14 um beside a macro gets no tap cell.
channel = on_grid(core.xMin() + (core.dx() - 5 * width) // 3) - core.xMin()
if channel < least_channel:
    sys.exit(f"macros.py: channels of {channel / micron:.2f} um, under {least_channel / micron:.2f} um")
west = [core.xMin(),
        core.xMin() + width + channel,
        core.xMin() + 2 * width + channel,
        core.xMin() + 3 * width + 2 * channel,
        on_grid(core.xMax() - width)]
west[1:4] = [-(-(x - core.xMin()) // site_width) * site_width + core.xMin() for x in west[1:4]]
orients = ["MY", "R0", "MY", "R0", "R0"]

# ROW ALONG THE SOUTH EDGE
for inst, orient, x in zip(srams, orients, west):
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    inst.setLocation(x - box.xMin(), core.yMin() - box.yMin())
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(f"macro {inst.getName()} {orient} at {box.xMin() / micron:.3f} {box.yMin() / micron:.3f}")

odb.write_db(database, sys.argv[2])
