import argparse
import re
from collections import defaultdict
from pathlib import Path

import common
from common import Failure

COMPARATORS = ["north_west", "north", "north_east", "west", "east", "south_west", "south", "south_east"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxzXZ]+$")
COMPARATOR_CELL = re.compile(r"^u_suppress\.u_compare_(\w+)\.(?:least\.)?cell\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, action="append", help="default: the synthesized and the final netlist")
arguments = parser.parse_args()


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = path.read_text()

        # assign statements join two names into one net
        self.alias = {}
        for match in ASSIGN.finditer(text):
            self.join(plain(match[1]), plain(match[2]))

        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(text):
            if match[1] in KEYWORDS:
                continue
            pins = {}
            for pin, connected in CONNECTION.findall(match[3]):
                items = connected.strip("{}").split(",") if connected.startswith("{") else [connected]
                nets = [self.net(plain(item.strip())) for item in items
                        if item.strip() and not CONSTANT.match(item.strip())]
                if nets:
                    pins[pin] = nets
            if not pins:
                continue
            name = plain(match[2])
            outputs = [pin for pin in pins if pin in OUTPUT_PINS]
            inputs = [net for pin, nets in pins.items() if pin not in OUTPUT_PINS and pin not in CLOCK_PINS
                      for net in nets]
            self.cells[name] = {"type": match[1], "register": any(pin in CLOCK_PINS for pin in pins),
                                "inputs": inputs, "outputs": [net for pin in outputs for net in pins[pin]]}
            for net in self.cells[name]["outputs"]:
                self.driver[net] = name
            for net in inputs:
                self.loads[net].append(name)
        if not self.cells:
            raise Failure(f"no cells in {path}")
        inputs = re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M)
        self.ports = {plain(name) for name in inputs}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[second] = first

    def known(self, name):
        name = self.net(name)
        return name in self.driver or name in self.loads

    def port(self, net):
        return re.sub(r"\[\d+\]$", "", net) in self.ports

    def buffer_like(self, name):
        cell = self.cells[name]
        return not cell["register"] and len(cell["inputs"]) == 1

    def copies(self, nets):
        # back through buffers and inverters to a register, port or gate, then forward again
        # through every buffer and inverter, which gives each copy that repair may have made
        found = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in found:
                continue
            found.add(net)
            if net in self.driver and self.buffer_like(self.driver[net]):
                queue += self.cells[self.driver[net]]["inputs"]
        queue = list(found)
        while queue:
            net = queue.pop()
            for load in self.loads.get(net, []):
                if self.buffer_like(load):
                    for output in self.cells[load]["outputs"]:
                        if output not in found:
                            found.add(output)
                            queue.append(output)
        return found


def term_gate(netlist, least):
    # the gate that forms the term, behind any buffers or inverters on its output
    net = least
    while net in netlist.driver:
        cell = netlist.driver[net]
        if netlist.cells[cell]["register"]:
            return None
        if not netlist.buffer_like(cell):
            return cell
        net = netlist.cells[cell]["inputs"][0]
    return None


def judge(netlist, comparator):
    prefix = f"u_suppress.u_compare_{comparator}"
    names = [f"{prefix}.least_term", f"{prefix}.least.least_term"]
    found = [name for name in names if netlist.known(name)]
    if not found:
        raise Failure(f"no net {names[0]}")
    least = netlist.net(found[0])
    greater = f"u_suppress.greater_{comparator}"
    if not netlist.known(greater):
        raise Failure(f"no net {greater}")
    greater = netlist.net(greater)

    gate = term_gate(netlist, least)
    if gate is None:
        raise Failure(f"no gate drives {found[0]}")
    bit_zero = netlist.copies(netlist.cells[gate]["inputs"])
    module = sorted(name for name in netlist.cells if name.startswith(f"{prefix}.least."))

    # the cone of greater, back to registers and ports, stopping at least_term
    seen = {greater}
    queue = [(greater, None)]
    reached = False
    leaks = []
    while queue:
        net, through = queue.pop()
        if net == least:
            reached = True
            continue
        if net in bit_zero:
            leaks.append((net, through))
            continue
        cell = netlist.driver.get(net)
        if cell is None and not netlist.port(net):
            # an output pin under a name that is not listed would end the walk here unseen
            raise Failure(f"{net} in the cone of {greater} has no driver")
        if cell is None or netlist.cells[cell]["register"]:
            continue
        for source in netlist.cells[cell]["inputs"]:
            if source not in seen:
                seen.add(source)
                queue.append((source, cell))

    kind = f"least module of {len(module)} cells" if module else "no least module"
    detail = (f"term {netlist.cells[gate]['type']} {gate} ({kind}), {len(bit_zero)} bit-0 nets, "
              f"{len(seen)} nets in the cone of {greater}")
    if leaks:
        net, cell = sorted(leaks, key=lambda item: item[1] or "")[0]
        return "leak", f"bit 0 outside least_term: {net} into {cell}, {len(leaks)} such nets; {detail}"
    if not reached:
        return "unreached", f"least_term is not in the cone of {greater}; {detail}"
    return "pass", f"bit 0 only through least_term; {detail}"


def netlists():
    if arguments.netlist:
        return [(path.parent.name, path) for path in arguments.netlist]
    synthesized = common.build_folder() / "synth" / f"{common.DESIGN}.v"
    if not synthesized.is_file():
        raise Failure(f"no synthesized netlist {synthesized}")
    found = [("synth", synthesized)]
    final = common.build_folder() / "final" / f"{common.DESIGN}.v"
    if final.is_file():
        found.append(("final", final))
    return found


def measure():
    parts = []
    passed = True
    listed = netlists()
    for name, path in listed:
        if not path.is_file():
            raise Failure(f"no netlist {path}")
        netlist = Netlist(path)
        present = {match[1] for match in map(COMPARATOR_CELL.match, netlist.cells) if match}
        missing = [comparator for comparator in COMPARATORS if comparator not in present]
        if missing:
            raise Failure(f"{name}: no cells of u_suppress.u_compare_{', u_compare_'.join(missing)}")
        comparators = COMPARATORS + sorted(present - set(COMPARATORS))
        results = []
        for comparator in comparators:
            result, summary = judge(netlist, comparator)
            print(f"{name} u_compare_{comparator}: {'PASS' if result == 'pass' else 'FAIL'} {summary}")
            results.append(result)
        leaked = results.count("leak")
        unreached = results.count("unreached")
        passed = passed and leaked + unreached == 0
        if leaked + unreached:
            parts.append(f"{name}: bit 0 outside least_term in {leaked} of {len(comparators)} comparators, "
                         f"least_term off the greater cone in {unreached}")
        else:
            parts.append(f"{name}: bit 0 only through least_term in all {len(comparators)} comparators")
    if len(listed) == 1 and not arguments.netlist:
        parts.append("no final netlist yet")
    return passed, "; ".join(parts)


common.finish("compare_least", measure)
