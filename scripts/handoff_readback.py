#!/usr/bin/env python3
"""Hand-off read-back"""
import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DESIGN = "ulrx"
HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
STEPS = ["abstract", "liberty SS", "liberty FF", "netlist SS func", "netlist SS shift",
         "netlist FF func", "netlist FF shift"]


def level_lanes(level):
    """Lane count of a level, from its design description (the RTL's default is one)."""
    with open(ROOT / "signoff" / f"{level}.toml", "rb") as stream:
        design = tomllib.load(stream)["design"]
    defines = json.loads((ROOT / design).read_text()).get("defines") or {}
    return int(defines.get("ULRX_LANES", 1))


def step_name(step):
    words = step.split()
    return " ".join([words[0]] + [word.lower() for word in words[1:]])


def run_step(step, args, log_dir, lines):
    """Run one Tcl read-back step in a session of its own."""
    tool = args.openroad if step == "abstract" else args.sta
    command = [tool, "-no_splash", "-threads", str(args.threads), "-exit", str(HERE / "handoff_readback.tcl")]
    environment = dict(os.environ, HANDOFF_DIR=str(args.handoff), READBACK_STEP=step,
                       READBACK_WORK=str(log_dir))
    name = step_name(step)
    log = log_dir / f"{name.replace(' ', '_')}.log"
    print(f"readback: {name}: {Path(tool).name} {log}", flush=True)
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = f"not started ({error})"
    output = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("readback: ")]
    for line in output:
        print(line, flush=True)
    lines.extend(output)
    passed = status == 0 and f"readback: {name}: PASS" in output
    if not passed:
        message = f"readback: {name}: FAIL: exit {status}, see {log}"
        print(message, flush=True)
        lines.append(message)
    print(f"readback: {name}: {time.time() - start:.0f} s", flush=True)
    return passed


def liberty_figures(lines, corner):
    """Take the late clock-to-output figures of one corner from its step."""
    figures = {}
    pattern = re.compile(rf"^readback: liberty {corner}: clock-to-output of (\S+) from \S+: .*late ([-0-9.]+),")
    for line in lines:
        match = pattern.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def liberty_header(path):
    """Read the nominal voltage and temperature of a timing model."""
    text = path.read_text(errors="replace")[:20000]
    volts = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    degrees = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
    if not volts or not degrees:
        return None
    return float(volts.group(1)), float(degrees.group(1))


def kit_corner(platform, corner):
    """Read the kit's own voltage and temperature of a corner."""
    path = Path(platform) / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib"
    return liberty_header(path) if path.exists() else None


def compare_corners(args, lines):
    """Check that each model is of its own corner."""
    failures = []
    for corner in ("SS", "FF"):
        model = liberty_header(args.handoff / f"{DESIGN}_{corner.lower()}.lib")
        kit = kit_corner(args.platform, corner)
        if model is None or kit is None:
            failures.append(f"no nominal voltage or temperature for {corner} in the model or the kit")
        elif model != kit:
            failures.append(f"the {corner} model is at {model[0]} V and {model[1]} C, the kit's {corner} at {kit[0]} V and {kit[1]} C")
        else:
            lines.append(f"readback: corners: {corner} model at {model[0]:g} V and {model[1]:g} C, as the kit's {corner} cells")
    slow = liberty_figures(lines, "ss")
    fast = liberty_figures(lines, "ff")
    for port in sorted(slow):
        if port not in fast:
            failures.append(f"no FF clock-to-output of {port}")
        elif fast[port] >= 0.9 * slow[port]:
            failures.append(f"FF clock-to-output of {port} is {fast[port]:.1f} ps against {slow[port]:.1f} ps at SS, so the FF model is slow")
        else:
            lines.append(f"readback: corners: clock-to-output of {port} {fast[port]:.1f} ps at FF, {slow[port]:.1f} ps at SS")
    if not slow:
        failures.append("no SS clock-to-output to compare")
    for failure in failures:
        lines.append(f"readback: corners: FAIL: {failure}")
    lines.append(f"readback: corners: {'FAIL' if failures else 'PASS'}")
    return not failures


