import os
import re
import sys
from collections import Counter, defaultdict

import numpy
import odb

KIND_MASTERS = {
    "inv": "INVx2",
    "buf": "BUFx2",
    "nand2": "NAND2x1",
    "nor2": "NOR2x1",
    "aoi21": "AOI21x1",
    "oai21": "OAI21x1",
    "mux": "AO22x1",
    "sdfh": "SDFHx1",
    "dffhqn": "DFFHQNx1",
    "dffasrhqn": "DFFASRHQNx1",
    "tie": "TIELOx1",
}
FLOPS = {"sdfh", "dffhqn", "dffasrhqn"}
GROUP_CELLS = {
    "dds_slice": {"inv": 2, "buf": 2, "nand2": 2, "nor2": 2, "aoi21": 1, "oai21": 1, "mux": 1, "sdfh": 1, "tie": 1},
    "dds_top": {kind: 1 for kind in KIND_MASTERS},
}
LIMIT_UM = {"dds_slice": 30.0, "dds_top": 50.0}
SHARE_PCT = (1.5, 2.0)
BIN_UM = 10.0
SHOWN_PER_RULE = 12

SPARE_NAME = re.compile(r"^spare_([a-z0-9_]+)_(" + "|".join(KIND_MASTERS) + r")_(\d+)$")
KIT_MASTER = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}
LOGIC_TYPES = {"CORE", "CORE_TIELOW", "CORE_TIEHIGH"}
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}


class Level:
    def __init__(self, name):
        self.name = name
        self.failures = defaultdict(list)

    def fail(self, rule, text):
        self.failures[rule].append(text)

    def failure_lines(self):
        lines = []
        for rule, texts in self.failures.items():
            lines.extend(f"FAIL {self.name}: {text}" for text in texts[:SHOWN_PER_RULE])
            if len(texts) > SHOWN_PER_RULE:
                lines.append(f"FAIL {self.name}: {len(texts) - SHOWN_PER_RULE} more of the kind above ({rule})")
        return lines


def centre(inst, scale):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / scale, (box.yMin() + box.yMax()) / 2.0 / scale)


def signal_terms(inst, io_type):
    return [term for term in inst.getITerms()
            if term.getSigType() not in ("POWER", "GROUND") and term.getIoType() == io_type]


def other_pins(net, term):
    pins = [f"{other.getInst().getName()}/{other.getMTerm().getName()}"
            for other in net.getITerms() if other.getId() != term.getId()]
    return pins + [f"port {port.getName()}" for port in net.getBTerms()]


def check_spare(level, spare, spares):
    inst = spare["inst"]
    name = inst.getName()
    kind = spare["kind"]
    master = inst.getMaster().getName()
    match = KIT_MASTER.match(master)
    if not match or match.group(1) != KIND_MASTERS[kind]:
        level.fail("master", f"{name} is {master}, not {KIND_MASTERS[kind]} in RVT or LVT")
    elif match.group(2) == "SL":
        level.fail("slvt", f"{name} is in SLVT ({master})")

    if inst.getPlacementStatus() not in PLACED:
        level.fail("unplaced", f"{name} is not placed ({inst.getPlacementStatus()})")

    if kind in FLOPS and inst.isDoNotTouch():
        level.fail("flop dont_touch", f"{name} is a spare flop and is dont_touch")
    if kind not in FLOPS and not inst.isDoNotTouch():
        level.fail("not dont_touch", f"{name} is not dont_touch")

    # every input is tied by its own group
    for term in signal_terms(inst, "INPUT"):
        pin = term.getMTerm().getName()
        net = term.getNet()
        if net is None:
            level.fail("input", f"{name} input {pin} is open, not driven by a spare tie cell")
            continue
        if net.getSigType() == "CLOCK":
            level.fail("clock", f"{name} input {pin} is on the clock net {net.getName()}")
        drivers = [other.getInst().getName() for other in net.getITerms() if other.isOutputSignal()]
        drivers += [f"port {port.getName()}" for port in net.getBTerms() if port.getIoType() in ("INPUT", "INOUT")]
        tie = spares.get(drivers[0]) if len(drivers) == 1 else None
        if tie is None or tie["kind"] != "tie":
            level.fail("input", f"{name} input {pin} is on net {net.getName()}, driven by "
                       f"{', '.join(drivers) or 'nothing'}, not by a spare tie cell")
        elif tie["group"] != spare["group"]:
            level.fail("input", f"{name} input {pin} is tied by {drivers[0]} of another group")
        elif net.getName() != tie_net_name(drivers[0]):
            level.fail("tie net", f"{name} input {pin} is on net {net.getName()}, not on {tie_net_name(drivers[0])}")

    if kind == "tie":
        return
    for term in signal_terms(inst, "OUTPUT"):
        net = term.getNet()
        if net is not None and other_pins(net, term):
            pins = other_pins(net, term)
            level.fail("output", f"{name} output {term.getMTerm().getName()} is connected to {pins[0]}"
                       + (f" and {len(pins) - 1} more" if len(pins) > 1 else ""))


