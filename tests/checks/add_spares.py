import math
import os
import re

import numpy
import odb

MASTERS = {
    "inv": "INVx2", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi21": "AOI21x1",
    "oai21": "OAI21x1", "mux": "AO22x1", "sdfh": "SDFHx1", "dffhqn": "DFFHQNx1",
    "dffasrhqn": "DFFASRHQNx1", "tie": "TIELOx1",
}
FLOPS = {"sdfh", "dffhqn", "dffasrhqn"}
# the tie cell comes first, since it drives the inputs of the others
GROUP_CELLS = {
    "dds_slice": {"tie": 1, "inv": 2, "buf": 2, "nand2": 2, "nor2": 2, "aoi21": 1, "oai21": 1, "mux": 1, "sdfh": 1},
    "dds_top": {"tie": 1, **{kind: 1 for kind in MASTERS if kind != "tie"}},
}
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FAULTS = {"good", "no_spares", "group_removed", "clustered", "input_open", "output_connected", "not_dont_touch",
          "flop_dont_touch", "slvt", "wrong_master", "foreign_tie", "clock_pin", "unparsed_name"}


def find_master(database, name):
    for library in database.getLibs():
        master = library.findMaster(name)
        if master is not None:
            return master
    raise RuntimeError(f"no master {name}")


def logic_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_NAME.match(master.getName()):
            continue
        if master.getType() in ("CORE", "CORE_TIELOW", "CORE_TIEHIGH"):
            cells.append(inst)
    return cells


