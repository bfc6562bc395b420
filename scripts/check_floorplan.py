#!/usr/bin/env python3
"""Hold a placed lane or top, and the flow's settings, to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import re
import sys

PLATFORM = "/opt/orfs/flow/platforms/asap7"

# utilization in percent, standard cells and taps over the core less the macros
UTILIZATION = {
    ("jtb_lane", "base"): (48.0, 56.0),
    ("jtb_lane", "final"): (52.0, 56.0),
}

MAX_LAYER = {"jtb_lane": "M6", "jtb_top": "M7"}
SUPPLY_LAYER = {"jtb_lane": "M6"}
SCAN_CHAINS = 8
CHANNEL = 4.0
ROW_HEIGHT = 0.27
HALO = 2.0

PIN_SIDES = {
    "jtb_lane": [
        ("west", ["chunk_*"]),
        ("east", ["summary_*", "record_*", "patch_*", "drain_*"]),
        ("north", ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode",
                   "scan_in*", "ring_in_*"]),
        ("south", ["scan_out*", "ring_out_*"]),
    ],
    "jtb_top": [
        ("west", ["rd_*"]),
        ("east", ["wr_*"]),
        ("north", ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode",
                   "scan_in*", "ring_*"]),
        ("south", ["scan_out*"]),
    ],
}

# pin edge of a macro whose pins are all on its west edge, by DEF orientation
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*\+?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": [], "pins": [], "rows": [], "scan_chains": None}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        width = count_x * step_x if count_x > 1 else step_x
        design["rows"].append((x / scale, y / scale, (x + width) / scale, y / scale + ROW_HEIGHT * count_y))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section:
        for statement in statements(section.group(1)):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
            design["components"].append((name.replace("\\", ""), master, location))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for statement in statements(section.group(1)):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
            design["pins"].append((name, layers, location, use.group(1) if use else "SIGNAL"))
    chains = re.search(r"^SCANCHAINS\s+(\d+)\s*;", text, re.M)
    if chains:
        design["scan_chains"] = int(chains.group(1))
    design["nets"] = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for statement in statements(section.group(1)):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            connections = match.group(2).split("+")[0]
            pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            design["nets"][match.group(1).replace("\\", "")] = pins
    return design


def read_chains(path):
    """The chain file that the flow writes: a header line a chain, then a line a cell in shift order."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                index = int(words[1])
                chains[index] = {"in": words[2], "out": words[3], "length": int(words[4]),
                                 "inversions": int(words[5]), "cells": []}
            else:
                index, position, instance, master, clock, kind, inverts = words
                chains[int(index)]["cells"].append((instance.replace("\\", ""), master, clock, kind, int(inverts)))
    return chains


# pins through which a scan path runs, and whether the cell inverts
SCAN_OUTPUTS = {"SDF": ("QN", True), "DLL": ("Q", False), "DHL": ("Q", False)}
REPEATERS = {"BUF": False, "HB": False, "INV": True}


