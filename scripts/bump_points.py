import sys

import odb

# Micro-bumps on a 43.2 um array, VDD and VSS alternating like a chessboard, so each rail has
# a bump every 61.1 um diagonally. A pad is 16 um square and is fed on every M9 strap of its own
# net that lies wholly beneath it, at four points 4 um apart on each, because the thin M9
# spreads the current of a single point badly.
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

# Each column of the array sits on the pair of straps nearest to its place on the bump pitch,
# each pair being one VSS and one VDD strap side by side, counted from the first pair whose
# pad lies inside the die.
pairs = list(zip(nets["VSS"], nets["VDD"]))
first = min(centre for centre in ((pair[0][0] + pair[1][2]) / 2 for pair in pairs) if centre >= PAD / 2)
columns = []
while first + len(columns) * PITCH + PAD / 2 <= side:
    place = first + len(columns) * PITCH
    columns.append(min(pairs, key=lambda pair: abs((pair[0][0] + pair[1][2]) / 2 - place)))
rows = int((side - PAD) / PITCH) + 1
first_row = (side - (rows - 1) * PITCH) / 2


def inside_l(x_min, y_min, x_max, y_max):
    in_die = x_min >= 0 and y_min >= 0 and x_max <= side and y_max <= side
    return in_die and not (x_max > half and y_max > half)


def fed_straps(name, x_min, x_max, feeds):
    """The centre lines of a net's straps that lie wholly within a pad's width and carry every
    feed point, a strap being the boxes that share one x range."""
    found = []
    for x0, x1 in sorted({(box[0], box[2]) for box in nets[name]}):
        if x0 < x_min or x1 > x_max:
            continue
        spans = [(box[1], box[3]) for box in nets[name] if (box[0], box[2]) == (x0, x1)]
        if all(any(low <= feed <= high for low, high in spans) for feed in feeds):
            found.append((x0 + x1) / 2)
    return found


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
        for strap_x in fed_straps(name, centre - PAD / 2, centre + PAD / 2, feeds):
            points[name] += [(strap_x, feed) for feed in feeds]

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
