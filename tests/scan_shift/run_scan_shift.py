import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "scan_shift")
CHAINS = {"ndt_lane": 4, "ndt_frontend": 4, "ndt_engine": 25}
PARTITIONS = {"ndt_engine": ["ndt_lane", "ndt_frontend"]}
STAGES = ["6_final", "5_route", "4_cts", "3_place"]
KIT_MODELS = "platforms/asap7/verilog/stdcell"
CHECKED_BITS = 128                                # a pass, after the chain is full

# The kit models exist only in RVT. The other flavours share their function.
FLAVOUR = re.compile(r"^(\s*\w+_ASAP7_75t_)(?:L|SL|R)(\s)", re.M)


class Failure(Exception):
    pass


# CELL MODELS
def read_models(paths):
    models = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            name, header, body = match.groups()
            header = header or ""
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = (direction, None)
            for direction, msb, lsb, pin in re.findall(
                    r"(input|output)\s+(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
                pins[pin] = (direction, (int(msb), int(lsb)) if msb else None)
            kind = "cell"
            if "altos_dff" in body:
                kind = "flop"
            elif re.search(r"^\s*buf\s*\(\s*Y\s*,\s*A\s*\)", body, re.M) and len(pins) == 2:
                kind = "buffer"
            elif re.search(r"^\s*not\s*\(\s*Y\s*,\s*A\s*\)", body, re.M) and len(pins) == 2:
                kind = "inverter"
            models[name] = {"pins": pins, "kind": kind}
    return models


def model_name(cell):
    return re.sub(r"_ASAP7_75t_(?:L|SL)$", "_ASAP7_75t_R", cell)


# NETLIST PARSER
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][\w]+|\d+|\S", re.S)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit.lower() for bit in bits]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []                       # (cell, name, {pin: [bits]})


