#!/usr/bin/env bash
# copies the sources of stepping A into DEST and turns them into stepping B
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: eco/apply.sh DEST" >&2
  exit 2
fi
root="$(cd "$(dirname "$0")/.." && pwd)"
dest="$1"

# a folder left by an earlier copy is replaced, anything else is refused
if [ -e "$dest" ] && [ -n "$(ls -A "$dest")" ]; then
  if [ ! -f "$dest/.stepping-b" ]; then
    echo "eco/apply.sh: $dest exists and is not a copy made by this script" >&2
    exit 1
  fi
  rm -rf "$dest"
fi
mkdir -p "$dest/flow"
touch "$dest/.stepping-b"

# sources, the bench and the files that design.json names
cp -R "$root/rtl" "$root/model" "$root/tb" "$root/tests" "$root/doc" "$root/tools" "$root/constraints" "$dest/"
cp "$root/design.json" "$dest/"
cp "$root/flow/config.mk" "$dest/flow/"

cd "$dest"
for area in rtl model tb tests doc; do
  if ! patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- <"$root/eco/$area.patch"; then
    echo "eco/apply.sh: eco/$area.patch does not apply to these sources" >&2
    exit 1
  fi
done

# the cases follow the patched model
python3 tests/cases/generate.py

# the sign-off command reads design.json's paths from the project's root
python3 - "$root" "$(pwd -L)" <<'PYTHON'
import json
import os
import sys

prefix = os.path.relpath(sys.argv[2], sys.argv[1])
design = json.load(open("design.json"))
design["files"] = [f"{prefix}/{path}" for path in design["files"]]
for key in ("files", "data"):
    design["bench"][key] = [f"{prefix}/{path}" for path in design["bench"][key]]
for key in ("spec", "model"):
    design[key] = f"{prefix}/{design[key]}"
with open("design.json", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")

# the bench opens its cases by a path from the root as well
bench = open("tb/vfe_tb.sv").read()
if '"tests/cases/"' not in bench:
    sys.exit("eco/apply.sh: the bench names no tests/cases/ folder")
with open("tb/vfe_tb.sv", "w") as file:
    file.write(bench.replace('"tests/cases/"', f'"{prefix}/tests/cases/"'))
PYTHON
