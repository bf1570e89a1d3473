import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb
from database import is_macro, natural_key, open_database

WIDTH_PX = 1200

# units in the order of the data flow
UNIT_COLORS = {
    "u_pixel_in": 0x4e79a7,
    "u_line_buffer": 0xf28e2b,
    "u_window": 0xe15759,
    "u_fast": 0x76b7b2,
    "u_harris": 0xb07aa1,
    "u_descriptor": 0xedc948,
    "u_suppress": 0x59a14f,
    "u_keypoint_list": 0xff9da7,
    "u_record_out": 0x9c755f,
    "u_command": 0x17becf,
    "u_reset_sync": 0xbcbd22,
}
NEUTRAL_COLORS = {
    "clock tree": 0x202020,
    "spare": 0x7c7c7c,
    "port buffer": 0xb09a74,
    "repair buffer": 0xb4b4b4,
}
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such database")
    tech, design = open_database(path)
    block = design.getBlock()
    if block is None or not block.getInsts():
        sys.exit(f"{path}: no instances")
    return tech, design, block


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not is_macro(inst) and not inst.getMaster().getType().startswith(PHYSICAL_ONLY)]


def macros(block):
    return sorted((inst for inst in block.getInsts() if is_macro(inst)), key=lambda inst: inst.getBBox().xMin())


def cell_class(inst):
    name = inst.getName()
    if name.startswith("spare_"):
        return "spare"
    unit = re.split(r"[./]", name, maxsplit=1)[0]
    if unit in UNIT_COLORS:
        return unit
    if unit.startswith("u_"):
        sys.exit(f"{name}: unit {unit} has no colour")
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None]
    if any(net.getSigType() == "CLOCK" for net in nets):
        return "clock tree"
    if any(net.getSigType() == "SIGNAL" and net.getBTerms() for net in nets):
        return "port buffer"
    return "repair buffer"


def class_label(name):
    return name.removeprefix("u_").replace("_", " ")


def macro_label(inst):
    unit, _, rest = inst.getName().partition(".")
    bank = re.match(r"u_bank(\d+)", rest)
    if bank:
        return f"LB{bank.group(1)}"
    if unit == "u_keypoint_list":
        size = re.search(r"\d+x\d+", inst.getMaster().getName())
        return f"list {size.group() if size else inst.getMaster().getName()}"
    return class_label(rest.split(".")[0])


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_point(term):
    if isinstance(term, odb.dbBTerm):
        return centre(term.getBBox())
    found, x, y = term.getAvgXY()
    return (x, y) if found else centre(term.getInst().getBBox())


