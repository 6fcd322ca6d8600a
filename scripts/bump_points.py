import sys

import odb

# Micro-bumps on a 43.2 um array, twice the M9 strap pitch, VDD and VSS alternating like a
# chessboard, so each rail has a bump every 61.1 um diagonally. A pad covers 16 um of the one
# strap of its own net beneath it, and is fed there at four points 4 um apart, because the
# thin M9 spreads the current of a single point badly.
PITCH = 43.2
PAD = 16.0
STEP = 4.0
LAYER = "M9"

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
side = die.dx() / micron
half = side / 2


# M9 STRAPS BY NET
def straps(name):
    found = []
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == LAYER:
                found.append((box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron))
    return sorted(found)


nets = {name: straps(name) for name in ("VDD", "VSS")}
if any(box[2] - box[0] > box[3] - box[1] for boxes in nets.values() for box in boxes):
    sys.exit("bump_points: expected vertical M9 straps")

# Each column of the array sits on every second pair of straps, each pair being one VSS and
# one VDD strap side by side.
pairs = list(zip(nets["VSS"], nets["VDD"]))
columns = pairs[::2]
rows = int((side - PAD) / PITCH) + 1
first_row = (side - (rows - 1) * PITCH) / 2


def inside_l(x_min, y_min, x_max, y_max):
    in_die = x_min >= 0 and y_min >= 0 and x_max <= side and y_max <= side
    return in_die and not (x_max > half and y_max > half)


points = {"VDD": [], "VSS": []}
bumps = {"VDD": 0, "VSS": 0}
for column, pair in enumerate(columns):
    for row in range(rows):
        name = ("VDD", "VSS")[(column + row) % 2]
        strap = pair[0] if name == "VSS" else pair[1]
        x = (strap[0] + strap[2]) / 2
        y = first_row + row * PITCH

        # A pad beside the notch moves west, as long as it still covers its strap, and one on
        # the notch's south edge moves south.
        centre = x
        if y + PAD / 2 > half:
            centre = min(x, half - PAD / 2)
        if centre + PAD / 2 < strap[2] and y - PAD / 2 < half < y + PAD / 2:
            centre, y = x, half - PAD / 2
        if centre + PAD / 2 < strap[2] or not inside_l(centre - PAD / 2, y - PAD / 2, centre + PAD / 2, y + PAD / 2):
            continue
        feeds = [y - PAD / 2 + STEP / 2 + index * STEP for index in range(int(PAD / STEP))]
        if feeds[0] < strap[1] or feeds[-1] > strap[3]:
            continue
        bumps[name] += 1
        points[name] += [(x, feed) for feed in feeds]

# CHECK
# Every point must lie on a strap of its own net and on no strap of the other.
for name, found in points.items():
    other = "VSS" if name == "VDD" else "VDD"
    for x, y in found:
        own = any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in nets[name])
        foreign = any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in nets[other])
        if not own or foreign:
            sys.exit(f"bump_points: {name} point {x:.3f} {y:.3f} is not on a {name} strap alone")

# TOML
# Written between the markers of the configuration given, else printed.
lines = []
for name in ("VDD", "VSS"):
    lines.append(f"# {name}: {bumps[name]} bumps, {len(points[name])} points")
    lines.append(f"sources.{name} = [")
    for index in range(0, len(points[name]), 4):
        row = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[name][index:index + 4])
        lines.append(f"    {row},")
    lines.append("]")
block_text = "\n".join(lines) + "\n"

if len(sys.argv) < 3:
    print(block_text, end="")
    sys.exit(0)
text = open(sys.argv[2]).read()
begin = text.index("\n", text.index("# BEGIN BUMP POINTS")) + 1
end = text.index("# END BUMP POINTS")
with open(sys.argv[2], "w") as config:
    config.write(text[:begin] + block_text + text[end:])
print(f"bump_points: VDD {bumps['VDD']} bumps, VSS {bumps['VSS']} bumps, written to {sys.argv[2]}")
