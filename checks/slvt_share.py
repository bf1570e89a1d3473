import argparse
import re
from pathlib import Path

import common
from common import Failure

LIMIT = 28.0

parser = argparse.ArgumentParser()
parser.add_argument("--database", type=Path, help="default: the latest placed database")
parser.add_argument("--swap", type=float, default=0.0,
                    help="move this share of the LVT cells to SLVT first, to show that the check fails")
arguments = parser.parse_args()


def inner():
    tech, design, block = common.open_block(arguments.database)
    db = block.getDataBase()
    counts = {"L": 0, "SL": 0, "R": 0, "other": 0}
    spares = {"L": 0, "SL": 0, "R": 0, "other": 0}
    swapped = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK" or common.physical_only(master) or not inst.isPlaced():
            continue
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", master.getName())
        flavour = match[1] if match else "other"
        swapped += arguments.swap
        if flavour == "L" and swapped >= 1:
            twin = db.findMaster(master.getName()[:-1] + "SL")
            if twin:
                inst.swapMaster(twin)
                flavour = "SL"
                swapped -= 1
        counts[flavour] += 1
        if re.match(r"spare_\d+_", inst.getName()):
            spares[flavour] += 1
    print("FIGURE cells " + " ".join(f"{counts[key]}" for key in ("L", "SL", "R", "other")))
    print("FIGURE spares " + " ".join(f"{spares[key]}" for key in ("L", "SL", "R", "other")))


def measure():
    if arguments.database:
        stage, database = arguments.database.parent.name, arguments.database
        if not database.is_file():
            raise Failure(f"no database {database}")
    else:
        stage, database = common.latest_database(common.PLACED_STAGES)
    folder = common.work_folder("slvt_share_swapped" if arguments.swap else "slvt_share")
    text = common.openroad_python(Path(__file__).resolve(), ["--database", database, "--swap", arguments.swap], 900,
                                  folder / "openroad.log")
    found = common.figures(text, ["cells", "spares"])
    lvt, slvt, rvt, other = map(int, found["cells"])
    spares = sum(map(int, found["spares"]))
    total = lvt + slvt + rvt + other
    if not total:
        raise Failure(f"no placed standard cells in {database}")
    share = 100 * slvt / total
    without_spares = 100 * slvt / (total - spares)
    summary = (f"stage {stage}, SLVT {share:.2f}% of {total} cells (limit {LIMIT:.0f}%), "
               f"{without_spares:.2f}% without the {spares} spares; LVT {lvt}, SLVT {slvt}, RVT {rvt}, "
               f"other {other}; taps, fill and decaps not counted")
    return share <= LIMIT and without_spares <= LIMIT, summary


if common.in_openroad():
    inner()
else:
    common.finish("slvt_share", measure)
