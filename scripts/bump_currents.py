#!/usr/bin/env python3
# Current of each bump from a sign-off run's drop files
#
# The drop run holds every M9 node inside a feed point's 2 x 2 um box at the
# supply, so each wire with one end on such a node carries current away from
# it (VDD) or into it (VSS). A bump's current is the sum over its 21 feed
# points of those wires. The sum over all bumps must match the run's power
# over the supply, else the script fails.

import json
import math
import sys
import tomllib
from pathlib import Path

BOX = 1.0
EPS = 1e-4
CLOSURE = 0.01


def fail(message):
    print(f"bump_currents: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def sources(config):
    data = tomllib.load(open(config, "rb"))
    found = data.get("power", {}).get("sources", {})
    if not found.get("VDD") or not found.get("VSS"):
        fail(f"{config} gives no power.sources for both rails")
    return found


def main():
    if len(sys.argv) != 3:
        fail("usage: bump_currents.py SIGNOFF_RUN_FOLDER CONFIG.toml")
    run, config = Path(sys.argv[1]), Path(sys.argv[2])
    report = run / "report.json"
    if not report.is_file():
        fail(f"no file {report}")
    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} gives no power_mw")
    power_mw = float(figures["power_mw"])
    feeds = sources(config)
    # Supply from the VDD run, since the VSS run gives 0 V
    log = run / "ir" / "VDD.log"
    if not log.is_file():
        fail(f"no file {log}")
    supply = None
    for line in open(log):
        if line.startswith("Supply voltage"):
            supply = float(line.split(":")[1].split()[0])
    if not supply:
        fail(f"{log} gives no supply voltage")
    rail_ma = power_mw / supply
    for net in ("VDD", "VSS"):

        # Feed boxes, grouped by bump
        boxes = {}
        for layer, x, y in feeds[net]:
            key = (math.floor(x / 50.0), math.floor(y / 50.0))
            boxes.setdefault(key, []).append((float(x), float(y)))
        centre = {key: (sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts)) for key, pts in boxes.items()}

        def bump_of(layer, x, y):
            if layer != "M9":
                return None
            key = (math.floor(x / 50.0), math.floor(y / 50.0))
            for px, py in boxes.get(key, []):
                if abs(x - px) <= BOX + EPS and abs(y - py) <= BOX + EPS:
                    return key
            return None

        amps = {key: 0.0 for key in boxes}
        fixed_pair_max = 0.0
        path = run / "ir" / f"{net}.current.csv"
        if not path.is_file():
            fail(f"no file {path}")
        print(f"bump_currents: reading {path}", flush=True)
        with open(path) as stream:
            header = stream.readline()
            if not header.startswith("Node0 Layer,Node0 X location"):
                fail(f"{path} has an unknown header")
            for number, line in enumerate(stream, 2):
                if "M9" not in line:
                    continue
                fields = line.rstrip("\n").split(",")
                try:
                    first = bump_of(fields[0], float(fields[1]), float(fields[2]))
                    second = bump_of(fields[3], float(fields[4]), float(fields[5]))
                    current = float(fields[6])
                except (IndexError, ValueError):
                    fail(f"{path} line {number} is unreadable")
                if first is not None and second is not None:
                    fixed_pair_max = max(fixed_pair_max, current)
                elif first is not None:
                    amps[first] += current
                elif second is not None:
                    amps[second] += current
        total = sum(amps.values()) * 1e3
        values = sorted(((value * 1e3, key) for key, value in amps.items()), reverse=True)
        mean = total / len(amps)
        print(f"{net}: {len(amps)} bumps, sum {total:.3f} mA against {rail_ma:.3f} mA "
              f"({power_mw:.1f} mW at {supply:.3f} V), mean {mean:.1f} mA, worst {values[0][0]:.1f} mA, "
              f"least {values[-1][0]:.1f} mA; wires between two fed nodes carry at most {fixed_pair_max * 1e3:.2e} mA")
        for value, key in values:
            x, y = centre[key]
            print(f"  ({x:5.0f}, {y:5.0f})  {value:6.1f} mA")
        if abs(total - rail_ma) > CLOSURE * rail_ma:
            fail(f"{net} bumps sum to {total:.1f} mA, more than {CLOSURE:.0%} from the rail's {rail_ma:.1f} mA")
        if fixed_pair_max * 1e3 > 1e-3:
            fail(f"a wire between two fed nodes of {net} carries {fixed_pair_max * 1e3:.3f} mA")


if __name__ == "__main__":
    main()
