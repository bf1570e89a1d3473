import argparse
import json
import math
import os
import re
import subprocess
from pathlib import Path

import odb
from openroad import Design, Tech

SPARE = re.compile(r"^(spare_\d+)_(tie|flop_\d+|nand2|nor2|inv|aoi22|oai21|ao22|xnor2)$")
KINDS = {"NAND2x1": "nand2", "NOR2x1": "nor2", "INVx1": "inv", "AOI22x1": "aoi22", "OAI21x1": "oai21",
         "AO22x1": "ao22", "XNOR2x1": "xnor2"}
FLAVOUR = "_ASAP7_75t_R"
# ABC needs a buffer in its library, though a spare cone never uses one
BUFFER = "BUFx2"
MAPPINGS = ["", "+strash;dch;map -a", "+strash;&get -n;&dch -f;&nf -R 1000;&put"]


def words(name):
    return os.environ[name].split()


# the caller keeps the Tech as long as the Design: the database goes with it
def open_block(path):
    tech = Tech()
    if str(path).endswith(".def"):
        for lef in [os.environ["TECH_LEF"]] + words("CELL_LEFS") + words("MACRO_LEFS"):
            tech.readLef(lef)
    design = Design(tech)
    if str(path).endswith(".def"):
        design.readDef(str(path))
    else:
        design.readDb(str(path))
    return tech, design, design.getBlock()


def find_net(block, name):
    # a bit of a bus keeps its brackets, an escaped name has them escaped in the database
    net = block.findNet(name)
    if net is None:
        net = block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
    return net


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def net_points(net):
    points = [centre(iterm.getInst().getBBox()) for iterm in net.getITerms()]
    points += [centre(bterm.getBBox()) for bterm in net.getBTerms()]
    return points


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def mean(points):
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


def verilog_function(function, pins):
    # a liberty function as a Verilog expression over the signals on its pins, with 0 on an open input
    out = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()]", function):
        operand = token[0].isalpha() or token[0] == "_"
        if out and (operand or token in ("(", "!")) and out[-1] not in ("~", "&", "|", "^", "("):
            out.append("&")
        out.append(pins.get(token, "1'b0") if operand else {"!": "~", "*": "&", "+": "|"}.get(token, token))
    return " ".join(out)


def spare_liberty(libraries, folder):
    # the spare cells alone, under the first library's header, whose templates the others share
    path = folder / "spares.lib"
    if path.is_file():
        return path
    wanted = {kind + FLAVOUR for kind in list(KINDS) + [BUFFER]}
    header = None
    groups = {}
    for library in libraries:
        lines = Path(library).read_text(errors="replace").splitlines(keepends=True)
        first = next(index for index, line in enumerate(lines) if re.match(r"\s*cell\s*\(", line))
        if header is None:
            header = lines[:first]
        index = first
        while index < len(lines):
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", lines[index])
            if not match:
                index += 1
                continue
            depth = 0
            end = index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                end += 1
                if depth == 0:
                    break
            if match[1] in wanted:
                groups[match[1]] = "".join(lines[index:end])
            index = end
    missing = wanted - set(groups)
    if missing:
        raise SystemExit(f"no liberty for the spare cells {sorted(missing)}")
    path.write_text("".join(header) + "".join(groups[name] for name in sorted(groups)) + "}\n")
    return path


