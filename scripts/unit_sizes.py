import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
NAME = "unit_sizes"

UNITS = [
    ("dealer and sample buffer", r"u_dealer|u_sample_mem\d"),
    *[(f"traceback unit {t}", rf"u_traceback{t}|u_decision_mem{t}_\d") for t in range(8)],
    ("reorder", r"u_reorder|u_reorder_mem\d"),
    ("adaptation", r"u_control\.(u_error_path|u_lms_accumulator|u_working_set|u_coefficient_broadcast|u_datapath_gate)"),
    ("registers and ring node", r"u_control\.(u_config_registers|u_handshake_core|u_ring_node)"),
    ("advance and core reset", r"u_advance"),
]
UNIT_PATTERNS = [(unit, re.compile(rf"({pattern})(\.|$)")) for unit, pattern in UNITS]
# rtl instance, one level down in u_control
DETAIL = re.compile(r"u_control\.\w+|\w+")
detail = False

ADDED = [
    ("clock tree buffers", re.compile(r"clkbuf_|clkload\d|delaybuf_|clock_|skew_delay_\d+$|.*_delay\d+$")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("repair buffers", re.compile(r"(place|wire|load_slew|rebuffer|clone|split|max_length)\d+$|slew_\d+_\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$|(scan_en|scan_mode)_buffer\d*$")),
]
TIE = "tie cells"
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
ANONYMOUS = re.compile(r"_\d+_$")


def fail(text):
    print(f"{NAME}: FAIL {text}")
    sys.exit(1)


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return DETAIL.match(name).group(0) if detail else unit
    return None


def is_tie(master):
    return master.startswith(("TIEHI", "TIELO"))


def added_class(name, master):
    if is_tie(master):
        return TIE
    for label, pattern in ADDED:
        if pattern.match(name):
            return label
    return None


def read_netlist(path):
    """Cells of a flat Yosys netlist as {name: (master, inputs, outputs)}, with assign aliases merged."""
    text = path.read_text()
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        left_nets, right_nets = nets_of(left), nets_of(right)
        for a, b in zip(left_nets, right_nets):
            a, b = find(a), find(b)
            if a != b:
                alias[a] = b

    cells = {}
    statement = re.compile(r"^\s{2}([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\n\s*\);", re.M | re.S)
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        inputs, outputs = [], []
        for pin, expression in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            nets = [find(net) for net in nets_of(expression)]
            # macro and tile outputs carry "out" in their names
            is_output = pin in OUTPUT_PINS or ("_ASAP7_" not in master and "out" in pin)
            (outputs if is_output else inputs).extend(nets)
        cells[name.lstrip("\\")] = (master, inputs, outputs)
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression.strip("{} ")
    nets = []
    for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+", expression):
        if "'" in token:
            continue
        nets.append(token.lstrip("\\").replace(" ", ""))
    return nets


def attribute(cells):
    """Unit of every synthesized cell and the number of cells shared by several units. A named cell takes its unit
    from its name, a numbered one from the named net it drives, else from the nearest registers that it feeds,
    else from the nearest that feed it. Of units at the same depth the first in the table's order is taken."""
    drivers, loads = defaultdict(list), defaultdict(list)
    for name, (master, inputs, outputs) in cells.items():
        for net in outputs:
            drivers[net].append(name)
        for net in inputs:
            loads[net].append(name)

    found = {}
    for name, (master, _, outputs) in cells.items():
        if is_tie(master):
            continue
        names = outputs if ANONYMOUS.match(name) else [name]
        units = {unit_of(item) for item in names} - {None}
        if units:
            found[name] = units

    # fan-out cone, then fan-in cone for logic that feeds only ports and tiles, never through a tie cell
    for pins, neighbours in ((1, drivers), (2, loads)):
        frontier = list(found)
        while frontier:
            reached = defaultdict(set)
            for name in frontier:
                for net in cells[name][pins]:
                    for other in neighbours[net]:
                        if other not in found and ANONYMOUS.match(other) and not is_tie(cells[other][0]):
                            reached[other] |= found[name]
            found.update(reached)
            frontier = list(reached)

    order = {unit: index for index, (unit, _) in enumerate(UNITS)}
    units = {name: min(found_units, key=lambda unit: (order.get(unit, len(order)), unit))
             for name, found_units in found.items()}
    shared = sum(1 for found_units in found.values() if len(found_units) > 1)
    return units, shared


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def label_synthesized(path, split):
    cells = read_netlist(path)
    attribution, shared = attribute(cells) if split else ({}, 0)
    labels, registers = {}, Counter()
    for name, (master, _, _) in cells.items():
        if "_ASAP7_75t_" not in master:
            continue
        if is_tie(master):
            label = TIE
        elif not split:
            label = "tile"
        else:
            label = attribution.get(name) or "top level"
        labels[name] = label
        if is_register(master):
            registers[label] += 1
    return labels, registers, shared


def label_placed(path, design, synthesized):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != design:
        fail(f"{path} does not hold {design}")
    labels = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        # taps, fill and decaps have no signal pin
        if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            continue
        name = inst.getName().replace("\\", "")
        label = added_class(name, master.getName())
        if label is None:
            label = synthesized.get(name)
        if label is None:
            label = "tile" if design == "rsse_tile" else unit_of(name)
        labels[name] = label or "unclassified"
    return labels


def main():
    parser = argparse.ArgumentParser(description="Synthesized and placed cells of rsse_tile and of each unit of rsse_top.")
    parser.add_argument("--build", default=str(REPOSITORY / "build"))
    parser.add_argument("--detail", action="store_true", help="a row for each rtl instance of the top")
    arguments = parser.parse_args(sys.argv[1:])
    build = Path(arguments.build)
    global detail
    detail = arguments.detail

    try:
        import odb  # noqa: F401
        placed_too = True
    except ImportError:
        placed_too = False
        print(f"{NAME}: synthesized cells only, since the odb module is missing (run under openroad -python)")

    inputs = {
        "rsse_tile": (build / "rsse_tile/1_synth.v", build / "rsse_tile/6_final.odb"),
        "rsse_top": (build / "rsse_top/1_synth.v", build / "rsse_top/6_final.odb"),
    }
    for design, (netlist, database) in inputs.items():
        for path in (netlist, database) if placed_too else (netlist,):
            if not path.is_file():
                fail(f"{design}: {path} is absent")

    added_rows = [TIE] + [label for label, _ in ADDED]
    for design, (netlist, database) in inputs.items():
        synthesized, registers, shared = label_synthesized(netlist, design == "rsse_top")
        placed = label_placed(database, design, synthesized) if placed_too else {}
        if design == "rsse_tile":
            rows = ["tile"]
        else:
            rows = [] if detail else [unit for unit, _ in UNITS] + ["top level"]
        rows += sorted((set(synthesized.values()) | set(placed.values())) - set(rows) - set(added_rows))
        rows += added_rows

        synthesized_count = Counter(synthesized.values())
        placed_count = Counter(placed.values())
        removed = Counter(label for name, label in synthesized.items() if placed_too and name not in placed)
        print(f"{design}: {netlist}, {database if placed_too else 'no placed count'}")
        print(f"  {'unit':34s} {'synthesized':>12s} {'registers':>10s} {'removed':>8s} {'placed':>8s}")
        for row in rows:
            if row == "top level" and not synthesized_count[row] and not placed_count[row]:
                continue
            print(f"  {row:34s} {synthesized_count[row]:12,d} {registers[row]:10,d} {removed[row]:8,d} "
                  f"{placed_count[row]:8,d}")
        print(f"  {'all':34s} {len(synthesized):12,d} {sum(registers.values()):10,d} {sum(removed.values()):8,d} "
              f"{len(placed):8,d}")
        if shared:
            print(f"  {shared} numbered cells feed several units at the same depth")
        unclassified = sorted(name for name, label in placed.items() if label == "unclassified")
        if unclassified:
            print(f"  unclassified: {', '.join(unclassified[:8])}")


if __name__ == "__main__":
    main()
