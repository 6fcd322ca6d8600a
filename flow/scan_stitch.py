import fnmatch
import re
import sys

import odb

sys.path.insert(0, "flow")
import settings as flow_settings

SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_\w+$")
STORAGE = re.compile(r"(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
ASYNC_FLOP = re.compile(r"DFFASRHQNx\d_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
PORT_BIT = re.compile(r"(scan_in|scan_out)\[(\d+)\]$")

failures = []


def fail(message):
    failures.append(message)
    print("scan_stitch: FAIL " + message)


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


# Follow a clock pin back through buffers and clock gates to its port. An inverter on the
# way would put the flop on the other edge, which would need a lockup latch in its chain.
def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source = drivers(net)
        if len(source) != 1:
            return None
        cell = source[0].getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif BUFFER.match(master):
            net = cell.findITerm("A").getNet()
        else:
            return None
    return None


# Port buffers stand between a top port and a partition pin.
def beyond_buffers(net, forward):
    while net is not None:
        if forward:
            ends = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        else:
            ends = drivers(net)
        if len(ends) != 1 or not BUFFER.match(ends[0].getInst().getMaster().getName()):
            return ends
        net = ends[0].getInst().findITerm("Y" if forward else "A").getNet()
    return []


# Rows from north to south, alternating direction, so consecutive flops are neighbours.
def serpentine(flops):
    rows = sorted({inst.getLocation()[1] for inst in flops}, reverse=True)
    index = {y: number for number, y in enumerate(rows)}

    def place(inst):
        x, y = inst.getLocation()
        return index[y], x if index[y] % 2 == 0 else -x

    return sorted(flops, key=place)


def split(ordered, count):
    size, extra = divmod(len(ordered), count)
    chains = []
    start = 0
    for number in range(count):
        end = start + size + (1 if number < extra else 0)
        chains.append(ordered[start:end])
        start = end
    return chains


def drives_port(inst):
    net = inst.findITerm("QN").getNet()
    return net is not None and len(net.getBTerms()) > 0


def main():
    *settings_paths, input_path, output_path, list_path = sys.argv[1:]
    settings = {}
    for path in settings_paths:
        settings.update(flow_settings.load(path))
    keep = settings.get("sync_first_stage", []) + ["*stage1_q*"]
    max_chain = int(flow_settings.scalar(settings, "max_chain"))
    database = odb.dbDatabase.create()
    odb.read_db(database, input_path)
    block = database.getChip().getBlock()

    # PORTS
    enable_port = block.findBTerm(flow_settings.scalar(settings, "scan_enable"))
    if enable_port is None or enable_port.getNet() is None:
        sys.exit("scan_stitch: no scan enable port")
    enable = enable_port.getNet()
    inputs, outputs = {}, {}
    for bterm in block.getBTerms():
        match = PORT_BIT.match(bterm.getName())
        if match:
            (inputs if match.group(1) == "scan_in" else outputs)[int(match.group(2))] = bterm
    if sorted(inputs) != sorted(outputs):
        sys.exit("scan_stitch: scan_in and scan_out ports do not pair up")

    # A scan input already wired to a partition pin is a partition's chain passing through.
    own, passing = [], []
    for number in sorted(inputs):
        net = inputs[number].getNet()
        loads = beyond_buffers(net, True)
        if not loads:
            own.append(number)
        elif len(loads) == 1 and loads[0].getInst().getMaster().isBlock():
            passing.append((number, loads[0]))
        else:
            fail(f"scan_in[{number}] drives logic before stitching")

    # FLOPS AND DOMAINS
    domains = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        held = any(fnmatch.fnmatchcase(name, pattern) for pattern in keep)
        if SCAN_FLOP.match(master):
            if held:
                fail(f"synchronizer first stage {name} is a scan flop")
                continue
            port = clock_port(inst)
            if port is None:
                fail(f"clock of {name} does not trace back to a clock port")
                continue
            domains.setdefault(port, []).append(inst)
        elif ASYNC_FLOP.match(master):
            print(f"scan_stitch: {name} has an asynchronous reset (reset synchronizer) and stays out of the chains")
        elif STORAGE.match(master) and not held:
            fail(f"{name} ({master}) is not a scan flop")
    if failures:
        sys.exit(1)

    # One chain per domain first, then each spare chain to the domain with the longest chains.
    order = sorted(domains, key=lambda port: -len(domains[port]))
    if len(order) > len(own):
        sys.exit(f"scan_stitch: {len(order)} clock domains for {len(own)} scan chains")
    shares = {port: 1 for port in order}
    for _ in range(len(own) - len(order)):
        longest = max(order, key=lambda port: -(-len(domains[port]) // shares[port]))
        shares[longest] += 1

    plan = []
    ports = iter(own)
    for port in order:
        for flops in split(serpentine(domains[port]), shares[port]):
            # A chain must not end on a flop that already drives a port: two ports on one net
            # would need a buffer between them.
            if flops and drives_port(flops[-1]):
                spare = next((position for position in range(len(flops) - 2, -1, -1) if not drives_port(flops[position])), None)
                if spare is None:
                    fail(f"every flop of a {port} chain drives a port")
                    continue
                flops[spare], flops[-1] = flops[-1], flops[spare]
            plan.append((next(ports), port, flops))
    if failures:
        sys.exit(1)

    # STITCH
    tie = block.findInst("scan_tie_lo")
    links = 0
    for number, port, flops in plan:
        previous = inputs[number].getNet()
        for inst in flops:
            inst.findITerm("SI").disconnect()
            inst.findITerm("SI").connect(previous)
            inst.findITerm("SE").disconnect()
            inst.findITerm("SE").connect(enable)
            output = inst.findITerm("QN")
            previous = output.getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"scan_link_{links}")
                output.connect(previous)
            links += 1
        out = outputs[number]
        old = out.getNet()
        out.disconnect()
        out.connect(previous)
        if old is not None and not old.getBTerms() and all(iterm.isOutputSignal() for iterm in old.getITerms()):
            for iterm in list(old.getITerms()):
                if iterm.getInst().getMaster().getName().startswith("TIELO"):
                    odb.dbInst_destroy(iterm.getInst())
            odb.dbNet_destroy(old)

    # The swap's shared tie goes once no scan pin uses it.
    low = block.findNet("scan_tie_lo")
    if low is not None and all(iterm.isOutputSignal() for iterm in low.getITerms()):
        if tie is not None:
            odb.dbInst_destroy(tie)
        odb.dbNet_destroy(low)

    # CHECK BY TRACING
    # Every chain is walked from its scan_in port along SI pins, independently of the plan.
    seen = set()
    traced = []
    for number in own:
        net = inputs[number].getNet()
        chain = []
        while True:
            loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
            if outputs[number].getNet() is not None and outputs[number].getNet().getId() == net.getId():
                if loads:
                    fail(f"chain {number} continues past scan_out[{number}]")
                break
            if len(loads) != 1:
                fail(f"chain {number} breaks after {len(chain)} flops ({len(loads)} SI pins on {net.getName()})")
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                fail(f"chain {number} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
        clocks = {clock_port(inst) for inst in chain}
        if len(clocks) > 1:
            fail(f"chain {number} mixes clocks {sorted(clocks)}")
        if len(chain) > max_chain:
            fail(f"chain {number} holds {len(chain)} flops, over the limit of {max_chain}")
        if chain and any(fnmatch.fnmatchcase(chain[-1].getName(), pattern) for pattern in keep):
            fail(f"chain {number} ends on a synchronizer first stage")
        traced.append((number, clocks.pop() if clocks else "-", chain))
    total = sum(len(flops) for flops in domains.values())
    if len(seen) != total:
        fail(f"{total - len(seen)} scan flops are in no chain")
    for inst in block.getInsts():
        if SCAN_FLOP.match(inst.getMaster().getName()) and inst.findITerm("SE").getNet().getId() != enable.getId():
            fail(f"SE of {inst.getName()} is not on {enable.getName()}")
        if inst.getMaster().getName().startswith("ICG") and inst.findITerm("SE").getNet().getId() != enable.getId():
            fail(f"clock gate {inst.getName()} does not take {enable.getName()}")
    for number, pin in passing:
        source = beyond_buffers(outputs[number].getNet(), False)
        if len(source) != 1 or source[0].getInst().getName() != pin.getInst().getName() \
                or source[0].getMTerm().getName() != pin.getMTerm().getName().replace("scan_in", "scan_out"):
            fail(f"chain {number} does not pass through {pin.getInst().getName()} pin for pin")

    # RESULTS
    with open(list_path, "w") as text:
        text.write("# chain position instance\n")
        for number, port, chain in traced:
            text.write(f"# chain {number} clock {port} length {len(chain)}\n")
        for number, pin in passing:
            text.write(f"# chain {number} passes through {pin.getInst().getName()} {pin.getMTerm().getName()}\n")
        for number, port, chain in traced:
            for position, inst in enumerate(chain):
                text.write(f"{number} {position} {inst.getName()}\n")
    for number, port, chain in traced:
        print(f"scan_stitch: chain {number} clock {port} {len(chain)} flops")
    print(f"scan_stitch: {len(traced)} chains of {total} flops, {len(passing)} partition chains passing through")
    if failures:
        sys.exit(1)
    odb.write_db(database, output_path)


if __name__ == "__main__":
    main()