def check_chains(design, chains):
    """Follow every declared chain through the layout's nets, from its scan_in port to its scan_out port."""
    problems = []
    masters = {name: master for name, master, _ in design["components"]}
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    # scan inputs and ports reached from a net through repeaters, each with the inversions on the way
    def follow(net, extra=None):
        found = []
        frontier = [(net, 0)]
        for _ in range(64):
            if not frontier:
                break
            following = []
            for net, inversions in frontier:
                for instance, pin in design["nets"].get(net, []):
                    master = masters.get(instance, "")
                    if instance == "PIN":
                        found.append(("PIN", pin, inversions))
                    elif (instance, pin) == extra:
                        found.append((instance, pin, inversions))
                    elif pin == "SI" or (pin == "D" and master.startswith(("DLL", "DHL"))):
                        found.append((instance, pin, inversions))
                    elif pin == "A" and master.startswith(tuple(REPEATERS)) and (instance, "Y") in net_of:
                        inverting = REPEATERS[next(prefix for prefix in REPEATERS if master.startswith(prefix))]
                        following.append((net_of[(instance, "Y")], inversions + inverting))
            frontier = following
        return found

    seen = set()
    for index in sorted(chains):
        chain = chains[index]
        cells = chain["cells"]
        if len(cells) != chain["length"]:
            problems.append(f"chain {index} lists {len(cells)} cells, not {chain['length']}")
        # at the top, a chain ends on the first lane's scan input, and the lanes carry it on
        entry = None
        if "/" in chain["out"]:
            entry = tuple(chain["out"].replace("\\", "").rsplit("/", 1))
            if entry[1] != f"scan_in[{index}]" or masters.get(entry[0]) is None:
                entry = None
        if chain["in"] != f"scan_in[{index}]" or (chain["out"] != f"scan_out[{index}]" and entry is None):
            problems.append(f"chain {index} runs from {chain['in']} to {chain['out']}")
        for instance, master, clock, kind, inverts in cells:
            if instance in seen:
                problems.append(f"{instance} is on two chains")
            seen.add(instance)
            if masters.get(instance) is None:
                problems.append(f"chain {index}: {instance} is not in the layout")
        for (first, _, first_clock, first_kind, _), (second, second_master, second_clock, _, _) in zip(cells, cells[1:]):
            if first_clock != second_clock and first_kind != "latch" and not second_master.startswith(("DLL", "DHL")):
                problems.append(f"chain {index} changes clock from {first} to {second} without a lockup latch")
        if cells and cells[-1][3] == "sync_first":
            problems.append(f"chain {index} ends on the synchronizer stage {cells[-1][0]}")
        if problems:
            continue

        # trace the declared order in the layout
        inversions = 0
        net = chain["in"]
        for instance, master, clock, kind, inverts in cells:
            reached = [count for target, _, count in follow(net) if target == instance]
            if not reached:
                problems.append(f"chain {index}: {net} does not lead to {instance}")
                break
            pin, inverting = next(value for prefix, value in SCAN_OUTPUTS.items() if master.startswith(prefix))
            inversions += reached[0] + inverting
            net = net_of.get((instance, pin))
        else:
            if entry is None:
                reached = [count for target, pin, count in follow(net) if target == "PIN" and pin == chain["out"]]
            else:
                reached = [count for target, pin, count in follow(net, entry) if (target, pin) == entry]
            if not reached:
                problems.append(f"chain {index}: the last cell does not reach {chain['out']}")
            elif inversions + reached[0] != chain["inversions"]:
                problems.append(f"chain {index} inverts {inversions + reached[0]} times, declared {chain['inversions']}")

    scan_cells = {name for name, master, _ in design["components"] if master.startswith("SDF")}
    missing = scan_cells - seen
    if missing:
        problems.append(f"{len(missing)} scan cells on no chain, such as {sorted(missing)[0]}")
    return problems


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failures = 0
        self.open = 0

    # a miss listed in the pending file is printed as open and still counted apart
    def item(self, name, ok, detail):
        key = f"floorplan-{self.level}-{name}"
        if ok:
            print(f"PASS {name}: {detail}")
        elif key in self.pending:
            print(f"OPEN {name}: {detail} (pending: {self.pending[key]})")
            self.open += 1
        else:
            print(f"FAIL {name}: {detail}")
            self.failures += 1


