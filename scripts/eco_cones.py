#!/usr/bin/env python3
import argparse
import hashlib
import io
import json
import re
import subprocess
import sys

# cells that end a cone: flops, latches, clock gates, macros and blocks
BOUNDARY = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)|^(?!.*_ASAP7_75t_)")
TIE = {"TIEHIx1": "1", "TIELOx1": "0"}
CLOCK_PINS = {"CLK", "CLKN"}

# yosys gates and the spare kinds that take them, with the pins in order
SPARE_GATES = {
    "$_NOT_": ("inv", ["A"]),
    "$_BUF_": ("buf", ["A"]),
    "$_NAND_": ("nand2", ["A", "B"]),
    "$_NOR_": ("nor2", ["A", "B"]),
    "$_AOI3_": ("aoi21", ["A", "B", "C"]),
    "$_OAI3_": ("oai21", ["A", "B", "C"]),
}
# kit cells of a spare's function, which the mapping keeps as they are
SPARE_CELLS = {
    "INV": ("inv", ["A"]),
    "BUF": ("buf", ["A"]),
    "NAND2": ("nand2", ["A", "B"]),
    "NOR2": ("nor2", ["A", "B"]),
    "AOI21": ("aoi21", ["A1", "A2", "B"]),
    "OAI21": ("oai21", ["A1", "A2", "B"]),
    "AO22": ("mux", ["A1", "A2", "B1", "B2"]),
}


def spare_kind(cell_type):
    if cell_type in SPARE_GATES:
        return SPARE_GATES[cell_type]
    match = re.match(r"^([A-Z0-9]+?)x[0-9p]+_ASAP7_75t_", cell_type)
    return SPARE_CELLS.get(match.group(1)) if match else None


def fail(message):
    print(f"eco cones: {message}", file=sys.stderr)
    sys.exit(1)


def tie_value(cell_type):
    return TIE.get(re.sub(r"_ASAP7_75t_.*$", "", cell_type))


class Netlist:
    """A flat view of a hierarchical Yosys netlist, names joined by '/'."""

    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            fail(f"{path} has no module {top}")
        self.modules = modules
        self.cells = {}
        self.driver = {}
        self.ports = {}
        self.next_bit = 0
        top_module = modules[top]
        bits = {}
        for name, port in top_module["ports"].items():
            mapped = [self.bit(bits, bit) for bit in port["bits"]]
            self.ports[name] = (port["direction"], mapped)
        self.names = {}
        self.expand(top_module, "", bits)
        for name, (direction, mapped) in self.ports.items():
            if direction == "input":
                for index, bit in enumerate(mapped):
                    self.driver[bit] = ("port", port_bit_name(name, index, len(mapped)))

    def bit(self, bits, bit):
        if isinstance(bit, str):
            return bit
        if bit not in bits:
            bits[bit] = self.next_bit
            self.next_bit += 1
        return bits[bit]

    def expand(self, module, prefix, bits):
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 and offset == 0 else f"{name}[{offset + index}]"
                    self.names.setdefault(self.bit(bits, bit), []).append(prefix + label)
        for name, cell in module["cells"].items():
            full = prefix + name
            connections = {pin: [self.bit(bits, bit) for bit in value]
                           for pin, value in cell["connections"].items()}
            child = self.modules.get(cell["type"])
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                child_bits = {}
                for pin, port in child["ports"].items():
                    for local, outer in zip(port["bits"], connections.get(pin, [])):
                        if isinstance(local, int):
                            child_bits[local] = outer
                self.expand(child, full + "/", child_bits)
                continue
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"cell {full} of type {cell['type']} has no port directions")
            self.cells[full] = (cell["type"], connections, directions)
            for pin, value in connections.items():
                if directions[pin] == "output":
                    for bit in value:
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", full, pin)
        # a net joined to another inside a module (assign) shares its bit id,
        # so nothing more is needed here

    def boundary(self, name):
        return BOUNDARY.search(self.cells[name][0]) is not None

    def endpoints(self):
        """Every input pin of a boundary cell and every output port bit."""
        points = {}
        for name, (cell_type, connections, directions) in self.cells.items():
            if not BOUNDARY.search(cell_type):
                continue
            for pin, value in connections.items():
                if directions[pin] == "input":
                    for index, bit in enumerate(value):
                        key = f"{name}:{pin}" if len(value) == 1 else f"{name}:{pin}[{index}]"
                        points[key] = bit
        for name, (direction, mapped) in self.ports.items():
            if direction == "output":
                for index, bit in enumerate(mapped):
                    points["port:" + port_bit_name(name, index, len(mapped))] = bit
        return points


