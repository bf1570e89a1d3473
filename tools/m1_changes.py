"""Lists, for each net that stepping B rewires, its M1-level routing that differs from stepping A's.

Reads the NETS section of A's and B's final DEF files and, for every net named in the list that
eco/stepping_b.py writes (changed_nets.txt), compares the routing elements that start on M1: VIA12
cuts and M1 wires. It prints the count of each kind added and removed per net, the M1 wires
themselves, and the totals. It is a reading for the record and judges nothing: the GDS XOR
(tools/gds_xor.py) is what shows whether the M1 mask changed. It exits with 1 when it cannot read a
file, when a listed net is missing from either DEF, or when it meets an M1 element that it cannot
classify.
"""

import argparse
import re
import sys
from pathlib import Path

ELEMENT = re.compile(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*?)\s*;?\s*$")
VIA = re.compile(r"^\( \S+ \S+(?: \S+)? \) (VIA12\S*)$")
WIRE = re.compile(r"^\( \S+ \S+(?: \S+)? \) \( \S+ \S+(?: \S+)? \)$")


def m1_elements(path, names):
    """M1-level routing elements of each named net, as normalised text."""
    found = {}
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                current = name if name in names else None
                if current is not None:
                    found[current] = set()
                continue
            if current is None:
                continue
            match = ELEMENT.match(text)
            if match and match.group(1) == "M1":
                found[current].add(" ".join(match.group(2).split()))
    return found


def kind(element):
    if VIA.match(element):
        return "VIA12"
    if WIRE.match(element):
        return "M1 wire"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="stepping A's final DEF")
    parser.add_argument("--after", required=True, help="stepping B's final DEF")
    parser.add_argument("--nets", required=True, help="changed_nets.txt of the B patch")
    arguments = parser.parse_args()
    names = set(Path(arguments.nets).read_text().split())
    if not names:
        sys.exit(f"no nets listed in {arguments.nets}")
    before = m1_elements(arguments.before, names)
    after = m1_elements(arguments.after, names)
    # nets that the patch creates are named eco_b_*, and only they may be missing from A
    missing = sorted((names - set(after)) | {name for name in names - set(before) if not name.startswith("eco_b_")})
    if missing:
        sys.exit(f"listed nets missing from a DEF: {' '.join(missing)}")
    totals = {}
    unknown = []
    for name in sorted(names):
        old = before.get(name, set())
        new = after[name]
        counts = {}
        wires = []
        for change, group in (("added", new - old), ("removed", old - new)):
            for element in sorted(group):
                label = kind(element)
                if label is None:
                    unknown.append(f"{name}: {element}")
                    continue
                key = f"{label} {change}"
                counts[key] = counts.get(key, 0) + 1
                totals[key] = totals.get(key, 0) + 1
                if label == "M1 wire":
                    wires.append(f"{change} {element}")
        text = ", ".join(f"{key} {value}" for key, value in sorted(counts.items())) or "no M1-level change"
        print(f"{name}: {text}")
        for wire in wires:
            print(f"    {wire}")
    print(f"nets: {len(names)}; " + ", ".join(f"{key} {value}" for key, value in sorted(totals.items())))
    if unknown:
        print("unclassified M1 elements:\n  " + "\n  ".join(unknown))
        sys.exit(1)


if __name__ == "__main__":
    main()
