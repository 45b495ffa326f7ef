import argparse
import sys
import time
from pathlib import Path

import odb

REPOSITORY = Path(__file__).resolve().parent.parent
NAME = "utilization"
TARGET = {"rsse_tile": 0.58, "rsse_top": 0.52}
START_TOLERANCE = 0.01
MAX_SLVT_SHARE = 0.32
STAGES = {"start": "2_floorplan.odb", "placed": "3_place.odb", "tree": "4_cts.odb", "final": "6_final.odb"}


def fail(text):
    print(f"{NAME}: FAIL {text}")
    sys.exit(1)


def measure(level, path):
    """Utilization as the specification counts it, and the SLVT share of the cells that have a signal pin."""
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    block = chip.getBlock()
    if block.getName() != level:
        fail(f"{path} holds {block.getName()}, not {level}")
    dbu = block.getDbUnitsPerMicron()

    def area(box):
        return (box.xMax() - box.xMin()) / dbu * (box.yMax() - box.yMin()) / dbu

    cells, fast, cell_area, memory_area, footprints = 0, 0, 0.0, 0.0, 0.0
    physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() / dbu * master.getHeight() / dbu
        if master.getName() == "rsse_tile":
            footprints += area(inst.getBBox())
            continue
        if master.isBlock():
            memory_area += size
            continue
        # taps and fill take rows but no part of the specification's count
        if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            physical += 1
            continue
        cells += 1
        cell_area += size
        if master.getName().endswith("_SL"):
            fast += 1
    if level == "rsse_tile":
        free = area(block.getCoreArea())
        used = cell_area
    else:
        free = area(block.getDieArea()) - footprints
        used = cell_area + memory_area
    if cells == 0 or free <= 0:
        fail(f"{path}: {cells} cells over {free:.0f} um2")
    return {"cells": cells, "physical": physical, "used": used, "free": free, "utilization": used / free,
            "slvt": fast, "share": fast / cells}


def main():
    parser = argparse.ArgumentParser(description="Utilization and SLVT share of rsse_tile and rsse_top.")
    parser.add_argument("--final", action="store_true", help="require the routed databases of both levels")
    parser.add_argument("--tile", action="append", default=[], metavar="STAGE=PATH")
    parser.add_argument("--top", action="append", default=[], metavar="STAGE=PATH")
    arguments = parser.parse_args(sys.argv[1:])

    overrides = {"rsse_tile": {}, "rsse_top": {}}
    for level, items in (("rsse_tile", arguments.tile), ("rsse_top", arguments.top)):
        for item in items:
            stage, _, path = item.partition("=")
            if stage not in STAGES or not path:
                fail(f"unparsed database {item}, expected one of {', '.join(STAGES)}=PATH")
            overrides[level][stage] = Path(path)

    faults = []
    rows = []
    for level in ("rsse_tile", "rsse_top"):
        for stage, file_name in STAGES.items():
            path = overrides[level].get(stage, REPOSITORY / "build" / level / file_name)
            if not path.exists():
                if stage == "tree" or (stage == "final" and not arguments.final):
                    print(f"{NAME}: {level} {stage}: {path} is not built yet, not measured")
                    continue
                faults.append(f"{level} {stage} database {path} is absent")
                continue
            written = time.strftime("%H:%M UTC", time.gmtime(path.stat().st_mtime))
            figures = measure(level, path)
            rows.append((level, stage, path.name, written, figures))
            if stage == "start" and abs(figures["utilization"] - TARGET[level]) > START_TOLERANCE:
                faults.append(f"{level} starts at {100 * figures['utilization']:.1f}%, target "
                              f"{100 * TARGET[level]:.0f}%")
            if figures["share"] > MAX_SLVT_SHARE:
                faults.append(f"{level} {stage} SLVT {100 * figures['share']:.1f}% of cells")

    print(f"{NAME}: tile: cells over the core area; top: its own cells and the memories over the die outside "
          f"the tile footprints; taps and fill are left out of both counts")
    print(f"{'level':10} {'stage':7} {'database':18} {'written':10} {'cells':>7} {'area um2':>10} {'of um2':>10} "
          f"{'util':>6} {'target':>6} {'SLVT':>6}")
    for level, stage, file_name, written, figures in rows:
        print(f"{level:10} {stage:7} {file_name:18} {written:10} {figures['cells']:7d} {figures['used']:10.1f} "
              f"{figures['free']:10.1f} {100 * figures['utilization']:5.1f}% {100 * TARGET[level]:5.0f}% "
              f"{100 * figures['share']:5.1f}%")

    latest = {}
    for level, stage, _, _, figures in rows:
        latest[level] = (stage, figures)
    summary = ", ".join(f"{level} {stage} {100 * figures['utilization']:.1f}% SLVT {100 * figures['share']:.1f}%"
                        for level, (stage, figures) in latest.items())
    if faults:
        print(f"{NAME}: FAIL {len(faults)} faults ({'; '.join(faults)}), {summary}")
        sys.exit(1)
    print(f"{NAME}: PASS starts within 1 point of 58% and 52%, SLVT at most 32% at every stage, {summary}")


try:
    main()
except Exception as error:
    print(f"{NAME}: FAIL stopped on {type(error).__name__}: {error}")
    sys.exit(1)
