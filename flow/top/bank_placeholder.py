import re
import sys

sys.path.insert(0, "flow")
import settings as flow_settings

# Estimated port timing of the partition at the slow corner, in ps, for the top's placement
# until the partition's own views exist. Outputs leave a register, inputs enter one unless
# listed. Typical and fast figures are taken as 75% and 55% of these.
OUTPUT_DELAY = 95
INPUT_SETUP = 60
INPUT_HOLD = 15
SETUP_BY_PREFIX = {
    "mch_data": 520,   # decision logic into the state SRAM write enable
    "rsp_stall": 300,
    "bist_en": 330,    # select of the SRAM input multiplexers
    "rst_n": 250,
    "scan_en": 300,
}
TYPICAL = 0.75
FAST = 0.55


def read_ports(path):
    ports = []
    for line in open(path):
        match = re.match(r"\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)", line)
        if match:
            direction, high, low, name = match.groups()
            ports.append((name, direction, int(high), int(low)))
    if not ports:
        sys.exit(f"bank_placeholder.py: no ports in {path}")
    return ports


def bits(port):
    name, _, high, low = port
    if high == low == 0:
        return [name]
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def side_of(settings, name):
    for side in ("north", "south", "east", "west"):
        if any(name.startswith(prefix) for prefix in settings.get("pins_" + side, [])):
            return side
    sys.exit(f"bank_placeholder.py: no side for port {name}")


