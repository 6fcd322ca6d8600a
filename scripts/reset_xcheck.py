import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
MACROS = ["fakeram_256x64", "fakeregfile_64x64"]
KIT_GATE_MODEL = f"{PLATFORM}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
FAULT_HOOK = re.compile(r"(function automatic \[63:0\] faulty\([^;]*\);).*?endfunction", re.S)


def run(command, log, **options):
    with open(log, "w") as text:
        result = subprocess.run(command, stdout=text, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        with open(log) as text:
            sys.stdout.write("".join(text.readlines()[-20:]))
        sys.exit(f"reset_xcheck: {command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL first")
    options = parser.parse_args()
    started = time.time()
    folder = options.folder
    os.makedirs(folder, exist_ok=True)

    # SOURCES
    with open("designs/moray_l2c.json") as text:
        design = json.load(text)
    files = design["files"]
    if options.patch:
        copy = os.path.join(folder, "source")
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        shutil.copytree("rtl", os.path.join(copy, "rtl"))
        with open(options.patch) as text:
            run(["patch", "-p1", "-d", copy], os.path.join(folder, "patch.log"), stdin=text)
        files = [os.path.join(copy, path) for path in files]

    # ELABORATION
    # Icarus cannot index a packed two-dimensional array with a variable, which most top-level
    # modules do. The RTL is therefore elaborated by the synthesis frontend into a word-level
    # model without optimization. Its branches become multiplexers, so an unknown select merges
    # both arms where plain RTL simulation would take the else arm.
    model = os.path.join(folder, "moray_l2c_model.v")
    libraries = [f"{PLATFORM}/lib/NLDM/{name}.lib" for name in MACROS]
    libraries.append(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
    script = "; ".join([*(f"read_liberty -lib {path}" for path in libraries),
                        f"read_slang --top moray_l2c --compat=vcs {' '.join(files)}",
                        "hierarchy -check -top moray_l2c",
                        "bwmuxmap",
                        f"write_verilog -noattr {model}"])
    run(["yosys", "-q", "-p", script], os.path.join(folder, "elaborate.log"), env=dict(os.environ, TMPDIR="/tmp"))

    # MACRO MODELS
    # The fault hooks of the bench's models assign to a package's struct array, which Icarus
    # rejects, so the copies here read the memory unchanged.
    sources = [model]
    for name in MACROS:
        with open(os.path.join("models", name + ".v")) as text:
            plain, count = FAULT_HOOK.subn(r"\1\n    faulty = word;\n  endfunction", text.read())
        if count != 1:
            sys.exit(f"reset_xcheck: no fault hook found in models/{name}.v")
        path = os.path.join(folder, name + ".v")
        with open(path, "w") as text:
            text.write(plain)
        sources.append(path)

    # SIMULATION
    # The bench takes its scan port width from the elaborated model.
    with open(model) as text:
        width = re.search(r"^\s*output \[(\d+):0\] scan_out;", text.read(), re.M)
    if width is None:
        sys.exit("reset_xcheck: no scan_out port in the elaborated model")
    binary = os.path.join(folder, "xcheck.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "moray_l2c_xcheck_tb",
         f"-Pmoray_l2c_xcheck_tb.SCAN_CHAINS={int(width.group(1)) + 1}", "tb/xcheck/moray_l2c_xcheck_tb.sv",
         *sources, KIT_GATE_MODEL], os.path.join(folder, "compile.log"))
    log = os.path.join(folder, "sim.log")
    run(["vvp", "-n", binary], log)
    with open(log) as text:
        lines = [line.rstrip() for line in text if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    passed = bool(lines) and lines[-1] == "XCHECK PASS"
    print(f"reset xcheck: {time.time() - started:.0f} s, {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