def tie_net_name(tie):
    # spare_<group>_tie_<n> drives spare_<group>_low_<n>
    head, _, index = tie.rpartition("_tie_")
    return f"{head}_low_{index}"


def nearest(points, targets):
    best = numpy.empty(len(points))
    where = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distance = numpy.abs(chunk[:, None, 0] - targets[None, :, 0]) + numpy.abs(chunk[:, None, 1] - targets[None, :, 1])
        where[start:start + 4096] = distance.argmin(axis=1)
        best[start:start + 4096] = distance.min(axis=1)
    return best, where


def check_level(name, path):
    level = Level(name)
    print(f"spare cells of {name} in {path}")
    if not os.path.isfile(path):
        level.fail("database", f"database {path} is missing")
        return level
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None or database.getChip().getBlock() is None:
        level.fail("database", f"database {path} could not be read")
        return level
    block = database.getChip().getBlock()
    if block.getName() != name:
        level.fail("database", f"{path} holds {block.getName()}, not {name}")
        return level
    scale = float(block.getDbUnitsPerMicron())

    # classify the instances
    spares = {}
    logic = []
    physical = 0
    blocks = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        inst_name = inst.getName()
        if master.isBlock():
            blocks += 1
            continue
        if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAME.match(master.getName()):
            physical += 1
            continue
        if master.getType() not in LOGIC_TYPES:
            level.fail("class", f"{inst_name} is a {master.getName()} of class {master.getType()}, "
                       "neither a logic cell nor fill, tap or decap")
            continue
        if inst_name.startswith("spare_"):
            match = SPARE_NAME.match(inst_name)
            if not match:
                level.fail("name", f"{inst_name} has an unparsed spare name")
                continue
            spares[inst_name] = {"inst": inst, "group": match.group(1), "kind": match.group(2),
                                 "index": int(match.group(3))}
            continue
        if inst.getPlacementStatus() not in PLACED:
            level.fail("unplaced", f"logic cell {inst_name} is not placed, so its distance is unknown")
            continue
        logic.append(inst)
    if not spares:
        level.fail("none", f"no spare cell in {path}")
        return level

    # groups
    groups = defaultdict(list)
    for spare in spares.values():
        groups[spare["group"]].append(spare)
    wanted = GROUP_CELLS[name]
    print(f"{'group':<24}{'x um':>9}{'y um':>9}  cells by kind")
    for group in sorted(groups, key=lambda group: [int(part) if part.isdigit() else part
                                                   for part in re.split(r"(\d+)", group)]):
        members = sorted(groups[group], key=lambda spare: (list(KIND_MASTERS).index(spare["kind"]), spare["index"]))
        points = [centre(spare["inst"], scale) for spare in members]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        by_kind = defaultdict(list)
        for spare in members:
            by_kind[spare["kind"]].append(spare)
        cells = []
        for kind, kind_spares in by_kind.items():
            masters = Counter(spare["inst"].getMaster().getName() for spare in kind_spares)
            cells.append(f"{kind} " + " ".join(f"{count}x {master}" for master, count in sorted(masters.items())))
        print(f"{group:<24}{x:>9.2f}{y:>9.2f}  {', '.join(cells)}")
        for kind in KIND_MASTERS:
            indices = sorted(spare["index"] for spare in by_kind.get(kind, []))
            if len(indices) != wanted.get(kind, 0):
                level.fail("group", f"group {group} has {len(indices)} {kind} cells, not {wanted.get(kind, 0)}")
            elif indices != list(range(len(indices))):
                level.fail("group", f"group {group} numbers its {kind} cells {indices}, not from 0")
    print(f"({len(groups)} groups, each centre the mean of its cell centres)")
    print()

    for spare in sorted(spares.values(), key=lambda spare: spare["inst"].getName()):
        check_spare(level, spare, spares)

    # counts and share
    counts = Counter(spare["kind"] for spare in spares.values())
    standard = len(logic) + len(spares)
    share = 100.0 * len(spares) / standard
    print(f"{'kind':<11}{'spares':>7}  masters")
    for kind in [kind for kind in KIND_MASTERS if kind in wanted or counts[kind]]:
        masters = Counter(spare["inst"].getMaster().getName() for spare in spares.values() if spare["kind"] == kind)
        listed = ", ".join(f"{master} {count}" for master, count in sorted(masters.items())) or "-"
        print(f"{kind:<11}{counts[kind]:>7}  {listed}")
    print(f"{'all':<11}{len(spares):>7}")
    print(f"{name}: {len(spares)} spares of {standard} standard cells, {share:.2f}% "
          f"(limits {SHARE_PCT[0]}% to {SHARE_PCT[1]}%); {physical} fill, tap and decap cells"
          f" and {blocks} blocks left out")
    if not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
        side = "under" if share < SHARE_PCT[0] else "over"
        limit = SHARE_PCT[0] if share < SHARE_PCT[0] else SHARE_PCT[1]
        level.fail("share", f"spare share {share:.2f}% ({len(spares)} of {standard} standard cells) is {side} {limit}%")
    print()

    # distances
    limit = LIMIT_UM[name]
    if not logic:
        level.fail("distance", "no logic cell to measure")
        return level
    points = numpy.array([centre(inst, scale) for inst in logic])
    edges = [BIN_UM * step for step in range(int(limit / BIN_UM) + 1)]
    bins = [f"{low:.0f}-{high:.0f}" for low, high in zip(edges, edges[1:])] + [f"over {limit:.0f}"]
    print(f"distance from each of {len(logic)} logic cells to the nearest spare of each kind "
          f"(Manhattan, centre to centre), limit {limit:.0f} um")
    print(f"{'kind':<11}{'worst um':>9}" + "".join(f"{label:>9}" for label in bins) + "  worst cell")
    for kind in wanted:
        kind_spares = [spare["inst"] for spare in spares.values() if spare["kind"] == kind
                       and spare["inst"].getPlacementStatus() in PLACED]
        if not kind_spares:
            level.fail("distance", f"no placed {kind} spare, so no distance to it")
            continue
        targets = numpy.array([centre(inst, scale) for inst in kind_spares])
        best, where = nearest(points, targets)
        worst = int(best.argmax())
        over = int(numpy.count_nonzero(best > limit))
        histogram = list(numpy.histogram(best[best <= limit], bins=edges)[0]) + [over]
        cell = logic[worst].getName()
        print(f"{kind:<11}{best[worst]:>9.2f}" + "".join(f"{count:>9}" for count in histogram) + f"  {cell}")
        if over:
            level.fail("distance", f"{over} logic cells are over {limit:.0f} um from the nearest {kind} spare, "
                       f"worst {best[worst]:.2f} um at {cell} (nearest {kind_spares[int(where[worst])].getName()})")
    print()
    return level


def main():
    name = os.environ.get("SPARE_LEVEL", "")
    path = os.environ.get("SPARE_DB", "")
    if name not in LIMIT_UM or not path:
        print(f"FAIL {name or 'level'}: SPARE_LEVEL must be dds_slice or dds_top and SPARE_DB a database")
        return 1
    try:
        level = check_level(name, path)
    except Exception as error:
        level = Level(name)
        level.fail("error", f"the check stopped: {type(error).__name__}: {error}")
    lines = level.failure_lines()
    for line in lines:
        print(line)
    if lines:
        return 1
    print(f"{name} spare cells: pass")
    return 0


sys.exit(main())
