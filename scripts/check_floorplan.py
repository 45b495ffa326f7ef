"""Holds a placed database and the flow's settings to the floorplan and scan targets of its level.

Run in OpenROAD's Python: openroad -python -no_init -exit scripts/check_floorplan.py LEVEL DATABASE [SETTINGS]
"""

import re
import sys

import odb

UTILIZATION = {"rsse_top": 0.52, "rsse_tile": 0.58}
UTILIZATION_GROWTH = 0.12
MAX_CHANNEL = 12.0
MIDDLE_CHANNEL = 10.0
MEMORY_HALO = (1.0, 0.54)
TILE_HALO = 1.0
MAX_CHAIN = 400
UNIT_REACH = 10.0
TOP_SIGNAL_LAYER = {"rsse_top": 7, "rsse_tile": 6}
TOP_SUPPLY_LAYER = {"rsse_top": 9, "rsse_tile": 6}
MEMORY_ORDER = ["u_sample_mem0", "u_sample_mem1"]
for column in range(4):
    for tile in (column, column + 4):
        MEMORY_ORDER += [f"u_decision_mem{tile}_0", f"u_decision_mem{tile}_1"]
MEMORY_ORDER += ["u_reorder_mem0", "u_reorder_mem1"]

faults = []


def fault(text):
    faults.append(text)
    print(f"check_floorplan: FAIL {text}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        die = self.block.getDieArea()
        self.die = [self.um(die.xMin()), self.um(die.yMin()), self.um(die.xMax()), self.um(die.yMax())]
        self.insts = list(self.block.getInsts())
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.dbu

    def box(self, inst):
        box = inst.getBBox()
        return [self.um(box.xMin()), self.um(box.yMin()), self.um(box.xMax()), self.um(box.yMax())]

    def area(self, inst):
        master = inst.getMaster()
        return self.um(master.getWidth()) * self.um(master.getHeight())

    def macros(self, master_name):
        return [inst for inst in self.insts if inst.getMaster().getName() == master_name]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, x, y):
    return [box[0] - x, box[1] - y, box[2] + x, box[3] + y]


def pin_side(design, bterm):
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            layer = shape.getTechLayer().getName()
            x0, y0, x1, y1 = (design.um(shape.xMin()), design.um(shape.yMin()),
                              design.um(shape.xMax()), design.um(shape.yMax()))
            if x0 <= design.die[0]:
                return "west", (y0 + y1) / 2, layer
            if x1 >= design.die[2]:
                return "east", (y0 + y1) / 2, layer
            if y0 <= design.die[1]:
                return "south", (x0 + x1) / 2, layer
            if y1 >= design.die[3]:
                return "north", (x0 + x1) / 2, layer
    return None, None, None


def check_layers(design, level):
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, _, layer = pin_side(design, bterm)
        if side is None:
            fault(f"pin {bterm.getName()} is not on the die edge")
        elif layer_number(layer) > TOP_SIGNAL_LAYER[level]:
            fault(f"pin {bterm.getName()} is on {layer}, above M{TOP_SIGNAL_LAYER[level]}")
    for net in design.block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        top = TOP_SUPPLY_LAYER[level] if supply else TOP_SIGNAL_LAYER[level]
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer_number(layer.getName()) > top:
                    fault(f"net {net.getName()} has a shape on {layer.getName()}, above M{top}")
                    break


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(100):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return inst.getName()
    return None


def scan_loads(net):
    """Scan inputs reached from a net, through buffers and inverters, and the ports it reaches."""
    found, ports, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif re.match(r"(BUF|INV|HB)", master):
                pending.append(inst.findITerm("Y").getNet())
    return found, ports


