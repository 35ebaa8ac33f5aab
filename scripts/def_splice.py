#!/usr/bin/env python3
"""Splice routed nets into a placed DEF"""
import argparse
import re
import sys
from pathlib import Path


def sections(lines, name):
    """Line range of a DEF section, header and END line included"""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        return None
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        return None
    return start, end


def entries(lines, first, last):
    """Entries of a section by name, each a list of lines"""
    found = {}
    order = []
    current = None
    for line in lines[first + 1:last]:
        if line.lstrip().startswith("- "):
            current = line.split()[1].replace("\\", "")
            found[current] = [line]
            order.append(current)
        elif current is not None:
            found[current].append(line)
        else:
            raise ValueError(f"unparsed line {line!r}")
    return found, order


def main():
    parser = argparse.ArgumentParser(description="Take the listed nets' wiring from the routed DEF into the placed one")
    parser.add_argument("placed", type=Path)
    parser.add_argument("routed", type=Path)
    parser.add_argument("nets", type=Path, help="one net name a line")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    names = [name for name in args.nets.read_text().split() if name]
    placed = args.placed.read_text().splitlines(keepends=True)
    routed = args.routed.read_text().splitlines(keepends=True)
    print(f"def_splice: {len(names)} nets from {args.routed} into {args.placed}")

    # Read both NETS sections
    placed_range = sections(placed, "NETS")
    routed_range = sections(routed, "NETS")
    if placed_range is None or routed_range is None:
        print("def_splice: FAIL a DEF has no NETS section")
        return 1
    placed_nets, order = entries(placed, *placed_range)
    routed_nets, _ = entries(routed, *routed_range)

    # Take the listed nets, which must have wiring in the routed DEF
    failed = False
    for name in names:
        if name not in placed_nets or name not in routed_nets:
            print(f"def_splice: FAIL net {name} is missing from a DEF")
            failed = True
            continue
        if not any("ROUTED" in line for line in routed_nets[name]):
            print(f"def_splice: FAIL net {name} has no wiring in {args.routed}")
            failed = True
        placed_nets[name] = routed_nets[name]
    if failed:
        return 1

    # The routed DEF must use no via that the placed one lacks
    placed_vias = sections(placed, "VIAS")
    routed_vias = sections(routed, "VIAS")
    placed_via_lines = placed[placed_vias[0]:placed_vias[1] + 1] if placed_vias else []
    routed_via_lines = routed[routed_vias[0]:routed_vias[1] + 1] if routed_vias else []
    if placed_via_lines != routed_via_lines:
        print("def_splice: FAIL the routed DEF defines other vias than the placed one")
        return 1

    # Write the placed DEF with the new wiring
    body = [line for name in order for line in placed_nets[name]]
    spliced = placed[:placed_range[0] + 1] + body + placed[placed_range[1]:]
    args.output.write_text("".join(spliced))
    print(f"def_splice: PASS {len(names)} nets spliced, {len(order) - len(names)} nets kept as placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