# a cone mapped by yosys onto the spare cells alone
def map_cone(point, index, folder, libraries):
    folder = folder / "mapping"
    folder.mkdir(exist_ok=True)
    leaves = [leaf["id"] for leaf in point["leaves"]]
    lines = [f"module patch ({', '.join(leaves + ['y'])});"]
    lines += [f"  input {leaf};" for leaf in leaves] + ["  output y;"]
    for gate in point["gates"]:
        lines.append(f"  wire {gate['id']} = {verilog_function(gate['function'], gate['inputs'])};")
    lines += [f"  assign y = {point['output']};", "endmodule", ""]
    source = folder / f"cone{index}.v"
    source.write_text("\n".join(lines))

    # A cluster holds one gate of each type, so of ABC's mappings the one with the fewest gates of any
    # one type is taken, then the one with the fewest gates.
    best = None
    for number, script in enumerate(MAPPINGS):
        stem = folder / f"cone{index}_{number}"
        abc = f"abc -liberty {spare_liberty(libraries, folder)}" + (f' -script "{script}"' if script else "")
        commands = [f"read_verilog {source}", "hierarchy -top patch", "proc", "flatten", "opt", "techmap", "opt",
                    abc, "opt_clean -purge", f"write_json {stem}.json", f"write_verilog -noattr {stem}.v"]
        Path(f"{stem}.ys").write_text("\n".join(commands) + "\n")
        subprocess.run(["yosys", "-q", "-l", f"{stem}.log", "-s", f"{stem}.ys"], check=True)
        mapped = read_mapped(Path(f"{stem}.json"), point["name"])
        counts = {}
        for cell in mapped:
            counts[cell["kind"]] = counts.get(cell["kind"], 0) + 1
        score = (max(counts.values()), len(mapped))
        print(f"{point['name']}: mapping {number} gives {len(mapped)} gates {counts}")
        if best is None or score < best[0]:
            best = (score, mapped)
    return best[1]


def read_mapped(path, name):
    module = json.loads(path.read_text())["modules"]["patch"]
    names = {}
    for port, info in module["ports"].items():
        names[info["bits"][0]] = port
    mapped = []
    for cell in sorted(module["cells"].values(), key=lambda cell: cell["type"]):
        kind = KINDS.get(cell["type"].removesuffix(FLAVOUR))
        if kind is None:
            raise SystemExit(f"cone {name}: {cell['type']} is no spare type")
        connections = {}
        for pin, bits in cell["connections"].items():
            bit = bits[0]
            connections[pin] = bit if isinstance(bit, str) else names.get(bit, f"n{bit}")
        mapped.append({"kind": kind, "master": cell["type"], "pins": connections})
    # every spare type has its output on Y
    if "y" not in {cell["pins"].get("Y") for cell in mapped}:
        raise SystemExit(f"cone {name}: the mapped cone's output is not a gate's")
    return mapped


def m1_rects(wire, layer):
    # the wire's shapes on the layer (M1 or any other), via enclosures included
    rects = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                rects += [(part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                          for part in via.getBoxes() if part.getTechLayer() == layer]
            elif box.getTechLayer() == layer:
                rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return rects


def subtract(rect, cutters):
    # the parts of a rectangle that no cutter covers, as rectangles
    pieces = [rect]
    for cutter in cutters:
        remaining = []
        for x1, y1, x2, y2 in pieces:
            if cutter[2] <= x1 or x2 <= cutter[0] or cutter[3] <= y1 or y2 <= cutter[1]:
                remaining.append((x1, y1, x2, y2))
                continue
            if y1 < cutter[1]:
                remaining.append((x1, y1, x2, cutter[1]))
            if cutter[3] < y2:
                remaining.append((x1, cutter[3], x2, y2))
            low, high = max(y1, cutter[1]), min(y2, cutter[3])
            if x1 < cutter[0]:
                remaining.append((x1, low, cutter[0], high))
            if cutter[2] < x2:
                remaining.append((cutter[2], low, x2, high))
        pieces = remaining
    return pieces


def guard_pins(block, names, layer):
    # For this session only, the masters of cells on changed nets get M1 blockages just past every
    # signal pin (clear of all pins by a grid unit), so that the router's pin access keeps its via
    # pads inside the pins.
    pad = max(abs(box.yMax() - box.yMin()) for box in block.getTech().findVia("VIA12").getBoxes()
              if box.getTechLayer() == layer) // 2
    masters = {iterm.getInst().getMaster().getName(): iterm.getInst().getMaster()
               for name in names if block.findNet(name) is not None
               for iterm in block.findNet(name).getITerms()}
    guarded = 0
    for master in masters.values():
        pins = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for mterm in master.getMTerms()
                for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer() == layer]
        signal = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for mterm in master.getMTerms()
                  if mterm.getSigType() not in ("POWER", "GROUND")
                  for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer() == layer]
        clear = [(x1 - 1, y1 - 1, x2 + 1, y2 + 1) for x1, y1, x2, y2 in pins]
        for x1, y1, x2, y2 in signal:
            zones = [(x1, y2, x2, y2 + pad), (x1, y1 - pad, x2, y1), (x1 - pad, y1, x1, y2), (x2, y1, x2 + pad, y2)]
            for zone in zones:
                for piece in subtract(zone, clear):
                    odb.dbBox_create(master, layer, *piece)
                    guarded += 1
    print(f"{guarded} M1 blockages next to the pins of {len(masters)} masters")


