import fnmatch
import sys

from database import is_macro, natural_key, open_database, setting

source, output = sys.argv[1:3]
tech, design = open_database(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

ports = sorted((port.getName() for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")),
               key=natural_key)


def matching(*patterns):
    return [name for pattern in patterns for name in ports if fnmatch.fnmatchcase(name, pattern)]


# logic strip: below the macro row and its halo
halo = int(setting("MACRO_HALO", float) * dbu)
row_bottom = min(inst.getBBox().yMin() for inst in block.getInsts() if is_macro(inst)) - halo
strip = (core.yMin() + halo, row_bottom)

# pixel ports nearest the line buffers, then commands and replies; keypoints on the east edge
west = matching("s_axis_pix_*") + matching("cmd_*") + matching("rsp_*")
east = matching("m_axis_kp_*")
# clock, reset and test at the south-west corner, beside the clock divider
south = matching("clk", "rst_n", "scan_en") + matching("scan_in*") + matching("scan_out*")

placed = set()


def place(name, layer, x, y, size):
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / dbu} {y / dbu}}} "
        f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary")
    placed.add(name)


def spread(count, low, high):
    step = (high - low) // (count + 1)
    return [high - step * (index + 1) for index in range(count)]


side_layer = setting("PIN_LAYER_SIDE")
for name, y in zip(west, spread(len(west), *strip)):
    place(name, side_layer, die.xMin(), y, (0.192, 0.024))
for name, y in zip(east, spread(len(east), *strip)):
    place(name, side_layer, die.xMax(), y, (0.192, 0.024))

bottom_layer = setting("PIN_LAYER_BOTTOM")
pitch = int(0.48 * dbu)
for index, name in enumerate(south):
    place(name, bottom_layer, core.xMin() + pitch * (index + 1), die.yMin(), (0.024, 0.192))

missing = sorted(set(ports) - placed)
if missing:
    sys.exit(f"ports without a side: {missing}")
print(f"west {len(west)}, east {len(east)}, south-west {len(south)} pins")

design.writeDb(output)