def read_pending(path):
    rows = {}
    if path:
        for line in open(path):
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(MAX_LAYER))
    parser.add_argument("--variant", required=True, choices=["base", "final"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pending", help="the project's pending list; listed misses are reported as open")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the lane's abstract")
    parser.add_argument("--chains", help="the scan chains as the flow stitched them")
    arguments = parser.parse_args()

    report = Report(arguments.level, read_pending(arguments.pending))
    config = read_config(arguments.config)
    design = read_def(arguments.def_path)
    lefs = glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    lefs += [f"{PLATFORM}/lef/fakeram7_64x256.lef", f"{PLATFORM}/lef/fakeram_256x64.lef"]
    sizes = read_lef_sizes(lefs + arguments.lef)

    die = design["die"]
    core = tuple(float(value) for value in config["CORE_AREA"].split())
    outline = tuple(float(value) for value in config["DIE_AREA"].replace("$(JTB_WIDTH)", config.get("JTB_WIDTH", "0")).replace("$(JTB_HEIGHT)", config.get("JTB_HEIGHT", "0")).split())
    report.item("outline", all(abs(a - b) < 0.001 for a, b in zip(die, outline)),
                f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, configured {outline[2]:.3f} x {outline[3]:.3f} um")

    # utilization
    cell_area = 0.0
    macros = []
    unknown = set()
    for name, master, location in design["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master.startswith(("fakeram", "jtb_")):
            if location:
                x, y, orient = location
                macros.append((name, master, (x, y, x + width, y + height), orient))
            continue
        cell_area += width * height
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box, _ in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / (core_area - macro_area)
    low, high = UTILIZATION.get((arguments.level, arguments.variant), (0.0, 100.0))
    report.item("utilization", low <= utilization <= high and not unknown,
                f"{utilization:.1f}% of {core_area - macro_area:.0f} um2 (target {low:.0f} to {high:.0f}%)"
                + (f", unknown masters {sorted(unknown)[:3]}" if unknown else ""))

    # macros: orientation, and the pin edge facing a channel inside the core
    bad = []
    for name, master, box, orient in macros:
        if not master.startswith("fakeram"):
            if orient != "N":
                bad.append(f"{name} is {orient}")
            continue
        edge = PIN_EDGE.get(orient)
        if edge is None:
            bad.append(f"{name} turned {orient}")
            continue
        if edge == "west":
            front = (box[0] - CHANNEL, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + CHANNEL, box[3])
        if front[0] < core[0] - 0.001 or front[2] > core[2] + 0.001:
            bad.append(f"{name} faces the core boundary")
        for other, _, other_box, _ in macros:
            if other != name and overlaps(front, other_box):
                bad.append(f"{name} faces {other}")
    report.item("macro_pin_edges", not bad and macros,
                f"{len(macros)} macros" + (", " + "; ".join(bad[:6]) if bad else ", every pin edge faces a channel"))

    # keep-outs: no cell row within the halo of a macro
    crowded = set()
    for name, master, box, orient in macros:
        grown = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        for row in design["rows"]:
            if overlaps(row, grown):
                crowded.add(name)
    report.item("keep_outs", not crowded and design["rows"],
                f"{len(design['rows'])} rows, halo {HALO} um" + (f", rows inside the halo of {sorted(crowded)[:4]}" if crowded else ""))

    # pin sides
    misplaced = []
    signal_pins = [pin for pin in design["pins"] if pin[3] not in ("POWER", "GROUND")]
    for name, layers, location, use in signal_pins:
        wanted = None
        for side, patterns in PIN_SIDES[arguments.level]:
            if any(fnmatch.fnmatchcase(name.split("[")[0], pattern) or fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                wanted = side
                break
        if location is None:
            misplaced.append(f"{name} unplaced")
        elif wanted is None:
            misplaced.append(f"{name} has no side")
        elif side_of(location, die) != wanted:
            misplaced.append(f"{name} on {side_of(location, die)}, not {wanted}")
    report.item("pin_sides", not misplaced, f"{len(signal_pins)} pins" + (", " + "; ".join(misplaced[:6]) if misplaced else ""))

    # routing layers
    top_layer = MAX_LAYER[arguments.level]
    limit = LAYER_ORDER.index(top_layer)
    configured = config.get("MAX_ROUTING_LAYER", "")
    high_pins = [name for name, layers, _, _ in signal_pins if any(LAYER_ORDER.index(layer) > limit for layer in layers if layer in LAYER_ORDER)]
    ok = configured in LAYER_ORDER and LAYER_ORDER.index(configured) <= limit and not high_pins
    detail = f"MAX_ROUTING_LAYER {configured or 'unset'}, limit {top_layer}"
    if high_pins:
        detail += f", pins above it: {high_pins[:4]}"
    supply_layer = SUPPLY_LAYER.get(arguments.level)
    if supply_layer:
        supply = [(name, layers) for name, layers, _, use in design["pins"] if use in ("POWER", "GROUND")]
        wrong = [name for name, layers in supply if supply_layer not in layers]
        ok = ok and supply and not wrong
        detail += f", supply pins on {supply_layer}: {len(supply) - len(wrong)} of {len(supply)}"
    report.item("routing_layers", ok, detail)

    # scan chains
    if arguments.chains:
        try:
            chains = read_chains(arguments.chains)
        except (OSError, ValueError) as error:
            report.item("scan_chains", False, f"not run: {error}")
        else:
            problems = [] if len(chains) == SCAN_CHAINS else [f"{len(chains)} chains declared, {SCAN_CHAINS} wanted"]
            problems += check_chains(design, chains)
            lengths = [chain["length"] for chain in chains.values()]
            report.item("scan_chains", not problems,
                        f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} cells"
                        + (", " + "; ".join(problems[:4]) if problems else ", each traced from scan_in to scan_out"))
    elif design["scan_chains"] is None:
        report.item("scan_chains", False, "not run: the flow declares no scan chains")
    else:
        report.item("scan_chains", design["scan_chains"] == SCAN_CHAINS,
                    f"{design['scan_chains']} chains declared, {SCAN_CHAINS} wanted")

    print(f"{report.failures} items failed, {report.open} open")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
