#!/usr/bin/env python3
"""Overflow of a global-route congestion report, summed in square bins.

Reads the report that global_route -congestion_report_file writes and prints two maps, one
for horizontal and one for vertical overflow, with the bins' lower left corners in um, north
up; then the nets that appear in most overflowed routing cells. Fails on a report with no
overflow entry or with an entry it cannot parse."""
import collections
import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: congestion_map.py congestion.rpt [bin_um]")
    path = sys.argv[1]
    size = float(sys.argv[2]) if len(sys.argv) == 3 else 25.0
    maps = {"Horizontal": collections.Counter(), "Vertical": collections.Counter()}
    nets = collections.Counter()
    kind = overflow = sources = None
    entries = 0
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].split()[0]
                if kind not in maps:
                    sys.exit(f"unknown violation type: {line}")
                overflow = sources = None
            elif line.startswith("srcs:"):
                sources = line.split(":", 1)[1].split()
            elif line.startswith("comment:"):
                match = re.search(r"overflow:(\d+)", line)
                if not match:
                    sys.exit(f"no overflow figure: {line}")
                overflow = int(match.group(1))
            elif line.startswith("bbox"):
                match = re.search(r"\(([\d.]+), ([\d.]+)\)", line)
                if not match or kind is None or overflow is None or sources is None:
                    sys.exit(f"incomplete entry ending at: {line}")
                x, y = float(match.group(1)), float(match.group(2))
                maps[kind][(int(x // size), int(y // size))] += overflow
                for name in sources:
                    nets[name] += 1
                entries += 1
                kind = None
            elif line:
                sys.exit(f"unparsed line: {line}")
    if not entries:
        sys.exit(f"{path}: no overflow entries")
    for kind, counts in maps.items():
        print(f"{kind} overflow {sum(counts.values())}")
        columns = range(max(x for x, _ in counts) + 1) if counts else range(1)
        rows = range(max(y for _, y in counts), -1, -1) if counts else range(1)
        print("       " + "".join(f"{x * size:6.0f}" for x in columns))
        for y in rows:
            print(f"{y * size:6.0f} " + "".join(f"{counts.get((x, y), 0):6d}" for x in columns))
    print("nets in most overflowed cells")
    for name, count in nets.most_common(10):
        print(f"{count:8d} {name}")


if __name__ == "__main__":
    main()
