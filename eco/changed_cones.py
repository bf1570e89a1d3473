import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
# A match is proved over every input value up to this many cut points. Past it, random values must
# show each value of the net at least MIN_EVENTS times.
EXHAUSTIVE = 16
MIN_EVENTS = 64
MASK = (1 << WIDTH) - 1
# yosys and the flow give these names to nets they make up
MADE_UP = re.compile(r"^(_\d+_|net\d+|clknet_.*|split\d+.*|rebuffer\d+.*|hold\d+.*|max_length\d+.*|wire\d+.*|"
                     r"place\d+.*|clone\d+.*)$")


# pin directions, output functions and flop next states from liberty
def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|next_state|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        with open(path, errors="replace") as file:
            for line in file:
                match = group.match(line)
                if match:
                    kind, name = match[1], match[2].strip()
                    if kind == "cell":
                        cell = cells.setdefault(name, {"inputs": set(), "outputs": {}, "state": None, "gate": False})
                    stack.append((kind, name))
                    stack += [("", "")] * (line.count("{") - 1)
                    for _ in range(line.count("}")):
                        stack.pop()
                    continue
                for _ in range(line.count("{")):
                    stack.append(("", ""))
                match = attribute.match(line)
                if match and cell is not None and stack:
                    key, value = match[1], match[2].strip()
                    kind, name = next(((kind, name) for kind, name in reversed(stack) if kind), ("", ""))
                    if key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif key == "direction" and kind in ("pin", "bus"):
                        if value == "input":
                            cell["inputs"].add(name)
                        else:
                            cell["outputs"].setdefault(name, None)
                    elif key == "function" and kind == "pin":
                        cell["outputs"][name] = value
                    elif key == "next_state" and kind == "ff":
                        cell["state"] = (name.split(",")[0].strip(), value)
                for _ in range(line.count("}")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    return cells


COMPILED = {}


def compile_function(text, pins):
    key = (text, tuple(pins))
    if key not in COMPILED:
        COMPILED[key] = translate(text, pins)
    return COMPILED[key]


def translate(text, pins):
    # liberty's ! * + ^ become Python's ~ & | ^, and juxtaposed operands are an AND
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|1|0", text)
    out = []
    for token in tokens:
        operand_start = token[0].isalnum() or token in ("(", "!", "_")
        if out and operand_start and (out[-1][-1].isalnum() or out[-1] in (")", "_")):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "'":
            out[-1] = f"(~{out[-1]})"
        elif token == "1":
            out.append("M")
        else:
            out.append(token)
    arguments = ", ".join(list(pins) + ["M"])
    return eval(f"lambda {arguments}: ({' '.join(out)}) & M")


# structural Verilog as yosys and OpenROAD write it
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.parent = {}
        self.constants = {}
        tokens = list(tokenize(Path(path).read_text()))
        self.parse(tokens)

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self, tokens, position):
        # returns the bits of a connection, most significant first
        kind, value = tokens[position]
        if kind == "mark" and value == "{":
            bits = []
            position += 1
            while tokens[position] != ("mark", "}"):
                more, position = self.expression(tokens, position)
                bits += more
                if tokens[position] == ("mark", ","):
                    position += 1
            return bits, position + 1
        if kind == "const":
            size, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0]]
            number = int(digits[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))], position + 1
        if kind == "id":
            position += 1
            if tokens[position] == ("mark", "["):
                high = int(tokens[position + 1][1])
                if tokens[position + 2] == ("mark", ":"):
                    low = int(tokens[position + 3][1])
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)], position + 5
                return [f"{value}[{high}]"], position + 3
            return self.bits(value), position
        raise ValueError(f"{self.path}: unexpected {value}")

    def parse(self, tokens):
        position = 0
        count = len(tokens)
        while position < count:
            kind, value = tokens[position]
            if kind == "id" and value in ("input", "output", "wire", "inout"):
                position += 1
                span = None
                if tokens[position] == ("mark", "["):
                    span = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                while tokens[position] != ("mark", ";"):
                    if tokens[position][0] == "id":
                        name = tokens[position][1]
                        if span:
                            self.ranges[name] = span
                        if value == "input":
                            self.inputs += self.bits(name)
                        elif value == "output":
                            self.outputs += self.bits(name)
                    position += 1
                position += 1
            elif kind == "id" and value == "assign":
                left, position = self.expression(tokens, position + 1)
                position += 1
                right, position = self.expression(tokens, position)
                for target, source in zip(left, right):
                    if source.startswith("1'b"):
                        self.constants[target] = int(source[3])
                    else:
                        self.union(source, target)
                position += 1
            elif kind == "id" and value in ("module", "endmodule"):
                while position < count and tokens[position] != ("mark", ";") and value == "module":
                    position += 1
                position += 1
            elif kind == "id" and tokens[position + 1][0] == "id" and tokens[position + 2] == ("mark", "("):
                cell, name = value, tokens[position + 1][1]
                position += 3
                pins = {}
                while tokens[position] != ("mark", ")"):
                    if tokens[position] == ("mark", "."):
                        pin = tokens[position + 1][1]
                        position += 3
                        if tokens[position] == ("mark", ")"):
                            bits = []
                        else:
                            bits, position = self.expression(tokens, position)
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                        position += 1
                    else:
                        position += 1
                position += 2
                self.instances.append((cell, name, pins))
            else:
                position += 1

    def resolve(self, bit):
        if bit.startswith("1'b"):
            return bit
        root = self.find(bit)
        if root in self.constants:
            return f"1'b{self.constants[root]}"
        for alias in self.aliases_of(root):
            if alias in self.constants:
                return f"1'b{self.constants[alias]}"
        return root

    def aliases_of(self, root):
        if not hasattr(self, "_aliases"):
            self._aliases = defaultdict(set)
            for name in list(self.parent) + list(self.constants):
                self._aliases[self.find(name)].add(name)
        return self._aliases.get(root, set()) | {root}


