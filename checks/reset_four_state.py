import argparse
import re
from pathlib import Path

import common
from cell_models import write_models
from common import Failure

HERE = Path(__file__).resolve().parent
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, action="append", help="default: the synthesized and the final netlist")
parser.add_argument("--unreset", action="store_true",
                    help="cut the reset from the register behind rsp_valid, to show that the check fails")
arguments = parser.parse_args()


def remove_reset(text):
    # The register nearest rsp_valid, outside the synchroniser, takes its own output as its
    # next state, so its unknown start value is never cleared.
    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = dict(CONNECTION.findall(match[3]))
        instances.append((match[1], match[2], pins, match))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = len(instances) - 1
    queue = ["rsp_valid"]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen or net not in driver:
            continue
        seen.add(net)
        cell, name, pins, match = instances[driver[net]]
        if re.match(r"(SDF|DFF)", cell) and "reset_sync" not in name:
            start, end = match.span(3)
            body = re.sub(r"\.D\(\s*[^()]*?\s*\)", f".D({pins['QN']})", match[3], count=1)
            print(f"reset removed from {name}")
            return text[:start] + body + text[end:]
        if not re.match(r"(SDF|DFF)", cell):
            queue += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    raise Failure("no register found behind rsp_valid")


def netlists():
    if arguments.netlist:
        return [(path.stem, path) for path in arguments.netlist]
    synthesized = common.build_folder() / "synth" / f"{common.DESIGN}.v"
    if not synthesized.is_file():
        raise Failure(f"no synthesized netlist {synthesized}")
    found = [("synth", synthesized)]
    final = common.database("final")
    written = common.build_folder() / "final" / f"{common.DESIGN}.v"
    if written.is_file():
        found.append(("final", written))
    elif final:
        folder = common.work_folder("reset_four_state")
        script = folder / "write_netlist.tcl"
        script.write_text(f"read_db {final}\nwrite_verilog {folder / 'final.v'}\n")
        common.openroad_tcl(script, 600, folder / "write_netlist.log")
        found.append(("final", folder / "final.v"))
    return found


def simulate(name, path, folder):
    text = path.read_text()
    if arguments.unreset:
        text = remove_reset(text)
    netlist = folder / f"{name}_netlist.v"
    netlist.write_text(text)
    write_models(text, folder / f"{name}_cells.v")
    common.run(["iverilog", "-g2005", "-o", str(folder / f"{name}.vvp"), "-s", "reset_tb", str(HERE / "reset_tb.v"),
                str(netlist), str(folder / f"{name}_cells.v"), str(HERE / "sram_models.v")], 600,
               folder / f"{name}_iverilog.log")
    log = common.run(["vvp", "-n", str(folder / f"{name}.vvp")], 1200, folder / f"{name}_simulation.log")
    result = re.search(r"^RESET beats (\d+) commands (\d+) replies (\d+) unknown (\d+) reply (\S+)$", log, re.M)
    verdict = re.search(r"^RESET (PASS|FAIL)$", log, re.M)
    if not result or not verdict:
        raise Failure(f"no result line in {folder / f'{name}_simulation.log'}")
    beats, commands, replies, unknown, reply = result.groups()
    first = re.search(r"^(UNKNOWN|NOT_LOW) cycle (\d+)( \S+)?$", log, re.M)
    detail = f", first {first[1].lower()} {first[3].strip() if first[3] else ''} in cycle {first[2]}" if first else ""
    summary = f"{name}: {unknown} unknown outputs{detail}, {beats} beats, {commands} command, reply {reply}"
    return verdict[1] == "PASS", summary


def measure():
    folder = common.work_folder("reset_four_state_unreset" if arguments.unreset else "reset_four_state")
    results = [simulate(name, path, folder) for name, path in netlists()]
    return all(passed for passed, _ in results), "; ".join(summary for _, summary in results)


common.finish("reset_four_state", measure)
