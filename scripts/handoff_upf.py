import argparse
import re
import sys
from pathlib import Path

# options of each UPF command that the file may use: the number of words
# each option takes, and whether it may repeat
COMMANDS = {
    "upf_version": {"positional": 1, "options": {}},
    "set_design_top": {"positional": 1, "options": {}},
    "create_supply_port": {"positional": 1, "options": {"-direction": 1}},
    "create_supply_net": {"positional": 1, "options": {}},
    "connect_supply_net": {"positional": 1, "options": {"-ports": 1}},
    "create_supply_set": {"positional": 1, "options": {"-function": 1}, "repeat": {"-function"}},
    "create_power_domain": {"positional": 1, "options": {"-include_scope": 0, "-elements": 1, "-supply": 1}},
    "add_power_state": {"positional": 1, "options": {"-state": 2}, "repeat": {"-state"}},
    "set_isolation": {"positional": 1, "options": {
        "-domain": 1, "-applies_to": 1, "-isolation_supply": 1, "-clamp_value": 1, "-isolation_signal": 1,
        "-isolation_sense": 1, "-location": 1, "-elements": 1, "-no_isolation": 0}},
    "use_interface_cell": {"positional": 1, "options": {"-domain": 1, "-strategy": 1, "-lib_cells": 1}},
    "set_level_shifter": {"positional": 1, "options": {"-domain": 1, "-applies_to": 1, "-no_shift": 0}},
}

# kit cells drive from these pins, and buffers pass A to Y
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
BUFFER = re.compile(r"^BUF\w*_ASAP7_75t_(R|L|SL)$")

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def stop(message):
    print(f"FAIL {message}")
    print("handoff upf: FAIL")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        stop(f"{path} cannot be read: {error.strerror}")


# commands as (line, words) with Tcl's braces, quotes and continued
# lines. command substitution is refused, since nothing here evaluates it.
def tcl_commands(text, path):
    commands, words, word = [], [], None
    depth, quoted, line, start = 0, False, 1, 1
    i = 0
    while i < len(text):
        char = text[i]
        if char == "\\" and i + 1 < len(text) and text[i + 1] == "\n":
            line += 1
            i += 2
            if depth:
                word += " "
                continue
            if word is not None:
                words.append(word)
                word = None
            continue
        if char == "\n":
            line += 1
        if depth:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    words.append(word)
                    word = None
                    i += 1
                    continue
            word += char
        elif quoted:
            if char == '"':
                quoted = False
                words.append(word)
                word = None
            else:
                word += char
        elif char == "#" and not words and word is None:
            while i < len(text) and text[i] != "\n":
                i += 1
            continue
        elif char in "\n;":
            if word is not None:
                words.append(word)
                word = None
            if words:
                commands.append((start, words))
            words = []
        elif char in " \t\r":
            if word is not None:
                words.append(word)
                word = None
        elif char == "{" and word is None:
            if not words:
                start = line
            depth, word = 1, ""
        elif char == '"' and word is None:
            if not words:
                start = line
            quoted, word = True, ""
        elif char == "[":
            stop(f"{path} line {line}: command substitution is not read")
        else:
            if word is None:
                if not words:
                    start = line
                word = ""
            word += char
        i += 1
    if depth or quoted:
        stop(f"{path}: a brace or quote is not closed")
    if word is not None:
        words.append(word)
    if words:
        commands.append((start, words))
    return commands


def parse_command(path, line, words):
    name = words[0]
    if name not in COMMANDS:
        stop(f"{path} line {line}: {name} is not a command that this reader knows")
    spec = COMMANDS[name]
    positional, options = [], {}
    rest = words[1:]
    while rest:
        word = rest.pop(0)
        if word.startswith("-"):
            if word not in spec["options"]:
                stop(f"{path} line {line}: {name} has no option {word}")
            count = spec["options"][word]
            if len(rest) < count:
                stop(f"{path} line {line}: {name} {word} needs {count} values")
            values = [rest.pop(0) for _ in range(count)]
            value = True if count == 0 else values[0] if count == 1 else values
            if word in spec.get("repeat", set()):
                options.setdefault(word, []).append(value)
            elif word in options:
                stop(f"{path} line {line}: {name} gives {word} twice")
            else:
                options[word] = value
        else:
            positional.append(word)
    if len(positional) != spec["positional"]:
        stop(f"{path} line {line}: {name} takes {spec['positional']} name, not {len(positional)}")
    return {"command": name, "name": positional[0], "options": options, "line": line}


