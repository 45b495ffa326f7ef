import os
import re

import odb

build = os.environ["BUILD_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/2_pdn.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


# The echo-error output registers stand in the rows between the west edge and the first memory, from the lowest
# echo_err_data pin up, and are held there while the placer spreads the band. Placed freely they followed the
# error path into the band's middle, 300 um from their pins (-292 ps on the output budget in top run 05).
registers = sorted((inst for inst in block.getInsts()
                    if re.match(r"u_control\.u_error_path\.echo_err_data", inst.getName().replace("\\", ""))),
                   key=lambda inst: inst.getName())
pins = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("echo_err_data")]
if len(registers) != len(pins):
    raise SystemExit(f"guides: {len(registers)} echo-error registers for {len(pins)} pins")
pin_low = min(microns(bterm.getBBox().yMin()) for bterm in pins)
west_memory = min(microns(inst.getBBox().xMin()) for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("fakeregfile"))

segments = []
for row in block.getRows():
    box = row.getBBox()
    if microns(box.yMin()) >= pin_low and microns(box.xMin()) < west_memory:
        segments.append((microns(box.yMin()), microns(box.xMin()), min(west_memory, microns(box.xMax())), row))
segments.sort(key=lambda segment: (segment[0], segment[1]))
length = sum(right - left for _, left, right, _ in segments)
width = sum(microns(inst.getMaster().getWidth()) for inst in registers)
if width > length:
    raise SystemExit(f"guides: {length:.1f} um of rows for {width:.1f} um of echo-error registers")

# evenly spread, so that their saturation logic finds room between them
stride = 0.95 * length / width
queue = list(registers)
for y, left, right, row in segments:
    site = microns(row.getSite().getWidth())
    cursor = left
    while queue and cursor + microns(queue[0].getMaster().getWidth()) <= right:
        inst = queue.pop(0)
        inst.setOrient(row.getOrient())
        inst.setLocation(int(round((left + site * round((cursor - left) / site)) * dbu)), row.getBBox().yMin())
        inst.setPlacementStatus("FIRM")
        cursor += microns(inst.getMaster().getWidth()) * stride
if queue:
    raise SystemExit(f"guides: {len(queue)} echo-error registers found no row")
print(f"guide echo-error registers: {len(registers)} in x {segments[0][1]:.1f} to {west_memory:.1f} um, "
      f"y {pin_low:.1f} to {segments[-1][0] + microns(segments[-1][3].getSite().getHeight()):.1f} um")
odb.write_db(db, f"{build}/2_guides.odb")
