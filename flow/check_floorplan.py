import argparse
import json
import math
import tomllib

import odb
from database import is_macro, natural_key, open_database, setting, synchroniser_first_stages

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--mutate", help="JSON edits applied before the checks, to show that they fail")
arguments = parser.parse_args()

tech, design = open_database(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if is_macro(inst)]
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def um(value):
    return value / dbu


class Box:
    def __init__(self, x_min, y_min, x_max, y_max):
        self.edges = (x_min, y_min, x_max, y_max)

    def xMin(self):
        return self.edges[0]

    def yMin(self):
        return self.edges[1]

    def xMax(self):
        return self.edges[2]

    def yMax(self):
        return self.edges[3]

    def xCenter(self):
        return (self.edges[0] + self.edges[2]) // 2

    def yCenter(self):
        return (self.edges[1] + self.edges[3]) // 2


def bounds(item):
    box = item.getBBox()
    return Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return min(first.xMax(), second.xMax()) > max(first.xMin(), second.xMin()) and \
        min(first.yMax(), second.yMax()) > max(first.yMin(), second.yMin())


if arguments.mutate:
    with open(arguments.mutate) as file:
        edits = json.load(file)
    for name, orient in edits.get("orient", {}).items():
        inst = block.findInst(name)
        location = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setOrient(orient)
        inst.setLocation(*location)
        inst.setPlacementStatus("FIRM")
    for name, (layer, x, y) in edits.get("move_pin", {}).items():
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} "
                             "-pin_size {0.024 0.192} -force_to_die_boundary")

# outline and utilization
aspect = (core.xMax() - core.xMin()) / (core.yMax() - core.yMin())
check(abs(aspect - setting("CORE_ASPECT", float)) < 0.02, f"core aspect {aspect:.3f}")
stored = odb.dbDoubleProperty.find(block, "starting_utilization")
starting = stored.getValue() if stored else 0
check(abs(starting - setting("CORE_UTILIZATION", float)) < 0.01, f"starting utilization {starting:.3f}")
core_area = um(core.xMax() - core.xMin()) * um(core.yMax() - core.yMin())
used = sum(inst.getMaster().getArea() for inst in insts) / dbu**2
print(f"core {um(core.dx()):.3f} x {um(core.dy()):.3f} um, starting utilization {starting:.3f}, "
      f"now {used / core_area:.3f}")

# macros: one row along the north edge in data-flow order, pins facing the channels
row = sorted(macros, key=lambda inst: bounds(inst).xMin())
expected = sorted([inst for inst in macros if inst.getName().startswith("u_line_buffer.")],
                  key=lambda inst: natural_key(inst.getName()))
expected += [inst for inst in macros if inst.getName().startswith("u_suppress.")]
expected += sorted([inst for inst in macros if inst.getName().startswith("u_keypoint_list.")],
                   key=lambda inst: inst.getMaster().getWidth())
check([inst.getName() for inst in row] == [inst.getName() for inst in expected], "macro order west to east")
site_width = block.getRows()[0].getSite().getWidth()
m4_pitch = block.getTech().findLayer("M4").getPitchY()
for index, inst in enumerate(row):
    box = bounds(inst)
    name = inst.getName()
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} is not fixed")
    check(box.yMax() == core.yMax(), f"{name} is not flush with the north core edge")
    check(box.xMin() >= core.xMin() and box.xMax() <= core.xMax(), f"{name} leaves the core")
    check((box.xMin() - core.xMin()) % site_width == 0, f"{name} is off the site grid")
    check(box.yMin() % m4_pitch == 0, f"{name} is off the M4 track grid")
    pins = [term.getBBox().xCenter() for term in inst.getITerms()
            if term.getMTerm().getSigType() not in ("POWER", "GROUND")]
    pin_side = "west" if sum(pins) / len(pins) < box.xCenter() else "east"
    check(pin_side == ("east" if index % 2 == 0 else "west"), f"{name} has its pins on the {pin_side}")
    if index:
        check(bounds(row[index - 1]).xMax() <= box.xMin(), f"{name} overlaps its west neighbour")
check(bounds(row[0]).xMin() == core.xMin(), "the west end macro is not at the core edge")
check(core.xMax() - bounds(row[-1]).xMax() < site_width, "the east end macro is not at the core edge")

# keep-outs: a soft blockage at every channel mouth, no row or cell inside a macro halo
halo = int(setting("MACRO_HALO", float) * dbu)
channels = [(bounds(west).xMax(), bounds(east).xMin()) for west, east in zip(row[0::2], row[1::2])]
blockages = [bounds(blockage) for blockage in block.getBlockages() if blockage.isSoft()]
for left, right in channels:
    check(any(box.xMin() == left and box.xMax() == right for box in blockages),
          f"no soft blockage at the channel mouth {um(left):.3f} to {um(right):.3f}")
    print(f"channel {um(left):.3f} to {um(right):.3f} um, {um(right - left):.3f} um wide")
keepouts = [Box(bounds(inst).xMin() - halo, bounds(inst).yMin() - halo,
                bounds(inst).xMax() + halo, bounds(inst).yMax() + halo) for inst in macros]
for row_object in block.getRows():
    check(not any(overlap(bounds(row_object), keepout) for keepout in keepouts),
          f"row {row_object.getName()} runs into a macro halo")
# the global placer only approximates blockages, so cells are held out of the halos once they are on rows
row_ys = {row_object.getOrigin()[1] for row_object in block.getRows()}
if all(inst.getLocation()[1] in row_ys for inst in insts if not is_macro(inst)):
    inside = [inst.getName() for inst in insts if not is_macro(inst)
              and any(overlap(bounds(inst), keepout) for keepout in keepouts)]
    check(not inside, f"{len(inside)} cells inside macro halos, such as {inside[:3]}")

