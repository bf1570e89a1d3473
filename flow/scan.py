import re
import sys

import odb
from database import open_database, setting, synchroniser_first_stages

step, source, output = sys.argv[1:4]
tech, design = open_database(source)
block = design.getBlock()
db = block.getDataBase()
scan_flop = setting("SCAN_FLOP")


def net_of_port(name):
    port = block.findBTerm(name)
    if port.getNet() is None:
        port.connect(odb.dbNet_create(block, name))
    return port.getNet()


def replace_flops():
    # DFFHQN and SDFH have the same function pins (D, CLK, QN), so each flop keeps its name and nets
    scan_enable = net_of_port("scan_en")
    count = 0
    for inst in list(block.getInsts()):
        match = re.fullmatch(r"DFFHQN(x\d+)_(ASAP7_75t_\w+)", inst.getMaster().getName())
        if not match:
            continue
        twin = db.findMaster(f"{scan_flop}{match[1]}_{match[2]}")
        name = inst.getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, twin, name)
        for pin, net in nets.items():
            flop.findITerm(pin).connect(net)
        flop.findITerm("SE").connect(scan_enable)
        count += 1
    print(f"replaced {count} flops with {scan_flop}")


def stitch_chains():
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(scan_flop)]
    first_stages = synchroniser_first_stages(block, scan_flop)
    flops.sort(key=lambda inst: (inst.getLocation()[0], inst.getLocation()[1], inst.getName()))
    chains = setting("SCAN_CHAINS", int)
    bounds = [round(index * len(flops) / chains) for index in range(chains + 1)]

    for index in range(chains):
        column = flops[bounds[index]:bounds[index + 1]]

        # up the west half of the column and down the east half, so both ends are near the south edge
        middle = len(column) // 2
        order = sorted(column[:middle], key=lambda inst: inst.getLocation()[1]) + \
            sorted(column[middle:], key=lambda inst: -inst.getLocation()[1])
        if order[-1].getName() in first_stages:
            order[-1], order[-2] = order[-2], order[-1]

        previous = buffered_input(f"scan_in[{index}]", f"scan_in_{index}")
        for flop in order:
            flop.findITerm("SI").connect(previous)
            previous = flop.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"scan_chain_{index}_{flop.getName()}")
                flop.findITerm("QN").connect(previous)

        drive_output(f"scan_out[{index}]", f"scan_out_{index}", previous)
        print(f"chain {index}: {len(order)} flops, {order[0].getName()} to {order[-1].getName()}")


def near_port(inst, port):
    core = block.getCoreArea()
    box = port.getBBox()
    x = min(max(box.xCenter(), core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(box.yCenter(), core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# A new cell or net is named without brackets: a plain bracket reads as a bus bit in the
# netlist and SPEF, apart from the database's escaped names.
def buffered_input(name, plain):
    # a port buffer, as every other input has one
    port = block.findBTerm(name)
    buffer = odb.dbInst_create(block, db.findMaster(setting("PORT_BUFFER")), f"{plain}_buffer")
    buffer.findITerm("A").connect(net_of_port(name))
    buffered = odb.dbNet_create(block, f"{plain}_buffered")
    buffer.findITerm("Y").connect(buffered)
    near_port(buffer, port)
    return buffered


def drive_output(name, plain, net):
    # The RTL ties scan_out low: the buffer nearest the tie takes the chain instead, and the tie goes.
    port = block.findBTerm(name)
    current = port.getNet()
    buffer = None
    driver = None
    while True:
        driver = next((iterm for iterm in current.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            break
        buffer = driver.getInst()
        current = buffer.findITerm("A").getNet()
    if buffer is None:
        buffer = odb.dbInst_create(block, db.findMaster(setting("PORT_BUFFER")), f"{plain}_buffer")
        if driver is not None:
            driver.disconnect()
        buffer.findITerm("Y").connect(current)
        near_port(buffer, port)
    else:
        buffer.findITerm("A").disconnect()
    buffer.findITerm("A").connect(net)
    if driver is not None and not any(iterm.isInputSignal() for iterm in current.getITerms()):
        odb.dbInst_destroy(driver.getInst())
    if not list(current.getITerms()) and not list(current.getBTerms()):
        odb.dbNet_destroy(current)


if step == "replace":
    replace_flops()
elif step == "stitch":
    stitch_chains()
else:
    sys.exit(f"unknown step {step}")

design.evalTclString("global_connect")
design.writeDb(output)