def pin_stubs(block, names, layer):
    # Metal of a changed net on the first layer stays as it was in A, as a stub on the pin that it
    # touches, so that the layer's mask is unchanged. Enclosures inside a pin shape add nothing.
    bucket = 2000
    grid = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        for x in range(box.xMin() // bucket, box.xMax() // bucket + 1):
            for y in range(box.yMin() // bucket, box.yMax() // bucket + 1):
                grid.setdefault((x, y), []).append(inst)
    stubs = []
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        for rect in m1_rects(net.getWire(), layer):
            owner = None
            pins = []
            near = {inst.getName(): inst for corner in ((rect[0], rect[1]), (rect[2], rect[3]))
                    for inst in grid.get((corner[0] // bucket, corner[1] // bucket), [])}
            for inst in near.values():
                for iterm in inst.getITerms():
                    for shape_layer, pin in iterm.getGeometries():
                        if shape_layer != layer or pin.xMax() < rect[0] or rect[2] < pin.xMin() or \
                                pin.yMax() < rect[1] or rect[3] < pin.yMin():
                            continue
                        owner = (inst.getName(), iterm.getMTerm().getName())
                        pins.append((pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()))
            inside = not subtract(rect, pins)
            if not inside:
                stubs.append({"pin": owner, "net": name, "rect": rect})
    return stubs


def free_spares(block):
    pools = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if not match or match[2] == "tie":
            continue
        cluster, kind = match[1], match[2]
        tied = f"{cluster}_tied"
        free = True
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            name = iterm.getMTerm().getName()
            if kind.startswith("flop"):
                free = free and not (name == "D" and (net is None or net.getName() != tied))
            elif iterm.isInputSignal():
                free = free and net is not None and net.getName() == tied
            elif iterm.isOutputSignal():
                free = free and net is None
        if free:
            pools.setdefault("flop" if kind.startswith("flop") else kind, []).append(inst)
    return pools


def take(pools, kind, anchor):
    if not pools.get(kind):
        raise SystemExit(f"no free spare {kind} left")
    best = min(pools[kind], key=lambda inst: distance(centre(inst.getBBox()), anchor))
    pools[kind].remove(best)
    return best


def release(inst):
    # the spare step marks spares and their ties dont_touch, which odb enforces on every connection
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)


def reconnect(iterm, net, changed):
    old = iterm.getNet()
    if old is not None:
        changed.add(old.getName())
        iterm.disconnect()
    if net is not None:
        iterm.connect(net)
        changed.add(net.getName())


def patch(arguments):
    tech, design, block = open_block(arguments.database)
    dbu = block.getDbUnitsPerMicron()
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    cones = json.loads(arguments.cones.read_text())
    points = cones["points"]
    if cones["unexplained"]:
        raise SystemExit(f"endpoints the cones do not explain: {cones['unexplained']}")
    libraries = [library for library in words("SLOW_LIBS") if "_RVT_" in library]
    pools = free_spares(block)
    print("free spares: " + ", ".join(f"{len(pool)} {kind}" for kind, pool in sorted(pools.items())))

    # every point's cone in spare types
    for index, point in enumerate(points):
        point["mapped"] = map_cone(point, index, folder, libraries)

    # the logic that each point serves, as the pins of its old net and of its leaves' first choices
    for point in points:
        places = []
        if point["old_net"]:
            old = find_net(block, point["old_net"])
            if old is None:
                raise SystemExit(f"no net {point['old_net']} in {arguments.database}")
            places += net_points(old)
        for leaf in point["leaves"]:
            if "old_nets" in leaf:
                net = find_net(block, leaf["old_nets"][0])
                if net is None:
                    raise SystemExit(f"no net {leaf['old_nets'][0]} in {arguments.database}")
                places += net_points(net)
        point["anchor"] = mean(places)

    # a spare flop for every new register, nearest the points that read or load it
    flops = {}
    for point in points:
        if point["kind"] == "register":
            register = point["name"].rsplit("/", 1)[0]
            related = [other["anchor"] for other in points if other is point or any(
                leaf.get("cut") == f"register {register}" for leaf in other["leaves"])]
            flops[register] = take(pools, "flop", mean(related))
    for point in points:
        related = [centre(flops[register].getBBox()) for register in flops
                   if point["name"].startswith(register + "/")
                   or any(leaf.get("cut") == f"register {register}" for leaf in point["leaves"])]
        if related:
            point["anchor"] = mean([point["anchor"]] * 2 + related)

    # connect each point's spares
    changed = set()
    used = []
    for index, point in enumerate(points):
        anchor = point["anchor"]
        signals = {}
        for leaf in point["leaves"]:
            if "old_nets" in leaf:
                candidates = [find_net(block, name) for name in leaf["old_nets"]]
                candidates = [net for net in candidates if net is not None]
                signals[leaf["id"]] = min(candidates, key=lambda net: min(
                    distance(place, anchor) for place in net_points(net)))
            elif leaf.get("cut", "").startswith("register ") and leaf["cut"][9:] in flops:
                flop = flops[leaf["cut"][9:]]
                release(flop)
                output = flop.findITerm("QN")
                if output.getNet() is None:
                    reconnect(output, odb.dbNet_create(block, f"eco_b_{index}_qn"), changed)
                signals[leaf["id"]] = output.getNet()
            else:
                raise SystemExit(f"leaf {leaf} of {point['name']} is neither a net of A nor a new register")

        # the point's own net
        if point["kind"] == "register":
            register, pin = point["name"].rsplit("/", 1)
            flop = flops[register]
            release(flop)
            output = odb.dbNet_create(block, f"eco_b_{index}_{pin.lower()}")
            reconnect(flop.findITerm(pin), output, changed)
            used.append((point, flop, distance(centre(flop.getBBox()), anchor)))
        else:
            old = find_net(block, point["old_net"])
            if old in signals.values():
                # the old value is an input of the new one, so the readers move to a new net
                output = odb.dbNet_create(block, f"eco_b_{index}_{re.sub(r'[^A-Za-z0-9_]', '_', point['old_net'])}")
                for iterm in list(old.getITerms()):
                    if iterm.isInputSignal():
                        reconnect(iterm, output, changed)
            else:
                output = old
                for iterm in list(old.getITerms()):
                    if iterm.isOutputSignal():
                        print(f"{point['name']}: {iterm.getInst().getName()} no longer drives {old.getName()}")
                        reconnect(iterm, None, changed)
        if output.getSigType() == "CLOCK":
            raise SystemExit(f"{output.getName()} is a clock net")
        signals["y"] = output

        for cell in point["mapped"]:
            spare = take(pools, cell["kind"], anchor)
            release(spare)
            tied = block.findNet(spare.getName().rsplit("_", 1)[0] + "_tied")
            for pin, signal in cell["pins"].items():
                if signal == "0":
                    net = tied
                elif signal == "1":
                    raise SystemExit(f"{point['name']}: a constant 1 needs a spare of its own")
                else:
                    if signal not in signals:
                        signals[signal] = odb.dbNet_create(block, f"eco_b_{index}_{signal}")
                    net = signals[signal]
                reconnect(spare.findITerm(pin), net, changed)
            cell["instance"] = spare.getName()
            used.append((point, spare, distance(centre(spare.getBBox()), anchor)))

    # every net whose pins changed is routed again, and no clock net may be among them
    clocks = [name for name in changed if block.findNet(name).getSigType() == "CLOCK" or any(
        iterm.getMTerm().getSigType() == "CLOCK" for iterm in block.findNet(name).getITerms())]
    if clocks:
        raise SystemExit(f"clock nets would change: {clocks}")
    first = block.getTech().findLayer("M1")
    stubs = pin_stubs(block, sorted(changed), first)
    for number, stub in enumerate(stubs):
        if stub["pin"] is None:
            continue
        iterm = block.findInst(stub["pin"][0]).findITerm(stub["pin"][1])
        if iterm.getNet() is None:
            reconnect(iterm, odb.dbNet_create(block, f"eco_b_open_{number}"), changed)
        stub["net"] = iterm.getNet().getName()
    (folder / "stubs.json").write_text(json.dumps({"width": first.getWidth(), "stubs": stubs}, indent=1) + "\n")
    print(f"{len(stubs)} shapes on M1 of the changed nets stay as stubs")
    for name in sorted(changed):
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    (folder / "changed_nets.txt").write_text("".join(f"{name}\n" for name in sorted(changed)))

    report = []
    units = {}
    for point, inst, reach in used:
        units.setdefault(point["name"].split(".")[0], []).append((point, inst, reach))
    for unit, items in sorted(units.items()):
        gates = [item for item in items if not SPARE.match(item[1].getName())[2].startswith("flop")]
        report.append(f"{unit}: {len(gates)} spare gates, {len(items) - len(gates)} spare flops, "
                      f"farthest {max(reach for _, _, reach in items) / dbu:.1f} um from the logic served")
        for point, inst, reach in items:
            x, y = centre(inst.getBBox())
            report.append(f"  {inst.getName():18s} {inst.getMaster().getName():22s} at ({x / dbu:.2f}, {y / dbu:.2f}), "
                          f"{reach / dbu:.1f} um from {point['name']}")
    report.append(f"{len(changed)} nets change and are routed again")
    (folder / "patch.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    design.evalTclString(f"write_def {folder / 'patched.def'}")

    # the patched netlist, for a comparison with B's, with each new register under its spare flop's name
    physical = [master.getName() for library in block.getDataBase().getLibs() for master in library.getMasters()
                if master.getName().startswith(("FILLER", "TAPCELL"))]
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {folder / 'patched.v'}")
    (folder / "renames.txt").write_text("".join(f"{flop.getName()}={register}\n" for register, flop in flops.items()))


# Routing runs in a scratch session from the DEF. Every held net is made special, with its shapes as
# special wires, so that the router sees them as fixed metal and routes only the changed nets.
# The router checks no corner spacing against special wiring, so a session of its own then checks
# the spliced wiring as ordinary nets (step check). The spots of its markers, and of any M1 metal
# past the pins, are blocked on their layer in a fresh routing session, which routes the changed nets
# again; the blockages exist only in the routing sessions.
def route(arguments):
    folder = arguments.folder
    blocked = folder / "blocked.json"
    blocked.write_text("[]")
    attempts = 8
    command = ["openroad", "-python", "-no_splash", "-threads", os.environ.get("THREADS", "4"), "-exit", __file__]
    for attempt in range(1, attempts + 1):
        with open(folder / f"route_{attempt}.log", "w") as log:
            subprocess.run(command + ["route-once", str(folder)], stdout=log, stderr=subprocess.STDOUT, check=True)
        result = json.loads((folder / "route_once.json").read_text())
        print(f"routing {attempt}: {result['routed']} nets routed, {result['markers']} router markers, "
              f"{len(result['outside'])} pieces of M1 outside the pins")
        spots = json.loads(blocked.read_text())
        if result["outside"]:
            for x1, y1, x2, y2 in result["outside"]:
                x1, x2 = (x1 + 1, x2 - 1) if x2 - x1 >= 4 else (x1, x2)
                y1, y2 = (y1 + 1, y2 - 1) if y2 - y1 >= 4 else (y1, y2)
                spots.append({"layer": "M1", "rect": [x1, y1, x2, y2], "why": "M1 past a pin"})
        else:
            with open(folder / f"check_{attempt}.log", "w") as log:
                subprocess.run(command + ["check", str(folder)], stdout=log, stderr=subprocess.STDOUT, check=True)
            markers = json.loads((folder / "markers.json").read_text())
            print(f"routing {attempt}: {len(markers)} rule-check markers on the changed nets")
            if not markers and not result["markers"]:
                return
            if not markers:
                raise SystemExit(f"the router leaves {result['markers']} markers, see {folder / 'drc.rpt'}")
            grow = 5
            for marker in markers:
                x1, y1, x2, y2 = marker["rect"]
                print(f"  blocked: {marker['type']} on {marker['layer']}, {' and '.join(marker['nets'])}, "
                      f"at {marker['rect']}")
                spots.append({"layer": marker["layer"], "rect": [x1 - grow, y1 - grow, x2 + grow, y2 + grow],
                              "why": marker["type"]})
        blocked.write_text(json.dumps(spots, indent=1))
    raise SystemExit(f"the changed nets are not clean after {attempts} routings, see {folder}")


def route_once(arguments):
    folder = arguments.folder
    tech, design, block = open_block(folder / "patched.def")
    changed = set((folder / "changed_nets.txt").read_text().split())
    held = 0
    shapes = 0
    for net in block.getNets():
        if net.getName() in changed:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            continue
        if net.isSpecial():
            continue
        wire = net.getWire()
        net.setSpecial()
        held += 1
        if wire is None:
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    x, y = box.getViaXY()
                    odb.dbSBox_create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      "NONE")
                shapes += 1
        odb.dbWire_destroy(wire)
    print(f"{held} nets held as special wiring ({shapes} shapes), {len(changed)} nets to route")

    minimum, maximum = os.environ["MIN_ROUTING_LAYER"], os.environ["MAX_ROUTING_LAYER"]
    design.evalTclString(f"set_routing_layers -signal {minimum}-{maximum}")
    adjustments = words("LAYER_ADJUSTMENTS")
    for layer, value in zip(adjustments[0::2], adjustments[1::2]):
        design.evalTclString(f"set_global_routing_layer_adjustment {layer} {value}")
    design.evalTclString(f"set_thread_count {os.environ.get('THREADS', '4')}")

    # The router's via pads on M1 can reach past the pin, which would change the M1 mask: the masters
    # of cells on changed nets get M1 blockages next to their pins, and the spots found by earlier
    # routings are blocked too.
    first = block.getTech().findLayer("M1")
    guard_pins(block, changed, first)
    for spot in json.loads((folder / "blocked.json").read_text()):
        odb.dbObstruction_create(block, block.getTech().findLayer(spot["layer"]), *spot["rect"])
        print(f"blocked on {spot['layer']} at {spot['rect']}: {spot['why']}")
    stubs = {}
    for stub in json.loads((folder / "stubs.json").read_text())["stubs"]:
        stubs.setdefault(stub["net"], []).append(tuple(stub["rect"]))
    design.evalTclString("global_route -congestion_iterations 50 -verbose")
    design.evalTclString(f"detailed_route -output_drc {folder / 'drc.rpt'} -verbose 1")
    outside = []
    for name in sorted(changed):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        pins = [(pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()) for iterm in net.getITerms()
                for layer, pin in iterm.getGeometries() if layer == first] + stubs.get(name, [])
        for rect in m1_rects(net.getWire(), first):
            outside += subtract(rect, pins)
    design.evalTclString(f"write_def {folder / 'routed.def'}")

    unrouted = [name for name in changed if block.findNet(name) is not None
                and block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) > 1]
    if unrouted:
        raise SystemExit(f"nets left unrouted: {unrouted}")
    markers = (folder / "drc.rpt").read_text().count("violation type")
    routed = sum(1 for name in changed if block.findNet(name) is not None and block.findNet(name).getWire() is not None)
    (folder / "route_once.json").write_text(json.dumps({"routed": routed, "markers": markers, "outside": outside}))
    print(f"{routed} nets routed, {markers} router markers, {len(outside)} pieces of M1 outside the pins")


def def_nets(path):
    # the NETS section of a DEF, each net's text by name
    text = Path(path).read_text()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    blocks = {}
    order = []
    current = []
    for line in text[start.end():end + 1].splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            blocks[name] = "".join(current)
            order.append(name)
            current = []
    return text, start, end, blocks, order


def spliced_text(folder):
    # the patched DEF with the changed nets' wiring from the routing session, and their M1 stubs
    text, start, end, patched, order = def_nets(folder / "patched.def")
    _, _, _, routed, _ = def_nets(folder / "routed.def")
    changed = set((folder / "changed_nets.txt").read_text().split())
    names = {name.replace("\\", ""): name for name in order}
    taken = 0
    for name in order:
        plain = name.replace("\\", "")
        if plain in changed or name in changed:
            if name not in routed:
                raise SystemExit(f"net {name} is not among the routed nets")
            patched[name] = routed[name]
            taken += 1
    del names

    # the first layer's stubs go back on their nets
    stubs = json.loads((folder / "stubs.json").read_text())
    width, stubs = stubs["width"], stubs["stubs"]
    by_net = {}
    for stub in stubs:
        by_net.setdefault(stub["net"], []).append(stub["rect"])
    for name, rects in by_net.items():
        if name not in patched:
            raise SystemExit(f"stub on net {name}, which the DEF lacks")
        entry = patched[name].rstrip()
        if not entry.endswith(";"):
            raise SystemExit(f"net {name} does not end its DEF entry")
        entry = entry[:-1].rstrip()
        for rect in rects:
            # A via pad as wide as the layer is written as a short segment, whose ends extend by half the
            # width, because extraction stops on a rectangle standing alone in a net's wire.
            keyword = "NEW" if "+ ROUTED" in entry else "+ ROUTED"
            half = (rect[2] - rect[0]) // 2
            if rect[2] - rect[0] != width or rect[3] - rect[1] < width:
                raise SystemExit(f"stub {rect} on {name} is no via pad of the M1 width")
            entry += (f"\n      {keyword} M1 ( {rect[0] + half} {rect[1] + half} ) "
                      f"( * {rect[3] - half} )")
        patched[name] = entry + " ;\n"
    body = "".join(patched[name] for name in order)
    return text[:start.end()] + body + text[end + 1:], taken, len(order)


def splice(arguments):
    folder = arguments.folder
    spliced, taken, count = spliced_text(folder)
    (folder / "spliced.def").write_text(spliced)
    print(f"{taken} routed nets spliced into {count}")
    tech, design, block = open_block(folder / "spliced.def")
    design.evalTclString("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
    design.evalTclString("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
    design.evalTclString("global_connect")

    # DEF keeps no dont_touch, which the spare step set on every spare and tie
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            inst.setDoNotTouch(True)
            if match[2] == "tie" and inst.findITerm("L").getNet() is not None:
                inst.findITerm("L").getNet().setDoNotTouch(True)
    design.writeDb(str(arguments.output))


# The routing session holds the other nets as special wiring, and the router checks no corner
# spacing against special wiring. This step reads the spliced wiring as ordinary nets, as a routed
# block is, and runs the router's own rule check around the changed nets. The markers that touch
# a changed net are written for the routing session, which blocks their spots and routes again.
def check(arguments):
    folder = arguments.folder
    spliced, _, _ = spliced_text(folder)
    (folder / "check.def").write_text(spliced)
    tech, design, block = open_block(folder / "check.def")
    changed = set((folder / "changed_nets.txt").read_text().split())
    plain = {name.replace("\\", "") for name in changed}
    reach = 1000
    boxes = []
    for name in sorted(changed):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        rects = [rect for layer in ("M2", "M3", "M4", "M5", "M6", "M7")
                 for rect in m1_rects(net.getWire(), block.getTech().findLayer(layer))]
        if rects:
            boxes.append([min(rect[0] for rect in rects) - reach, min(rect[1] for rect in rects) - reach,
                          max(rect[2] for rect in rects) + reach, max(rect[3] for rect in rects) + reach])
    merged = []
    for box in sorted(boxes):
        for other in merged:
            if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                other[:] = [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]),
                            max(box[3], other[3])]
                break
        else:
            merged.append(box)
    if block.getGCellGrid() is None:
        grid = odb.dbGCellGrid_create(block)
        die = block.getDieArea()
        step = 3000
        grid.addGridPatternX(die.xMin(), die.dx() // step, step)
        grid.addGridPatternY(die.yMin(), die.dy() // step, step)
    design.evalTclString(f"set_thread_count {os.environ.get('THREADS', '4')}")
    markers = []
    units = block.getDbUnitsPerMicron()
    for index, box in enumerate(merged):
        report = folder / f"check_{index}.rpt"
        design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {report} "
                             f"-marker_name check_{index}")
        text = report.read_text() if report.exists() else ""
        found = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                           r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
        if text.count("violation type") != len(found):
            raise SystemExit(f"{report}: {text.count('violation type')} markers, {len(found)} read")
        for kind, sources, x1, y1, x2, y2, layer in found:
            nets = [source[4:].replace("\\", "") for source in sources.split() if source.startswith("net:")]
            markers.append({"type": kind, "layer": layer, "nets": nets,
                            "rect": [round(float(value) * units) for value in (x1, y1, x2, y2)],
                            "changed": any(net in plain for net in nets)})
    ours = [marker for marker in markers if marker["changed"]]
    (folder / "markers.json").write_text(json.dumps(ours, indent=1))
    print(f"rule check in {len(merged)} windows around the changed nets: {len(markers)} markers, "
          f"{len(ours)} of them on a changed net")
    for marker in ours:
        print(f"  {marker['type']} on {marker['layer']}: {' and '.join(marker['nets'])} at {marker['rect']}")


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    return match[1] if match else ""


# A's DEF against B's, with the same cells, pins and supplies and the same wires on every net but the
# changed ones
def held(arguments):
    before = Path(arguments.before).read_text()
    after = Path(arguments.after).read_text()
    failures = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if def_section(before, section) != def_section(after, section):
            failures.append(f"{section} differ")
    _, _, _, old, old_order = def_nets(arguments.before)
    _, _, _, new, new_order = def_nets(arguments.after)
    changed = set((arguments.folder / "changed_nets.txt").read_text().split())
    moved = [name for name in old_order if name not in changed and new.get(name) != old[name]]
    added = [name for name in new_order if name not in old and name not in changed]
    clocks = [name for name in moved if "clk" in name or "clock" in name]
    print(f"{len(old_order)} nets in A, {len(new_order)} in B, {len(changed)} changed; "
          f"{len(moved)} others differ ({len(clocks)} of them clock nets), {len(added)} others are new")
    for name in moved[:20] + added[:20]:
        print(f"  {name}")
    if moved or added:
        failures.append(f"{len(moved) + len(added)} held nets differ")
    if failures:
        raise SystemExit("held wiring: " + ", ".join(failures))
    print("held wiring: every net but the changed ones, the cells, pins and supplies are as in A")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["patch", "route", "route-once", "check", "splice", "held"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--database", type=Path, help="patch: stepping A's final database")
    parser.add_argument("--cones", type=Path, help="patch: the changed cones from eco/changed_cones.py")
    parser.add_argument("--output", type=Path, help="splice: the patched and routed database")
    parser.add_argument("--before", type=Path, help="held: stepping A's final DEF")
    parser.add_argument("--after", type=Path, help="held: stepping B's final DEF")
    arguments = parser.parse_args()
    {"patch": patch, "route": route, "route-once": route_once, "check": check, "splice": splice,
     "held": held}[arguments.step](arguments)


if __name__ == "__main__":
    main()