# ports, instances and connections of one module written by OpenROAD
def read_netlist(path, module):
    text = read(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    # escaped names may hold any character but white space
    names = []

    def hide(match):
        names.append(match.group(0)[1:].strip())
        return f" @{len(names) - 1} "

    text = re.sub(r"\\\S+\s", hide, text)

    def show(word):
        word = word.strip()
        return names[int(word[1:])] if re.fullmatch(r"@\d+", word) else word

    match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.DOTALL)
    if not match:
        stop(f"{path} has no module {module}")
    ports = {}
    instances = {}
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declared = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)", statement)
        if declared:
            if declared.group(1) != "wire":
                for port in declared.group(4).split(","):
                    ports[show(port)] = declared.group(1)
            continue
        if statement.startswith("assign "):
            stop(f"{path}: assignments are not read: {statement[:80]}")
        instance = re.fullmatch(r"(\S+)\s+(\S+)\s*\((.*)\)", statement)
        if not instance:
            stop(f"{path}: a statement is not understood: {statement[:80]}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
            expression = expression.strip()
            if expression.startswith("{"):
                pins[pin] = [show(part) for part in expression.strip("{}").split(",")]
            elif expression:
                pins[pin] = [show(expression)]
        instances[show(instance.group(2))] = (instance.group(1), pins)
    connections = {}
    for instance, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                connections.setdefault(net, []).append((instance, pin, bit, len(nets)))
    return ports, instances, connections


# output pins of a macro's abstract, with the bits of each bus
def lef_outputs(path, macro):
    text = read(path)
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.MULTILINE | re.DOTALL)
    if not match:
        stop(f"{path} has no macro {macro}")
    buses = {}
    for pin, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", match.group(1), re.MULTILINE | re.DOTALL):
        if re.search(r"DIRECTION OUTPUT", body):
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bus:
                buses.setdefault(bus.group(1), []).append(int(bus.group(2)))
            else:
                buses[pin] = None
    return buses


parser = argparse.ArgumentParser()
parser.add_argument("upf")
parser.add_argument("--netlist", required=True, help="the netlist with supply pins")
parser.add_argument("--signal-netlist", required=True, help="the netlist without them")
parser.add_argument("--abstract", action="append", default=[], metavar="CELL:LEF", help="an abstract that gives a block's outputs")
options = parser.parse_args()

commands = [parse_command(options.upf, line, words) for line, words in tcl_commands(read(options.upf), options.upf)]
by_kind = {}
for command in commands:
    by_kind.setdefault(command["command"], []).append(command)

tops = by_kind.get("set_design_top", [])
if len(tops) != 1:
    stop(f"{options.upf} names {len(tops)} design tops")
top = tops[0]["name"]
ports, instances, connections = read_netlist(options.netlist, top)
signal_ports, _, _ = read_netlist(options.signal_netlist, top)

# supply ports and nets
supply_ports = {command["name"]: command for command in by_kind.get("create_supply_port", [])}
netlist_supplies = set(ports) - set(signal_ports)
for port in sorted(netlist_supplies - set(supply_ports)):
    fail(f"supply port {port} of the netlist is not in the UPF")
for port, command in supply_ports.items():
    if port not in ports:
        fail(f"line {command['line']}: supply port {port} is not a port of {top}")
    elif port not in netlist_supplies:
        fail(f"line {command['line']}: {port} is a signal port of {top}")
    elif command["options"].get("-direction") == "in" and ports[port] not in {"input", "inout"}:
        fail(f"line {command['line']}: {port} is an input in the UPF and an {ports[port]} in the netlist")