def check_chains(design, chains):
    scan_flops = [inst for inst in design.cells if inst.getMaster().getName().startswith("SDFH")]
    chained = set()
    for chain, clock in chains.items():
        start = design.block.findBTerm(f"scan_in[{chain}]")
        end_name = f"scan_out[{chain}]"
        if start is None or start.getNet() is None:
            fault(f"scan_in[{chain}] drives nothing")
            continue
        flops, ports = scan_loads(start.getNet())
        length = 0
        while end_name not in ports:
            if len(flops) != 1:
                fault(f"chain {chain} breaks after {length} flops ({len(flops)} next scan inputs)")
                break
            flop = flops[0]
            if flop.getName() in chained:
                fault(f"chain {chain} loops at {flop.getName()}")
                break
            chained.add(flop.getName())
            length += 1
            source = clock_source(flop.findITerm("CLK"))
            if source != clock:
                fault(f"chain {chain} holds {flop.getName()} clocked from {source}, not {clock}")
                break
            flops, ports = scan_loads(flop.findITerm("QN").getNet())
        if length > MAX_CHAIN:
            fault(f"chain {chain} has {length} flops, over {MAX_CHAIN}")
        if re.search(r"sync\.stage1", flop.getName() if length else ""):
            fault(f"chain {chain} ends on a synchronizer's first stage")
        print(f"check_floorplan: chain {chain} on {clock}: {length} flops")
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    if missing:
        fault(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")


def check_utilization(design, level, free_area, used_area):
    utilization = used_area / free_area
    target = UTILIZATION[level]
    print(f"check_floorplan: utilization {100 * utilization:.1f}% of {free_area:.0f} um2, target {100 * target:.0f}%")
    if utilization < target - 0.01 or utilization > target + UTILIZATION_GROWTH:
        fault(f"utilization {100 * utilization:.1f}% is outside {100 * target:.0f}% to "
              f"{100 * (target + UTILIZATION_GROWTH):.0f}%")


def check_settings(settings, level):
    prefix = {"rsse_top": "TOP", "rsse_tile": "TILE"}[level]
    values = {}
    with open(settings) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(\S+)", line)
            if match:
                values[match.group(1)] = match.group(2)
    utilization = values.get(f"{prefix}_UTILIZATION")
    if utilization is None or abs(float(utilization) - UTILIZATION[level]) > 1e-6:
        fault(f"setting {prefix}_UTILIZATION = {utilization}, target {UTILIZATION[level]}")
    layers = values.get(f"{prefix}_ROUTING_LAYERS")
    if layers is not None and layer_number(layers.split("-")[-1]) != TOP_SIGNAL_LAYER[level]:
        fault(f"setting {prefix}_ROUTING_LAYERS = {layers}, target up to M{TOP_SIGNAL_LAYER[level]}")


def supply_shapes(design, layer_name):
    shapes = []
    for net in design.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == layer_name:
                    shapes.append([design.um(shape.xMin()), design.um(shape.yMin()),
                                   design.um(shape.xMax()), design.um(shape.yMax())])
    return shapes


def check_grid(design, placed):
    """The band's M5 straps keep out of the memories' east and west halos, every gap of the memory row keeps a strap
    pair across its rows, and the west and east pins keep off the grid's shapes beside their tracks."""
    m5 = supply_shapes(design, "M5")
    m6 = supply_shapes(design, "M6")
    rails = supply_shapes(design, "M2")
    if not m5 or not m6 or not rails:
        fault(f"power grid not found: {len(m5)} M5, {len(m6)} M6 and {len(rails)} M2 shapes")
        return
    for _, name, _, box in placed:
        for halo in ([box[0] - MEMORY_HALO[0], box[1], box[0], box[3]],
                     [box[2], box[1], box[2] + MEMORY_HALO[0], box[3]]):
            inside = [shape for shape in m5 if overlaps(shape, halo)]
            if inside:
                fault(f"{len(inside)} M5 straps stand in a halo of {name}, at x = {inside[0][0]:.3f} um")
    row = placed[0][3]
    edges = [design.die[0]] + [edge for item in placed for edge in (item[3][0] - MEMORY_HALO[0],
                                                                     item[3][2] + MEMORY_HALO[0])] + [design.die[2]]
    for low, high in zip(edges[0::2], edges[1::2]):
        crossing = [shape for shape in m5 if shape[0] >= low and shape[2] <= high
                    and shape[1] <= row[1] and shape[3] >= row[3]]
        if len(crossing) < 2:
            fault(f"the gap at x = {low:.3f} to {high:.3f} um has {len(crossing)} M5 straps across the memory row")
    near = 0
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, along, layer = pin_side(design, bterm)
        if side not in ("west", "east"):
            continue
        x = design.die[0] if side == "west" else design.die[2]
        local = [shape for shape in (rails if layer == "M4" else m6) if shape[0] - 1.0 <= x <= shape[2] + 1.0]
        for shape in local:
            if layer == "M4" and abs(along - (shape[1] + shape[3]) / 2) < 0.059:
                fault(f"pin {bterm.getName()} on M4 stands {abs(along - (shape[1] + shape[3]) / 2):.3f} um from a rail")
                near += 1
                break
            if layer == "M6" and max(shape[1] - along, along - shape[3]) < 0.064 + 0.016:
                fault(f"pin {bterm.getName()} on M6 stands within a track of an M6 strap at y = {shape[1]:.3f} um")
                near += 1
                break
    print(f"check_floorplan: {len(m5)} M5 strap shapes, {near} west or east pins beside the grid's shapes")


def check_top(design):
    tiles = sorted(design.macros("rsse_tile"), key=lambda inst: inst.getName())
    memories = design.macros("fakeregfile_128x64")
    if len(tiles) != 8 or len(memories) != 20:
        fault(f"{len(tiles)} tiles and {len(memories)} memories, not 8 and 20")
        return
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    print(f"check_floorplan: die {width:.3f} x {height:.3f} um")
    if abs(width / height - 2.0) > 0.01:
        fault(f"die is {width / height:.3f} times as wide as tall, not 2")

    # tiles
    boxes = {}
    for inst in tiles:
        index = int(re.search(r"u_tile(\d+)", inst.getName()).group(1))
        boxes[index] = design.box(inst)
        orientation = inst.getOrient()
        expected = "R0" if index < 4 else "MX"
        if orientation != expected:
            fault(f"{inst.getName()} is {orientation}, not {expected}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fault(f"{inst.getName()} is not fixed")
    for index in range(4):
        north, south = boxes[index], boxes[index + 4]
        if north[1] <= south[3]:
            fault(f"u_tile{index} is not north of u_tile{index + 4}")
        if abs(north[0] - south[0]) > 0.01:
            fault(f"u_tile{index} and u_tile{index + 4} are not in one column")
    for row in (range(0, 4), range(4, 8)):
        row = list(row)
        if boxes[row[0]][0] - design.die[0] > MAX_CHANNEL or design.die[2] - boxes[row[-1]][2] > MAX_CHANNEL:
            fault("a tile row leaves an edge margin over the channel limit")
        for first, second in zip(row, row[1:]):
            channel = boxes[second][0] - boxes[first][2]
            if channel <= 0 or channel > MAX_CHANNEL:
                fault(f"channel between u_tile{first} and u_tile{second} is {channel:.2f} um")
    middle = boxes[6][0] - boxes[5][2]
    if abs(middle - MIDDLE_CHANNEL) > 0.2:
        fault(f"middle channel of the south row is {middle:.2f} um, not {MIDDLE_CHANNEL}")
    band = [design.die[0], max(boxes[i][3] for i in range(4, 8)), design.die[2], min(boxes[i][1] for i in range(4))]
    print(f"check_floorplan: band from y = {band[1]:.3f} to {band[3]:.3f}")

    # memories
    placed = []
    for inst in memories:
        wrapper = inst.getName().split(".")[0].lstrip("\\")
        if wrapper not in MEMORY_ORDER:
            fault(f"memory {inst.getName()} has no slot")
            continue
        box = design.box(inst)
        placed.append((box[0], wrapper, inst.getOrient(), box))
        if box[1] < band[1] or box[3] > band[3]:
            fault(f"memory {inst.getName()} is outside the band")
    placed.sort()
    if [item[1] for item in placed] != MEMORY_ORDER:
        fault("memories do not stand in the planned order west to east")
    for slot, item in enumerate(placed):
        expected = "MY" if slot % 2 == 0 else "R0"
        if item[2] != expected:
            fault(f"memory {item[1]} is {item[2]}, not {expected}")
    if len({round(item[3][1], 3) for item in placed}) != 1:
        fault("memories do not stand in one row")

    # keep-outs
    keepouts = [grown(item[3], *MEMORY_HALO) for item in placed]
    keepouts += [grown(box, TILE_HALO, TILE_HALO) for box in boxes.values()]
    strays, intruders = 0, 0
    for inst in design.cells:
        box = design.box(inst)
        if box[1] < band[1] + TILE_HALO - 1e-3 or box[3] > band[3] - TILE_HALO + 1e-3:
            strays += 1
        elif any(overlaps(box, keepout) for keepout in keepouts):
            intruders += 1
    if strays:
        fault(f"{strays} cells stand outside the band")
    if intruders:
        fault(f"{intruders} cells stand in a halo")

    check_grid(design, placed)

    # pins
    west = boxes[0][0]
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, along, _ = pin_side(design, bterm)
        if re.match(r"(sample_in_|echo_err_)", name):
            expected = side == "west" and band[1] <= along <= band[3]
        elif name.startswith("sym_out_"):
            expected = side == "east" and band[1] <= along <= band[3]
        elif name in ("core_clk", "core_rst_n"):
            expected = side == "south" and along <= west
        elif re.match(r"(ring_|scan_)", name):
            expected = side == "south" and boxes[5][2] <= along <= boxes[6][0]
        else:
            expected = False
        if not expected:
            fault(f"pin {name} is on the {side} edge at {along}, outside its place")

    check_units(design, {item[1]: item[3] for item in placed}, band)

    # utilization
    free_area = width * height - sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    used_area = sum(design.area(inst) for inst in design.cells) + sum(design.area(inst) for inst in memories)
    check_utilization(design, "rsse_top", free_area, used_area)

    own = []
    chain_count = sum(1 for bterm in design.block.getBTerms() if bterm.getName().startswith("scan_out"))
    for chain in range(chain_count):
        driver = driver_of(design.block.findBTerm(f"scan_out[{chain}]").getNet())
        while driver is not None and re.match(r"(BUF|HB)", driver.getInst().getMaster().getName()):
            driver = driver_of(driver.getInst().findITerm("A").getNet())
        if driver is None or not driver.getInst().getMaster().isBlock():
            own.append(chain)
    chains = {chain: "core_clk" for chain in own[:-1]}
    chains[own[-1]] = "ring_clk"
    print(f"check_floorplan: {chain_count - len(own)} chains end at tiles, {len(own)} are the top's own")
    check_chains(design, chains)


def unit_places(memory_boxes, band):
    row_low = min(box[1] for box in memory_boxes.values())
    row_high = max(box[3] for box in memory_boxes.values())
    middle = (row_low + row_high) / 2
    west_edge = min(box[0] for box in memory_boxes.values())
    reorder = min(memory_boxes[name][0] for name in ("u_reorder_mem0", "u_reorder_mem1"))
    return [
        ("echo-error registers", r"u_control\.u_error_path\.echo_err_data", (band[0], middle, west_edge, band[3])),
        ("reorder stage", r"u_reorder\.", (reorder - UNIT_REACH, band[1], band[2], band[3])),
    ]


def check_units(design, memory_boxes, band):
    places = unit_places(memory_boxes, band)
    registers = [inst for inst in design.cells if inst.getMaster().isSequential()
                 or inst.getMaster().getName().startswith("ICG")]
    for unit, pattern, box in places:
        members = [inst for inst in registers if re.match(pattern, inst.getName().replace("\\", ""))]
        if not members:
            fault(f"no register matches the {unit}")
            continue
        outside = [inst.getName() for inst in members
                   if not overlaps(design.box(inst), [box[0], box[1], box[2], box[3]])]
        print(f"check_floorplan: {unit}, {len(members) - len(outside)} of {len(members)} registers and gates "
              f"in x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f}")
        if outside:
            fault(f"{len(outside)} registers of the {unit} stand outside its place, for example {outside[0]}")


def check_tile(design):
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, _, _ = pin_side(design, bterm)
        if side != "south":
            fault(f"pin {bterm.getName()} is on the {side} edge, not the south edge that faces the band")
    core = design.block.getCoreArea()
    core_area = design.um(core.dx()) * design.um(core.dy())
    used_area = sum(design.area(inst) for inst in design.cells)
    check_utilization(design, "rsse_tile", core_area, used_area)
    chain_count = sum(1 for bterm in design.block.getBTerms() if bterm.getName().startswith("scan_in"))
    check_chains(design, {chain: "core_clk" for chain in range(chain_count)})


def main():
    if len(sys.argv) < 3:
        print("usage: check_floorplan.py LEVEL DATABASE [SETTINGS]")
        sys.exit(2)
    level, path = sys.argv[1], sys.argv[2]
    if level not in UTILIZATION:
        print(f"check_floorplan: no targets for {level}")
        sys.exit(2)
    design = Design(path)
    if design.block.getName() != level:
        fault(f"{path} holds {design.block.getName()}, not {level}")
    elif level == "rsse_top":
        check_top(design)
    else:
        check_tile(design)
    check_layers(design, level)
    if len(sys.argv) > 3:
        check_settings(sys.argv[3], level)
    print(f"check_floorplan: {level} {'fails ' + str(len(faults)) + ' checks' if faults else 'passes'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