def register_name(instance):
    # yosys adds the flop's kind to a register's name
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Design:
    """A netlist as gates over nets, with its cut points and endpoints."""

    def __init__(self, netlist, library, renames=None):
        renames = renames or {}
        self.netlist = netlist
        self.driver = {}
        self.readers = defaultdict(list)
        self.gates = []
        self.cuts = {}
        self.endpoints = {}
        self.registers = {}
        self.names = defaultdict(set)
        self.supports = {}
        for bit in netlist.inputs:
            self.cuts[self.net(bit)] = f"port {bit}"
        for bit in netlist.outputs:
            self.endpoints[f"port {bit}"] = (self.net(bit), None, None)
        for cell, name, pins in netlist.instances:
            info = library.get(cell)
            if info is None:
                raise SystemExit(f"{netlist.path}: no liberty for {cell}")
            nets = {pin: self.net(bit) for pin, bit in pins.items()}
            if info["state"] and not info["gate"]:
                register = renames.get(name, register_name(name))
                state, next_state = info["state"]
                self.registers[register] = (name, cell)
                for pin, function in info["outputs"].items():
                    if pin in nets and function:
                        # a flop's QN is its IQN, and a Q output would be the complement
                        inverted = function.strip() != state
                        self.cuts[nets[pin]] = f"register {register}" + ("/inverted" if inverted else "")
                inputs = sorted(pin for pin in info["inputs"] if pin in nets and pin != "CLK")
                self.endpoints[f"register {register}"] = (
                    [nets[pin] for pin in inputs], compile_function(next_state, inputs), inputs)
                continue
            if info["gate"] or not any(info["outputs"].values()):
                for pin, net in nets.items():
                    bare = re.sub(r"\[\d+\]$", "", pin)
                    if bare in info["outputs"]:
                        self.cuts[net] = f"pin {name}/{pin}"
                    elif pin not in ("CLK", "clk"):
                        self.endpoints[f"pin {name}/{pin}"] = (net, None, None)
                continue
            for pin, function in info["outputs"].items():
                if pin not in nets:
                    continue
                inputs = sorted(pin for pin in info["inputs"])
                gate = len(self.gates)
                self.gates.append((name, cell, pin, nets[pin], [nets.get(pin) for pin in inputs],
                                   compile_function(function, inputs) if function else None, inputs))
                self.driver[nets[pin]] = gate
                for net in nets.values():
                    self.readers[net].append(gate)
        self.order = self.levelize()

    def net(self, bit):
        root = self.netlist.resolve(bit)
        if not root.startswith("1'b"):
            self.names[root] |= self.netlist.aliases_of(root)
        return root

    def levelize(self):
        order = []
        state = {}
        for start in range(len(self.gates)):
            if start in state:
                continue
            stack = [(start, iter(self.gates[start][4]))]
            state[start] = 1
            while stack:
                gate, inputs = stack[-1]
                for net in inputs:
                    source = self.driver.get(net)
                    if source is not None and source not in state:
                        state[source] = 1
                        stack.append((source, iter(self.gates[source][4])))
                        break
                else:
                    stack.pop()
                    state[gate] = 2
                    order.append(gate)
        return order

    def simulate(self, values, forced=None):
        forced = forced or {}
        signals = {"1'b0": 0, "1'b1": MASK}
        for net, cut in self.cuts.items():
            signals[net] = values[cut]
        signals.update(forced)
        for gate in self.order:
            name, cell, pin, output, inputs, function, pins = self.gates[gate]
            if output in forced:
                continue
            if function is None:
                signals[output] = values.setdefault(f"pin {name}/{pin}", random.getrandbits(WIDTH))
                continue
            signals[output] = function(*(signals.get(net, 0) if net else 0 for net in inputs), MASK)
        return signals

    def endpoint_values(self, signals):
        result = {}
        for key, (nets, function, _pins) in self.endpoints.items():
            if function is None:
                result[key] = signals.get(nets, 0)
            else:
                result[key] = function(*(signals.get(net, 0) for net in nets), MASK)
        return result

    def fanin(self, net):
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            gate = self.driver.get(net)
            if gate is None or gate in seen:
                continue
            seen.add(gate)
            stack += [source for source in self.gates[gate][4] if source]
        return seen

    def support(self, net, limit=64):
        # cut points under a net, or None past the limit
        cached = self.supports.get(net)
        if cached is not None or net in self.supports:
            return cached
        found = set()
        seen = set()
        stack = [net]
        while stack:
            net_here = stack.pop()
            if net_here in seen or net_here.startswith("1'b"):
                continue
            seen.add(net_here)
            if net_here in self.cuts:
                found.add(self.cuts[net_here].removesuffix("/inverted"))
                if len(found) > limit:
                    self.supports[net] = None
                    return None
                continue
            gate = self.driver.get(net_here)
            if gate is not None:
                stack += [source for source in self.gates[gate][4] if source]
        self.supports[net] = frozenset(found)
        return self.supports[net]

    def evaluate(self, net, words, mask, memo):
        # the value of a net for given words on its cut points
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            return mask if net == "1'b1" else 0
        if net in self.cuts:
            cut = self.cuts[net]
            word = words[cut.removesuffix("/inverted")]
            memo[net] = ~word & mask if cut.endswith("/inverted") else word
            return memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            gate = self.driver[top]
            name, cell, pin, output, inputs, function, pins = self.gates[gate]
            waiting = [source for source in inputs if source and source not in memo and not source.startswith("1'b")
                       and source not in self.cuts]
            if waiting:
                stack += waiting
                continue
            stack.pop()
            arguments = [self.evaluate(source, words, mask, memo) if source else 0 for source in inputs]
            memo[top] = function(*arguments, mask)
        return memo[net]

    def fanout(self, nets):
        seen = set(nets)
        stack = list(nets)
        while stack:
            for gate in self.readers.get(stack.pop(), []):
                output = self.gates[gate][3]
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
        return seen