nets = {command["name"] for command in by_kind.get("create_supply_net", [])}
for net in nets:
    if net not in connections and net not in ports:
        fail(f"supply net {net} is not in the netlist")

for command in by_kind.get("connect_supply_net", []):
    net = command["name"]
    if net not in nets:
        fail(f"line {command['line']}: {net} is not a supply net")
    for target in command["options"].get("-ports", "").split():
        if "/" not in target:
            if target not in supply_ports:
                fail(f"line {command['line']}: {target} is not a supply port")
            elif target != net:
                fail(f"line {command['line']}: port {target} is on net {target} in the netlist, not {net}")
            continue
        instance, pin = target.rsplit("/", 1)
        if instance not in instances:
            fail(f"line {command['line']}: {instance} is not an instance of {top}")
            continue
        found = instances[instance][1].get(pin)
        if found is None:
            fail(f"line {command['line']}: {instance} has no pin {pin} in the netlist")
        elif found != [net]:
            fail(f"line {command['line']}: {target} is on {', '.join(found)} in the netlist, not {net}")

# supply sets and domains
sets = {}
for command in by_kind.get("create_supply_set", []):
    functions = {}
    for function in command["options"].get("-function", []):
        parts = function.split()
        if len(parts) != 2 or parts[0] not in {"power", "ground"}:
            fail(f"line {command['line']}: function '{function}' is not 'power NET' or 'ground NET'")
            continue
        if parts[1] not in nets:
            fail(f"line {command['line']}: {parts[1]} is not a supply net")
        functions[parts[0]] = parts[1]
    if set(functions) != {"power", "ground"}:
        fail(f"line {command['line']}: supply set {command['name']} lacks a power or a ground")
    sets[command["name"]] = functions

domains = {}
scope = None
for command in by_kind.get("create_power_domain", []):
    supply = command["options"].get("-supply", "").split()
    if len(supply) != 2 or supply[0] != "primary" or supply[1] not in sets:
        fail(f"line {command['line']}: domain {command['name']} has no primary supply set of the UPF")
        continue
    elements = command["options"].get("-elements", "").split()
    for element in elements:
        if element not in instances:
            fail(f"line {command['line']}: element {element} of {command['name']} is not an instance of {top}")
    if command["options"].get("-include_scope"):
        if scope is not None:
            fail(f"line {command['line']}: {command['name']} and {scope} both take the scope")
        scope = command["name"]
    domains[command["name"]] = {"set": supply[1], "elements": elements}
if scope is None:
    stop("no power domain takes the design's scope")
domain_of = {instance: scope for instance in instances}
for name, domain in domains.items():
    for element in domain["elements"]:
        if element in domain_of and domain_of[element] != scope:
            fail(f"{element} is in both {domain_of[element]} and {name}")
        domain_of[element] = name

# every supply pin against its domain's primary supply set
supply_nets = {functions[kind] for functions in sets.values() for kind in functions}
counts = {}
for instance, (cell, pins) in instances.items():
    domain = domain_of[instance]
    functions = sets.get(domains[domain]["set"], {})
    on = {}
    for pin, found in pins.items():
        if len(found) == 1 and found[0] in supply_nets | nets:
            on[pin] = found[0]
    if not on:
        continue
    counts[domain] = counts.get(domain, 0) + 1
    for pin, net in on.items():
        if net not in functions.values():
            fail(f"{instance}/{pin} is on {net}, and domain {domain} has {functions.get('power')} and {functions.get('ground')}")
    for kind, net in functions.items():
        if net not in on.values():
            fail(f"{instance} ({cell}) of domain {domain} has no pin on its {kind} {net}")
for name, domain in domains.items():
    print(f"{name}: {counts.get(name, 0)} instances on {sets[domain['set']].get('power')} and {sets[domain['set']].get('ground')}")