def bits_of(module, name, select):
    if select is not None:
        msb, lsb = select
    elif name in module.ranges:
        msb, lsb = module.ranges[name]
    else:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_netlist(path):
    tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("//", "/*"))]
    position = 0
    modules = {}
    module = None

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}' near token {position} '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position]

    def take_range():
        take("[")
        msb = int(take())
        if peek() == ":":
            take(":")
            lsb = int(take())
        else:
            lsb = msb
        take("]")
        return msb, lsb

    def expression():
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if peek() == ")":
            return []
        token = take()
        if "'" in token:
            return constant_bits(token)
        select = take_range() if peek() == "[" else None
        return bits_of(module, token, select)

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(take(), path)
            modules[module.name] = module
            take("(")
            while peek() != ")":
                name = take()
                if name != ",":
                    module.ports.append(name)
            take(")")
            take(";")
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire"):
            select = take_range() if peek() == "[" else None
            while True:
                name = take()
                if select is not None:
                    module.ranges[name] = select
                if token != "wire":
                    module.directions[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            module.assigns.append((left, right))
        else:
            cell, name = token, take()
            take("(")
            connections = {}
            while peek() != ")":
                if peek() == ",":
                    take(",")
                    continue
                take(".")
                pin = take()
                take("(")
                connections[pin] = expression()
                take(")")
            take(")")
            take(";")
            module.instances.append((cell, name, connections))
    return modules


# FLATTENING
class Flat:
    def __init__(self, models, modules):
        self.models = models
        self.modules = modules
        self.parent = {}
        self.leaves = []                          # (path, cell, module, local name, {pin bit: net})

    def find(self, net):
        root = net
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def net(self, prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def elaborate(self, module, prefix):
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.join(self.net(prefix, left_bit), self.net(prefix, right_bit))
        for cell, name, connections in module.instances:
            local = name.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                inner = f"{prefix}{local}/"
                for pin, bits in connections.items():
                    for formal, actual in zip(bits_of(child, pin, None), bits):
                        self.join(inner + formal, self.net(prefix, actual))
                self.elaborate(child, inner)
                continue
            model = self.models.get(model_name(cell))
            if model is None:
                raise Failure(f"no model for cell {cell} ({prefix}{local})")
            pins = {}
            for pin, bits in connections.items():
                if pin not in model["pins"]:
                    raise Failure(f"{cell} has no pin {pin} ({prefix}{local})")
                select = model["pins"][pin][1]
                formals = [pin] if select is None else bits_of(Module("", ""), pin, select)
                for formal, actual in zip(formals, bits):
                    pins[formal] = self.net(prefix, actual)
            self.leaves.append((prefix + local, cell, module, name, pins))


# CHAIN TRACE
def trace(flat, chains):
    model_of = lambda cell: flat.models[model_name(cell)]
    sinks = {}
    for index, (path, cell, module, name, pins) in enumerate(flat.leaves):
        for pin, net in pins.items():
            if model_of(cell)["pins"].get(pin.split("[")[0], ("input",))[0] == "input":
                sinks.setdefault(flat.find(net), []).append((index, pin))
    outputs = {flat.find(f"scan_out[{chain}]"): chain for chain in range(chains)}

    def follow(net, parity):
        ends = []
        pending = [(flat.find(net), parity, 0)]
        seen = set()
        while pending:
            net, parity, cells = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                ends.append(("port", outputs[net], parity, cells))
            for index, pin in sinks.get(net, []):
                path, cell, module, name, pins = flat.leaves[index]
                kind = model_of(cell)["kind"]
                if kind == "flop" and pin == "SI":
                    ends.append(("flop", index, parity, cells))
                elif kind in ("buffer", "inverter") and "Y" in pins:
                    pending.append((flat.find(pins["Y"]), parity ^ (kind == "inverter"), cells + 1))
        return ends

    errors = []
    table = []
    on_chain = set()
    for chain in range(chains):
        net, parity, order, between = f"scan_in[{chain}]", 0, [], 0
        while True:
            ends = follow(net, parity)
            if len(ends) != 1:
                where = flat.leaves[order[-1]][0] if order else f"scan_in[{chain}]"
                found = ", ".join(flat.leaves[end[1]][0] if end[0] == "flop" else f"scan_out[{end[1]}]" for end in ends)
                errors.append(f"chain {chain} is broken after {where}: it reaches {len(ends)} scan inputs or ports ({found or 'none'})")
                break
            kind, target, parity, cells = ends[0]
            between += cells
            if kind == "port":
                if target != chain:
                    errors.append(f"chain {chain} ends at scan_out[{target}]")
                break
            if target in on_chain:
                errors.append(f"chain {chain} reaches {flat.leaves[target][0]} a second time")
                break
            on_chain.add(target)
            order.append(target)
            parity ^= 1
            pins = flat.leaves[target][4]
            if "QN" not in pins:
                errors.append(f"chain {chain} stops at {flat.leaves[target][0]}, whose QN is open")
                break
            net = pins["QN"]
        table.append((len(order), parity, order, between))

    loose = [leaf[0] for index, leaf in enumerate(flat.leaves)
             if model_of(leaf[1])["kind"] == "flop" and index not in on_chain]
    if loose:
        errors.append(f"{len(loose)} flops on no chain, for example {', '.join(loose[:3])}")
    return table, errors


# STEPS
def require_tools():
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set, so the cell models cannot be read")


def find_database(level):
    for stage in STAGES:
        path = os.path.join(ROOT, "build", level, f"{stage}.odb")
        if os.path.isfile(path):
            return path
    raise Failure(f"no stitched database of {level} in build/{level} ({', '.join(STAGES)})")


def write_netlist(database, netlist):
    if not os.path.isfile(database):
        raise Failure(f"no database {database}")
    environment = dict(os.environ, DATABASE=database, NETLIST=netlist)
    run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", os.path.join(HERE, "write_netlist.tcl")],
                         capture_output=True, text=True, env=environment)
    if run.returncode != 0 or not os.path.isfile(netlist):
        raise Failure(f"openroad did not write {netlist}: {run.stderr.strip()[-400:]}")


def model_files():
    kit = os.path.join(os.environ["FLOW_HOME"], KIT_MODELS)
    # dff.v redefines the kit's flops for Verilator, so it stays out
    cells = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))) + [os.path.join(kit, "empty.v")]
    macros = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    missing = [path for path in cells if not os.path.isfile(path)]
    if len(cells) < 6 or missing or not macros:
        raise Failure(f"cell or SRAM models missing under {kit} or tb/models")
    return cells + macros


def simulation_copy(source, target):
    # Each scan input gets 5 ps of delay. The zero-delay clock tree would
    # otherwise let a flop take the new output of its predecessor at the same
    # edge, because the buffered clock arrives in a later delta cycle.
    text = FLAVOUR.sub(r"\1R\2", open(source).read())
    chunks = []
    for chunk in re.split(r"(?<=endmodule)", text):
        delays = []

        def delay(match):
            delays.append(match.group(1).strip() or "1'bz")
            return f".SI(scan_shift_si_{len(delays)})"

        chunk = re.sub(r"\.SI\(([^()]*)\)", delay, chunk)
        if delays:
            header = chunk.index(");", chunk.index("module")) + 2
            wires = "".join(f"\n wire scan_shift_si_{index + 1};" for index in range(len(delays)))
            assigns = "".join(f" assign #0.005 scan_shift_si_{index + 1} = {net} ;\n"
                              for index, net in enumerate(delays))
            chunk = chunk[:header] + wires + chunk[header:]
            chunk = chunk.replace("endmodule", assigns + "endmodule")
        chunks.append(chunk)
    with open(target, "w") as output:
        output.write("`timescale 1ns / 1ps\n" + "".join(chunks))


