import argparse
import sys
from pathlib import Path

import klayout.db as db

# GDS layers above M1 in ASAP7, from the platform's KLayout layer table. Every other layer (devices,
# wells, implants, V0 and M1) must come out of a metal-only change unaltered.
UPPER = {20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6",
         65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
BASE = {1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gcut", 11: "active", 12: "nselect", 13: "pselect",
        16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC",
        100: "boundary", 101: "text", 110: "SRAMVT", 3: "P_SUB", 235: "die area"}
DATATYPES = {0: "", 2: ".label", 3: ".net", 4: ".blockage", 251: ".pin"}
CLUSTER_UM = 1.0
LISTED = 12


def layer_name(info):
    base = UPPER.get(info.layer) or BASE.get(info.layer) or f"layer {info.layer}"
    return base + DATATYPES.get(info.datatype, f"/{info.datatype}")


def load(path):
    if not Path(path).is_file():
        raise SystemExit(f"XOR FAIL no file {path}")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"XOR FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def move_one(source, output):
    # plant a fault: the first standard cell of the top cell moves by one placement site
    layout, top = load(source)
    site = int(round(0.054 / layout.dbu))
    for inst in top.each_inst():
        name = inst.cell.name
        if "_ASAP7_" in name and not name.startswith(("FILLER", "TAPCELL")):
            inst.transform(db.Trans(site, 0))
            print(f"moved one {name} by 0.054 um to {inst.trans}")
            layout.write(str(output))
            return
    raise SystemExit(f"no standard cell in {source}")


def compare(first_path, second_path, report_path):
    first, first_top = load(first_path)
    second, second_top = load(second_path)
    if abs(first.dbu - second.dbu) > 1e-12:
        raise SystemExit(f"XOR FAIL database units differ: {first.dbu} and {second.dbu}")
    dbu = first.dbu

    infos = {}
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info

    store = db.DeepShapeStore()
    store.threads = 4
    lines = []
    failed = []
    for key in sorted(infos):
        info = infos[key]
        regions = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(info)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        base = key[0] not in UPPER
        name = layer_name(info)
        if difference.is_empty():
            lines.append(f"{name:16s} {key[0]}/{key[1]:<4d} {'base' if base else 'upper'}  identical")
            continue
        flat = difference.flatten()
        area = flat.area() * dbu * dbu
        clusters = flat.sized(int(CLUSTER_UM / 2 / dbu)).merged()
        boxes = sorted((polygon.bbox() for polygon in clusters.each()), key=lambda box: (box.left, box.bottom))
        lines.append(f"{name:16s} {key[0]}/{key[1]:<4d} {'base' if base else 'upper'}  {area:.4f} um2 in "
                     f"{len(boxes)} areas")
        for box in boxes[:LISTED]:
            shrunk = box.enlarged(-int(CLUSTER_UM / 2 / dbu))
            lines.append(f"    ({shrunk.left * dbu:.3f}, {shrunk.bottom * dbu:.3f}) "
                         f"({shrunk.right * dbu:.3f}, {shrunk.top * dbu:.3f})")
        if len(boxes) > LISTED:
            lines.append(f"    and {len(boxes) - LISTED} more")
        if base:
            failed.append(name)

    upper_changed = [line.split()[0] for line in lines if " upper " in line and "identical" not in line]
    verdict = (f"XOR FAIL {', '.join(failed)} differ at or below M1" if failed else
               f"XOR PASS every layer at or below M1 is identical; changed above: "
               f"{', '.join(upper_changed) or 'none'}")
    text = "\n".join([f"{first_path}", f"{second_path}", ""] + lines + ["", verdict]) + "\n"
    if report_path:
        Path(report_path).parent.mkdir(parents=True, exist_ok=True)
        Path(report_path).write_text(text)
    print(text, end="")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path, help="GDS of the stepping that is respun")
    parser.add_argument("second", type=Path, help="GDS of the metal-only respin")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--move-one", action="store_true",
                        help="write SECOND as FIRST with one standard cell moved by a site, and compare nothing")
    arguments = parser.parse_args()
    if arguments.move_one:
        move_one(arguments.first, arguments.second)
        return 0
    return compare(arguments.first, arguments.second, arguments.report)


if __name__ == "__main__":
    sys.exit(main())
