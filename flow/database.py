import os
import re

import odb
from openroad import Design, Tech


def setting(name, kind=str):
    return kind(os.environ[name])


# The caller keeps the Tech as long as the Design: the database goes with it.
def open_netlist(netlist):
    tech = Tech()
    tech.readLef(setting("TECH_LEF"))
    for lef in setting("CELL_LEFS").split() + setting("MACRO_LEFS").split():
        tech.readLef(lef)
    for lib in setting("SLOW_LIBS").split():
        tech.readLiberty(lib)
    design = Design(tech)
    design.readVerilog(netlist)
    design.link(setting("DESIGN"))
    return tech, design


def open_database(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def is_macro(inst):
    return inst.getMaster().getType() == "BLOCK"


def snap_down(value, step, origin=0):
    return origin + (value - origin) // step * step


def snap_up(value, step, origin=0):
    return origin + -(-(value - origin) // step) * step


def layer_pitch(block, name):
    layer = block.getTech().findLayer(name)
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "HORIZONTAL":
        return grid.getGridY()
    return grid.getGridX()


def synchroniser_first_stages(block, scan_flop):
    # flops reached from the asynchronous reset pin through buffers only
    found = set()
    nets = [block.findBTerm("rst_n").getNet()]
    while nets:
        for iterm in nets.pop().getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName().startswith(scan_flop) and iterm.getMTerm().getName() == "D":
                found.add(inst.getName())
            elif master.getName().startswith(("BUF", "HB")):
                nets.append(inst.findITerm("Y").getNet())
    return found
