import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIBRARY_FOLDER = "platforms/asap7/lib/NLDM"
CELL_LIBRARY = "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
RESET_LEVELS = ["u_core_reset_sync.rst_out_n", "u_fabric_reset_sync.rst_out_n"]
YOSYS_TIMEOUT_S = 600

# A small design with one register of each kind that the check must name, and registers that it must
# pass: a registered copy of the level, a gate forced open by that copy and a plain enable.
BAD_TOP = "reset_enables_bad"
BAD_FILES = ["rtl/common/ndt_reset_sync.sv", "rtl/common/ndt_clock_gate.sv", "tests/reset_crossing/reset_enables_bad.sv"]
BAD_EXPECTED = {"pose", "owed", "gated_word"}
BAD_ALLOWED = {"resetting", "gated_copy", "held"}

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
MEMORY_TYPES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}
RESET_PORTS = {"SRST", "ARST", "SET", "CLR", "AD", "ALOAD"}
INVERTERS = {"$not", "$logic_not", "$_NOT_"}
EXAMINED_PORTS = [("D", "data"), ("EN", "enable"), ("CLK", "clock")]


def fail(message):
    print(f"FAIL reset-enables: {message}")
    sys.exit(1)


def is_clock_gate(cell_type):
    return cell_type.startswith("ICG") and "_ASAP7_" in cell_type


def yosys_script(files, top, blackboxes, libraries, netlist):
    lines = [f"read_liberty -lib {path}" for path in libraries]
    options = ["-D", "SYNTHESIS", "--compat=vcs", "--ignore-assertions", "--no-implicit-memories", "--top", top]
    for module in blackboxes:
        options += ["--blackboxed-module", module]
    lines += ["read_slang " + " ".join(options + files),
              f"hierarchy -top {top}",
              "proc",
              "flatten",
              "opt_expr",
              "opt_clean",
              "opt_dff",
              "opt_clean",
              f"write_json {netlist}"]
    return "\n".join(lines) + "\n"