def exhaustive_word(index, size):
    # bit i of the word is bit index of i
    block = ((1 << (1 << index)) - 1) << (1 << index)
    word = 0
    for start in range(0, size, 2 << index):
        word |= block << start
    return word & ((1 << size) - 1)


def named(names):
    return {name for name in names if not MADE_UP.match(name) and not name.startswith("1'b")}


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, type=Path, help="netlist of the layout that is patched")
    parser.add_argument("--new", required=True, type=Path, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, type=Path)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held in both netlists, such as scan_en=0")
    parser.add_argument("--ignore", action="append", default=[], metavar="PATTERN",
                        help="endpoints left out of the comparison (regular expression)")
    parser.add_argument("--rename", action="append", default=[], metavar="INSTANCE=REGISTER",
                        help="a flop of the old netlist that stands for a register of the new one")
    parser.add_argument("--expect-same", action="store_true",
                        help="fail unless the netlists agree, as after a patch")
    parser.add_argument("--json", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    library = read_liberty(arguments.liberty)
    renames = dict(rename.split("=", 1) for rename in arguments.rename)
    old = Design(Netlist(arguments.old), library, renames)
    new = Design(Netlist(arguments.new), library)
    print(f"old {arguments.old}: {len(old.gates)} gates, {len(old.registers)} registers")
    print(f"new {arguments.new}: {len(new.gates)} gates, {len(new.registers)} registers")

    # Both netlists see the same random words at their cut points: ports, register outputs by register
    # name, and the outputs of macros and clock gates. A held port is constant.
    values = {}
    for cut in set(old.cuts.values()) | set(new.cuts.values()):
        base = cut.removesuffix("/inverted")
        values.setdefault(base, random.getrandbits(WIDTH))
    for hold in arguments.hold:
        port, value = hold.split("=")
        values[f"port {port}"] = MASK if int(value) else 0
    for cut in list(values):
        values[cut + "/inverted"] = ~values[cut] & MASK
    old_signals = old.simulate(values)
    new_signals = new.simulate(values)
    old_ends = old.endpoint_values(old_signals)
    new_ends = new.endpoint_values(new_signals)

    # Nets named alike in both netlists that differ. Whatever a new register reaches differs too,
    # even where random values never show it.
    old_cut_names = {cut.removesuffix("/inverted") for cut in old.cuts.values()}
    fresh = [net for net, cut in new.cuts.items() if cut.removesuffix("/inverted") not in old_cut_names]
    dependent = new.fanout(fresh)
    old_by_name = {}
    for net, names in old.names.items():
        for name in named(names):
            old_by_name[name] = net
    # ports are compared as endpoints, where the ignored ones can be left out
    port_nets = {new.net(bit) for bit in new.netlist.outputs}
    candidates = {}
    for net, names in new.names.items():
        shared = sorted(named(names) & old_by_name.keys())
        if not shared or net in new.cuts or net in port_nets or net not in new_signals:
            continue
        if new_signals[net] != old_signals.get(old_by_name[shared[0]]) or net in dependent:
            candidates[net] = (shared[0], old_by_name[shared[0]])

    # the change points are the differing nets with no differing net under them
    frontier = []
    for net in candidates:
        inside = {new.gates[gate][3] for gate in new.fanin(net)} - {net}
        if not inside & candidates.keys():
            frontier.append(net)
    reached = new.fanout(frontier) | dependent

    def reaches(key):
        nets, function, _pins = new.endpoints[key]
        return any(net in reached for net in ([nets] if function is None else nets))

    ignored = [re.compile(pattern) for pattern in arguments.ignore]
    keep = [key for key in new_ends if not any(pattern.search(key) for pattern in ignored)]
    changed = sorted(key for key in keep if key in old_ends and (old_ends[key] != new_ends[key] or reaches(key)))
    added = sorted(key for key in keep if key not in old_ends)
    removed = sorted(key for key in old_ends if key not in new_ends and not any(p.search(key) for p in ignored))
    print(f"endpoints: {len(changed)} changed or reached by a change, {len(added)} only in the new netlist, "
          f"{len(removed)} only in the old")
    for key in changed:
        print(f"  changed  {key}")
    for key in added:
        print(f"  new      {key}")
    spares = [key for key in removed if key.startswith("register spare_")]
    for key in removed:
        if key not in spares:
            print(f"  old only {key}")
    if spares:
        print(f"  old only {len(spares)} spare flops")

    # the frontier explains the change if, given the same values there, every endpoint and every
    # named net agrees
    forced_new = {}
    forced_old = {}
    for net in frontier:
        word = random.getrandbits(WIDTH)
        forced_new[net] = word
        forced_old[candidates[net][1]] = word
    old_forced = old.simulate(values, forced_old)
    new_forced = new.simulate(values, forced_new)
    old_cut = old.endpoint_values(old_forced)
    new_cut = new.endpoint_values(new_forced)
    unexplained = [key for key in changed if old_cut[key] != new_cut[key]]
    stray = [name for net, (name, old_net) in candidates.items()
             if net not in dependent and new_forced[net] != old_forced.get(old_net)]
    if stray:
        print(f"named nets that still differ with the frontier held: {', '.join(sorted(stray)[:10])}")

    # points of change are the frontier nets, the endpoints they leave unexplained and new registers
    points = [("net", candidates[net][0], net, candidates[net][1])
              for net in sorted(frontier, key=lambda net: candidates[net][0])]
    for key in unexplained + added:
        nets, function, pins = new.endpoints[key]
        kind, name = key.split(" ", 1)
        if function is None:
            points.append((kind, name, nets, None))
        else:
            for pin, net in zip(pins, nets):
                points.append(("register", f"{name}/{pin}", net, None))

    # nets of the old netlist that the change does not reach, by value
    touched = old.fanout([point[3] for point in points if point[3]])
    by_value = defaultdict(list)
    for net, word in old_signals.items():
        if net.startswith("1'b") or net in touched:
            continue
        by_value[word].append(net)

    def same_function(net, old_net):
        support = new.support(net)
        if support is None or support != old.support(old_net):
            return False
        if len(support) > EXHAUSTIVE:
            word = new_signals[net]
            events = bin(word).count("1")
            return min(events, WIDTH - events) >= MIN_EVENTS
        size = 1 << len(support)
        mask = (1 << size) - 1
        words = {cut: exhaustive_word(index, size) for index, cut in enumerate(sorted(support))}
        return new.evaluate(net, words, mask, {}) == old.evaluate(old_net, words, mask, {})

    def old_name(net):
        names = sorted(old.names.get(net, {net}), key=lambda name: (bool(MADE_UP.match(name)), len(name), name))
        return names[0]

    report = []
    for kind, name, net, old_net in points:
        leaves = {}
        gates = []
        seen = set()

        def walk(net, top=False):
            word = new_signals.get(net)
            if net.startswith("1'b"):
                return net
            if not top and net in leaves:
                return leaves[net]["id"]
            if not top and word in by_value:
                nets = [old_net for old_net in sorted(by_value[word], key=old_name) if same_function(net, old_net)]
                if nets:
                    leaves[net] = {"id": f"x{len(leaves)}", "old_nets": [old_name(n) for n in nets]}
                    return leaves[net]["id"]
            if net in new.cuts:
                cut = new.cuts[net]
                if net not in leaves:
                    leaves[net] = {"id": f"x{len(leaves)}", "cut": cut}
                return leaves[net]["id"]
            gate = new.driver.get(net)
            if gate is None:
                raise SystemExit(f"net {net} of the new netlist has no driver and no match")
            instance, cell, pin, output, inputs, function, pins = new.gates[gate]
            if gate not in seen:
                seen.add(gate)
                connections = {pin: walk(source) for pin, source in zip(pins, inputs) if source}
                gates.append({"id": f"g{len(gates)}", "instance": instance, "cell": cell, "output": pin,
                              "inputs": connections, "net": output,
                              "function": library[cell]["outputs"][pin]})
            return next(item["id"] for item in gates if item["net"] == output and item["output"] == pin)

        top = walk(net, top=True)
        # the cone's truth table over its leaves, bit i for the leaves' values in the bits of i
        order = sorted(leaves.values(), key=lambda leaf: int(leaf["id"][1:]))
        truth = None
        if len(order) <= EXHAUSTIVE:
            size = 1 << len(order)
            mask = (1 << size) - 1
            signal = {"1'b0": 0, "1'b1": mask}
            for index, leaf in enumerate(order):
                signal[leaf["id"]] = exhaustive_word(index, size)
            for item in gates:
                info = library[item["cell"]]
                pins = sorted(info["inputs"])
                function = compile_function(info["outputs"][item["output"]], pins)
                signal[item["id"]] = function(*(signal.get(item["inputs"].get(pin), 0) for pin in pins), mask)
            truth = signal[top]
        report.append({"kind": kind, "name": name, "old_net": old_name(old_net) if old_net else None,
                       "output": top, "leaves": order, "gates": gates,
                       "truth": None if truth is None else f"{truth:x}",
                       "names_in_new": sorted(named(new.names.get(net, set())))})

    print(f"\n{len(points)} points of change, {len(unexplained)} endpoints not explained by a named net")
    for change in report:
        target = f" (old net {change['old_net']})" if change["old_net"] else ""
        print(f"\n{change['kind']} {change['name']}{target}: {len(change['gates'])} gates of the new netlist")
        for leaf in change["leaves"]:
            where = leaf.get("cut") or ", ".join(leaf["old_nets"][:3]) + \
                (f" and {len(leaf['old_nets']) - 3} more" if len(leaf["old_nets"]) > 3 else "")
            print(f"  {leaf['id']} = {where}")
        for item in change["gates"]:
            inputs = ", ".join(f"{pin}={source}" for pin, source in sorted(item["inputs"].items()))
            print(f"  {item['id']} = {item['cell']}({inputs})")
        table = (f"truth table 0x{change['truth']}" if change["truth"] is not None and len(change["leaves"]) <= 6
                 else "truth table in the JSON file")
        print(f"  {change['name']} = {change['output']}, {table} over "
              f"{', '.join(leaf['id'] for leaf in change['leaves'])}")

    if arguments.json:
        arguments.json.parent.mkdir(parents=True, exist_ok=True)
        arguments.json.write_text(json.dumps({"old": str(arguments.old), "new": str(arguments.new),
                                              "changed": changed, "added": added, "removed": removed,
                                              "unexplained": unexplained, "points": report}, indent=1) + "\n")
    if arguments.expect_same:
        verdict = "agree" if not (changed or added or points) else "differ"
        print(f"\nthe netlists {verdict}: {len(changed)} endpoints changed, {len(added)} new, {len(points)} points")
        return 0 if verdict == "agree" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