def port_bit_name(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


class Signatures:
    """A cone's signature: gate types and pins down to registers and ports."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, bit):
        netlist = self.netlist
        if isinstance(bit, str):
            return "const:" + bit
        source = netlist.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return "port:" + source[1]
        _, name, pin = source
        cell_type = netlist.cells[name][0]
        if tie_value(cell_type) is not None:
            return "const:" + tie_value(cell_type)
        if netlist.boundary(name):
            return f"out:{name}:{pin}"
        return None

    def of(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = leaf
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[top]
            cell_type, connections, directions = self.netlist.cells[name]
            inputs = [(p, b) for p in sorted(connections) if directions[p] == "input"
                      for b in connections[p]]
            missing = [b for _, b in inputs if b not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = cell_type + "." + pin + "(" + ",".join(p + "=" + self.memo[b] for p, b in inputs) + ")"
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[bit]


class Cells:
    """The logic of each cell, as Yosys reads it from Liberty."""

    def __init__(self, path):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        self.programs = {}
        for name, module in modules.items():
            inputs = {pin: port["bits"][0] for pin, port in module["ports"].items() if port["direction"] == "input"}
            outputs = {pin: port["bits"][0] for pin, port in module["ports"].items() if port["direction"] == "output"}
            gates = [(cell["type"], cell["connections"]) for cell in module["cells"].values()]
            known = set(inputs.values())
            ordered = []
            while gates:
                ready = [g for g in gates if all(b[0] in known or isinstance(b[0], str)
                                                 for p, b in g[1].items() if p != "Y")]
                if not ready:
                    break
                for gate in ready:
                    ordered.append(gate)
                    known.add(gate[1]["Y"][0])
                    gates.remove(gate)
            if not gates:
                self.programs[name] = (inputs, outputs, ordered)

    def evaluate(self, cell_type, values, mask):
        if cell_type not in self.programs:
            fail(f"no logic for {cell_type}")
        inputs, outputs, ordered = self.programs[cell_type]
        env = {"0": 0, "1": mask}
        for pin, bit in inputs.items():
            env[bit] = values.get(pin, 0)
        for gate_type, connections in ordered:
            a = env[connections["A"][0]]
            if gate_type == "$_NOT_":
                result = mask ^ a
            elif gate_type == "$_AND_":
                result = a & env[connections["B"][0]]
            elif gate_type == "$_OR_":
                result = a | env[connections["B"][0]]
            elif gate_type == "$_XOR_":
                result = a ^ env[connections["B"][0]]
            elif gate_type == "$_MUX_":
                select = env[connections["S"][0]]
                result = (a & (mask ^ select)) | (env[connections["B"][0]] & select)
            else:
                fail(f"no rule for {gate_type} in {cell_type}")
            env[connections["Y"][0]] = result
        return {pin: env[bit] for pin, bit in outputs.items()}


PATTERNS = 256


def pattern(key):
    """Random values of a leaf, the same in both netlists. Four groups of
    patterns with a 1 at 1/2, 1/4, 3/4 and 1/8 of them, so that wide gates
    also switch."""
    words = [int.from_bytes(hashlib.sha256(f"{key}/{n}".encode()).digest(), "big") for n in range(3)]
    half, second, third = words
    value = half
    value |= (half & second) << PATTERNS
    value |= (half | second) << (2 * PATTERNS)
    value |= (half & second & third) << (3 * PATTERNS)
    return value


class Simulation:
    def __init__(self, netlist, signatures, cells):
        self.netlist = netlist
        self.signatures = signatures
        self.cells = cells
        self.mask = (1 << (4 * PATTERNS)) - 1
        self.values = {}

    def of(self, bit):
        if isinstance(bit, str):
            return self.mask if bit == "1" else 0
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.signatures.leaf(top)
            if leaf is not None:
                value = constant_leaf(leaf)
                self.values[top] = pattern(leaf) if value is None else (self.mask if value == "1" else 0)
                stack.pop()
                continue
            _, name, _ = self.netlist.driver[top]
            cell_type, connections, directions = self.netlist.cells[name]
            inputs = {p: v[0] for p, v in connections.items() if directions[p] == "input" and v}
            missing = [b for b in inputs.values() if not isinstance(b, str) and b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.of(b) if isinstance(b, str) else self.values[b] for p, b in inputs.items()}
            for pin, value in self.cells.evaluate(cell_type, values, self.mask).items():
                for out in connections.get(pin, []):
                    if isinstance(out, int):
                        self.values[out] = value
            stack.pop()
        return self.values[bit]


def cone(netlist, signatures, roots, cut):
    """The gates between the roots and the leaves, and the leaves, where a
    leaf is a register or macro output, a port, a constant or a cut net."""
    gates = {}
    leaves = {}
    stack = list(roots)
    while stack:
        bit = stack.pop()
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                fail(f"a cone reads an unknown constant ({bit})")
            continue
        if bit in leaves:
            continue
        leaf = signatures.leaf(bit)
        if leaf is None and cut(bit):
            leaf = "cut"
        if leaf is not None:
            if leaf == "undriven":
                fail("a cone reads an undriven net")
            leaves[bit] = leaf
            continue
        _, name, _ = netlist.driver[bit]
        if name in gates:
            continue
        gates[name] = netlist.cells[name]
        cell_type, connections, directions = gates[name]
        stack.extend(b for p, v in connections.items() if directions[p] == "input" for b in v)
    return gates, leaves


def write_gates(verilog, gates, leaves, signatures, side, leaf_net):
    """Instances of a cone, with its leaves read through leaf_net."""
    def net(bit):
        if isinstance(bit, str):
            return "1'b" + bit
        if bit in leaves:
            return leaf_net(bit)
        return f"{side}n{bit}"

    wires = set()
    for cell_type, connections, directions in gates.values():
        for value in connections.values():
            wires.update(b for b in value if isinstance(b, int) and b not in leaves)
    for bit in sorted(wires):
        print(f"  wire {side}n{bit};", file=verilog)
    for index, (cell_type, connections, directions) in enumerate(gates.values()):
        pins = ", ".join(f".{pin}({net(value[0])})" for pin, value in connections.items() if value)
        print(f"  {cell_type} {side}g{index} ({pins});", file=verilog)
    return net


def constant_leaf(leaf):
    return leaf[len("const:"):] if leaf.startswith("const:") else None


def prove(args, old, new, old_signatures, new_signatures, pairs, label):
    """Pairs of an old and a new net, proved equal or not by Yosys's SAT
    solver over their whole cones, with the registers, macros and ports
    that they read as free inputs. Returns the indices proved."""
    if not pairs:
        return set()
    miter = f"{args.miter}_{label}.v"
    inputs = {}
    body = []
    nets = []
    for side, netlist, signatures, roots in (("o", old, old_signatures, [p[0] for p in pairs]),
                                             ("n", new, new_signatures, [p[1] for p in pairs])):
        gates, leaves = cone(netlist, signatures, roots, lambda bit: False)

        def leaf_net(bit, leaves=leaves):
            leaf = leaves[bit]
            if constant_leaf(leaf) is not None:
                return "1'b" + constant_leaf(leaf)
            if leaf not in inputs:
                inputs[leaf] = f"i{len(inputs)}"
            return inputs[leaf]

        text = io.StringIO()
        net = write_gates(text, gates, leaves, signatures, side, leaf_net)
        body.append(text.getvalue())
        nets.append([net(root) for root in roots])
    outputs = [f"d{index}" for index in range(len(pairs))]
    with open(miter, "w") as verilog:
        print(f"module eco_miter({', '.join(list(inputs.values()) + outputs)});", file=verilog)
        for name in inputs.values():
            print(f"  input {name};", file=verilog)
        for name in outputs:
            print(f"  output {name};", file=verilog)
        print("".join(body), end="", file=verilog)
        for index, (old_net, new_net) in enumerate(zip(*nets)):
            print(f"  assign d{index} = {old_net} ^ {new_net};", file=verilog)
        print("endmodule", file=verilog)

    reads = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in args.liberty)
    checks = " ".join(f"log eco-check {index}; sat -prove d{index} 0 -timeout {args.timeout};"
                      for index in range(len(pairs)))
    log = miter[:-2] + ".log"
    result = subprocess.run(["yosys", "-q", "-l", log, "-p",
                             f"{reads} read_verilog {miter}; hierarchy -top eco_miter; flatten; opt_clean; {checks}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the proof stopped, see {log}")
    proved = set()
    current = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"^eco-check (\d+)$", line.strip())
            if match:
                current = int(match.group(1))
            elif "SUCCESS!" in line and current is not None:
                proved.add(current)
    return proved


def compare(args):
    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    old_points = old.endpoints()
    new_points = new.endpoints()
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)

    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    common = sorted(set(old_points) & set(new_points))
    candidates = [key for key in common
                  if old_signatures.of(old_points[key]) != new_signatures.of(new_points[key])]
    cells = Cells(args.cells)
    old_simulation = Simulation(old, old_signatures, cells)
    new_simulation = Simulation(new, new_signatures, cells)
    differ = [key for key in candidates
              if old_simulation.of(old_points[key]) != new_simulation.of(new_points[key])]
    unsure = [key for key in candidates if key not in differ]
    proved_indices = prove(args, old, new, old_signatures, new_signatures,
                           [(old_points[key], new_points[key]) for key in unsure], "endpoints")
    proved = {unsure[index] for index in proved_indices}

    changed = [key for key in candidates if key not in proved]
    old_ports = {name: (d, len(b)) for name, (d, b) in old.ports.items()}
    new_ports = {name: (d, len(b)) for name, (d, b) in new.ports.items()}

    with open(args.report, "w") as report:
        print(f"endpoints compared          {len(common)}", file=report)
        print(f"endpoints changed           {len(changed)}", file=report)
        print(f"endpoints only in the new   {len(added)}", file=report)
        print(f"endpoints only in the start {len(removed)}", file=report)
        print(f"restructured, proved equal  {len(proved)}", file=report)
        for label, keys in (("changed", changed), ("new", added), ("gone", removed), ("equal", sorted(proved))):
            for key in keys:
                print(f"{label} {key}", file=report)

    # a metal-only ECO keeps every port, register and macro
    problems = []
    if old_ports != new_ports:
        problems.append("the ports differ")
    problems += [f"{key} is new" for key in added]
    problems += [f"{key} is gone" for key in removed]
    problems += [f"{key} changed, and a clock is not rewired by a metal-only ECO"
                 for key in changed if key.split(":")[-1] in CLOCK_PINS]
    if problems:
        for problem in problems:
            print(f"eco cones: {problem}", file=sys.stderr)
        fail(f"{len(problems)} changes that spare gates can't make, see {args.report}")

    # the changed cones of the new netlist as a module of their own. a net
    # of the start netlist with the same signature, which the database
    # still holds under its name, is read as it stands.
    with open(args.nets) as handle:
        database_nets = {line.strip().replace("\\", "") for line in handle}
    reuse = {}
    reuse_bits = {}
    for bit, source in old.driver.items():
        if source[0] != "cell" or old.boundary(source[1]) or tie_value(old.cells[source[1]][0]) is not None:
            continue
        signature = old_signatures.of(bit)
        for name in old.names.get(bit, []):
            if signature not in reuse and name in database_nets:
                reuse[signature] = name
                reuse_bits[signature] = bit
    roots = [new_points[key] for key in changed]
    gates, leaves = cone(new, new_signatures, roots, lambda bit: new_signatures.of(bit) in reuse)

    # nets that synthesis built anew but that do what a net of the start
    # does: matched by simulation, and taken only where the proof holds
    by_value = {}
    for signature, name in reuse.items():
        value = old_simulation.of(reuse_bits[signature])
        if value not in (0, old_simulation.mask):
            by_value.setdefault(value, (reuse_bits[signature], name))
    matches = []
    for name, (cell_type, connections, directions) in gates.items():
        for pin, value in connections.items():
            if directions[pin] == "output" and value and isinstance(value[0], int):
                found = by_value.get(new_simulation.of(value[0]))
                if found is not None:
                    matches.append((found[0], value[0], found[1]))
    proved_matches = prove(args, old, new, old_signatures, new_signatures,
                           [(old_bit, new_bit) for old_bit, new_bit, _ in matches], "nets")
    equal_nets = {matches[index][1]: matches[index][2] for index in proved_matches}
    gates, leaves = cone(new, new_signatures, roots,
                         lambda bit: new_signatures.of(bit) in reuse or bit in equal_nets)
    leaf_list = {}
    for bit, leaf in leaves.items():
        if leaf == "cut":
            leaf = "net:" + (equal_nets[bit] if bit in equal_nets else reuse[new_signatures.of(bit)])
        leaf_list[f"l{bit}"] = leaf

    def leaf_net(bit):
        value = constant_leaf(leaf_list[f"l{bit}"])
        return f"l{bit}" if value is None else "1'b" + value

    with open(args.verilog, "w") as verilog:
        inputs = [name for name, leaf in leaf_list.items() if constant_leaf(leaf) is None]
        outputs = [f"e{index}" for index in range(len(changed))]
        print(f"module eco_cone({', '.join(inputs + outputs)});", file=verilog)
        for name in inputs:
            print(f"  input {name};", file=verilog)
        for name in outputs:
            print(f"  output {name};", file=verilog)
        net = write_gates(verilog, gates, leaves, new_signatures, "", leaf_net)
        for index, root in enumerate(roots):
            print(f"  assign e{index} = {net(root)};", file=verilog)
        print("endmodule", file=verilog)

    with open(args.list, "w") as handle:
        json.dump({"leaves": {name: leaf for name, leaf in leaf_list.items() if constant_leaf(leaf) is None},
                   "endpoints": {f"e{index}": key for index, key in enumerate(changed)},
                   "gates": len(gates)}, handle, indent=1)
    with open(args.report, "a") as report:
        print(f"start nets read as they are {sum(1 for leaf in leaf_list.values() if leaf.startswith('net:'))}", file=report)
        print(f"nets proved equal to start  {len(equal_nets)}", file=report)
        print(f"gates to copy               {len(gates)}", file=report)
    print(f"eco cones: {len(changed)} endpoints changed, {len(proved)} restructured but proved equal, "
          f"{len(gates)} gates to copy, {len(equal_nets)} nets of the start matched by proof")


def tcl_word(text):
    return "{" + text + "}"


def place(args):
    with open(args.list) as handle:
        cones = json.load(handle)
    gates = []
    endpoints = []
    if cones["endpoints"]:
        with open(args.mapped) as handle:
            module = json.load(handle)["modules"].get("eco_cone")
        if module is None:
            fail(f"{args.mapped} has no module eco_cone")
        sources = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                sources[port["bits"][0]] = ("leaf", name)
        kinds = {}
        for index, (name, cell) in enumerate(sorted(module["cells"].items())):
            if spare_kind(cell["type"]) is None:
                fail(f"the mapped cone holds {cell['type']}, which no spare kind takes")
            kinds[name] = f"g{index}"
            sources[cell["connections"]["Y"][0]] = ("gate", f"g{index}")

        def source(bit):
            if bit == "0":
                return "0"
            if bit == "1":
                # a 1 is an inverter on the group's tie net
                gates.append((f"g{len(module['cells']) + len(gates)}", "inv", ["0"]))
                return gates[-1][0]
            if bit not in sources:
                fail(f"bit {bit} of the mapped cone has no driver")
            kind, name = sources[bit]
            return name

        for name, cell in sorted(module["cells"].items()):
            kind, pins = spare_kind(cell["type"])
            gates.append((kinds[name], kind, [source(cell["connections"][pin][0]) for pin in pins]))
        for name, key in cones["endpoints"].items():
            endpoints.append((key, source(module["ports"][name]["bits"][0])))

    with open(args.tcl, "w") as tcl:
        print("set eco_leaves {", file=tcl)
        for name, leaf in sorted(cones["leaves"].items()):
            print("  " + tcl_word(name + " " + tcl_word(leaf)), file=tcl)
        print("}", file=tcl)
        print("set eco_gates {", file=tcl)
        for name, kind, inputs in gates:
            print("  " + tcl_word(f"{name} {kind} " + tcl_word(" ".join(inputs))), file=tcl)
        print("}", file=tcl)
        print("set eco_endpoints {", file=tcl)
        for key, driver in endpoints:
            print("  " + tcl_word(tcl_word(key) + " " + driver), file=tcl)
        print("}", file=tcl)
    print(f"eco cones: {len(gates)} spare gates for {len(endpoints)} endpoints")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("compare")
    first.add_argument("--old", required=True)
    first.add_argument("--new", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--report", required=True)
    first.add_argument("--verilog", required=True)
    first.add_argument("--list", required=True)
    first.add_argument("--nets", required=True)
    first.add_argument("--miter", required=True)
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--timeout", type=int, default=60)
    first.add_argument("--cells", required=True)
    second = commands.add_parser("place")
    second.add_argument("--list", required=True)
    second.add_argument("--mapped", required=True)
    second.add_argument("--tcl", required=True)
    args = parser.parse_args()
    compare(args) if args.command == "compare" else place(args)


if __name__ == "__main__":
    main()