def driver_and_loads(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    for bterm in net.getBTerms():
        (drivers if bterm.getIoType() == "INPUT" else loads).append(bterm)
    return drivers[:1], loads


def flylines(net):
    drivers, loads = driver_and_loads(net)
    if not drivers:
        return []
    start = pin_point(drivers[0])
    return [(start, pin_point(load)) for load in loads]


def wire_segments(net):
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            box = shape.shape.getBox()
            x, y = centre(box)
            if box.dx() >= box.dy():
                segments.append(((box.xMin(), y), (box.xMax(), y)))
            else:
                segments.append(((x, box.yMin()), (x, box.yMax())))
    return segments


# routed wires where the net has them, else straight lines from the driver to every load
def net_segments(net):
    return wire_segments(net) if net.getWire() is not None else flylines(net)


class Picture:
    def __init__(self, block):
        self.block = block
        self.micron = block.getDbUnitsPerMicron()
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / self.micron
        self.cell = self.layout.create_cell(block.getName())
        self.styles = []
        self.font = kdb.TextGenerator.default_generator()
        self.font_height = self.font.text("X", self.layout.dbu, 1.0).bbox().height()
        die = block.getDieArea()
        self.die = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.bottom = self.die.bottom

    # layers are drawn in the order they are made, the last on top
    def layer(self, color):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, color))
        return self.cell.shapes(index)

    def box(self, shapes, box):
        shapes.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def frame(self, shapes, box, width):
        if not isinstance(box, kdb.Box):
            box = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        shapes.insert(kdb.Region(box) - kdb.Region(box.enlarged(-round(width * self.micron))))

    def mark(self, shapes, point, size):
        x, y = point
        shapes.insert(kdb.Box(x, y, x, y).enlarged(round(size / 2 * self.micron)))

    def line(self, shapes, segment, width):
        (x0, y0), (x1, y1) = segment
        shapes.insert(kdb.Path([kdb.Point(x0, y0), kdb.Point(x1, y1)], round(width * self.micron), 0, 0, True))

    def dash(self, shapes, box, width):
        self.line(shapes, ((box.left, box.center().y), (box.right, box.center().y)), width)

    def lettering(self, string, height, vertical=False):
        region = self.font.text(string, self.layout.dbu, height * self.micron / self.font_height)
        return region.transformed(kdb.Trans(1, False, 0, 0)) if vertical else region

    def text(self, shapes, region, x, y, centred=False):
        bounds = region.bbox()
        left = bounds.center().x if centred else bounds.left
        shapes.insert(region.moved(x - left, y - bounds.center().y))
        return bounds.width()

    # labels inside the macros, turned when they do not fit across, on a clear ground if asked
    def macros(self, fill, frame, label_color, ground=None):
        body = self.layer(fill) if fill is not None else None
        edges = self.layer(frame)
        clear = self.layer(ground) if ground is not None else None
        labels = self.layer(label_color)
        for inst in macros(self.block):
            box = inst.getBBox()
            if body is not None:
                self.box(body, box)
            self.frame(edges, box, 0.5)
            label = macro_label(inst)
            height = 4.5
            room = box.xMax() - box.xMin() - 2 * self.micron
            vertical = self.lettering(label, height).bbox().width() > room
            if vertical:
                room = box.yMax() - box.yMin() - 2 * self.micron
            height = min(height, height * room / self.lettering(label, height).bbox().width())
            region = self.lettering(label, height, vertical)
            if clear is not None:
                self.text(clear, region.sized(round(0.8 * self.micron)), *centre(box), centred=True)
            self.text(labels, region, *centre(box), centred=True)

    def outline(self):
        self.frame(self.layer(0xa0a0a0), self.block.getCoreArea(), 0.3)
        self.frame(self.layer(0x000000), self.die, 0.6)

    # each entry is a label and a function that draws its swatch into a box
    def legend(self, entries, height=3.6):
        labels = self.layer(0x202020)
        gap = 5 * self.micron
        size = round(height * self.micron)
        step = round(1.9 * size)
        x = self.die.left
        y = self.die.bottom - gap
        for label, swatch in entries:
            region = self.lettering(label, height)
            width = (size + size // 2 if swatch else 0) + region.bbox().width()
            if x > self.die.left and x + width > self.die.right:
                x = self.die.left
                y -= step
            if swatch:
                swatch(kdb.Box(x, y - size, x + size, y))
                x += size + size // 2
            x += self.text(labels, region, x, y - size // 2) + gap
        self.bottom = y - step

    def save(self, path):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        for index, color in self.styles:
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "false")
        margin = 3 * self.micron
        target = kdb.Box(self.die.left - margin, self.bottom - margin, self.die.right + margin, self.die.top + margin)
        target = target.to_dtype(self.layout.dbu)
        height_px = round(WIDTH_PX * target.height() / target.width())
        partial = path.removesuffix(".png") + ".part.png"
        view.save_image_with_options(partial, WIDTH_PX, height_px, 0, 2, 0, target, False)
        if not os.path.isfile(partial) or not os.path.getsize(partial):
            sys.exit(f"{path}: not written")
        os.replace(partial, path)


def main(source, image):
    tech, design, block = load(source)
    picture = Picture(block)

    # standard cells by unit
    # the units are drawn last, because a row is about a pixel high and the last layer drawn
    # takes the pixels that cells of several classes share
    cells = standard_cells(block)
    by_class = {}
    for inst in cells:
        by_class.setdefault(cell_class(inst), []).append(inst)
    colors = {**NEUTRAL_COLORS, **UNIT_COLORS}
    layers = {}
    for name in colors:
        if name in by_class:
            layers[name] = picture.layer(colors[name])
            for inst in by_class[name]:
                picture.box(layers[name], inst.getBBox())
    legend_order = [*UNIT_COLORS, *NEUTRAL_COLORS]

    picture.macros(0xf4f4f4, 0x404040, 0x202020)
    picture.outline()

    # clock trunk, from the port to the root of the tree
    port = block.findBTerm("clk")
    if port is None or port.getNet() is None:
        sys.exit(f"{source}: no clock port clk")
    trunk = [port.getNet()] + sorted((net for net in block.getNets() if net.getNonDefaultRule() is not None
                                      and net.getNonDefaultRule().getName() == "clock_trunk"),
                                     key=lambda net: natural_key(net.getName()))
    casing = picture.layer(0xffffff)
    line = picture.layer(0x000000)
    marks = picture.layer(0x000000)
    routed = 0
    for net in trunk:
        routed += net.getWire() is not None
        for segment in net_segments(net):
            picture.line(casing, segment, 2.6)
            picture.line(line, segment, 1.2)
        for iterm in net.getITerms():
            picture.mark(casing, pin_point(iterm), 4.0)
            picture.mark(marks, pin_point(iterm), 2.8)
    picture.mark(casing, pin_point(port), 5.0)
    picture.mark(marks, pin_point(port), 3.8)

    # legend
    entries = [(class_label(name), layers[name].insert) for name in legend_order if name in layers]
    sram = picture.layer(0x404040)
    entries.append(("SRAM", lambda box: picture.frame(sram, box, 0.5)))
    entries.append(("clock trunk", lambda box: (picture.dash(casing, box, 2.6), picture.dash(line, box, 1.2))))
    picture.legend(entries)
    picture.save(image)

    state = f"{routed} of {len(trunk)} routed" if routed else "not routed"
    print(f"{image}: {len(cells)} cells in {len(by_class)} classes, {len(macros(block))} SRAMs, "
          f"trunk {' '.join(net.getName() for net in trunk)} ({state})")
    if len(trunk) == 1:
        print("no net has the clock_trunk rule, so only the port net is drawn as the trunk")
    for name in legend_order:
        if name in by_class:
            print(f"  {class_label(name):14} {len(by_class[name]):6}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_image.py DATABASE IMAGE")
    main(*sys.argv[1:])
