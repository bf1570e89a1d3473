import argparse
import re
import sys
from pathlib import Path

import common
from common import Failure

TOLERANCE = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("--stages", default="floorplan,detail_place,final")
parser.add_argument("--database", action="append", default=[], help="STAGE=PATH, in place of the build's")
parser.add_argument("--target", type=float, default=0.46, help="the starting utilization that the floorplan sets")
parser.add_argument("--grow", type=float, default=0.0,
                    help="scale the floorplan's cell area by this factor, to show that the check fails")
parser.add_argument("--outline", help="WIDTHxHEIGHT in um: judge the floorplan as if its core had this outline, "
                    "to show that the check fails")
arguments = parser.parse_args()
TARGET = 100 * arguments.target


def inner():
    import odb
    for item in arguments.database:
        stage, path = item.split("=", 1)
        tech, design, block = common.open_block(path)
        dbu = block.getDbUnitsPerMicron()
        db = block.getDataBase()
        cells = 0.0
        starting = 0.0
        macros = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() == "BLOCK":
                macros += master.getArea()
            elif not common.physical_only(master):
                cells += master.getArea()
                # the core was sized before the scan flops replaced the plain ones
                plain = re.sub(r"^SDFH(x\d+)_", r"DFFHQN\1_", master.getName())
                starting += (db.findMaster(plain) or master).getArea()
        core = block.getCoreArea()
        print(f"FIGURE {stage} {cells / dbu**2:.3f} {starting / dbu**2:.3f} {macros / dbu**2:.3f} "
              f"{core.dx() * core.dy() / dbu**2:.3f}")
        del design, tech


def measure():
    stages = arguments.stages.split(",")
    given = dict(item.split("=", 1) for item in arguments.database)
    paths = {}
    for stage in stages:
        paths[stage] = Path(given[stage]) if stage in given else common.database(stage)
    missing = [stage for stage, path in paths.items() if not path or not path.is_file()]
    if missing:
        raise Failure(f"no database for {', '.join(missing)} in {common.build_folder()}")

    planted = arguments.grow or arguments.outline
    folder = common.work_folder("utilization_planted" if planted else "utilization")
    text = common.openroad_python(Path(__file__).resolve(), ["--stages", arguments.stages]
                                  + [f"--database={stage}={path}" for stage, path in paths.items()],
                                  900, folder / "openroad.log")
    found = common.figures(text, stages)
    passed = True
    parts = []
    for stage in stages:
        cells, starting, macros, core = map(float, found[stage])
        if stage == "floorplan":
            starting *= 1 + arguments.grow
            if arguments.outline:
                width, height = map(float, arguments.outline.split("x"))
                core = width * height
            start = 100 * (starting + macros) / core
            passed = abs(start - TARGET) <= TOLERANCE
            parts.append(f"floorplan starting {start:.2f}% (target {TARGET:.0f} +- {TOLERANCE:.0f}), "
                         f"with scan flops {100 * (cells + macros) / core:.2f}%")
        else:
            parts.append(f"{stage} {100 * (cells + macros) / core:.2f}%")
    parts.append(f"core {core:.0f} um2, macros {macros:.0f} um2")
    return passed, ", ".join(parts)


if common.in_openroad():
    inner()
else:
    common.finish("utilization", measure)
