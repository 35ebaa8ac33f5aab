#!/usr/bin/env python3
# Vt shells of the kit's cell models

import glob
import os
import re
import sys

STDCELL = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"

# The kit models its regular-Vt cells only. Each low and super-low Vt cell gets
# a shell around the regular-Vt model, so the models are read where they lie.
FLAVOURS = ["L", "SL"]

header = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
body_end = re.compile(r"^endmodule", re.M)
direction = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def read_cells(path):
    text = open(path).read()
    cells = []
    for match in header.finditer(text):
        end = body_end.search(text, match.end())
        body = text[match.end():end.start()]
        ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
        kinds = {}
        for declaration in direction.finditer(body):
            for name in declaration.group(2).split(","):
                kinds[name.strip()] = declaration.group(1)
        cells.append((match.group(1), [(port, kinds.get(port, "input")) for port in ports]))
    return cells


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: kit_cell_shells.py OUTPUT.v")
    sources = sorted(glob.glob(os.path.join(STDCELL, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        sys.exit(f"kit_cell_shells: no cell models in {STDCELL}")
    sources.append(os.path.join(STDCELL, "empty.v"))

    lines = ["// Low and super-low Vt shells over the kit's regular-Vt models", "`timescale 1ns/1ps", ""]
    count = 0
    for source in sources:
        for name, ports in read_cells(source):
            for flavour in FLAVOURS:
                port_list = f" ({', '.join(port for port, _ in ports)})" if ports else ""
                lines.append(f"module {name}_ASAP7_75t_{flavour}{port_list};")
                for port, kind in ports:
                    lines.append(f"    {kind} {port};")
                connections = ", ".join(f".{port}({port})" for port, _ in ports)
                lines.append(f"    {name}_ASAP7_75t_R model ({connections});" if ports else f"    {name}_ASAP7_75t_R model ();")
                lines.append("endmodule")
                lines.append("")
                count += 1

    if count == 0:
        sys.exit(f"kit_cell_shells: no module read from {len(sources)} model files")
    with open(sys.argv[1], "w") as output:
        output.write("\n".join(lines))
    print(f"kit_cell_shells: {count} shells from {len(sources)} model files")


if __name__ == "__main__":
    main()
