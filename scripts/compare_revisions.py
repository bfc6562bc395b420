#!/usr/bin/env python3
"""Hold the final revision's placed outline and pins to the base revision's."""

import argparse
import re
import sys


def statements(text):
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    # each pin as its shapes and placements, in microns
    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    for statement in statements(section.group(1)):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unread pin statement: {statement[:80]}")
        name, net, rest = match.groups()
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        places = re.findall(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        pins.setdefault(name.replace("\\", ""), []).append((
            direction.group(1) if direction else None,
            tuple(sorted((layer, int(a) / scale, int(b) / scale, int(c) / scale, int(d) / scale)
                         for layer, a, b, c, d in shapes)),
            tuple((int(x) / scale, int(y) / scale, orient) for _, x, y, orient in places),
        ))
    return {"scale": scale, "die": tuple((x / scale, y / scale) for x, y in corners), "pins": pins}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="placed DEF of the base revision")
    parser.add_argument("--final", required=True, help="placed DEF of the final revision")
    arguments = parser.parse_args()

    try:
        base = read_def(arguments.base)
        final = read_def(arguments.final)
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1

    failures = 0
    if base["die"] == final["die"]:
        print(f"PASS outline: {base['die']}")
    else:
        print(f"FAIL outline: base {base['die']}, final {final['die']}")
        failures += 1

    missing = sorted(set(base["pins"]) - set(final["pins"]))
    extra = sorted(set(final["pins"]) - set(base["pins"]))
    moved = sorted(name for name in set(base["pins"]) & set(final["pins"])
                   if sorted(base["pins"][name]) != sorted(final["pins"][name]))
    if not base["pins"]:
        print("FAIL pins: the base revision has no pins")
        failures += 1
    elif missing or extra or moved:
        print(f"FAIL pins: {len(missing)} missing in final {missing[:5]}, {len(extra)} only in final "
              f"{extra[:5]}, {len(moved)} changed {moved[:5]}")
        failures += 1
    else:
        print(f"PASS pins: {len(base['pins'])} pins with equal layers, shapes and places")

    print(f"{failures} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
