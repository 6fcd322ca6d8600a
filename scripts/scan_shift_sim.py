import argparse
import os
import re
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LIBERTY = ["AO_{vt}VT_SS_nldm_211120.lib.gz", "INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
           "OA_{vt}VT_SS_nldm_211120.lib.gz", "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
           "SEQ_{vt}VT_SS_nldm_220123.lib"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUFx\d+f?|HB\dxp67)_ASAP7_75t_\w+$")


def run(command, log, **options):
    with open(log, "w") as text:
        result = subprocess.run(command, stdout=text, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        with open(log) as text:
            sys.stdout.write("".join(text.readlines()[-20:]))
        sys.exit(f"scan_shift_sim: {command[0]} failed, see {log}")


def bare(name):
    return name[1:].rstrip() if name.startswith("\\") else name


# NETLISTS
# The netlist and the pins of every master come from the database in one OpenROAD session.
def write_netlist(database, netlist, folder):
    masters = netlist + ".masters"
    script = os.path.join(folder, os.path.basename(netlist) + ".tcl")
    with open(script, "w") as text:
        text.write(f"""read_db {database}
write_verilog {netlist}
set seen [dict create]
set out [open {masters} w]
foreach inst [[ord::get_db_block] getInsts] {{
    set master [$inst getMaster]
    if {{[dict exists $seen [$master getName]]}} continue
    dict set seen [$master getName] 1
    set pins {{}}
    foreach mterm [$master getMTerms] {{
        if {{[$mterm getSigType] in {{SIGNAL CLOCK}}}} {{ lappend pins "[$mterm getIoType]:[$mterm getName]" }}
    }}
    puts $out "[$master getName] [join $pins]"
}}
close $out
""")
    run(["openroad", "-no_init", "-exit", "-threads", "1", script], netlist + ".log")
    found = {}
    with open(masters) as text:
        for line in text:
            name, *pins = line.split()
            found[name] = [pin.split(":", 1) for pin in pins]
    return found


def cell_library(path, vts):
    commands = "; ".join(f"read_liberty -ignore_miss_func {PLATFORM}/lib/NLDM/asap7sc7p5t_{name.format(vt=vt)}"
                         for vt in vts for name in LIBERTY)
    run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {path}"], path + ".log",
        env=dict(os.environ, TMPDIR="/tmp"))
    with open(path) as text:
        return set(re.findall(r"^module (\w+)\(", text.read(), re.M))


