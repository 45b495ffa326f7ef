import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

NAME = "metal_gaps"

# stream layers of the metals that share the M1 to M3 spacing table
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}

# The kit's table (ASAP7 design rule manual, section M1-M3 Design Rules) asks at least 18 nm between any two edges
# of one of these layers, and more at short edges. Every gap under 18 nm is measured, in any direction and at any
# edge length, between polygons and inside one, whatever nets they carry.
SPACING = 18


def nm(layout, value):
    return round(value * 1e-3 / layout.dbu)


def places(layout, pairs):
    """One place for each group of touching markers, with the smallest gap in it."""
    markers = db.Region()
    buckets = {}
    step = nm(layout, 1000)
    for pair in pairs.each():
        area = pair.bbox().enlarged(1, 1)
        markers.insert(area)
        centre = area.center()
        buckets.setdefault((centre.x // step, centre.y // step), []).append((centre, pair.distance()))
    result = []
    for polygon in markers.merged().each():
        box = polygon.bbox()
        gaps = [gap for column in range(box.left // step, box.right // step + 1)
                for row in range(box.bottom // step, box.top // step + 1)
                for centre, gap in buckets.get((column, row), []) if box.contains(centre)]
        centre = box.center()
        result.append((min(gaps) * layout.dbu * 1e3, centre.x * layout.dbu, centre.y * layout.dbu))
    return sorted(result)


def main():
    parser = argparse.ArgumentParser(description="M1 to M3 gaps under the kit's minimum spacing in a stream file")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", default="M1,M2,M3")
    args = parser.parse_args()

    started = time.time()
    path = Path(args.gds)
    if not path.is_file():
        print(f"{NAME}: FAIL {path} is missing")
        return 1
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(args.top)
    if top is None:
        print(f"{NAME}: FAIL {path} has no cell {args.top}")
        return 1

    lines = [f"{NAME}: {path} cell {args.top}, database unit {layout.dbu * 1e3:g} nm"]
    total = 0
    for name in args.layers.split(","):
        if name not in LAYERS:
            print(f"{NAME}: FAIL no spacing table for layer {name}")
            return 1
        index = layout.find_layer(*LAYERS[name])
        if index is None:
            print(f"{NAME}: FAIL {path} has no {name} shapes")
            return 1
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = True
        if region.is_empty():
            print(f"{NAME}: FAIL {path} has no {name} shapes in {args.top}")
            return 1
        region.merge()
        found = places(layout, region.space_check(nm(layout, SPACING), False, db.Metrics.Euclidian))
        total += len(found)
        lines.append(f"{name} {len(found)} gaps under {SPACING} nm" +
                     (f", smallest {found[0][0]:.1f} nm" if found else ""))
        for gap, x, y in found:
            lines.append(f"  {name} gap {gap:.1f} nm at ({x:.3f}, {y:.3f}) um")

    verdict = "PASS" if total == 0 else "FAIL"
    lines.append(f"{NAME}: {verdict} {total} gaps under {SPACING} nm, {time.time() - started:.0f} s")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("  "):
            print(line)
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
