#!/usr/bin/env python3
"""Trim old wires off the pins that their nets lost"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
VIA = re.compile(r"^VIA(\d)(\d)$")


def statement_touches(statement, layer, box, last):
    """Whether a routing statement lands on a pin box of the given layer"""
    tokens = statement.split()
    if tokens[0] == "+":
        tokens = tokens[2:]
    elif tokens[0] == "NEW":
        tokens = tokens[1:]
    own_layer = tokens[0]
    text = " ".join(tokens[1:])
    points = []
    x, y = last
    for match in POINT.finditer(text):
        x = x if match.group(1) == "*" else int(match.group(1))
        y = y if match.group(2) == "*" else int(match.group(2))
        points.append((x, y))
    layers = {own_layer}
    via = re.search(r"\)\s+(\S+)\s*$", text)
    if via and via.group(1) != ")" and "RECT" not in text:
        numbers = VIA.match(via.group(1))
        if numbers:
            layers = {f"M{numbers.group(1)}", f"M{numbers.group(2)}"}
        else:
            layers.add(f"M{int(own_layer[1:]) + 1}")
    x_min, y_min, x_max, y_max = box
    touches = layer in layers and any(x_min <= px <= x_max and y_min <= py <= y_max for px, py in points)
    return touches, (points[-1] if points else last)


def main():
    parser = argparse.ArgumentParser(description="Drop the wiring that lands on pins a net no longer has")
    parser.add_argument("placed", type=Path, help="DEF with the touched nets' old wires")
    parser.add_argument("lost", type=Path, help="lines of net, layer and pin box, one a lost pin")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    lost = defaultdict(list)
    for line in args.lost.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6:
            print(f"def_trim: FAIL cannot read the line {line!r}")
            return 1
        box = tuple(int(value) for value in fields[2:])
        pins = lost[fields[0]]
        match = next((pin for pin in pins if pin[1] == box), None)
        if match is None:
            pins.append((set(), box))
            match = pins[-1]
        match[0].add(fields[1])
    print(f"def_trim: {sum(len(pins) for pins in lost.values())} lost pins on {len(lost)} nets")

    lines = args.placed.read_text().splitlines(keepends=True)
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    if start is None:
        print("def_trim: FAIL no NETS section")
        return 1
    output = lines[:start + 1]
    index = start + 1
    found = set()
    failed = False
    dropped_total = 0
    while index < len(lines) and not lines[index].startswith("END NETS"):
        line = lines[index]
        name = line.split()[1].replace("\\", "") if line.lstrip().startswith("- ") else None
        entry = [line]
        index += 1
        while not entry[-1].rstrip().endswith(";"):
            entry.append(lines[index])
            index += 1
        if name not in lost:
            output.extend(entry)
            continue
        found.add(name)

        # Drop each statement that lands on a lost pin
        header = [row for row in entry if not re.match(r"^\s*(\+ ROUTED|NEW) ", row)]
        statements = [row for row in entry if re.match(r"^\s*(\+ ROUTED|NEW) ", row)]
        ends_entry = entry[-1].rstrip().endswith(";")
        kept = []
        hits = [0] * len(lost[name])
        last = (0, 0)
        for statement in statements:
            body = statement.strip().rstrip(";").strip()
            drop = False
            point_last = last
            for number, (layers, box) in enumerate(lost[name]):
                for layer in layers:
                    touches, point_last = statement_touches(body, layer, box, last)
                    if touches:
                        hits[number] += 1
                        drop = True
            last = point_last
            if not drop:
                kept.append(body)
        for number, count in enumerate(hits):
            if count == 0:
                layers, box = lost[name][number]
                print(f"def_trim: FAIL net {name}: no wiring found on its lost pin at {box} on {' '.join(sorted(layers))}")
                failed = True
        dropped_total += len(statements) - len(kept)

        # Write the entry back with the first kept statement as the route's start
        head = "".join(header).rstrip().rstrip(";").rstrip()
        rows = [head + "\n"]
        for number, body in enumerate(kept):
            body = re.sub(r"^(\+ ROUTED|NEW) ", "", body)
            rows.append(("      + ROUTED " if number == 0 else "      NEW ") + body + "\n")
        rows[-1] = rows[-1].rstrip("\n") + " ;\n"
        if not ends_entry:
            print(f"def_trim: FAIL net {name} has no end")
            failed = True
        output.extend(rows)
    output.extend(lines[index:])
    for name in lost:
        if name not in found:
            print(f"def_trim: FAIL net {name} is not in {args.placed}")
            failed = True
    if failed:
        return 1
    args.output.write_text("".join(output))
    print(f"def_trim: PASS {dropped_total} statements dropped from {len(found)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