# pin sides
strip_top = min(bounds(inst).yMin() for inst in macros)
for port in block.getBTerms():
    name = port.getName()
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    box = port.getBBox()
    if name.startswith(("s_axis_pix_", "cmd_", "rsp_")):
        check(box.xMin() == die.xMin() and box.yMax() <= strip_top, f"{name} is not on the west edge of the strip")
    elif name.startswith("m_axis_kp_"):
        check(box.xMax() == die.xMax() and box.yMax() <= strip_top, f"{name} is not on the east edge of the strip")
    else:
        check(box.yMin() == die.yMin() and box.xMax() - die.xMin() < 30 * dbu, f"{name} is not in the south-west")

# routing layers: signals up to the locked top layer, M8 and M9 for power only
with open("signoff/vfe.limits.toml", "rb") as file:
    top_layer = tomllib.load(file)["routing"]["top_layer"]
routing = block.getTech().findLayer
check(setting("MAX_ROUTING_LAYER") == top_layer, f"signals route up to {setting('MAX_ROUTING_LAYER')}")
check(setting("MIN_ROUTING_LAYER") == "M2", "signals route below M2")
for port in block.getBTerms():
    if port.getSigType() not in ("POWER", "GROUND"):
        for pin in port.getBPins():
            for box in pin.getBoxes():
                check(box.getTechLayer().getRoutingLevel() <= routing(top_layer).getRoutingLevel(),
                      f"{port.getName()} has a pin above {top_layer}")
for net in block.getNets():
    for port in net.getBTerms() if net.getSigType() in ("POWER", "GROUND") else []:
        layers = {box.getTechLayer().getName() for pin in port.getBPins() for box in pin.getBoxes()}
        check(layers == {setting("PDN_PIN_LAYER")}, f"{port.getName()} has block pins on {sorted(layers)}")

def reaches_port(net, name):
    while net is not None:
        if any(port.getName() == name for port in net.getBTerms()):
            return True
        buffers = [iterm.getInst() for iterm in net.getITerms()
                   if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF")]
        net = buffers[0].findITerm("Y").getNet() if buffers else None
    return False


# scan chains, once stitched
scan_flops = {inst.getName(): inst for inst in insts if inst.getMaster().getName().startswith(setting("SCAN_FLOP"))}
if any(inst.findITerm("SI").getNet() for inst in scan_flops.values()):
    first_stages = synchroniser_first_stages(block, setting("SCAN_FLOP"))
    seen = set()
    lengths = []
    for index in range(setting("SCAN_CHAINS", int)):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        length = 0
        last = None
        while True:
            sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            flop = next((iterm.getInst() for iterm in sinks if iterm.getMTerm().getName() == "SI"), None)
            if flop is None:
                buffers = [iterm.getInst() for iterm in sinks
                           if iterm.getInst().getMaster().getName().startswith("BUF")]
                if not buffers:
                    break
                net = buffers[0].findITerm("Y").getNet()
                continue
            check(flop.getName() not in seen, f"{flop.getName()} is on two chains")
            seen.add(flop.getName())
            length += 1
            last = flop
            net = flop.findITerm("QN").getNet()
        check(last is not None and reaches_port(net, f"scan_out[{index}]"), f"chain {index} misses its scan_out")
        lengths.append(length)
        check(last is not None and last.getName() not in first_stages,
              f"chain {index} ends on a synchroniser's first stage")
    check(len(seen) == len(scan_flops), f"{len(scan_flops) - len(seen)} scan flops are on no chain")
    check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
    print(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
else:
    print("chains not stitched yet")

# spares: area share, lattice reach in the logic strip, a column in every channel, and the comparators
spares = [inst for inst in insts if inst.getName().startswith("spare_")]
spare_gates = [inst for inst in spares if inst.isDoNotTouch() and not inst.getMaster().getName().startswith("TIE")]
cells = [inst for inst in insts if not is_macro(inst) and not inst.getMaster().getName().startswith("TAPCELL")]
share = sum(inst.getMaster().getArea() for inst in spares) / sum(inst.getMaster().getArea() for inst in cells)
check(share >= setting("SPARE_SHARE", float), f"spare cells are {100 * share:.2f}% of cell area")
reach = 30 * dbu
points = [bounds(inst) for inst in spare_gates]


def near(box, count):
    found = 0
    for point in points:
        if math.hypot(point.xCenter() - box.xCenter(), point.yCenter() - box.yCenter()) <= reach:
            found += 1
            if found >= count:
                return True
    return False


far = [inst.getName() for inst in cells if bounds(inst).yMax() <= strip_top and not near(bounds(inst), 1)]
check(not far, f"{len(far)} cells of the logic strip have no spare within 30 um, such as {far[:3]}")
for left, right in channels:
    check(any(left <= box.xCenter() <= right and box.yMin() >= strip_top for box in points),
          f"no spares in the channel at {um(left):.3f} um")
comparators = [inst for inst in insts if inst.getName().startswith("u_suppress.u_compare_")]
check(comparators and all(near(bounds(inst), 40) for inst in comparators),
      "fewer than 40 spare gates within 30 um of a comparator")
print(f"{len(spares)} spare cells, {100 * share:.2f}% of cell area")

for message in failures:
    print(f"FAIL {message}")
print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} floorplan targets missed")
raise SystemExit(1 if failures else 0)
