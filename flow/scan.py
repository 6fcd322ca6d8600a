import fnmatch
import re
import sys

import odb

sys.path.insert(0, "flow")
import settings as flow_settings

PLAIN = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def swap(settings, block, database):
    keep = settings.get("sync_first_stage", [])
    vt = settings["vt_list"][0]

    # Scan enable and scan input are tied low until the chains are stitched.
    tie = odb.dbInst_create(block, database.findMaster(f"TIELOx1_ASAP7_75t_{vt}"), "scan_tie_lo")
    low = odb.dbNet_create(block, "scan_tie_lo")
    tie.findITerm("L").connect(low)

    swapped = kept = 0
    for inst in list(block.getInsts()):
        match = PLAIN.match(inst.getMaster().getName())
        if not match:
            continue
        name = inst.getName()
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in keep):
            kept += 1
            continue
        master = database.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        odb.dbInst_destroy(inst)
        scan = odb.dbInst_create(block, master, name)
        for pin in ("CLK", "D", "QN"):
            if nets.get(pin) is not None:
                scan.findITerm(pin).connect(nets[pin])
        scan.findITerm("SE").connect(low)
        scan.findITerm("SI").connect(low)
        swapped += 1
    return swapped, kept


# Clock gates take scan_en on SE so that shift clocks every flop. Synthesis tied the SE of
# the gates that it inferred, and those ties go once they drive nothing.
def gate_enables(settings, block):
    enable = block.findNet(flow_settings.scalar(settings, "scan_enable"))
    if enable is None:
        sys.exit("scan.py: no scan enable net")
    moved = 0
    for inst in list(block.getInsts()):
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        pin = inst.findITerm("SE")
        old = pin.getNet()
        if old is not None and old.getName() == enable.getName():
            continue
        pin.disconnect()
        pin.connect(enable)
        moved += 1
        if old is not None:
            drivers = [iterm for iterm in old.getITerms() if iterm.isOutputSignal()]
            if len(old.getITerms()) == len(drivers) and not old.getBTerms():
                for iterm in drivers:
                    odb.dbInst_destroy(iterm.getInst())
                odb.dbNet_destroy(old)
    return moved


def main():
    action, settings_path, odb_path = sys.argv[1:4]
    settings = flow_settings.load(settings_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    if action == "swap":
        swapped, kept = swap(settings, block, database)
        print(f"scan: {swapped} flops swapped, {kept} synchronizer first stages kept plain")
        print(f"scan: {gate_enables(settings, block)} clock gates moved to the scan enable")
    else:
        sys.exit(f"scan.py: unknown action {action}")
    odb.write_db(database, sys.argv[4] if len(sys.argv) > 4 else odb_path)


if __name__ == "__main__":
    main()