def centres(cells):
    return numpy.array([[(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2,
                         (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2] for inst in cells], dtype=float)


# farthest-point choice, which bounds the largest distance to a location
def choose_locations(points, count):
    start = int(numpy.abs(points - points.mean(axis=0)).sum(axis=1).argmin())
    chosen = [start]
    distance = numpy.abs(points - points[start]).sum(axis=1)
    while len(chosen) < count:
        far = int(distance.argmax())
        chosen.append(far)
        distance = numpy.minimum(distance, numpy.abs(points - points[far]).sum(axis=1))

    # each location then moves to the cell nearest the Manhattan centre of the
    # cells that it serves, which is the middle of their range in x+y and x-y
    locations = points[chosen]
    for _ in range(30):
        distance = numpy.abs(points[:, None, :] - locations[None, :, :]).sum(axis=2)
        owner = distance.argmin(axis=1)
        for index in range(count):
            members = points[owner == index]
            if not len(members):
                continue
            plus = members.sum(axis=1)
            minus = members[:, 0] - members[:, 1]
            middle_plus = (plus.min() + plus.max()) / 2
            middle_minus = (minus.min() + minus.max()) / 2
            target = numpy.array([(middle_plus + middle_minus) / 2, (middle_plus - middle_minus) / 2])
            locations[index] = members[numpy.abs(members - target).sum(axis=1).argmin()]
    return [tuple(location) for location in locations]


def place_group(database, block, group, location, kinds, flavour):
    x, y = location
    row = next((row for row in block.getRows()
                if row.getBBox().yMin() <= y < row.getBBox().yMax() and row.getBBox().xMin() <= x < row.getBBox().xMax()),
               None)
    if row is None:
        raise RuntimeError(f"no row at {x} {y} for group {group}")
    box = row.getBBox()
    site = row.getSite().getWidth()
    cells = [(kind, index) for kind, number in kinds.items() for index in range(number)]
    masters = {kind: find_master(database, f"{MASTERS[kind]}_ASAP7_75t_{flavour}") for kind in kinds}
    width = sum(masters[kind].getWidth() for kind, _ in cells)
    left = box.xMin() + round((x - width / 2 - box.xMin()) / site) * site
    left = max(box.xMin(), min(left, box.xMax() - width))
    tie_net = None
    for kind, index in cells:
        name = f"spare_{group}_{kind}_{index}"
        inst = odb.dbInst_create(block, masters[kind], name)
        inst.setLocationOrient(row.getOrient())
        inst.setLocation(int(left), box.yMin())
        inst.setPlacementStatus("PLACED")
        left += masters[kind].getWidth()
        if kind == "tie":
            tie_net = odb.dbNet_create(block, f"spare_{group}_low_{index}")
            inst.findITerm("L").connect(tie_net)
        for term in inst.getITerms():
            if term.getSigType() not in ("POWER", "GROUND") and term.getIoType() == "INPUT":
                term.connect(tie_net)
        inst.setDoNotTouch(kind not in FLOPS)


# odb refuses to edit a dont_touch cell, so the flag is lifted for the edit
def edit(inst, change):
    kept = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    change(inst)
    inst.setDoNotTouch(kept)


def spoil(database, block, fault, groups):
    target = groups[len(groups) // 2]
    first_flop = next(kind for kind in GROUP_CELLS[block.getName()] if kind in FLOPS)
    if fault == "group_removed":
        for inst in [inst for inst in block.getInsts() if inst.getName().startswith(f"spare_{target}_")]:
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(block.findNet(f"spare_{target}_low_0"))
    elif fault == "input_open":
        edit(block.findInst(f"spare_{target}_nand2_0"), lambda inst: inst.findITerm("B").disconnect())
    elif fault == "output_connected":
        load = next(term for inst in logic_cells(block) for term in inst.getITerms()
                    if term.isInputSignal() and term.getNet() is not None and not inst.getName().startswith("spare_"))
        edit(block.findInst(f"spare_{target}_inv_0"), lambda inst: inst.findITerm("Y").connect(load.getNet()))
    elif fault == "not_dont_touch":
        block.findInst(f"spare_{target}_nor2_0").setDoNotTouch(False)
    elif fault == "flop_dont_touch":
        block.findInst(f"spare_{target}_{first_flop}_0").setDoNotTouch(True)
    elif fault == "slvt":
        slvt = find_master(database, "BUFx2_ASAP7_75t_SL")
        edit(block.findInst(f"spare_{target}_buf_0"), lambda inst: inst.swapMaster(slvt))
    elif fault == "wrong_master":
        inst = block.findInst(f"spare_{target}_inv_0")
        larger = find_master(database, inst.getMaster().getName().replace("INVx2", "INVx3"))
        edit(inst, lambda inst: inst.swapMaster(larger))
    elif fault == "foreign_tie":
        other = block.findNet(f"spare_{groups[0]}_low_0")
        edit(block.findInst(f"spare_{target}_mux_0"), lambda inst: inst.findITerm("A1").connect(other))
    elif fault == "clock_pin":
        clock = next(net for net in block.getNets() if net.getSigType() == "CLOCK")
        term = block.findInst(f"spare_{target}_{first_flop}_0").findITerm("CLK")
        term.disconnect()
        term.connect(clock)
    elif fault == "unparsed_name":
        edit(block.findInst(f"spare_{target}_buf_0"), lambda inst: inst.rename(f"spare_{target}_buffer_0"))


source = os.environ["SPARE_SOURCE_DB"]
result_dir = os.environ["SPARE_RESULT_DIR"]
faults = os.environ.get("SPARE_FAULTS", "good").split()
os.makedirs(result_dir, exist_ok=True)
for fault in faults:
    if fault not in FAULTS:
        raise RuntimeError(f"unknown fault {fault}")
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    kinds = GROUP_CELLS[block.getName()]

    # spares that the flow placed are removed, so that every copy holds the same groups
    for inst in [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    for net in [net for net in block.getNets() if net.getName().startswith("spare_")]:
        odb.dbNet_destroy(net)

    # the fewest groups that reach a 1.5% share, so that one group less is under it
    logic = logic_cells(block)
    size = sum(kinds.values())
    count = math.ceil(0.015 * len(logic) / (0.985 * size))
    locations = choose_locations(centres(logic), count)
    if fault == "clustered":
        locations = [locations[0]] * count
    groups = [f"point_{index}" for index in range(count)]
    if fault == "no_spares":
        groups = []

    # the groups stand on cells of the final layout, which the check does not look at
    for index, (group, location) in enumerate(zip(groups, locations)):
        if fault == "clustered":
            location = (location[0], location[1] + 270 * (index % 8 - 4))
        place_group(database, block, group, location, kinds, "R" if index % 2 else "L")
    if groups:
        spoil(database, block, fault, groups)
    path = os.path.join(result_dir, f"{fault}.odb")
    odb.write_db(database, path)
    print(f"{path}: {len(groups)} groups of {size} cells on {len(logic)} logic cells, {fault}")
