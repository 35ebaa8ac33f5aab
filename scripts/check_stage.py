#!/usr/bin/env python3
"""Stage slack gate"""
import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^(\S+): setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps at SS; hold WNS (-?[\d.]+) ps at FF")
SHIFT = re.compile(r"^(\S+): setup WNS (-?[\d.]+) ps at SS; hold WNS (-?[\d.]+) ps at SS, (-?[\d.]+) ps at FF in shift")


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Hold a stage's slack to the pending list")
    parser.add_argument("level", help="ulrx or ulrx_dual")
    parser.add_argument("log", type=Path, help="the stage's log")
    parser.add_argument("pending", type=Path, help="the pending list")
    parser.add_argument("--setup-only", action="store_true", help="judge setup alone, before the clock tree")
    args = parser.parse_args()
    stage = args.log.stem
    print(f"stage: level {args.level}, {args.log}")

    # Read the pending list and the stage's own summary line
    # A stage log can also hold the summary of its start (the ECO's
    # eco_before), which must not stand in for the stage's result.
    config = Path(__file__).resolve().parent.parent / "signoff" / f"{args.level}.toml"
    if not config.is_file():
        print(f"stage: FAIL no level {args.level} ({config} is missing)")
        return 1
    for path in (args.log, args.pending):
        if not path.is_file():
            print(f"stage: FAIL no file {path}")
            return 1
    keys = pending_keys(args.pending)
    lines = args.log.read_text(errors="replace").splitlines()
    found = None
    for line in lines:
        match = SUMMARY.match(line)
        if match and match.group(1) == stage:
            found = match
    if found is None:
        print(f"stage: FAIL no slack summary in {args.log}")
        return 1

    # Read the shift mode's line, written from the clock tree on
    shift = None
    for line in lines:
        match = SHIFT.match(line)
        if match and match.group(1) == stage:
            shift = match
    if shift is None and not args.setup_only:
        print(f"stage: FAIL no shift slack summary in {args.log}")
        return 1

    setup = float(found.group(2))
    tns = float(found.group(3))
    hold = float(found.group(4))
    print(f"stage: {stage} setup WNS {setup:.1f} ps, TNS {tns:.1f} ps, hold WNS {hold:.1f} ps")

    # Fail on negative slack that the pending list does not name
    # Before the clock tree the clocks are ideal and hold is not yet repaired.
    failed = False
    checks = [("setup", setup)] if args.setup_only else [("setup", setup), ("hold", hold)]
    if not args.setup_only:
        shift_hold = min(float(shift.group(3)), float(shift.group(4)))
        print(f"stage: {stage} shift setup WNS {float(shift.group(2)):.1f} ps, hold WNS {shift_hold:.1f} ps")
        checks += [("shift-setup", float(shift.group(2))), ("shift-hold", shift_hold)]
    for kind, value in checks:
        key = f"flow-{args.level}-{stage}-{kind}"
        if value < 0.0 and key not in keys:
            print(f"stage: FAIL {kind} slack {value:.1f} ps and no pending row {key}")
            failed = True
        elif value < 0.0:
            print(f"stage: listed {kind} slack {value:.1f} ps ({key})")
    if not failed:
        print(f"stage: PASS ({args.level} {stage})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
