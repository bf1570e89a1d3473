import argparse
import fnmatch
import re
from pathlib import Path

import common
from common import Failure

MIN_SHARE = 2.0
REACH = 30.0
NEAR_COMPARATORS = 40
# the names that the spare step gives its cells
SPARE = re.compile(r"spare_\d+_(tie|flop_\d+|nand2|nor2|inv|aoi22|oai21|ao22|xnor2)$")
GATES = {"nand2", "nor2", "inv", "aoi22", "oai21", "ao22", "xnor2"}

parser = argparse.ArgumentParser()
parser.add_argument("--database", type=Path, help="default: the latest placed database")
parser.add_argument("--drop-channel", type=int,
                    help="leave out the spares in this macro channel (0 is the westernmost), to show that the check "
                         "fails")
parser.add_argument("--use-spare", action="append", default=[], metavar="PATTERN",
                    help="take the spares whose names match off their tie, as an ECO does, to show that the check "
                         "then no longer counts them")
arguments = parser.parse_args()


def is_free(inst, kind, cluster):
    # a spare counts while its inputs hang on its own cluster's tie and its output drives nothing.
    # A spare flop's output is on its scan chain from the start, so a flop counts while its D is tied.
    tied = f"{cluster}_tied"
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        name = iterm.getMTerm().getName()
        if kind.startswith("flop"):
            if name == "D" and (net is None or net.getName() != tied):
                return False
        elif kind == "tie":
            if net is None or any(not other.getInst().getName().startswith(f"{cluster}_")
                                  for other in net.getITerms()) or net.getBTerms():
                return False
        elif iterm.isInputSignal():
            if net is None or net.getName() != tied:
                return False
        elif iterm.isOutputSignal() and net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
            return False
    return True


def inner():
    import numpy
    import odb
    tech, design, block = common.open_block(arguments.database)
    dbu = block.getDbUnitsPerMicron()
    for pattern in arguments.use_spare:
        used = [inst for inst in block.getInsts()
                if SPARE.match(inst.getName()) and fnmatch.fnmatchcase(inst.getName(), pattern)]
        for inst in used:
            # the spare step marks spares and ties dont_touch, which odb enforces on every connection
            inst.setDoNotTouch(False)
            for iterm in inst.getITerms():
                if iterm.getNet() is not None:
                    iterm.getNet().setDoNotTouch(False)
            inputs = odb.dbNet_create(block, f"{inst.getName()}_planted_in")
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "SE", "SI"):
                    iterm.disconnect()
                    iterm.connect(inputs)
        print(f"planted: {len(used)} spares matching {pattern} taken off their tie")
    macros = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"),
                    key=lambda box: box.xMin())
    if not macros:
        raise SystemExit("no macros")
    row_bottom = min(box.yMin() for box in macros)
    channels = [(west.xMax(), east.xMin()) for west, east in zip(macros, macros[1:])
                if east.xMin() - west.xMax() > 2 * dbu]

    def region(x, y):
        if y < row_bottom:
            return "strip"
        for index, (left, right) in enumerate(channels):
            if left <= x <= right:
                return f"channel{index}"
        return "macro_row"

    spare_area = 0
    used_area = 0
    cell_area = 0
    gates = []
    logic = []
    comparators = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK" or common.physical_only(master):
            continue
        cell_area += master.getArea()
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        match = SPARE.match(inst.getName())
        if match:
            if not is_free(inst, match[1], inst.getName()[:match.start(1) - 1]):
                used_area += master.getArea()
                logic.append(centre)
                continue
            spare_area += master.getArea()
            if match[1] in GATES:
                gates.append(centre)
            continue
        logic.append(centre)
        if inst.getName().startswith("u_suppress.u_compare_"):
            comparators.append(centre)
    if arguments.drop_channel is not None:
        gates = [centre for centre in gates if region(*centre) != f"channel{arguments.drop_channel}"]
    if not gates or not comparators:
        raise SystemExit(f"{len(gates)} spare gates, {len(comparators)} comparator cells")

    spare_points = numpy.array(gates, dtype=float) / dbu
    logic_points = numpy.array(logic, dtype=float) / dbu
    nearest = numpy.empty(len(logic_points))
    for start in range(0, len(logic_points), 4096):
        chunk = logic_points[start:start + 4096]
        nearest[start:start + 4096] = numpy.hypot(chunk[:, None, 0] - spare_points[None, :, 0],
                                                  chunk[:, None, 1] - spare_points[None, :, 1]).min(axis=1)

    regions = [region(*centre) for centre in logic]
    names = ["strip"] + [f"channel{index}" for index in range(len(channels))] + ["macro_row"]
    for name in names:
        picked = [distance for distance, where in zip(nearest, regions) if where == name]
        if picked:
            far = sum(1 for distance in picked if distance > REACH)
            print(f"FIGURE reach_{name} {max(picked):.2f} {len(picked)} {far}")

    compare_points = numpy.array(comparators, dtype=float) / dbu
    to_comparators = numpy.hypot(spare_points[:, None, 0] - compare_points[None, :, 0],
                                 spare_points[:, None, 1] - compare_points[None, :, 1]).min(axis=1)
    print(f"FIGURE comparators {int((to_comparators <= REACH).sum())} {len(comparators)}")
    print(f"FIGURE area {spare_area / dbu**2:.3f} {cell_area / dbu**2:.3f} {len(gates)} {len(channels)}")
    print(f"FIGURE used {used_area / dbu**2:.3f}")


def measure():
    if arguments.database:
        stage, database = arguments.database.parent.name, arguments.database
        if not database.is_file():
            raise Failure(f"no database {database}")
    else:
        stage, database = common.latest_database(common.PLACED_STAGES)
    planted = arguments.drop_channel is not None or arguments.use_spare
    folder = common.work_folder("spare_cells_planted" if planted else "spare_cells")
    extra = [] if arguments.drop_channel is None else ["--drop-channel", arguments.drop_channel]
    for pattern in arguments.use_spare:
        extra += ["--use-spare", pattern]
    text = common.openroad_python(Path(__file__).resolve(), ["--database", database] + extra, 900,
                                  folder / "openroad.log")
    found = common.figures(text, ["area", "comparators", "reach_strip"])
    spare_area, cell_area, gates, channels = map(float, found["area"])
    expected = ["reach_strip"] + [f"reach_channel{index}" for index in range(int(channels))]
    found = common.figures(text, expected + ["area", "comparators", "used"])
    used = float(found["used"][0])
    share = 100 * spare_area / cell_area
    near, comparator_cells = map(int, found["comparators"])
    passed = share >= MIN_SHARE and near >= NEAR_COMPARATORS
    reach = []
    for key in (key for key in found if key.startswith("reach_")):
        worst, cells, far = found[key]
        passed = passed and int(far) == 0
        reach.append(f"{key[6:]} {float(worst):.1f} um" + (f" ({far} of {cells} cells over)" if int(far) else ""))
    summary = (f"stage {stage}, free spares {share:.2f}% of cell area (at least {MIN_SHARE:.0f}%), "
               f"{used:.2f} um2 of spares in use, "
               f"{near} spare gates within {REACH:.0f} um of the comparators (at least {NEAR_COMPARATORS}); "
               f"farthest logic cell from a spare gate (at most {REACH:.0f} um): {', '.join(reach)}")
    return passed, summary


if common.in_openroad():
    inner()
else:
    common.finish("spare_cells", measure)
