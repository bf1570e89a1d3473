import argparse
import os
import re
from pathlib import Path

import common
from common import Failure

INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
SRAM_LEAD = 60.0
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = {"func": ("constraints/vfe_func.sdc", {"SCAN_ENABLE": "0"}), "shift": ("constraints/vfe_shift.sdc", {})}
HERE = Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
parser.add_argument("--database", action="append", default=[], help="STAGE=PATH, in place of the build's")
parser.add_argument("--corners", default=",".join(CORNERS))
parser.add_argument("--modes", default=",".join(MODES))
parser.add_argument("--plant-delay", type=float,
                    help="give one leaf clock buffer this delay in ps, to show that the check fails")
arguments = parser.parse_args()


def databases():
    if arguments.database:
        return [(stage, Path(path)) for stage, path in (item.split("=", 1) for item in arguments.database)]
    tree = common.database("cts")
    if not tree:
        raise Failure(f"no clock-tree database {common.build_folder() / 'cts' / (common.DESIGN + '.odb')}")
    found = [("cts", tree)]
    for stage in ("final", "detail_route"):
        if common.database(stage):
            return found + [(stage, common.database(stage))]
    return found


def parasitics(stage, path, folder):
    if stage == "cts":
        return {"CHECK_PARASITICS": "placement"}
    spef = sorted(path.parent.glob("*.spef"))
    if spef:
        return {"CHECK_PARASITICS": "spef", "CHECK_SPEF": str(spef[0])}

    # a routed database without SPEF is extracted once here, with the platform's rules
    spef = folder / f"{stage}.spef"
    rules = os.environ.get("RCX_RULES", f"{os.environ['PLATFORM_DIR']}/rcx_patterns.rules")
    script = folder / f"{stage}_extract.tcl"
    script.write_text(f"read_db {path}\ndefine_process_corner -ext_model_index 0 X\n"
                      f"extract_parasitics -ext_model_file {rules}\nwrite_spef {spef}\n")
    spef.unlink(missing_ok=True)
    common.openroad_tcl(script, 1800, folder / f"{stage}_extract.log")
    if not spef.is_file():
        raise Failure(f"extraction of {path} wrote no SPEF (log {folder / f'{stage}_extract.log'})")
    return {"CHECK_PARASITICS": "spef", "CHECK_SPEF": str(spef)}


def slew_limit(modes):
    # only a limit on clock paths counts here; other transition limits are the timing sign-off's
    limits = []
    for mode in modes:
        for line in Path(MODES[mode][0]).read_text().splitlines():
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                value = re.match(r"\s*set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\b", line)
                if not value:
                    raise Failure(f"cannot read the clock-path slew limit in {line.strip()}")
                limits.append(float(value[1]))
    return min(limits) if limits else None


def measure():
    corners = arguments.corners.split(",")
    modes = arguments.modes.split(",")
    for name in corners + modes:
        if name not in CORNERS and name not in MODES:
            raise Failure(f"unknown corner or mode {name}")
    limit = slew_limit(modes)
    folder = common.work_folder("clock_tree_planted" if arguments.plant_delay else "clock_tree")
    rows = []
    unclocked = []
    for stage, path in databases():
        if not path.is_file():
            raise Failure(f"no database {path}")
        extraction = parasitics(stage, path, folder)
        for corner in corners:
            for mode in modes:
                sdc, variables = MODES[mode]
                environment = {"CHECK_DATABASE": str(path), "CHECK_CORNER": CORNERS[corner], "CHECK_SDC": sdc,
                               "CHECK_SLEW_LIMIT": "" if limit is None else str(limit),
                               "CHECK_PLANT": "" if arguments.plant_delay is None else str(arguments.plant_delay),
                               **extraction, **variables}
                log = folder / f"{stage}_{corner}_{mode}.log"
                text = common.openroad_tcl(HERE / "clock_tree.tcl", 1200, log, environment)
                found = common.figures(text, ["registers", "srams", "unclocked"] + (["slew"] if limit else []))
                count, earliest, latest = (float(value) for value in found["registers"][:3])
                if int(found["unclocked"][0]):
                    item = (f"{stage} {mode}: {found['unclocked'][0]} clock pins without a clock arrival, "
                            f"such as {found['unclocked'][1]}")
                    if item not in unclocked:
                        unclocked.append(item)
                rows.append({"stage": stage, "corner": corner, "mode": mode, "registers": int(count),
                             "insertion_ps": latest, "skew_ps": latest - earliest,
                             "sram_lead_min_ps": float(found["srams"][1]), "sram_lead_max_ps": float(found["srams"][2]),
                             "slew_ps": float(found["slew"][1]) if limit else None,
                             "parasitics": extraction.get("CHECK_SPEF", "placement")})

    with open(folder / "clock_tree.tsv", "w") as file:
        file.write("\t".join(rows[0]) + "\n")
        for row in rows:
            file.write("\t".join(f"{value:.1f}" if isinstance(value, float) else str(value)
                                  for value in row.values()) + "\n")
    # the clock-tree stage's figures rest on estimated wires: they are reported, and only the
    # routed stage is judged once it exists
    judged = [row for row in rows if row["stage"] != "cts"] or rows
    passed = not unclocked and all(row["insertion_ps"] <= INSERTION_LIMIT and row["skew_ps"] <= SKEW_LIMIT
                                   and (not limit or row["slew_ps"] <= limit) for row in judged)

    figures = ", ".join(f"{row['stage']} {row['corner']} {row['mode']} {row['insertion_ps']:.0f}/{row['skew_ps']:.0f}"
                        for row in rows)
    parts = [f"insertion/skew ps (limits {INSERTION_LIMIT:.0f}/{SKEW_LIMIT:.0f}): {figures}",
             f"SRAM lead {min(row['sram_lead_min_ps'] for row in rows):.0f} to "
             f"{max(row['sram_lead_max_ps'] for row in rows):.0f} ps (intended {SRAM_LEAD:.0f})"]
    if limit:
        parts.append(f"clock slew worst {max(row['slew_ps'] for row in rows):.1f} ps (limit {limit:g})")
    else:
        parts.append("no clock-path slew limit in the SDC")
    if all(row["stage"] == "cts" for row in rows):
        parts.append("no routed database yet")
    return passed, "; ".join(parts + unclocked)


common.finish("clock_tree", measure)
