#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SLACKS = (("wns_ps", "setup"), ("hold_ps", "hold"))

# OpenSTA gives a worst slack of 1e30 s when nothing is timed, so a figure this
# large means that no path was checked
UNTIMED_PS = 1e6


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields:
            figures.setdefault(fields[0], []).append(" ".join(fields[1:]))
    return figures


def slack_of(name, key, kind, figures, faults):
    values = figures.get(key, [])
    if len(values) != 1:
        faults.append(f"{name}: {len(values)} {key} lines, expected one" if values else f"{name}: no {key} line")
        return None
    text = values[0]
    try:
        slack = float(text)
    except ValueError:
        slack = math.nan
    if not math.isfinite(slack):
        faults.append(f"{name}: {key} value '{text}' is not a number")
        return None
    if abs(slack) >= UNTIMED_PS:
        faults.append(f"{name}: {key} value {text} means that no path was timed")
        return None
    # a slack that rounds to -0.0 was negative before rounding
    if math.copysign(1.0, slack) < 0:
        faults.append(f"{name}: {kind} slack {text} ps is negative")
    return slack


def main():
    parser = argparse.ArgumentParser(description="flat timing figures of every mode and corner")
    parser.add_argument("folder", type=Path, help="folder of MODE-CORNER.figures files")
    args = parser.parse_args()

    faults = []
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}-{corner}"
            path = args.folder / f"{name}.figures"
            if not path.is_file():
                faults.append(f"{name}: no figures file {path}")
                rows.append((name, "-", "-"))
                continue
            figures = read_figures(path)
            slacks = [slack_of(name, key, kind, figures, faults) for key, kind in SLACKS]
            rows.append((name, *("-" if slack is None else f"{slack:.1f}" for slack in slacks)))

    print(f"{'mode-corner':<12} {'setup_ps':>10} {'hold_ps':>10}")
    for name, setup, hold in rows:
        print(f"{name:<12} {setup:>10} {hold:>10}")
    if faults:
        print("flat timing: FAIL")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print("flat timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
