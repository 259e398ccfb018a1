#!/usr/bin/env python3
"""Reset paths check: asynchronously asserted resets into data pins and output ports.

We read the RTL in yosys, flatten it and walk forward from every reset port and from the
output of every asynchronously cleared register, through logic, to the first register pin
or output port. A path fails if it ends on the data, enable or clock pin of a register that
the same reset does not clear asynchronously (the clocked stage of each reset synchronizer
aside), or on an AXI output.

Usage: scripts/check_reset_paths.py [--rtl DIR] [--work DIR]
"""
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

TOP = "zouerat_pss"

# The one register of each synchronizer that samples the asynchronous level on purpose
SAMPLING_STAGES = ["u_*_sync.reset_clocked_q"]

FORBIDDEN_OUTPUTS = ["axi_*"]

ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
CLOCK_PINS = {"CLK", "clk"}
SEQUENTIAL_TYPES = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
ASYNC_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
LIBRARY_SEQUENTIAL = ("ICG", "DFF", "SDF", "DHL", "DLL", "ASYNC", "fakeram")
BITWISE_TYPES = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}


def fail(message):
    print(f"FAIL reset paths: {message}")
    sys.exit(1)


def run_yosys(rtl_dir, work_dir):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = f"{flow_home}/platforms/asap7/lib/NLDM"
    libraries = [
        f"{lib_dir}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
        f"{lib_dir}/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
        f"{lib_dir}/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
        f"{lib_dir}/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
        f"{lib_dir}/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    ] + [f"{lib_dir}/{macro}.lib" for macro in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64")]
    for library in libraries:
        if not os.path.isfile(library):
            fail(f"library {library} missing")
    if not os.path.isdir(rtl_dir):
        fail(f"no RTL folder {rtl_dir}")
    sources = sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir) if name.endswith(".sv"))
    package = [path for path in sources if path.endswith("_pkg.sv")]
    modules = [path for path in sources if not path.endswith("_pkg.sv")]
    if not modules:
        fail(f"no RTL in {rtl_dir}")

    netlist = os.path.join(work_dir, "reset_paths.json")
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [
        f"read_slang --top {TOP} --threads 4 --ignore-assertions {' '.join(package + modules)}",
        f"hierarchy -check -top {TOP}",
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script_path = os.path.join(work_dir, "reset_paths.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    log_path = os.path.join(work_dir, "reset_paths.log")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stdout[-3000:])
        fail(f"yosys exited with {result.returncode}, see {log_path}")
    with open(netlist) as handle:
        return json.load(handle)


def reset_ports():
    with open("design.json") as handle:
        design = json.load(handle)
    entries = [design["reset"]] + design.get("more_resets", [])
    ports = [entry["port"] for entry in entries if not entry.get("sync", False)]
    if not ports:
        fail("design.json names no asynchronous reset")
    return ports


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=None)
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    rtl_dir = os.path.abspath(arguments.rtl or os.path.join(root, "rtl"))
    work_dir = os.path.abspath(arguments.work) if arguments.work else None
    os.chdir(root)
    if shutil.which("yosys") is None:
        fail("yosys not found")

    if work_dir:
        os.makedirs(work_dir, exist_ok=True)
        design = run_yosys(rtl_dir, work_dir)
    else:
        with tempfile.TemporaryDirectory(prefix="reset_paths.") as scratch:
            design = run_yosys(rtl_dir, scratch)
    if TOP not in design.get("modules", {}):
        fail(f"no module {TOP} in the yosys netlist")
    top = design["modules"][TOP]
    cells = top["cells"]

    # Bit names. A register goes by its name inside its module, which is the deepest public one.
    bit_names = {}
    for name, net in top["netnames"].items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                label = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                bit_names.setdefault(bit, []).append(label)
    bit_name = {}
    for bit, names in bit_names.items():
        public = [name for name in names if not name.startswith("$") and "$" not in name] or names
        bit_name[bit] = max(public, key=lambda name: (name.count("."), re.sub(r"\[\d+\]$", "", name).endswith("_q"), name))

    def register_name(bit):
        return re.sub(r"\[\d+\]$", "", bit_name.get(bit, f"bit {bit}"))

    # sinks of every bit
    sinks = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        if not directions:
            fail(f"cell {cell_name} of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        sinks.setdefault(bit, []).append((cell_name, port, index))
    output_bits = {}
    for port_name, port in top["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    output_bits.setdefault(bit, []).append(port_name)

    def kind(cell):
        cell_type = cell["type"]
        if cell_type.startswith("$mem"):
            fail(f"memory cell {cell_type} left after the memory pass")
        if cell_type in SEQUENTIAL_TYPES:
            return "register"
        if cell_type.startswith("$"):
            return "logic"
        if cell_type.startswith(LIBRARY_SEQUENTIAL):
            return "register"
        if "_ASAP7_75t_" in cell_type:
            return "logic"
        fail(f"cell type {cell_type} is neither logic nor a register")

    def endpoint_name(cell_name, cell):
        if cell["type"].startswith("$"):
            return register_name(cell["connections"]["Q"][0])
        return cell_name

    # reset ports
    port_bits = {name: top["ports"][name]["bits"] for name in reset_ports() if name in top["ports"]}
    if len(port_bits) != len(reset_ports()):
        fail("a reset port of design.json is missing from the top level")

    def walk(start_bits):
        """Yield (cell name, pin, bit index) of register pins and ('output', port) reached."""
        seen = set(start_bits)
        stack = list(start_bits)
        while stack:
            bit = stack.pop()
            for port_name in output_bits.get(bit, []):
                yield ("output", port_name, None)
            for cell_name, port, index in sinks.get(bit, []):
                cell = cells[cell_name]
                if kind(cell) == "register":
                    yield (cell_name, port, index)
                    continue
                outputs = [(name, bits) for name, bits in cell["connections"].items()
                           if cell["port_directions"][name] == "output"]
                if cell["type"] in BITWISE_TYPES and all(len(bits) == len(cell["connections"][port])
                                                          for _, bits in outputs):
                    following = [bits[index] for _, bits in outputs]
                elif cell["type"] == "$mux" and port in ("A", "B"):
                    following = [cell["connections"]["Y"][index]]
                else:
                    following = [bit for _, bits in outputs for bit in bits]
                for next_bit in following:
                    if isinstance(next_bit, int) and next_bit not in seen:
                        seen.add(next_bit)
                        stack.append(next_bit)

    # asynchronous clears and the reset ports that reach them
    cleared_by = {}
    for port_name, bits in port_bits.items():
        for cell_name, pin, _ in walk([bit for bit in bits if isinstance(bit, int)]):
            if cell_name != "output" and pin in ASYNC_PINS:
                cleared_by.setdefault(cell_name, set()).add(port_name)

    # sources: the reset ports and every asynchronously cleared output
    sources = [(name, [bit for bit in bits if isinstance(bit, int)], {name}) for name, bits in port_bits.items()]
    for cell_name, cell in sorted(cells.items()):
        if cell["type"] in ASYNC_TYPES:
            if cell_name not in cleared_by:
                fail(f"register {endpoint_name(cell_name, cell)} has an asynchronous clear from no reset port")
            for bit in cell["connections"]["Q"]:
                sources.append((bit_name.get(bit, f"bit {bit}"), [bit], cleared_by[cell_name]))
        elif not cell["type"].startswith("$") and kind(cell) == "register":
            if any(port in ASYNC_PINS for port in cell["connections"]):
                fail(f"library register {cell_name} has an asynchronous pin")

    # paths, one line for each source and endpoint
    paths = {}
    for source_name, bits, roots in sources:
        for cell_name, pin, _ in walk(bits):
            if cell_name == "output":
                target = pin
                note = "output port"
                bad = matches(pin, FORBIDDEN_OUTPUTS)
            else:
                cell = cells[cell_name]
                target = endpoint_name(cell_name, cell)
                asynchronous = cell["type"] in ASYNC_TYPES and roots <= cleared_by.get(cell_name, set())
                if pin in ASYNC_PINS:
                    note = "asynchronous clear"
                    bad = not asynchronous
                elif pin in CLOCK_PINS:
                    note = "clock pin"
                    bad = True
                elif asynchronous:
                    note = f"{pin} pin, cleared by the same reset"
                    bad = False
                elif matches(target, SAMPLING_STAGES):
                    note = f"{pin} pin, clocked stage of the synchronizer"
                    bad = False
                else:
                    note = f"{pin} pin, no asynchronous clear"
                    bad = True
                if not cell["type"].startswith("$"):
                    target = f"{target} ({cell['type']})"
            paths[(source_name, target, note)] = bad

    failed = 0
    for (source_name, target, note), bad in sorted(paths.items()):
        print(f"{'FAIL' if bad else 'ok  '} {source_name} -> {target}: {note}")
        failed += bad
    if not paths:
        fail("no path found from any reset, so the netlist was not read as expected")
    if failed:
        fail(f"{failed} of {len(paths)} paths end on a register without that reset's asynchronous clear or on an AXI output")
    print(f"PASS reset paths: {len(paths)} paths, none into a register without that reset's asynchronous clear or into an AXI output")


if __name__ == "__main__":
    main()