def grid_outline(handoff, key):
    text = (handoff / f"{DESIGN}_grid.txt").read_text()
    match = re.search(rf"^{re.escape(key)}\s+(\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not match:
        raise ValueError(f"no {key} line in the grid description")
    return [float(value) for value in match.groups()]


def crossing_layers(handoff):
    """Names of the layers whose supply shapes cross the keep-out."""
    text = (handoff / f"{DESIGN}_grid.txt").read_text()
    section = text.split("\nKeep-out\n", 1)[1].split("\nStatic drop\n", 1)[0]
    names = set()
    for line in section.splitlines():
        words = line.split()
        if words and words[0] == "strap":
            names.add(words[1])
        elif words and words[0] == "via":
            names.add("V" + words[1][1:])
    return names


def layer_names(platform):
    """GDS layer names from the platform's layer map and layer properties."""
    names = {}
    lyp = Path(platform) / "KLayout" / "asap7.lyp"
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if "/" in source:
            names[source] = " ".join(name.split()[3:])
    lyt = (Path(platform) / "KLayout" / "asap7.lyt").read_text()
    for name, layer in re.findall(r"'([A-Z0-9.]+) : (\d+/\d+)'", lyt):
        names[layer] = name
    return names


def netlist_macros(handoff, platform):
    """Count the netlist's instances of the kit's block macros."""
    counts = {}
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(", re.M)
    for master in pattern.findall((handoff / f"{DESIGN}.v").read_text(errors="replace")):
        if master.startswith(("fakeram", "fakeregfile")):
            counts[master] = counts.get(master, 0) + 1
    for master in counts:
        lef = Path(platform) / "lef" / f"{master}.lef"
        if not lef.exists() or "CLASS BLOCK" not in lef.read_text():
            raise ValueError(f"{master} is no block macro of the kit")
    return counts


def read_gds(args, lines):
    """Read the GDS back in KLayout."""
    import klayout.db as db

    def note(text):
        line = f"readback: gds: {text}"
        print(line, flush=True)
        lines.append(line)

    failures = []
    path = args.handoff / f"{DESIGN}.gds"
    print(f"readback: gds: KLayout {path}", flush=True)
    start = time.time()
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    note(f"top cells {', '.join(tops)}; {layout.cells()} cells; database unit {layout.dbu * 1000:g} nm")
    if tops != [DESIGN]:
        failures.append(f"top cells are {tops}, not {DESIGN} alone")
        top = None
    else:
        top = layout.top_cell()

    # Check the macros against the netlist
    # The kit ships no layout for its SRAMs, so their cells are empty.
    expected = netlist_macros(args.handoff, args.platform)
    srams = 13 * args.lanes
    if sum(expected.values()) != srams:
        failures.append(f"the netlist has {sum(expected.values())} SRAMs, level {args.level} has {srams}")
    placed = {}
    if top is not None:
        for instance in top.each_inst():
            name = instance.cell.name
            if name in expected:
                placed[name] = placed.get(name, 0) + instance.size()
    macro_text = []
    for name, count in sorted(expected.items()):
        cell = layout.cell(name)
        state = "missing" if cell is None else ("empty" if cell.is_empty() else "drawn")
        macro_text.append(f"{name} {placed.get(name, 0)} of {count} ({state})")
        if cell is None or placed.get(name, 0) != count:
            failures.append(f"{name}: {placed.get(name, 0)} placed in the GDS, {count} in the netlist")
    note(f"macros: {', '.join(macro_text)}")

    # List the layers
    names = layer_names(args.platform)
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[f"{info.layer}/{info.datatype}"] = index
    shown = [f"{key} {names.get(key, '?')}" for key in sorted(indexes, key=lambda key: [int(v) for v in key.split("/")])]
    note(f"{len(indexes)} layers: {', '.join(shown)}")

    # Check the outline against the die
    die = grid_outline(args.handoff, "die")
    if top is not None:
        box = top.dbbox()
        outline = [box.left, box.bottom, box.right, box.top]
        note(f"bounding box {' '.join(f'{value:.3f}' for value in outline)}, die {' '.join(f'{value:.3f}' for value in die)}")
        if any(abs(a - b) > 0.0005 for a, b in zip(outline, die)):
            failures.append("the bounding box differs from the die")

    # Check the keep-out
    # Of the kit's layers, only the supply layers that the grid description
    # names as crossing it, and the die's own outline layers, may have shapes
    # there. Layers that the kit does not name are listed and not judged.
    keepout = grid_outline(args.handoff, "keep-out")
    allowed = crossing_layers(args.handoff) | {"DIEAREA", "BOUNDARY"}
    inside = {}
    if top is not None:
        search = db.DBox(*keepout).to_itype(layout.dbu)
        for key, index in indexes.items():
            count = 0
            shapes = top.begin_shapes_rec_overlapping(index, search)
            while not shapes.at_end():
                shape_box = shapes.shape().bbox().transformed(shapes.trans())
                if (shape_box.left < search.right and search.left < shape_box.right
                        and shape_box.bottom < search.top and search.bottom < shape_box.top):
                    count += 1
                shapes.next()
            if count:
                inside[key] = count
    shown = {names.get(key, key): count for key, count in inside.items()}
    shown_text = ", ".join(f"{layer} {count}" for layer, count in shown.items()) or "none"
    note(f"keep-out {' '.join(f'{value:.3f}' for value in keepout)}: shapes by layer {shown_text}")
    intruders = {names[key]: count for key, count in inside.items()
                 if key in names and names[key].split(".")[0] not in allowed}
    if intruders:
        failures.append("shapes in the keep-out on " + ", ".join(f"{layer} {count}" for layer, count in intruders.items()))
    missing = sorted(layer for layer in allowed - {"DIEAREA", "BOUNDARY"}
                     if layer not in {names.get(key, key).split(".")[0] for key in inside})
    if missing:
        failures.append(f"no shape of the crossing layers {missing} in the keep-out")
    for key in sorted(set(indexes) - set(names)):
        total = layout.top_cell().begin_shapes_rec(indexes[key]) if top is not None else None
        count = 0
        while total is not None and not total.at_end():
            count += 1
            total.next()
        note(f"layer {key} is not in the kit's layer map: {count} shapes, {inside.get(key, 0)} in the keep-out; not judged")
    note(f"read in {time.time() - start:.0f} s")

    for failure in failures:
        note(f"FAIL: {failure}")
    note("FAIL" if failures else "PASS")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back")
    parser.add_argument("level", help="ulrx or ulrx_dual")
    parser.add_argument("handoff", type=Path, help="hand-off folder")
    parser.add_argument("--logs", type=Path, help="folder for the sessions' logs")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a session may take")
    args = parser.parse_args()
    try:
        args.lanes = level_lanes(args.level)
    except (OSError, KeyError, ValueError) as error:
        print(f"readback: FAIL: no lane count for level {args.level}: {error}")
        return 1
    print(f"readback: level {args.level} (LANES={args.lanes}), {args.handoff}", flush=True)
    args.handoff = args.handoff.resolve()
    log_dir = (args.logs or args.handoff.parent / f"{args.handoff.name}.readback").resolve()
    log_dir.mkdir(parents=True, exist_ok=True)

    lines = []
    verdicts = {}
    for step in STEPS:
        verdicts[step_name(step)] = run_step(step, args, log_dir, lines)

    # Compare the two timing models
    verdicts["corners"] = compare_corners(args, lines)
    for line in lines:
        if line.startswith("readback: corners:"):
            print(line, flush=True)

    try:
        verdicts["gds"] = read_gds(args, lines)
    except Exception as error:
        line = f"readback: gds: FAIL: {type(error).__name__}: {error}"
        print(line, flush=True)
        lines.append(line)
        verdicts["gds"] = False

    # Write the summary
    failed = [name for name, passed in verdicts.items() if not passed]
    summary = args.handoff / f"{DESIGN}_readback.txt"
    with open(summary, "w") as stream:
        stream.write(f"# Read-back of the hand-off views of level {args.level} in {args.handoff}\n")
        stream.write("# Generated by scripts/handoff_readback.py (make handoff-check). Do not edit.\n\n")
        for line in lines:
            stream.write(line.removeprefix("readback: ") + "\n")
        stream.write("\n")
        for name, passed in verdicts.items():
            stream.write(f"{name:<18} {'PASS' if passed else 'FAIL'}\n")
        verdict = f"{len(verdicts) - len(failed)} passed, {len(failed)} failed"
        stream.write(f"\n{verdict}\n")
    print(f"readback: summary in {summary}")
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
