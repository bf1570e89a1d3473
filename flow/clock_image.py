import sys

from layout_image import Picture, load, net_segments, pin_point, standard_cells

LEVEL_COLORS = [0x2d004b, 0x542788, 0x2166ac, 0x1a9e9e, 0x4dac26, 0xb8c200, 0xf1a340, 0xf4c27a]


def blend(colors, fraction):
    position = fraction * (len(colors) - 1)
    index = min(int(position), len(colors) - 2)
    part = position - index
    low, high = colors[index], colors[index + 1]
    red, green, blue = (round(((low >> shift) & 255) * (1 - part) + ((high >> shift) & 255) * part)
                        for shift in (16, 8, 0))
    return red << 16 | green << 8 | blue


# stages from the port, through every cell that drives a clock net
def tree_levels(port):
    levels = {port.getNet().getName(): 0}
    queue = [port.getNet()]
    while queue:
        net = queue.pop(0)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            for output in iterm.getInst().getITerms():
                child = output.getNet()
                if (output.isOutputSignal() and child is not None and child.getSigType() == "CLOCK"
                        and child.getName() not in levels):
                    levels[child.getName()] = levels[net.getName()] + 1
                    queue.append(child)
    return levels


def main(source, image):
    tech, design, block = load(source)
    port = block.findBTerm("clk")
    if port is None or port.getNet() is None:
        sys.exit(f"{source}: no clock port clk")
    clock_nets = [port.getNet()] + [net for net in block.getNets()
                                    if net.getSigType() == "CLOCK" and net.getName() != port.getNet().getName()]
    levels = tree_levels(port)
    picture = Picture(block)

    # cells, faint
    cells = picture.layer(0xe2e2e2)
    for inst in standard_cells(block):
        picture.box(cells, inst.getBBox())

    # deepest level first, so that the trunk stays on top
    by_level = {}
    for net in clock_nets:
        by_level.setdefault(levels.get(net.getName(), -1), []).append(net)
    depth = max(by_level)
    layers = {}
    routed = 0
    for level in sorted(by_level, key=lambda level: depth + 1 if level < 0 else level, reverse=True):
        layers[level] = picture.layer(0x9a9a9a if level < 0 else blend(LEVEL_COLORS, level / max(depth, 1)))
        width = 0.25 if level < 0 else 1.4 - 1.15 * level / max(depth, 1)
        for net in by_level[level]:
            routed += net.getWire() is not None
            for segment in net_segments(net):
                picture.line(layers[level], segment, width)
    picture.macros(None, 0x6a6a6a, 0x505050, ground=0xffffff)
    picture.outline()
    marks = picture.layer(0x000000)
    picture.mark(marks, pin_point(port), 3.8)

    # legend
    def stroke(shapes):
        return lambda box: picture.dash(shapes, box, 1.2)

    entries = [("clock nets by level from clk (count):", None)]
    entries += [(f"{level} ({len(by_level[level])})", stroke(layers[level]))
                for level in sorted(by_level) if level >= 0]
    if -1 in by_level:
        entries.append((f"not reached from clk ({len(by_level[-1])})", stroke(layers[-1])))
    edges = picture.layer(0x6a6a6a)
    entries.append(("SRAM", lambda box: picture.frame(edges, box, 0.5)))
    entries.append(("cells", lambda box: cells.insert(box)))
    picture.legend(entries)
    picture.save(image)

    state = f"{routed} routed" if routed else "none routed"
    print(f"{image}: {len(clock_nets)} clock nets ({state}), levels 0 to {depth} from clk, "
          f"{len(by_level.get(-1, []))} not reached")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: clock_image.py DATABASE IMAGE")
    main(*sys.argv[1:])