# The Liberty reader skips integrated clock gates, so the gate is written here: a latch open
# while CLK is low holds ENA or SE.
def clock_gate(name):
    return f"""module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


# Macros and physical cells become black boxes with their real ports.
def black_box(name, pins):
    widths = {}
    directions = {}
    for direction, pin in pins:
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        widths[base] = max(widths.get(base, -1), -1 if bit is None else bit)
        directions[base] = "output" if direction == "OUTPUT" else "input"
    ports = ", ".join(f"{directions[base]} {f'[{width}:0] ' if width >= 0 else ''}{base}" for base, width in widths.items())
    return f"module {name} ({ports});\nendmodule\n"


# STRUCTURE
def scan_links(netlist_text):
    links = {}
    ends = {}
    buffers = {}
    for master, name, body in INSTANCE.findall(netlist_text):
        if SCAN_FLOP.match(master):
            pins = dict(PIN.findall(body))
            links[bare(pins["SI"])] = (bare(name), bare(pins["QN"]))
        elif BUFFER.match(master):
            pins = dict(PIN.findall(body))
            if pins.get("A") and pins.get("Y"):
                buffers.setdefault(bare(pins["A"]), []).append(bare(pins["Y"]))
    for port, net in ASSIGN.findall(netlist_text):
        ends[bare(net)] = port
    return links, ends, buffers


# A routed netlist has port and hold buffers between the links of a chain, so the walk goes on
# through non-inverting buffers until it meets a listed SI net, a port or a dead end.
def through_buffers(net, links, ends, buffers, seen=None):
    seen = set() if seen is None else seen
    if net in links or net in ends or net.startswith("scan_out[") or net in seen:
        return net
    seen.add(net)
    for output in buffers.get(net, []):
        found = through_buffers(output, links, ends, buffers, seen)
        if found in links or found in ends or found.startswith("scan_out["):
            return found
    return net


def read_chains(path):
    chains = {}
    passing = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if line.startswith("# chain") and "passes" in words:
                passing[int(words[2])] = (words[5], int(re.search(r"\[(\d+)\]", words[6]).group(1)))
            elif words and not line.startswith("#"):
                chains.setdefault(int(words[0]), []).append(words[2].replace("\\", ""))
    return chains, passing


# Walk each chain from its scan_in bit along SI pins and compare with the chain list.
def trace(netlist_text, chains, label):
    links, ends, buffers = scan_links(netlist_text)
    faults = 0
    for number, expected in sorted(chains.items()):
        net = through_buffers(f"scan_in[{number}]", links, ends, buffers)
        found = []
        while net in links and len(found) <= len(expected):
            name, net = links[net]
            net = through_buffers(net, links, ends, buffers)
            found.append(name)
        closed = ends.get(net) == f"scan_out[{number}]" or net == f"scan_out[{number}]"
        if found != expected or not closed:
            step = next((position for position, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]),
                        min(len(found), len(expected)))
            print(f"trace {label} chain {number}: FAIL, the netlist leaves the list at position {step}")
            faults += 1
    print(f"trace {label}: {len(chains) - faults} of {len(chains)} chains as listed")
    return faults


def si_span(netlist_text, name):
    header = re.compile(r"^\s*\w+\s+(\\" + re.escape(name) + r" |" + re.escape(name) + r")\s*\(", re.M)
    start = header.search(netlist_text)
    pin = re.compile(r"\.SI\((\\\S+ |[^()]*)\)").search(netlist_text, start.end())
    return pin.start(1), pin.end(1)


# A bad input for the check itself: the SI nets of two listed flops trade places.
def break_links(netlist_text, chains, case):
    with open(case) as text:
        words = [line.split() for line in text if line.strip() and not line.startswith("#")]
    for action, *place in words:
        if action != "swap-si":
            sys.exit(f"scan_shift_sim: unknown break {action}")
        first = chains[int(place[0])][int(place[1])]
        second = chains[int(place[2])][int(place[3])]
        (a_start, a_end), (b_start, b_end) = sorted([si_span(netlist_text, first), si_span(netlist_text, second)])
        netlist_text = (netlist_text[:a_start] + netlist_text[b_start:b_end] + netlist_text[a_end:b_start]
                        + netlist_text[a_start:a_end] + netlist_text[b_end:])
        print(f"break: SI of {first} and {second} swapped")
    return netlist_text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("database")
    parser.add_argument("chain_list")
    parser.add_argument("--partition", nargs=2, metavar=("DATABASE", "CHAIN_LIST"))
    parser.add_argument("--break-case")
    options = parser.parse_args()
    started = time.time()
    os.makedirs(options.folder, exist_ok=True)
    folder = options.folder

    # NETLISTS AND MODELS
    design_netlist = os.path.join(folder, "design.v")
    masters = write_netlist(options.database, design_netlist, folder)
    netlists = [design_netlist]
    defined = set()
    if options.partition:
        partition_netlist = os.path.join(folder, "partition.v")
        masters.update(write_netlist(options.partition[0], partition_netlist, folder))
        netlists.append(partition_netlist)
    for path in netlists:
        with open(path) as text:
            defined |= set(re.findall(r"^module (\w+)", text.read(), re.M))
    cells = cell_library(os.path.join(folder, "asap7_cells.v"), ["L", "R", "SL"])
    extra = os.path.join(folder, "models.v")
    with open(extra, "w") as text:
        for name, pins in sorted(masters.items()):
            if name in cells or name in defined:
                continue
            text.write(clock_gate(name) if name.startswith("ICG") else black_box(name, pins))

    # CHAINS
    chains, passing = read_chains(options.chain_list)
    lengths = {number: len(flops) for number, flops in chains.items()}
    faults = 0
    with open(design_netlist) as text:
        design_text = text.read()
    if options.break_case:
        design_text = break_links(design_text, chains, options.break_case)
        design_netlist = os.path.join(folder, "design_broken.v")
        with open(design_netlist, "w") as text:
            text.write(design_text)
        netlists[0] = design_netlist
    faults += trace(design_text, chains, "design")
    if options.partition:
        partition_chains, _ = read_chains(options.partition[1])
        with open(netlists[1]) as text:
            faults += trace(text.read(), partition_chains, "partition")
        for number, (instance, pin) in passing.items():
            lengths[number] = len(partition_chains[pin])
    elif passing:
        sys.exit("scan_shift_sim: the chain list passes through partitions, give --partition")
    count = max(lengths) + 1
    if sorted(lengths) != list(range(count)):
        sys.exit("scan_shift_sim: chains are not numbered 0 to N-1")

    # STIMULUS
    # Each chain gets 0110 and then a single 1 at a place of its own, so that two chains
    # that swapped tails still differ.
    window = 8 + count + 8
    cycles = max(lengths.values()) + window + 2
    pattern = {}
    for number in range(count):
        bits = [0, 1, 1, 0] + [0] * (window - 4)
        bits[6 + number] = 1
        pattern[number] = bits
    stimulus = os.path.join(folder, "stimulus.txt")
    with open(stimulus, "w") as text:
        for cycle in range(cycles):
            text.write("".join(str(pattern[number][cycle]) if cycle < window else "0"
                               for number in reversed(range(count))) + "\n")

    # SIMULATION
    response = os.path.join(folder, "response.txt")
    binary = os.path.join(folder, "scan_shift.vvp")
    define = ["-DSCAN_TOP"] if options.partition else []
    run(["iverilog", "-g2012", "-o", binary, *define, f"-Pscan_shift_tb.CHAINS={count}",
         f"-Pscan_shift_tb.CYCLES={cycles}", "tb/scan/scan_shift_tb.sv", *netlists,
         os.path.join(folder, "asap7_cells.v"), extra], os.path.join(folder, "compile.log"))
    run(["vvp", "-n", binary, f"+stimulus={stimulus}", f"+response={response}"], os.path.join(folder, "sim.log"))
    with open(response) as text:
        observed = [line.strip()[::-1] for line in text if line.strip()]

    # CHECK
    # After k+1 edges the chain's last QN shows the bit that entered L-1 edges earlier,
    # inverted once for each flop.
    def expected(number, length, cycle):
        index = cycle - length + 1
        bit = pattern[number][index] if 0 <= index < window else 0
        return str(bit ^ (length & 1))

    def matches(number, length):
        return length >= 1 and all(observed[cycle][number] == expected(number, length, cycle)
                                   for cycle in range(length - 1, cycles))

    for number in range(count):
        length = lengths[number]
        if matches(number, length):
            print(f"chain {number:2d}: {length:4d} flops, pattern out after {length} shifts, PASS")
            continue
        actual = next((other for other in range(1, cycles - window) if matches(number, other)), None)
        seen = f"after {actual} shifts" if actual else "not at all"
        print(f"chain {number:2d}: {length:4d} flops, pattern out {seen}, FAIL")
        faults += 1
    print(f"scan shift: {count} chains, {cycles} shift cycles, {time.time() - started:.0f} s")
    print("scan shift: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