# power states and their voltages
states = {}
for command in by_kind.get("add_power_state", []):
    target = command["name"]
    if target not in sets and target not in domains:
        fail(f"line {command['line']}: {target} is neither a supply set nor a domain")
        continue
    for state, body in command["options"].get("-state", []):
        states.setdefault(target, {})[state] = body
voltages = {}
for target, found in states.items():
    for state, body in found.items():
        if target in sets:
            match = re.search(r"power\s*==\s*`\{\s*(FULL_ON|OFF)\s*(?:,\s*([0-9.]+))?\s*\}", body)
            if not match:
                fail(f"state {state} of {target} gives no power state: {body}")
            elif match.group(1) == "FULL_ON":
                voltages.setdefault(target, {})[state] = float(match.group(2))
        else:
            for supply, supply_state in re.findall(r"(\w+)\s*==\s*(\w+)", body):
                if supply_state not in states.get(supply, {}):
                    fail(f"state {state} of {target} asks for {supply} in state {supply_state}, which the UPF lacks")

# isolation
interface_cells = {}
for command in by_kind.get("use_interface_cell", []):
    interface_cells.setdefault(command["options"].get("-strategy"), set()).update(command["options"].get("-lib_cells", "").split())
    if command["options"].get("-domain") not in domains:
        fail(f"line {command['line']}: {command['options'].get('-domain')} is not a domain")

abstracts = {}
for entry in options.abstract:
    cell, _, lef = entry.partition(":")
    abstracts[cell] = lef_outputs(lef, cell)


def outputs_of(instance):
    cell, pins = instances[instance]
    if cell not in abstracts:
        stop(f"no abstract gives the outputs of {cell}, the cell of {instance}")
    found = []
    for pin, indices in abstracts[cell].items():
        nets = pins.get(pin, [])
        if indices is None:
            found.append((pin, nets[0] if nets else None))
        else:
            ordered = sorted(indices, reverse=True)
            for position, index in enumerate(ordered):
                found.append((f"{pin}[{index}]", nets[position] if len(nets) == len(ordered) else None))
    return found


def driver(net):
    for instance, pin, _, _ in connections.get(net, []):
        if pin in OUTPUT_PINS:
            return instance, pin
    return None, None


unclamped = set()
for command in by_kind.get("set_isolation", []):
    if command["options"].get("-no_isolation"):
        for element in command["options"].get("-elements", "").split():
            instance, _, pin = element.rpartition("/")
            if instance not in instances:
                fail(f"line {command['line']}: {instance} is not an instance")
                continue
            outputs = dict(outputs_of(instance))
            if pin not in outputs:
                fail(f"line {command['line']}: {element} is not an output of {instances[instance][0]}")
                continue
            unclamped.add(element)
            net = outputs[pin]
            loads = [entry for entry in connections.get(net, []) if entry[0] != instance] if net else []
            if loads or net in ports:
                fail(f"line {command['line']}: {element} is left without a clamp, and its net {net} is read")
        print(f"{command['name']}: {len(command['options'].get('-elements', '').split())} outputs without a clamp, none read")

