import argparse
import re
from pathlib import Path

import common
from common import Failure

parser = argparse.ArgumentParser()
parser.add_argument("--views", type=Path, help="default: BUILD/views")
parser.add_argument("--signoff", type=Path, required=True,
                    help="the sign-off command's output folder of a run on the same final database")
parser.add_argument("--corner", default="SS", help="the sign-off corner at which the views' SDC is resolved")
parser.add_argument("--plant", action="store_true",
                    help="judge a copy of the function-mode SDC with scan_en left free and another port reference, "
                         "to show that the check fails")
arguments = parser.parse_args()

MODES = ["func", "shift"]
CASE = re.compile(r"^set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]", re.MULTILINE)
REFERENCE = re.compile(r"-reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]]+))\]")


def references(path):
    if not path.is_file():
        raise Failure(f"no {path}")
    text = path.read_text()
    found = {braced or bare for braced, bare in REFERENCE.findall(text)}
    if "set_input_delay" in text and not found:
        raise Failure(f"{path} has input delays but no port reference register")
    return text, found


def planted(text):
    # the faults that the mended views script removes: scan_en free and a register off the mean
    bad = CASE.sub("", text)
    return REFERENCE.sub("-reference_pin [get_pins {u_planted/CLK}]", bad)


def measure():
    views = arguments.views or common.build_folder() / "views"
    failures = []
    notes = []
    for mode in MODES:
        path = views / f"{common.DESIGN}_{mode}.sdc"
        text, delivered = references(path)
        if arguments.plant and mode == "func":
            folder = common.work_folder("views_planted")
            path = folder / path.name
            path.write_text(planted(text))
            text, delivered = references(path)
        cases = CASE.findall(text)
        if mode == "func" and cases != ["0"]:
            failures.append(f"{path.name} holds scan_en at {', '.join(cases) or 'nothing'}, not 0")
        _, signed = references(arguments.signoff / "timing" / mode / arguments.corner / "effective.sdc")
        if not signed:
            raise Failure(f"sign-off's {mode} {arguments.corner} constraints name no port reference register")
        if delivered != signed:
            failures.append(f"{mode} port reference {', '.join(sorted(delivered)) or 'none'} against sign-off's "
                            f"{', '.join(sorted(signed))}")
        else:
            notes.append(f"{mode} port reference {', '.join(sorted(delivered))}")

        # the views' SDC is resolved at one corner; sign-off's choice at the others is reported
        for folder in sorted((arguments.signoff / "timing" / mode).glob("*/")):
            if folder.name == arguments.corner:
                continue
            _, other = references(folder / "effective.sdc")
            notes.append(f"{mode} {folder.name} " + ("the same" if other == signed else ", ".join(sorted(other))))
    summary = "; ".join(failures + notes) + f" (sign-off at {arguments.corner}, {arguments.signoff})"
    return not failures, summary


common.finish("views", measure)
