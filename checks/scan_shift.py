import argparse
import re
from pathlib import Path

import common
from cell_models import write_models
from common import Failure

CHAINS = 16
OVERLAP = 256
HERE = Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
parser.add_argument("--database", type=Path, help="default: the latest database with stitched chains")
parser.add_argument("--break-chain", action="store_true", help="tie one scan input low, to show that the check fails")
arguments = parser.parse_args()


def write_netlist(database, folder):
    script = folder / "write_netlist.tcl"
    netlist = folder / "netlist.v"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    common.openroad_tcl(script, 600, folder / "write_netlist.log")
    return netlist.read_text()


def break_chain(text):
    # the scan input of the flop in the middle of the netlist is tied low
    flops = list(re.finditer(r"^\s*SDF\w+\s+(\S+)\s+\(.*?\.SI\(([^()]*)\)", text, re.S | re.M))
    if not flops:
        raise Failure("no scan flop to break")
    flop = flops[len(flops) // 2]
    print(f"scan input of {flop[1]} tied low")
    return text[:flop.start(2)] + "1'b0" + text[flop.end(2):]


def rename_clashing_instances(text):
    # Verilator refuses an instance that has the name of a net, as the clock-tree delay cells do.
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    return re.sub(r"^(\s*\w+\s+)(\\\S+|\w+)(\s+\()",
                  lambda match: f"{match[1]}{match[2]}_cell{match[3]}" if match[2] in nets else match[0],
                  text, flags=re.M)


def chain_length(inputs, outputs):
    # A chain of length L shows each scan_in bit at scan_out L cycles later, inverted when the
    # number of inverting stages is odd.
    cycles = len(inputs)
    for length in range(cycles - OVERLAP + 1):
        for inversion in "01":
            if all(outputs[cycle + length] in "01" and (outputs[cycle + length] != inputs[cycle]) == (inversion == "1")
                   for cycle in range(cycles - length)):
                return length
    return None


def measure():
    if arguments.database:
        stage, database = arguments.database.parent.name, arguments.database
        if not database.is_file():
            raise Failure(f"no database {database}")
    else:
        stage, database = common.latest_database(common.PLACED_STAGES)
    folder = common.work_folder("scan_shift_broken" if arguments.break_chain else "scan_shift")
    netlist = write_netlist(database, folder)
    netlist = rename_clashing_instances(netlist)
    if arguments.break_chain:
        netlist = break_chain(netlist)
    (folder / "netlist.v").write_text(netlist)
    flops = len(re.findall(r"^\s*SDF\w+\s", netlist, re.M))
    if not flops:
        raise Failure(f"no scan flops in {database}")
    write_models(netlist, folder / "cells.v", plain_sequential=True)

    # scan_en is a constant 1 in the testbench, so Verilator drops the functional paths
    common.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", common.THREADS,
                "--top-module", "scan_shift_tb", "--Mdir", str(folder / "obj"), "-o", "scan_shift",
                str(HERE / "scan_shift_tb.v"), str(folder / "netlist.v"), str(folder / "cells.v"),
                str(HERE / "sram_models.v")], 1200, folder / "verilator.log")
    cycles = flops + OVERLAP
    text = common.run([str(folder / "obj" / "scan_shift"), f"+cycles={cycles}", "+seed=7"], 600,
                      folder / "simulation.log")

    rows = [line.split()[1:] for line in text.splitlines() if re.fullmatch(r"SHIFT [01xz]{16} [01xz]{16}", line)]
    if len(rows) != cycles or "SHIFT DONE" not in text:
        raise Failure(f"the simulation printed {len(rows)} of {cycles} cycles")
    lengths = []
    broken = []
    for chain in range(CHAINS):
        bit = CHAINS - 1 - chain
        length = chain_length([row[0][bit] for row in rows], [row[1][bit] for row in rows])
        lengths.append(length)
        if not length:
            broken.append(chain)
    listed = " ".join(f"{chain}:{'-' if length is None else length}" for chain, length in enumerate(lengths))
    summary = f"stage {stage}, {flops} scan flops, chain lengths {listed}"
    if broken:
        return False, f"{summary}; no pattern through chain {', '.join(map(str, broken))}"
    if sum(lengths) != flops:
        return False, f"{summary}; {flops - sum(lengths)} flops on no chain"
    return True, f"{summary}; longest {max(lengths)}, shortest {min(lengths)}"


common.finish("scan_shift", measure)
