import math
import sys

import odb
from database import is_macro, natural_key, open_netlist, setting, snap_down, snap_up

netlist, output = sys.argv[1:3]
tech, design = open_netlist(netlist)
block = design.getBlock()
technology = block.getTech()
dbu = block.getDbUnitsPerMicron()

site = next(site for lib in block.getDataBase().getLibs() for site in lib.getSites()
            if site.getName() == setting("SITE"))
row_height = site.getHeight()
site_width = site.getWidth()

# core outline, on a grid that keeps macro pins on M4 tracks and the trunk on M5 tracks
vertical_step = math.lcm(row_height, technology.findLayer("M4").getPitchY())
horizontal_step = math.lcm(site_width, technology.findLayer("M5").getPitchX())
width = int(round(setting("CORE_WIDTH", float) * dbu))
height = int(round(setting("CORE_HEIGHT", float) * dbu))
if width % horizontal_step or height % vertical_step:
    sys.exit(f"core {width / dbu} x {height / dbu} um is off the {horizontal_step / dbu} x {vertical_step / dbu} um grid")
margin = int(setting("DIE_MARGIN", float) * dbu)
core = (margin, margin, margin + width, margin + height)
die = (0, 0, width + 2 * margin, height + 2 * margin)

insts = list(block.getInsts())
macros = [inst for inst in insts if is_macro(inst)]
cell_area = sum(inst.getMaster().getArea() for inst in insts if not is_macro(inst)) / dbu**2
macro_area = sum(inst.getMaster().getArea() for inst in macros) / dbu**2
utilization = (cell_area + macro_area) / (width * height / dbu**2)
print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {width / dbu:.3f} x {height / dbu:.3f} um, "
      f"die {die[2] / dbu:.3f} x {die[3] / dbu:.3f} um ({die[2] * die[3] / dbu**2:.0f} um2), "
      f"utilization {utilization:.3f}")
# kept for the floorplan check, which no longer sees the synthesized netlist
odb.dbDoubleProperty_create(block, "starting_utilization", utilization)

design.evalTclString(
    "initialize_floorplan -site {} -die_area {{{}}} -core_area {{{}}}".format(
        setting("SITE"), " ".join(str(v / dbu) for v in die), " ".join(str(v / dbu) for v in core)))
design.evalTclString(f"source {setting('TRACKS_TCL')}")


def under(prefix):
    return sorted((inst for inst in macros if inst.getName().startswith(prefix + ".")),
                  key=lambda inst: natural_key(inst.getName()))


line_buffer = under("u_line_buffer")
score_buffer = under("u_suppress")
keypoint_list = sorted(under("u_keypoint_list"), key=lambda inst: inst.getMaster().getWidth())
row = line_buffer + score_buffer + keypoint_list
if len(line_buffer) != 7 or len(score_buffer) != 1 or len(keypoint_list) != 2 or len(row) != len(macros):
    sys.exit(f"unexpected macros: {sorted(inst.getName() for inst in macros)}")

# macro row along the north edge
# the macro pins are on the west edge. mirroring the even positions turns the bare edges of the
# end macros toward the core edges and pairs the others back to back
channels = len(row) // 2
free = width - sum(inst.getMaster().getWidth() for inst in row)
channel = snap_down(free // channels, site_width)
x = core[0]
for index, inst in enumerate(row):
    master = inst.getMaster()
    if index == len(row) - 1:
        x = snap_down(core[2] - master.getWidth(), site_width, core[0])
    inst.setOrient("MY" if index % 2 == 0 else "R0")
    inst.setLocation(x, core[3] - master.getHeight())
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName()} {master.getName()} {inst.getOrient()} at {x / dbu:.3f} "
          f"{(core[3] - master.getHeight()) / dbu:.3f}")
    x = snap_up(x + master.getWidth(), site_width, core[0])
    if index % 2 == 0:
        x += channel

# halo blockages
# the halos have no rows, and hard blockages over them keep the global placer off the macro edges
halo = int(setting("MACRO_HALO", float) * dbu)
for inst in row:
    box = inst.getBBox()
    odb.dbBlockage_create(block, max(box.xMin() - halo, core[0]), box.yMin() - halo,
                          min(box.xMax() + halo, core[2]), box.yMax())

# channel mouths
# soft blockages keep ordinary logic out of the mouths, where channel wires enter the logic strip
mouth = int(setting("MOUTH_DEPTH", float) * dbu)
row_bottom = core[3] - max(inst.getMaster().getHeight() for inst in macros)
for west, east in zip(row[0::2], row[1::2]):
    left = west.getBBox().xMax()
    right = east.getBBox().xMin()
    blockage = odb.dbBlockage_create(block, left, row_bottom, right, row_bottom + mouth)
    blockage.setSoft()
    print(f"channel {west.getName()} | {east.getName()}: {(right - left) / dbu:.3f} um")

design.evalTclString(
    f"tapcell -distance {setting('TAP_DISTANCE')} -tapcell_master {setting('TAP_CELL')} "
    f"-endcap_master {setting('TAP_CELL')} -halo_width_x {halo / dbu} -halo_width_y {halo / dbu}")

design.writeDb(output)