def write_lef(path, ports, settings, width, height):
    pitch = 0.048
    depth = 0.24
    edges = {"north": [], "east": []}
    for port in ports:
        side = side_of(settings, port[0])
        if side not in edges:
            sys.exit(f"bank_placeholder.py: the placeholder puts pins on the north and east edges only, not {side}")
        edges[side] += [(bit, port[1]) for bit in bits(port)]

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO l2c_tag_bank", "  CLASS BLOCK ;", "  FOREIGN l2c_tag_bank 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]

    def pin(name, direction, layer, box):
        lines.extend([f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                      f"      LAYER {layer} ;", "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box),
                      "    END", f"  END {name}"])

    # SIGNAL PINS
    north_layer = flow_settings.scalar(settings, "pin_layer_horizontal_edge")
    step = max(2, int((width - 4.0) / pitch) // max(1, len(edges["north"])))
    start = 0.012 + round(2.0 / pitch) * pitch
    for index, (name, direction) in enumerate(edges["north"]):
        x = start + index * step * pitch
        pin(name, direction, north_layer, (x - 0.012, height - depth, x + 0.012, height))
    east_layer = flow_settings.scalar(settings, "pin_layer_vertical_edge")
    for index, (name, direction) in enumerate(edges["east"]):
        y = start + index * 4 * pitch
        pin(name, direction, east_layer, (width - depth, y - 0.012, width, y + 0.012))

    # M6 POWER STRAPS
    for net, use, offset in (("VDD", "POWER", 2.7), ("VSS", "GROUND", 5.4)):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"])
        y = offset
        while y + 0.6 < height - 1.0:
            lines.extend(["      LAYER M6 ;", f"        RECT 1.000 {y:.3f} {width - 1.000:.3f} {y + 0.576:.3f} ;"])
            y += 5.4
        lines.extend(["    END", f"  END {net}"])

    # OBSTRUCTIONS, CLEAR OF THE PIN EDGES
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines.extend([f"    LAYER {layer} ;", f"      RECT 0.500 0.500 {width - 0.500:.3f} {height - 0.500:.3f} ;"])
    lines.extend(["  END", "END l2c_tag_bank", "", "END LIBRARY", ""])
    open(path, "w").write("\n".join(lines))


def write_lib(path, ports, corner, scale, voltage, width, height):
    lines = [f"library (l2c_tag_bank_{corner}) {{",
             "  delay_model : table_lookup ;", '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;',
             '  current_unit : "1mA" ;', '  leakage_power_unit : "1nW" ;', "  capacitive_load_unit (1, ff) ;",
             '  pulling_resistance_unit : "1kohm" ;', f"  nom_voltage : {voltage} ;", "  nom_process : 1 ;",
             "  nom_temperature : 25 ;",
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  slew_lower_threshold_pct_rise : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
             "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_fall : 90 ;",
             "  lu_table_template (load) {", "    variable_1 : total_output_net_capacitance ;",
             '    index_1 ("1, 50") ;', "  }",
             "  cell (l2c_tag_bank) {", f"    area : {width * height:.2f} ;", "    is_macro_cell : true ;",
             "    dont_touch : true ;", "    dont_use : true ;"]

    def table(kind, first, second):
        return [f"        {kind} (load) {{", f'          values ("{first:.1f}, {second:.1f}") ;', "        }"]

    def constraint(kind, value):
        return [f"        {kind} (scalar) {{", f'          values ("{value:.1f}") ;', "        }"]

    for port in ports:
        name, direction, high, low = port
        if high == low == 0:
            lines.append(f"    pin ({name}) {{")
        else:
            lines[lines.index("  cell (l2c_tag_bank) {"):lines.index("  cell (l2c_tag_bank) {")] = [
                f"  type (bus_{name}) {{", "    base_type : array ;", "    data_type : bit ;",
                f"    bit_width : {abs(high - low) + 1} ;", f"    bit_from : {high} ;", f"    bit_to : {low} ;",
                f"    downto : {'true' if high >= low else 'false'} ;", "  }"]
            lines.extend([f"    bus ({name}) {{", f"      bus_type : bus_{name} ;"])
        lines.append(f"      direction : {direction} ;")
        if name == "clk":
            lines.extend(["      clock : true ;", "      capacitance : 2.0 ;", "    }"])
            continue
        if direction == "input":
            setup = next((value for prefix, value in SETUP_BY_PREFIX.items() if name.startswith(prefix)), INPUT_SETUP)
            lines.append("      capacitance : 0.8 ;")
            for kind, value in (("setup_rising", setup), ("hold_rising", INPUT_HOLD)):
                lines.extend(["      timing () {", '        related_pin : "clk" ;', f"        timing_type : {kind} ;"])
                lines += constraint("rise_constraint", value * scale) + constraint("fall_constraint", value * scale)
                lines.append("      }")
        else:
            delay = OUTPUT_DELAY * scale
            lines.extend(["      max_capacitance : 60 ;", "      timing () {", '        related_pin : "clk" ;',
                          "        timing_type : rising_edge ;"])
            lines += table("cell_rise", delay, delay + 2.0 * 49 * scale)
            lines += table("cell_fall", delay, delay + 1.8 * 49 * scale)
            lines += table("rise_transition", 12 * scale, 12 * scale + 3.5 * 49 * scale)
            lines += table("fall_transition", 10 * scale, 10 * scale + 3.0 * 49 * scale)
            lines.append("      }")
        lines.append("    }")
    lines.extend(["  }", "}", ""])
    open(path, "w").write("\n".join(lines))


def main():
    ports_path, bank_settings, size, output = sys.argv[1:5]
    width, height = (float(value) for value in size.split("x"))
    ports = read_ports(ports_path)
    settings = flow_settings.load(bank_settings)
    write_lef(f"{output}/l2c_tag_bank.lef", ports, settings, width, height)
    write_lib(f"{output}/l2c_tag_bank_slow.lib", ports, "slow", 1.0, 0.63, width, height)
    write_lib(f"{output}/l2c_tag_bank_typical.lib", ports, "typical", TYPICAL, 0.70, width, height)
    write_lib(f"{output}/l2c_tag_bank_fast.lib", ports, "fast", FAST, 0.77, width, height)
    print(f"bank_placeholder.py: {sum(len(bits(port)) for port in ports)} pins, {width} x {height} um, estimated views in {output}")


if __name__ == "__main__":
    main()