def simulate(level, netlists, table, out, name):
    path = os.path.join(out, f"{name}_chains.txt")
    with open(path, "w") as output:
        output.writelines(f"{length} {parity}\n" for length, parity, order, between in table)
    longest = max(length for length, parity, order, between in table)
    cycles = 2 * (longest + CHECKED_BITS)
    copies = []
    for netlist in netlists:
        copy = os.path.join(out, f"{name}_{os.path.basename(netlist)}")
        simulation_copy(netlist, copy)
        copies.append(copy)
    image = os.path.join(out, f"{name}.vvp")
    command = ["iverilog", "-g2012", "-s", "ndt_scan_shift_tb", "-o", image,
               f"-Pndt_scan_shift_tb.LEVEL=\"{level}\"", f"-Pndt_scan_shift_tb.CHAINS={CHAINS[level]}",
               f"-Pndt_scan_shift_tb.CYCLES={cycles}", os.path.join(HERE, "ndt_scan_shift_tb.sv")] + copies + model_files()
    run = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out, f"{name}_compile.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        errors = [line for line in run.stderr.splitlines() if "error" in line.lower()] or run.stderr.splitlines()[-2:]
        raise Failure("iverilog did not compile the netlist: " + " | ".join(errors[:5]))
    run = subprocess.run(["vvp", "-n", image, f"+chains={path}"], capture_output=True, text=True)
    with open(os.path.join(out, f"{name}_simulation.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("scan-shift:", "chain ", "PASS", "FAIL"))]
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    passed = run.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("PASS")
    return passed, lines


def build(databases, out):
    netlists = []
    for name, database in databases:
        netlist = os.path.join(out, f"{name}.v")
        print(f"{name}: {os.path.relpath(database, ROOT)}")
        write_netlist(database, netlist)
        netlists.append(netlist)
    return netlists


def elaborate(level, netlists, models):
    modules = {}
    for netlist in netlists:
        modules.update(parse_netlist(netlist))
    if level not in modules:
        raise Failure(f"no module {level} in the netlists")
    flat = Flat(models, modules)
    flat.elaborate(modules[level], "")
    return flat


def cut_link(netlist, flat, table, target):
    # The middle flop of the first chain that has one in the level's own netlist loses its scan input
    for chain, (length, parity, order, between) in enumerate(table):
        own = [index for index in order if flat.leaves[index][2].path == netlist]
        if own:
            path, cell, module, name, pins = flat.leaves[own[len(own) // 2]]
            break
    else:
        raise Failure("no chain has a flop in the level's own netlist to cut")
    text = open(netlist).read()
    found = re.compile(rf"^\s*{re.escape(cell)}\s+{re.escape(name)}\s+\(", re.M).search(text)
    if found is None:
        raise Failure(f"cannot find {path} in {netlist}")
    start, end = found.start(), text.index(";", found.start())
    instance, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        raise Failure(f"{path} has {count} scan inputs in {netlist}")
    with open(target, "w") as output:
        output.write(text[:start] + instance + text[end:])
    return chain, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--database", help="the level's database, by default its latest stitched stage")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    level = arguments.level
    out = arguments.out or os.path.join(ROOT, "build", "scan_shift", level)
    os.makedirs(out, exist_ok=True)

    require_tools()
    models = read_models(model_files())
    databases = [(level, os.path.abspath(arguments.database) if arguments.database else find_database(level))]
    databases += [(name, find_database(name)) for name in PARTITIONS.get(level, [])]
    netlists = build(databases, out)

    flat = elaborate(level, netlists, models)
    table, errors = trace(flat, CHAINS[level])
    for chain, (length, parity, order, between) in enumerate(table):
        ends = f", {flat.leaves[order[0]][0]} to {flat.leaves[order[-1]][0]}" if order else ""
        print(f"chain {chain}: {length} flops and {between} buffers or inverters{ends}, "
              f"{'inverting' if parity else 'not inverting'}")
    flops = sum(1 for leaf in flat.leaves if models[model_name(leaf[1])]["kind"] == "flop")

    # SELF-TEST
    if arguments.self_test:
        if errors:
            raise Failure("the intact netlist fails its trace, so a cut link proves nothing: " + "; ".join(errors))
        cut = os.path.join(out, f"cut_{os.path.basename(netlists[0])}")
        chain, flop = cut_link(netlists[0], flat, table, cut)
        print(f"cut: scan input of {flop} on chain {chain} left open")
        cut_netlists = [cut] + netlists[1:]
        cut_errors = trace(elaborate(level, cut_netlists, models), CHAINS[level])[1]
        for error in cut_errors:
            print(f"  trace: {error}")
        passed, lines = simulate(level, cut_netlists, table, out, "cut")
        for line in lines:
            if not line.startswith("chain "):
                print(f"  simulation: {line}")
        if not cut_errors or passed:
            raise Failure(f"self-test: the cut link was missed by the {'trace' if not cut_errors else 'simulation'}")
        print(f"PASS scan-shift self-test {level}: the trace and the simulation both fail on the cut link")
        return

    # CHAINS AND SHIFT
    if errors:
        raise Failure("; ".join(errors))
    passed, lines = simulate(level, netlists, table, out, "shift")
    for line in lines:
        print(line)
    if not passed:
        raise Failure(f"the pattern did not arrive intact, see {os.path.relpath(out, ROOT)}/shift_simulation.log")
    print(f"PASS scan-shift {level}: every one of {flops} flops on {len(table)} chains")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL scan-shift: {failure}")
        sys.exit(1)
