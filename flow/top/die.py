import re
import sys

sys.path.insert(0, "flow")
import settings as flow_settings

GRID = 1.08  # four rows and twenty sites, so S/2 also falls on the placement grid


def lef_size(path, macro):
    text = open(path).read()
    body = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    if not body:
        sys.exit(f"die.py: no MACRO {macro} in {path}")
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1)).groups()
    return float(width), float(height)


def main():
    source, lef, target = sys.argv[1:4]
    settings = flow_settings.load(source)
    width, height = lef_size(lef, "l2c_tag_bank")
    channel = float(flow_settings.scalar(settings, "bank_channel"))
    spine = float(flow_settings.scalar(settings, "spine_height"))
    margin = float(flow_settings.scalar(settings, "core_margin"))

    # Two banks and the middle channel span the core's south edge. Rounding down keeps the
    # channel at or under its limit, with bank 1 flush against the core's east edge.
    side = int((2 * width + channel + 2 * margin) / GRID + 1e-6) * GRID
    column = 3 * height + spine + channel + 2 * margin
    if column > side:
        sys.exit(f"die.py: the west column needs {column:.2f} um but the side is {side:.2f} um")

    print(f"die.py: bank {width:.3f} x {height:.3f} um, side {side:.2f} um, "
          f"middle channel {side - 2 * margin - 2 * width:.3f} um, port strip {side - column:.3f} um")
    with open(target, "w") as text:
        text.write(open(source).read())
        text.write(f"\n# DIE\nset die_area {{0 0 {side:.2f} {side:.2f}}}\n")


if __name__ == "__main__":
    main()
