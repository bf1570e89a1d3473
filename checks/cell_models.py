import os
import re
from pathlib import Path

from common import Failure

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")


def platform_models():
    folder = Path(os.environ["PLATFORM_DIR"]) / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [folder / "empty.v"]
    modules = {}
    primitives = {}
    for path in files:
        if not path.is_file():
            raise Failure(f"no cell models in {folder}")
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            modules[match[1]] = match[0]
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive", text, re.S | re.M):
            primitives[match[1]] = match[0]
    return modules, primitives


def zero_delay(text):
    # Without the specify block nothing drives the delayed_* copies of the inputs, so each is
    # assigned from its input.
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", text, flags=re.S | re.M)
    inputs = re.findall(r"\w+", " ".join(re.findall(r"^\s*input\s+([^;]*);", text, re.M)))
    names = [name for name in inputs if re.search(rf"\bdelayed_{name}\b", text)]
    assigns = "".join(f"\n\tassign delayed_{name} = {name};" for name in names)
    return re.sub(r"^(\s*wire\s+delayed_[^;]*;)", lambda match: match[1] + assigns, text, count=1, flags=re.M)


def cells_used(netlist_text):
    return sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s", netlist_text, re.M)))


# Verilator reads no UDP tables, so for it the flops and clock gates are plain processes.
PLAIN = {
    "SDFH": ("QN, D, SE, SI, CLK",
             "output reg QN;\n\tinput D, SE, SI, CLK;\n\talways @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "DFFHQN": ("QN, D, CLK", "output reg QN;\n\tinput D, CLK;\n\talways @(posedge CLK) QN <= ~D;"),
    "ICG": ("GCLK, ENA, SE, CLK", "output GCLK;\n\tinput ENA, SE, CLK;\n\treg open;\n"
            "\talways @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n\tassign GCLK = CLK & open;"),
}


def plain_model(cell, base):
    for prefix, (ports, body) in PLAIN.items():
        if re.match(rf"{prefix}x\d", base):
            return f"module {cell} ({ports});\n\t{body}\nendmodule"
    return None


def write_models(netlist_text, output, plain_sequential=False):
    # The platform's models are RVT only; each flavour has the same function, so an LVT or
    # SLVT cell takes the RVT model under its own name.
    modules, primitives = platform_models()
    parts = ["`timescale 1ns/1ps"] + ([] if plain_sequential else list(primitives.values()))
    missing = []
    for cell in cells_used(netlist_text):
        base, flavour = CELL.match(cell).groups()
        if plain_sequential and plain_model(cell, base):
            parts.append(plain_model(cell, base))
            continue
        model = modules.get(f"{base}_ASAP7_75t_R")
        if model is None or (plain_sequential and "altos_" in model):
            missing.append(cell)
            continue
        model = re.sub(rf"^module\s+{base}_ASAP7_75t_R\b", f"module {cell}", model, count=1, flags=re.M)
        parts.append(zero_delay(model))
    if missing:
        raise Failure(f"no model for {', '.join(missing)}")
    Path(output).write_text("\n\n".join(parts) + "\n")
