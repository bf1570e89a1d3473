import math
import sys

import odb
from database import is_macro, open_database, setting, snap_down

source, output = sys.argv[1:3]
tech, design = open_database(source)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

gates = {"nand2": "NAND2x1", "nor2": "NOR2x1", "inv": "INVx1", "aoi22": "AOI22x1", "oai21": "OAI21x1",
         "ao22": "AO22x1", "xnor2": "XNOR2x1"}
gates = {name: db.findMaster(f"{cell}_ASAP7_75t_R") for name, cell in gates.items()}
flop = db.findMaster(f"{setting('SCAN_FLOP')}x1_ASAP7_75t_R")
tie = db.findMaster("TIELOx1_ASAP7_75t_R")
flops_per_cluster = 2
cluster_area = (sum(master.getArea() for master in gates.values()) + flops_per_cluster * flop.getArea()
                + tie.getArea()) / dbu**2

insts = list(block.getInsts())
macros = [inst for inst in insts if is_macro(inst)]
cell_area = sum(inst.getMaster().getArea() for inst in insts
                if not is_macro(inst) and not inst.getMaster().getName().startswith("TAPCELL")) / dbu**2
needed = math.ceil(setting("SPARE_SHARE", float) * cell_area / (1 - setting("SPARE_SHARE", float)) / cluster_area)

pitch = int(setting("SPARE_PITCH", float) * dbu)
halo = int(setting("MACRO_HALO", float) * dbu)
row_bottom = min(inst.getBBox().yMin() for inst in macros)
row_top = max(inst.getBBox().yMax() for inst in macros)

# a column up every channel between macro pin edges
sites = []
row = sorted(macros, key=lambda inst: inst.getBBox().xMin())
for west, east in zip(row[0::2], row[1::2]):
    x = (west.getBBox().xMax() + east.getBBox().xMin()) // 2
    count = math.ceil((row_top - row_bottom) / pitch)
    sites += [(x, row_bottom + (row_top - row_bottom) * (2 * index + 1) // (2 * count)) for index in range(count)]

# around the suppression comparators, for the tie-break change
comparators = [inst for inst in insts if inst.getName().startswith("u_suppress.u_compare_")]
centre_x = sum(inst.getLocation()[0] for inst in comparators) // len(comparators)
centre_y = sum(inst.getLocation()[1] for inst in comparators) // len(comparators)
ring = 6
radius = 4 * dbu
sites += [(centre_x + int(radius * math.cos(2 * math.pi * index / ring)),
           centre_y + int(radius * math.sin(2 * math.pi * index / ring))) for index in range(ring)]

# a lattice over the logic strip, no coarser than the pitch and dense enough for the area share
width = core.xMax() - core.xMin()
height = row_bottom - halo - core.yMin()
lattice = max(needed - len(sites), 1)
rows = max(math.ceil(height / pitch), round(math.sqrt(lattice * height / width)))
columns = max(math.ceil(width / pitch), math.ceil(lattice / rows))
sites += [(core.xMin() + width * (2 * column + 1) // (2 * columns), core.yMin() + height * (2 * line + 1) // (2 * rows))
          for line in range(rows) for column in range(columns)]

clock = block.findBTerm("clk").getNet()

# each cluster's flops take the scan enable of the nearest scan flop, a leaf of the enable's tree
scan_flops = [(inst.getLocation(), inst.findITerm("SE").getNet()) for inst in insts
              if inst.getMaster().getName().startswith(setting("SCAN_FLOP"))]


def nearest_scan_enable(x, y):
    return min(scan_flops, key=lambda item: abs(item[0][0] - x) + abs(item[0][1] - y))[1]

rows_by_y = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
row_height = rows_by_y[0].getSite().getHeight()
site_width = rows_by_y[0].getSite().getWidth()


def place(inst, x, y):
    inst.setLocation(snap_down(x, site_width, core.xMin()), snap_down(y, row_height, core.yMin()))
    inst.setPlacementStatus("PLACED")


added = 0.0
untouchable = []
for number, (x, y) in enumerate(sites):
    prefix = f"spare_{number}"
    tie_cell = odb.dbInst_create(block, tie, f"{prefix}_tie")
    tied = odb.dbNet_create(block, f"{prefix}_tied")
    tie_cell.findITerm("L").connect(tied)
    untouchable += [tie_cell, tied]
    place(tie_cell, x, y)
    x += tie.getWidth()

    for name, master in gates.items():
        gate = odb.dbInst_create(block, master, f"{prefix}_{name}")
        for iterm in gate.getITerms():
            if iterm.isInputSignal():
                iterm.connect(tied)
        untouchable.append(gate)
        place(gate, x, y)
        x += master.getWidth()

    # the spare flops stay free for the tree builder, on the free-running clock and in the chains
    scan_enable = nearest_scan_enable(x, y)
    for index in range(flops_per_cluster):
        spare = odb.dbInst_create(block, flop, f"{prefix}_flop_{index}")
        spare.findITerm("D").connect(tied)
        spare.findITerm("CLK").connect(clock)
        spare.findITerm("SE").connect(scan_enable)
        place(spare, x, y + row_height)
        x += flop.getWidth()
    added += cluster_area

print(f"{len(sites)} spare clusters, {added:.1f} um2, {100 * added / (cell_area + added):.2f}% of cell area")
# supplies first: global_connect skips cells that are already dont_touch
design.evalTclString("global_connect")
for item in untouchable:
    item.setDoNotTouch(True)
design.writeDb(output)
