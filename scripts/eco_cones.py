#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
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


def compare(args):
    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    old_points = old.endpoints()
    new_points = new.endpoints()
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)

    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    changed = sorted(key for key in set(old_points) & set(new_points)
                     if old_signatures.of(old_points[key]) != new_signatures.of(new_points[key]))
    old_ports = {name: (d, len(b)) for name, (d, b) in old.ports.items()}
    new_ports = {name: (d, len(b)) for name, (d, b) in new.ports.items()}

    with open(args.report, "w") as report:
        print(f"endpoints compared          {len(set(old_points) & set(new_points))}", file=report)
        print(f"endpoints changed           {len(changed)}", file=report)
        print(f"endpoints only in the new   {len(added)}", file=report)
        print(f"endpoints only in the start {len(removed)}", file=report)
        for label, keys in (("changed", changed), ("new", added), ("gone", removed)):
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

    # the changed cones of the new netlist as a module of their own
    leaves = {}
    constants = {}
    gates = {}
    names = {}

    def net(bit):
        bit = constants.get(bit, bit)
        if isinstance(bit, str):
            return "1'b" + bit if bit in "01" else "1'bx"
        if bit not in names:
            names[bit] = f"n{bit}"
        return names[bit]

    for key in changed:
        stack = [new_points[key]]
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) and bit not in ("0", "1"):
                fail(f"the cone of {key} reads an unknown constant ({bit})")
            if isinstance(bit, str) or bit in leaves or bit in constants:
                continue
            leaf = new_signatures.leaf(bit)
            if leaf is not None:
                if leaf == "undriven":
                    fail(f"the cone of {key} reads an undriven net")
                if leaf.startswith("const:"):
                    constants[bit] = leaf[len("const:"):]
                else:
                    leaves[bit] = leaf
                continue
            _, name, _ = new.driver[bit]
            if name in gates:
                continue
            gates[name] = new.cells[name]
            cell_type, connections, directions = gates[name]
            stack.extend(b for p, v in connections.items() if directions[p] == "input" for b in v)

    with open(args.verilog, "w") as verilog:
        ports = [f"l{bit}" for bit in leaves] + [f"e{index}" for index in range(len(changed))]
        print(f"module eco_cone({', '.join(ports)});", file=verilog)
        for bit in leaves:
            print(f"  input l{bit};", file=verilog)
            names[bit] = f"l{bit}"
        for index in range(len(changed)):
            print(f"  output e{index};", file=verilog)
        wires = set()
        for name, (cell_type, connections, directions) in gates.items():
            for value in connections.values():
                wires.update(b for b in value if isinstance(b, int) and b not in leaves and b not in constants)
        for bit in sorted(wires):
            print(f"  wire {net(bit)};", file=verilog)
        for index, (name, (cell_type, connections, directions)) in enumerate(gates.items()):
            pins = ", ".join(f".{pin}({net(value[0])})" for pin, value in connections.items() if value)
            print(f"  {cell_type} g{index} ({pins});", file=verilog)
        for index, key in enumerate(changed):
            print(f"  assign e{index} = {net(new_points[key])};", file=verilog)
        print("endmodule", file=verilog)

    with open(args.list, "w") as handle:
        json.dump({"leaves": {f"l{bit}": leaf for bit, leaf in leaves.items()},
                   "endpoints": {f"e{index}": key for index, key in enumerate(changed)},
                   "gates": len(gates)}, handle, indent=1)
    print(f"eco cones: {len(changed)} endpoints changed, {len(gates)} gates in their cones")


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
            if cell["type"] not in SPARE_GATES:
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
            kind, pins = SPARE_GATES[cell["type"]]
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
    second = commands.add_parser("place")
    second.add_argument("--list", required=True)
    second.add_argument("--mapped", required=True)
    second.add_argument("--tcl", required=True)
    args = parser.parse_args()
    compare(args) if args.command == "compare" else place(args)


if __name__ == "__main__":
    main()