for command in by_kind.get("set_isolation", []):
    if command["options"].get("-no_isolation"):
        continue
    settings = command["options"]
    domain = settings.get("-domain")
    if domain not in domains:
        fail(f"line {command['line']}: {domain} is not a domain")
        continue
    if settings.get("-applies_to") != "outputs":
        fail(f"line {command['line']}: only -applies_to outputs is checked, not {settings.get('-applies_to')}")
        continue
    cells = interface_cells.get(command["name"], set())
    if not cells:
        fail(f"line {command['line']}: no interface cell is given for {command['name']}")
        continue
    signal = settings.get("-isolation_signal")
    if signal not in connections:
        fail(f"line {command['line']}: isolation signal {signal} is not a net of the netlist")
        continue
    if all(cell.startswith("AND") for cell in cells) and (settings.get("-clamp_value") != "0" or settings.get("-isolation_sense") != "low"):
        fail(f"line {command['line']}: an AND clamp holds 0 while its enable is low, not {settings.get('-clamp_value')} at sense {settings.get('-isolation_sense')}")
    isolation_set = sets.get(settings.get("-isolation_supply"), {})
    clamps = set()
    buffered = []
    for element in domains[domain]["elements"]:
        for pin, net in outputs_of(element):
            if f"{element}/{pin}" in unclamped:
                continue
            if net is None:
                fail(f"output {element}/{pin} is not connected in the netlist")
                continue
            loads = [entry for entry in connections[net] if entry[0] != element]
            if net in ports:
                fail(f"output {element}/{pin} reaches port {net} without a clamp")
            if not loads:
                fail(f"output {element}/{pin} drives nothing, and is not listed as left without a clamp")
            # buffers ahead of a clamp sit on the parent's supply with an
            # input from the switched domain, so they fail as well
            ahead = []
            while len(loads) == 1 and BUFFER.match(instances[loads[0][0]][0]) and loads[0][1] == "A":
                ahead.append(loads[0][0])
                after = instances[loads[0][0]][1].get("Y", [None])[0]
                loads = [entry for entry in connections.get(after, []) if entry[0] != ahead[-1]]
            for instance, load_pin, _, _ in loads:
                cell, pins = instances[instance]
                if cell not in cells:
                    fail(f"output {element}/{pin} reaches {instance}/{load_pin} ({cell}) without a clamp")
                    continue
                if ahead:
                    buffered.append(f"{element}/{pin}")
                    fail(f"output {element}/{pin} reaches clamp {instance} through {', '.join(ahead)} "
                         f"({', '.join(instances[name][0] for name in ahead)}) on {domains[domain_of[ahead[0]]]['set']}")
                if settings.get("-location") == "parent" and domain_of[instance] == domain:
                    fail(f"clamp {instance} lies in {domain}, not in its parent")
                for supply_pin, found in pins.items():
                    if found[0] in supply_nets and found[0] not in isolation_set.values():
                        fail(f"clamp {instance}/{supply_pin} is on {found[0]}, not on the isolation supply {settings.get('-isolation_supply')}")
                # the clamp's other input must come from the isolation
                # signal, through buffers at most
                for enable_pin, found in pins.items():
                    if enable_pin in (load_pin, *OUTPUT_PINS) or found[0] in supply_nets:
                        continue
                    net_on = found[0]
                    for _ in range(32):
                        if net_on == signal:
                            break
                        source, source_pin = driver(net_on)
                        if source is None or not BUFFER.match(instances[source][0]):
                            break
                        net_on = instances[source][1].get("A", [None])[0]
                    if net_on != signal:
                        fail(f"clamp {instance}/{enable_pin} is on {found[0]}, which does not come from {signal} through buffers")
                clamps.add(instance)
    print(f"{command['name']}: outputs of {', '.join(domains[domain]['elements'])} clamped by {len(clamps)} cells of {', '.join(sorted(cells))} on {signal}, "
          f"{len(buffered)} of them behind buffers")

# level shifters: with no shift, the domain and its parent run at one voltage
for command in by_kind.get("set_level_shifter", []):
    domain = command["options"].get("-domain")
    if domain not in domains:
        fail(f"line {command['line']}: {domain} is not a domain")
        continue
    if command["options"].get("-no_shift"):
        inner = voltages.get(domains[domain]["set"], {}).get("ON")
        outer = voltages.get(domains[scope]["set"], {}).get("ON")
        if inner is None or outer is None:
            fail(f"line {command['line']}: the ON voltages of {domains[domain]['set']} and {domains[scope]['set']} are not both given")
        elif inner != outer:
            fail(f"line {command['line']}: {domain} has no level shifters, but runs at {inner} V and {scope} at {outer} V")
        else:
            print(f"{command['name']}: {domain} and {scope} both at {inner} V")

if failures:
    print(f"handoff upf: FAIL, {len(failures)} failures")
    sys.exit(1)
print(f"handoff upf: PASS, {len(commands)} commands")