def elaborate(files, top, blackboxes, libraries, out):
    if shutil.which("yosys") is None:
        fail("yosys is not on PATH")
    missing = [path for path in files + libraries if not os.path.isfile(path)]
    if missing:
        fail("missing inputs: " + " ".join(missing))
    script_path = os.path.join(out, "elaborate.ys")
    netlist = os.path.join(out, "netlist.json")
    log_path = os.path.join(out, "yosys.log")
    with open(script_path, "w") as script:
        script.write(yosys_script(files, top, blackboxes, libraries, netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    try:
        run = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path], cwd=ROOT,
                             capture_output=True, text=True, timeout=YOSYS_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"yosys ran past {YOSYS_TIMEOUT_S} s")
    if run.returncode != 0 or not os.path.isfile(netlist):
        print("\n".join((run.stdout + run.stderr).splitlines()[-20:]))
        fail(f"yosys exited {run.returncode}, see {log_path}")
    with open(netlist) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        fail(f"the netlist has no module {top}")
    return design["modules"][top]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((net["hide_name"], len(name), name, index, len(net["bits"])))
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            self.driver[bit] = name
        self.bits_of = {name: net["bits"] for name, net in module["netnames"].items()}
        self.reach_memo = {}

    def bit_name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        if bit not in self.names:
            return f"net {bit}"
        _, _, name, index, width = min(self.names[bit])
        return name if width == 1 else f"{name}[{index}]"

    def register_name(self, bits):
        choices = [min(self.names[bit]) for bit in bits if isinstance(bit, int) and bit in self.names]
        if len(choices) != len(bits):
            return ", ".join(self.bit_name(bit) for bit in bits)
        names = sorted({choice[2] for choice in choices})
        if len(names) != 1:
            return ", ".join(self.bit_name(bit) for bit in bits)
        indices = sorted(choice[3] for choice in choices)
        if choices[0][4] == 1 or len(indices) == choices[0][4]:
            return names[0]
        if indices == list(range(indices[0], indices[-1] + 1)):
            return f"{names[0]}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{names[0]}[{indices[0]}]"
        return f"{names[0]}[{','.join(str(index) for index in indices)}]"

    def cell_inputs(self, name):
        cell = self.cells[name]
        bits = []
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                bits += [bit for bit in cell["connections"][port] if isinstance(bit, int)]
        return bits

    def transparent(self, name):
        cell_type = self.cells[name]["type"]
        if is_clock_gate(cell_type):
            return True
        return (cell_type.startswith("$") and cell_type not in FLOP_TYPES and cell_type not in LATCH_TYPES
                and cell_type not in MEMORY_TYPES)

    # CONE WALK
    # For each reset level that bit reaches through combinational cells and clock gates, one path back
    # to it. A bit met again on its own path is a combinational loop and adds nothing.
    def reach(self, bit, levels):
        stack = [(bit, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.reach_memo:
                continue
            if current in levels:
                self.reach_memo[current] = {current: [current]}
                continue
            cell = self.driver.get(current)
            if cell is None or not self.transparent(cell):
                self.reach_memo[current] = {}
                continue
            inputs = self.cell_inputs(cell)
            if not expanded:
                visiting.add(current)
                stack.append((current, True))
                stack += [(source, False) for source in inputs if source not in self.reach_memo and source not in visiting]
                continue
            found = {}
            for source in inputs:
                for level, path in self.reach_memo.get(source, {}).items():
                    found.setdefault(level, [current] + path)
            self.reach_memo[current] = found
            visiting.discard(current)
        return self.reach_memo[bit]

    def describe(self, path):
        lines = []
        for bit in path:
            cell = self.driver.get(bit)
            if cell is None or bit == path[-1]:
                lines.append(f"    {self.bit_name(bit)}")
                continue
            source = self.cells[cell].get("attributes", {}).get("src", "")
            lines.append(f"    {self.bit_name(bit)} <- {self.cells[cell]['type']} {cell} {source}".rstrip())
        return lines

    def copies_level(self, bit, levels):
        if bit in levels:
            return True
        cell = self.driver.get(bit)
        if cell is None or self.cells[cell]["type"] not in INVERTERS:
            return False
        return self.cell_inputs(cell) in ([level] for level in levels)


def check(files, top, blackboxes, libraries, out):
    module = elaborate(files, top, blackboxes, libraries, out)
    netlist = Netlist(module)

    levels = {}
    for name in RESET_LEVELS:
        bits = netlist.bits_of.get(name)
        if not bits or len(bits) != 1 or not isinstance(bits[0], int):
            fail(f"the reset level {name} is not in the flattened netlist")
        if bits[0] not in netlist.driver:
            fail(f"the reset level {name} has no driver")
        levels[bits[0]] = name
    print("reset levels: " + ", ".join(levels.values()))

    memories = [name for name, cell in netlist.cells.items() if cell["type"] in MEMORY_TYPES]
    if memories:
        fail(f"{len(memories)} memory cells were not mapped to registers")

    offenders = []
    informed = 0
    examined = 0
    examined_bits = 0
    with_reset = 0
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        if cell["type"] not in FLOP_TYPES:
            continue
        connections = cell["connections"]
        has_reset = any(port in connections for port in RESET_PORTS)
        if has_reset:
            with_reset += 1
        else:
            examined += 1
            examined_bits += len(connections["Q"])
        source = cell.get("attributes", {}).get("src", "")
        own_levels = set()
        for port in RESET_PORTS & set(connections):
            for bit in connections[port]:
                if isinstance(bit, int):
                    own_levels.update(netlist.reach(bit, levels))
        for port, kind in EXAMINED_PORTS:
            if port not in connections:
                continue
            hits = []
            for index, bit in enumerate(connections[port]):
                if not isinstance(bit, int):
                    continue
                if port == "D" and not has_reset and netlist.copies_level(bit, levels):
                    continue
                reached = {level: path for level, path in netlist.reach(bit, levels).items() if level not in own_levels}
                if reached:
                    hits.append((index, min(reached.values(), key=len)))
            if not hits:
                continue
            if port == "D":
                register = netlist.register_name([connections["Q"][index] for index, _ in hits])
            else:
                register = netlist.register_name(connections["Q"])
            index, path = hits[0]
            level = levels[path[-1]]
            if has_reset:
                informed += 1
                print(f"INFO {register} ({cell['type']} with reset, {source}): {kind} input reaches {level}")
            else:
                offenders.append(register)
                print(f"FAIL {register} ({cell['type']}, no reset, {source}): {kind} input reaches {level}")
            print("\n".join(netlist.describe(path)))
    return offenders, informed, examined, examined_bits, with_reset


def design_inputs(design_path, source_root):
    if not os.path.isfile(design_path):
        fail(f"no design description at {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    files = [os.path.join(source_root, name) for name in design["files"]]
    partitions = [name for name in design["macros"] if name.startswith("ndt_")]
    wrappers = [os.path.splitext(os.path.basename(name))[0] for name in design["files"]
                if os.path.basename(name).startswith("ndt_sram_")]
    macros = [name for name in design["macros"] if not name.startswith("ndt_")]
    return design["top"], files, partitions + wrappers, macros


def libraries(macros):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the clock-gate and SRAM views cannot be read")
    folder = os.path.join(os.environ["FLOW_HOME"], LIBRARY_FOLDER)
    return [os.path.join(folder, CELL_LIBRARY)] + [os.path.join(folder, f"{name}.lib") for name in macros]


parser = argparse.ArgumentParser()
parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
parser.add_argument("--source-root", default=ROOT, help="folder that holds the RTL files named in design.json")
parser.add_argument("--out", default=os.path.join(ROOT, "build", "reset_crossing", "reset_enables"))
parser.add_argument("--self-test", action="store_true")
arguments = parser.parse_args()

out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)
top, files, blackboxes, macros = design_inputs(arguments.design, os.path.abspath(arguments.source_root))

# SELF-TEST
if arguments.self_test:
    bad_out = os.path.join(out, "self_test")
    os.makedirs(bad_out, exist_ok=True)
    bad_files = [os.path.join(ROOT, name) for name in BAD_FILES]
    offenders, informed, _, _, _ = check(bad_files, BAD_TOP, [], libraries([]), bad_out)
    named = {offender.split("[")[0] for offender in offenders}
    if named != BAD_EXPECTED:
        fail(f"on {BAD_TOP} the check named {sorted(named)}, expected {sorted(BAD_EXPECTED)}")
    if named & BAD_ALLOWED:
        fail(f"on {BAD_TOP} the check named an allowed register: {sorted(named & BAD_ALLOWED)}")
    if informed == 0:
        fail(f"on {BAD_TOP} the check noted no register with a reset that reads the other level")
    print(f"PASS reset-enables self-test: {BAD_TOP} fails on {', '.join(sorted(named))} "
          f"and passes {', '.join(sorted(BAD_ALLOWED))}")
    sys.exit(0)

# CHECK
offenders, informed, examined, examined_bits, with_reset = check(files, top, blackboxes, libraries(macros), out)
if examined == 0:
    fail("no register without reset was examined")
summary = (f"{examined} registers without reset ({examined_bits} bits) examined, {len(set(offenders))} failed; "
           f"{with_reset} with a reset, {informed} of them noted")
if offenders:
    fail(summary)
print(f"PASS reset-enables: {summary}")
