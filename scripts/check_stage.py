#!/usr/bin/env python3
"""Stage slack gate"""
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
    setup_only = "--setup-only" in sys.argv[1:]
    if len(arguments) != 2:
        print("usage: check_stage.py STAGE_LOG PENDING [--setup-only]")
        return 2
    log = Path(arguments[0])
    stage = log.stem
    keys = pending_keys(Path(arguments[1]))

    # Read the stage's summary line
    pattern = re.compile(r"^(\S+): setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps at SS; hold WNS (-?[\d.]+) ps at FF")
    found = None
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            match = pattern.match(line)
            if match:
                found = match
    if found is None:
        print(f"stage: FAIL no slack summary in {log}")
        return 1

    # Read the shift mode's line, written from the clock tree on
    shift_pattern = re.compile(r"^(\S+): setup WNS (-?[\d.]+) ps at SS; hold WNS (-?[\d.]+) ps at SS, (-?[\d.]+) ps at FF in shift")
    shift = None
    for line in log.read_text(errors="replace").splitlines():
        match = shift_pattern.match(line)
        if match:
            shift = match

    setup = float(found.group(2))
    tns = float(found.group(3))
    hold = float(found.group(4))
    print(f"stage: {stage} setup WNS {setup:.1f} ps, TNS {tns:.1f} ps, hold WNS {hold:.1f} ps")

    # Fail on negative slack that the pending list does not name
    failed = False
    # Before the clock tree the clocks are ideal and hold is not yet repaired
    checks = [("setup", setup)] if setup_only else [("setup", setup), ("hold", hold)]
    if shift is not None and not setup_only:
        shift_hold = min(float(shift.group(3)), float(shift.group(4)))
        print(f"stage: {stage} shift setup WNS {float(shift.group(2)):.1f} ps, hold WNS {shift_hold:.1f} ps")
        checks += [("shift-setup", float(shift.group(2))), ("shift-hold", shift_hold)]
    for kind, value in checks:
        key = f"flow-{stage}-{kind}"
        if value < 0.0 and key not in keys:
            print(f"stage: FAIL {kind} slack {value:.1f} ps and no pending row {key}")
            failed = True
        elif value < 0.0:
            print(f"stage: listed {kind} slack {value:.1f} ps ({key})")
    if not failed:
        print("stage: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
