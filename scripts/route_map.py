"""Map of the top's routing trouble: detailed-router markers against full global-route edges.

Reads the global route's segments (write_global_route_segments) and, if given, the detailed router's marker
report (detailed_route -output_drc). Prints the gcell edges at or above a share of their track count by layer,
the markers by layer, type and part of the band, and the markers' phase against the M5 strap pitch. Writes a
picture of the band with the markers above and the full edges below.

    python3 scripts/route_map.py --segments build/rsse_top/5_1_merged.segs \
        --markers build/rsse_top/reports/5_2_route_drc.rpt --out doc/images/NAME.png

A line of either file that it cannot read stops it with an error.
"""
import argparse
import collections
import re
import struct
import sys
import zlib

import numpy as np

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--segments", required=True)
parser.add_argument("--markers")
parser.add_argument("--out")
parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
parser.add_argument("--full", type=float, default=0.95, help="share of an edge's tracks counted as full")
parser.add_argument("--band", type=float, nargs=2, default=(63.0, 111.0), help="band from y to y, um")
parser.add_argument("--strip", type=float, default=7.0, help="height of each cell strip beside the memory row, um")
parser.add_argument("--strap-pitch", type=float, default=1.728, help="M5 strap pitch, um")
parser.add_argument("--strap-offset", type=float, default=0.300, help="M5 strap offset, um")
args = parser.parse_args()

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
LAYERS = set(PITCH) | {"M1"}
DBU = 1000


def fail(message):
    sys.exit(f"route_map: {message}")


# global route
# A segment file holds one block a net: its name, then '(', one line a segment (x1 y1 layer1 x2 y2 layer2, in
# database units), and ')'. Wires run from gcell centre to gcell centre, so a wire on a horizontal layer uses the
# edges between the gcells that it spans.
gcell = int(round(args.gcell * DBU))
wires = []
with open(args.segments) as text:
    inside = False
    for number, line in enumerate(text, 1):
        words = line.split()
        if words == ["("]:
            inside = True
        elif words == [")"]:
            inside = False
        elif not inside and len(words) == 1:
            pass
        elif inside and len(words) == 6 and words[2] in LAYERS and words[5] in LAYERS:
            if words[2] == words[5] and words[2] != "M1":
                wires.append((words[2], int(words[0]), int(words[1]), int(words[3]), int(words[4])))
        elif inside and len(words) == 6 and words[2].startswith("M") and words[5].startswith("M"):
            fail(f"{args.segments}:{number}: layer outside M1 to M7: {line.strip()}")
        else:
            fail(f"{args.segments}:{number}: cannot read: {line.strip()}")
if not wires:
    fail(f"{args.segments}: no wire")
width = max(max(w[1], w[3]) for w in wires) // gcell + 2
height = max(max(w[2], w[4]) for w in wires) // gcell + 2
usage = {layer: np.zeros((height, width), np.int32) for layer in PITCH}
for layer, x1, y1, x2, y2 in wires:
    gx1, gx2 = sorted((x1 // gcell, x2 // gcell))
    gy1, gy2 = sorted((y1 // gcell, y2 // gcell))
    if layer in HORIZONTAL:
        usage[layer][gy1, gx1:gx2] += 1
    else:
        usage[layer][gy1:gy2, gx1] += 1
print(f"global route: {len(wires)} wires, edges at {args.full:.0%} or more of their tracks (gcell {args.gcell} um)")
full = np.zeros((height, width), bool)
for layer, pitch in PITCH.items():
    tracks = args.gcell / pitch
    at = usage[layer] >= args.full * tracks
    full |= at
    print(f"  {layer}  {tracks:5.1f} tracks  {int(at.sum()):6d} full edges  most used {int(usage[layer].max())}")

# markers
# Each marker of the report is three lines: its type, its sources and its box.
markers = []
if args.markers:
    with open(args.markers) as text:
        kind = None
        for number, line in enumerate(text, 1):
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                continue
            if line.startswith("srcs:") or not line:
                continue
            match = re.match(r"bbox = \( ?([\d.]+), ([\d.]+) ?\) - \( ?([\d.]+), ([\d.]+) ?\) on Layer (\S+)$", line)
            if not match or kind is None:
                fail(f"{args.markers}:{number}: cannot read: {line}")
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            markers.append((kind, match.group(5), x, y))
    if not markers:
        fail(f"{args.markers}: no marker")
    low, high = args.band
    def part(y):
        if y < low or y > high:
            return "outside"
        if y < low + args.strip:
            return "south strip"
        if y > high - args.strip:
            return "north strip"
        return "memory row"
    print(f"detailed route: {len(markers)} markers")
    for title, key in (("layer", 1), ("type", 0)):
        counts = collections.Counter(m[key] for m in markers)
        print(f"  by {title}: " + ", ".join(f"{name} {count}" for name, count in counts.most_common()))
    parts = collections.Counter((int(m[2] // 40), part(m[3])) for m in markers)
    names = ("south strip", "memory row", "north strip", "outside")
    print("  by x (40 um) and part of the band: " + ", ".join(names))
    for column in range(0, int(max(m[2] for m in markers) // 40) + 1):
        print(f"    x {column * 40:3d} to {column * 40 + 40:3d}  " + "  ".join(f"{parts[(column, n)]:6d}" for n in names))
    phases = np.array([((m[2] - args.strap_offset) % args.strap_pitch) / args.strap_pitch for m in markers
                       if part(m[3]) in ("south strip", "north strip")])
    counts, _ = np.histogram(phases, bins=8, range=(0, 1))
    print(f"  strip markers by phase of the M5 strap pitch ({args.strap_pitch} um, straps at phase 0 to "
          f"{0.312 / args.strap_pitch:.2f}), against the mean: " + " ".join(f"{c / counts.mean():.2f}" for c in counts))

# picture
# The band only, two pixels a um: markers in red above, full edges in blue below, each scaled to its 95th
# percentile.
if args.out:
    low, high = args.band
    scale = 2
    columns = int(width * args.gcell * scale)
    rows = int((high - low) * scale)
    def layer_image(points, colour):
        image = np.zeros((rows, columns))
        for x, y in points:
            if low <= y < high and 0 <= x < width * args.gcell:
                image[rows - 1 - int((y - low) * scale), int(x * scale)] += 1
        if image.any():
            image = np.clip(image / max(1.0, np.percentile(image[image > 0], 95)), 0, 1)
        rgb = np.empty((rows, columns, 3))
        for channel in range(3):
            rgb[..., channel] = 255 - (255 - colour[channel]) * image
        return rgb
    gy, gx = np.nonzero(full)
    edges = [((x + 0.5) * args.gcell, (y + 0.5) * args.gcell) for y, x in zip(gy, gx)]
    picture = np.concatenate([layer_image([(m[2], m[3]) for m in markers], (200, 0, 0)),
                              np.zeros((4, columns, 3)), layer_image(edges, (0, 0, 200))])
    picture = np.repeat(np.repeat(picture, 2, 0), 2, 1).astype(np.uint8)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + row.tobytes() for row in picture)
    header = struct.pack(">IIBBBBB", picture.shape[1], picture.shape[0], 8, 2, 0, 0, 0)
    with open(args.out, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"picture: {args.out}")
