#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SEQ", "SIMPLE")
LIBERTY_FLAVORS = ("LVT", "RVT", "SLVT")
BREAK_MODES = ("swap", "cross")
# chain entries that take no shift cycle
NO_STAGE = ("latch", "link")
LINK_CELL = re.compile(r"^(BUF|HB|INV)")
# minimum length of both resets (Kwidzyn-JTB specification, Clocks, resets and modes)
RESET_MINIMUM_NS = 40.0

HEADER = re.compile(r"^chain (\d+) (\S+) (\S+) (\d+) (\d+)$")
ELEMENT = re.compile(r"^(\d+) (\d+) (\S+) (\S+) (\S+) (\S+) ([01])$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\\\S+|\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")


class CheckError(Exception):
    pass


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def verilog_name(name):
    return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "


def run(command, log, timeout, cwd=None):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(f"  {line}" for line in result.stdout.splitlines()[-15:])
        raise CheckError(f"{command[0]} exit {result.returncode} (log {log})\n{tail}")
    return result.stdout, time.monotonic() - start


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"no chain file {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = HEADER.match(line)
        element = ELEMENT.match(line)
        if header:
            index = int(header.group(1))
            if index in chains:
                raise CheckError(f"{path}:{number}: chain {index} given twice")
            chains[index] = {"index": index, "scan_in": header.group(2),
                             "scan_out": re.sub(r"\\(.)", r"\1", header.group(3)),
                             "count": int(header.group(4)), "inversions": int(header.group(5)),
                             "cells": []}
        elif element:
            index = int(element.group(1))
            if index not in chains:
                raise CheckError(f"{path}:{number}: cell of chain {index} before its chain line")
            cells = chains[index]["cells"]
            if int(element.group(2)) != len(cells):
                raise CheckError(f"{path}:{number}: position {element.group(2)}, expected {len(cells)}")
            cells.append({"name": re.sub(r"\\(.)", r"\1", element.group(3)), "master": element.group(4),
                          "clock": element.group(5), "kind": element.group(6),
                          "inverts": int(element.group(7))})
        else:
            raise CheckError(f"{path}:{number}: unreadable line: {line}")
    if not chains:
        raise CheckError(f"{path} lists no chains")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")

    for chain in chains.values():
        cells = chain["cells"]
        if len(cells) != chain["count"]:
            raise CheckError(f"chain {chain['index']}: {len(cells)} cells listed, header says {chain['count']}")
        if sum(cell["inverts"] for cell in cells) != chain["inversions"]:
            raise CheckError(f"chain {chain['index']}: inversions of the cells do not add up to "
                             f"{chain['inversions']}")
    return [chains[index] for index in sorted(chains)]


def write_netlist(database, netlist, out, timeout):
    if not database.is_file():
        raise CheckError(f"no database {database}")
    netlist.unlink(missing_ok=True)
    script = out / f"{netlist.stem}.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    _, seconds = run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)],
                     out / f"{netlist.stem}.log", timeout)
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no netlist from {database}")
    return seconds


def parse_netlist(text):
    modules = {}
    for body in text.split("endmodule"):
        statements = body.split(";")
        head = re.match(r"\s*module\s+(\\\S+|\w+)", statements[0])
        if not head:
            continue
        module = {"ports": [], "instances": {}, "assigns": [], "statements": statements}
        modules[unescape(head.group(1))] = module
        for number, statement in enumerate(statements[1:], 1):
            port = PORT.match(statement)
            if port:
                width = (int(port.group(2)), int(port.group(3))) if port.group(2) else None
                module["ports"].append((port.group(1), unescape(port.group(4)), width))
                continue
            assign = ASSIGN.match(statement)
            if assign:
                module["assigns"].append((unescape(assign.group(1)), unescape(assign.group(2)), number))
                continue
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in KEYWORDS:
                pins = {unescape(pin): pin_nets(nets) for pin, nets in PIN.findall(instance.group(3))}
                module["instances"][unescape(instance.group(2))] = (instance.group(1), pins, number)
    return modules


def pin_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [unescape(part) for part in expression.split(",") if part.strip()]


def port_nets(name, width):
    if width is None:
        return [name]
    low, high = sorted(width)
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def prune(modules, order, outputs, scan_out_name):
    live_inputs = {}
    kept_counts = {}
    for name in order:
        module = modules[name]
        drivers = {}
        for instance, (master, pins, _) in module["instances"].items():
            for pin in outputs.get(master, ()):
                for net in pins.get(pin, ()):
                    drivers.setdefault(net, []).append(instance)
        assigned = {target: source for target, source, _ in module["assigns"]}

        # the D input of a scan flop is dead while scan_en is high; a flop whose
        # scan enable is not high then loads an undriven D and goes unknown
        def followed(master, pins):
            scan_flop = "SI" in pins and "SE" in pins
            for pin, nets in pins.items():
                if pin in outputs.get(master, ()) or (scan_flop and pin == "D"):
                    continue
                if master in live_inputs and pin not in live_inputs[master]:
                    continue
                yield from nets

        kept = set()
        pending = []
        for direction, port, width in module["ports"]:
            if direction == "output" and port == scan_out_name:
                pending += port_nets(port, width)
        for instance, (master, pins, _) in module["instances"].items():
            if "SI" in pins:
                kept.add(instance)
                pending += followed(master, pins)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in assigned:
                pending.append(assigned[net])
            for instance in drivers.get(net, ()):
                if instance not in kept:
                    kept.add(instance)
                    master, pins, _ = module["instances"][instance]
                    pending += followed(master, pins)

        inputs = set()
        for direction, port, width in module["ports"]:
            if direction == "input" and any(net in seen for net in port_nets(port, width)):
                inputs.add(port)
        live_inputs[name] = inputs
        dropped = {number for instance, (_, _, number) in module["instances"].items() if instance not in kept}
        module["statements"] = [statement for number, statement in enumerate(module["statements"])
                                if number not in dropped]
        kept_counts[name] = (len(kept), len(module["instances"]))
    return kept_counts


def module_text(modules):
    return "".join(";".join(module["statements"]) + "endmodule\n" for module in modules.values())


def module_names(text):
    return {unescape(name) for name in re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)}


def output_pins(text):
    outputs = {}
    for body in text.split("endmodule"):
        head = re.search(r"^\s*module\s+(\w+)", body, re.M)
        if head:
            outputs[head.group(1)] = re.findall(r"^\s*output\s+(?:reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                                                body, re.M)
    return outputs


def write_models(liberty_dir, out, timeout):
    files = []
    for group in LIBERTY_GROUPS:
        for flavor in LIBERTY_FLAVORS:
            found = sorted(liberty_dir.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {flavor} TT Liberty file in {liberty_dir}")
            files.append(found[-1])
    models = out / "asap7_models.v"
    models.unlink(missing_ok=True)
    script = out / "models.ys"
    # cells without a function (the clock gate, fillers) are left to the models below
    lines = [f"read_liberty -ignore_miss_func -ignore_miss_dir {file}" for file in files]
    # unused inverted states and duplicate inverters are removed, which halves the run time
    lines.append("opt_merge")
    lines.append("opt_clean -purge")
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    _, seconds = run(["yosys", "-q", "-s", str(script)], out / "models.log", timeout)
    if not models.is_file():
        raise CheckError("yosys wrote no cell models")
    return models, seconds


def extra_models(modules, defined, clock_gate_model, out):
    used = {}
    for module in modules.values():
        for master, pins, _ in module["instances"].values():
            used.setdefault(master, False)
            used[master] |= bool(pins)

    stubs = []
    missing = []
    gate_text = clock_gate_model.read_text()
    gate_name = re.search(r"module\s+(\w+)", gate_text).group(1)
    for master, connected in sorted(used.items()):
        if master in defined:
            continue
        if not connected:
            stubs.append(f"module {master};\nendmodule\n")
        elif master.startswith("ICG"):
            # every drive strength and flavor behaves as the one hand-written model
            stubs.append(re.sub(rf"\b{gate_name}\b", master, gate_text))
        else:
            missing.append(master)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(missing))
    path = out / "extra_models.v"
    path.write_text("\n".join(stubs))
    return path


def element_reference(modules, top, name, outputs):
    path = name.split("/")
    module = modules[top]
    reference = ["dut"]
    for depth, part in enumerate(path):
        if part not in module["instances"]:
            return None
        master = module["instances"][part][0]
        reference.append(verilog_name(part))
        if depth < len(path) - 1:
            if master not in modules:
                return None
            module = modules[master]
    pins = outputs.get(master, [])
    if len(pins) != 1:
        return None
    return ".".join(reference) + "." + pins[0]


def instance_span(text, name):
    pattern = re.compile(r"^\s*\S+\s+" + re.escape(verilog_name(name)).replace(r"\ ", r"\s") +
                         r"\s*\(.*?\);", re.S | re.M)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"instance {name} not found in the netlist text")
    return match.span()


def scan_input_of(text, name):
    start, end = instance_span(text, name)
    pin = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not pin:
        raise CheckError(f"{name} has no SI pin")
    return pin.group(1)


def set_scan_input(text, name, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def break_chain(text, chains, mode, index):
    chain = chains[index]
    flops = [cell for cell in chain["cells"] if cell["kind"] != "latch" and cell["master"].startswith("SDF")]
    if len(flops) < 3:
        raise CheckError(f"chain {index} is too short to break")
    if mode == "swap":
        first = flops[len(flops) // 3]["name"]
        second = flops[2 * len(flops) // 3]["name"]
        first_net = scan_input_of(text, first)
        second_net = scan_input_of(text, second)
        text = set_scan_input(text, first, second_net)
        text = set_scan_input(text, second, first_net)
        return text, f"SI of {first} and {second} swapped in chain {index}"
    other = chains[(index + 1) % len(chains)]
    other_flops = [cell for cell in other["cells"] if cell["kind"] != "latch"]
    victim = flops[len(flops) // 2]["name"]
    source = scan_input_of(text, other_flops[len(other_flops) // 2]["name"])
    text = set_scan_input(text, victim, source)
    return text, f"SI of {victim} in chain {index} tied to chain {other['index']} ({source})"


def pin_bits(module, pin, nets):
    for direction, port, width in module["ports"] if module else ():
        if port == pin and width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{pin}[{msb + step * position}]" for position in range(len(nets))]
    return [pin] if len(nets) == 1 else [f"{pin}[{position}]" for position in range(len(nets))]


def join_blocks(chains, modules, top, children, outputs):
    module = modules[top]
    loads = {}
    for instance, (master, pins, _) in module["instances"].items():
        for pin, nets in pins.items():
            if pin in outputs.get(master, ()):
                continue
            for net, bit in zip(nets, pin_bits(modules.get(master), pin, nets)):
                loads.setdefault(net, []).append((instance, bit))
    top_outputs = {net for direction, port, width in module["ports"] if direction == "output"
                   for net in port_nets(port, width)}

    # a chain that ends on a block's scan input goes on through that block's own chain,
    # then through buffers and inverters to the next block or an output port
    for chain in chains:
        end = chain["scan_out"]
        blocks = []
        while "/" in end:
            instance, pin = end.split("/", 1)
            if instance in blocks or instance not in module["instances"]:
                raise CheckError(f"chain {chain['index']}: cannot continue into {instance}")
            blocks.append(instance)
            master, pins, _ = module["instances"][instance]
            child = [entry for entry in children.get(master, ()) if entry["scan_in"] == pin]
            if len(child) != 1:
                raise CheckError(f"chain {chain['index']}: no chain of {master} enters on {pin}")
            child = child[0]
            chain["cells"] += [dict(cell, name=f"{instance}/{cell['name']}") for cell in child["cells"]]
            chain["inversions"] += child["inversions"]

            port = re.sub(r"\[\d+\]$", "", child["scan_out"])
            bits = dict(zip(pin_bits(modules.get(master), port, pins.get(port, [])), pins.get(port, [])))
            if child["scan_out"] not in bits:
                raise CheckError(f"chain {chain['index']}: {instance} has no pin {child['scan_out']}")
            net = bits[child["scan_out"]]
            inverters = []
            for _ in range(64):
                if net in top_outputs:
                    end = net
                    break
                targets = loads.get(net, [])
                if len(targets) != 1:
                    raise CheckError(f"chain {chain['index']}: {instance} {child['scan_out']} reaches "
                                     f"{len(targets)} loads on {net}")
                target, target_pin = targets[0]
                target_master, target_pins, _ = module["instances"][target]
                if target_master in children:
                    end = f"{target}/{target_pin}"
                    break
                if not LINK_CELL.match(target_master):
                    raise CheckError(f"chain {chain['index']}: {instance} {child['scan_out']} reaches "
                                     f"{target_master} {target}")
                if target_master.startswith("INV"):
                    inverters.append(target)
                net = target_pins[outputs[target_master][0]][0]
            else:
                raise CheckError(f"chain {chain['index']}: no end after {instance} {child['scan_out']}")
            if inverters:
                chain["cells"].append({"name": ",".join(inverters), "master": "", "clock": "",
                                       "kind": "link", "inverts": len(inverters)})
                chain["inversions"] += len(inverters)
        chain["scan_out"] = end

    # a lockup latch passes data within the cycle when the clocks are in phase
    for chain in chains:
        chain["stages"] = sum(cell["kind"] not in NO_STAGE for cell in chain["cells"])
        if chain["stages"] == 0:
            raise CheckError(f"chain {chain['index']} has no flops")


def write_bench(path, modules, top, chains, args, shift_cycles, pattern_file, outputs):
    ports = modules[top]["ports"]
    names = {name for _, name, _ in ports}
    clocks = args.clock
    resets = args.reset
    holds = dict(item.split("=", 1) for item in args.hold)
    for name in clocks + resets + list(holds):
        if name not in names:
            raise CheckError(f"{top} has no port {name}")
    for chain in chains:
        for port in (chain["scan_in"], chain["scan_out"]):
            if re.sub(r"\[\d+\]$", "", port) not in names:
                raise CheckError(f"{top} has no port {port}")

    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;", ""]
    for direction, name, width in ports:
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        initial = " = '0" if direction == "input" else ""
        lines.append(f"  {kind} {vector}{verilog_name(name)}{initial};")
    lines.append(f"  reg [{len(chains) - 1}:0] pattern [0:{shift_cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("")
    connections = ",\n".join(f"    .{verilog_name(name)}({verilog_name(name)})" for _, name, _ in ports)
    lines.append(f"  {verilog_name(top)} dut (\n{connections}\n  );")
    lines.append("")

    quarter = args.period / 4
    clock_list = ", ".join(clocks)
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    for name, value in holds.items():
        lines.append(f"    {name} = {value};")
    for name in resets:
        lines.append(f"    {name} = 1'b0;")
    lines.append(f"    for (cycle = 0; cycle < {args.reset_cycles + shift_cycles}; cycle = cycle + 1) begin")
    lines.append(f"      #{quarter};")
    lines.append(f"      if (cycle == {args.reset_cycles}) begin")
    for name in resets:
        lines.append(f"        {name} = 1'b1;")
    lines.append("      end")
    lines.append(f"      if (cycle >= {args.reset_cycles}) begin")
    for position, chain in enumerate(chains):
        lines.append(f"        {chain['scan_in']} = pattern[cycle - {args.reset_cycles}][{position}];")
    lines.append("      end")
    lines.append(f"      #{quarter};")
    outputs_text = ", ".join(chain["scan_out"] for chain in reversed(chains))
    lines.append(f"      if (cycle >= {args.reset_cycles})")
    lines.append(f"        $display(\"OUT %0d %b\", cycle - {args.reset_cycles}, {{{outputs_text}}});")
    lines.append(f"      {{{clock_list}}} = '1;")
    lines.append(f"      #{2 * quarter};")
    lines.append(f"      {{{clock_list}}} = '0;")
    lines.append("    end")

    # every flop of a chain after the last shift, first cell leftmost
    lines.append(f"    #{quarter};")
    probed = {}
    for chain in chains:
        references = []
        positions = []
        for position, cell in enumerate(chain["cells"]):
            if cell["kind"] in NO_STAGE:
                continue
            reference = element_reference(modules, top, cell["name"], outputs)
            if reference is None:
                raise CheckError(f"chain {chain['index']} position {position}: {cell['name']} "
                                 f"({cell['master']}) not found in the netlist")
            references.append(reference)
            positions.append(position)
        probed[chain["index"]] = positions
        lines.append(f"    $display(\"CELLS {chain['index']} %b\", {{{', '.join(references)}}});")
    lines.append("    $display(\"END\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return probed


def judge(output, chains, patterns, shift_cycles, probed):
    lines = output.splitlines()
    if "END" not in lines:
        raise CheckError("simulation ended without its END line")
    observed = {}
    cells = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            observed[int(fields[1])] = fields[2][::-1]
        elif len(fields) == 3 and fields[0] == "CELLS":
            cells[int(fields[1])] = fields[2]
    if sorted(observed) != list(range(shift_cycles)):
        raise CheckError(f"{len(observed)} output samples read, {shift_cycles} expected")

    results = []
    for position, chain in enumerate(chains):
        stages = chain["stages"]
        polarity = chain["inversions"] % 2
        pattern = patterns[position]
        mismatches = []
        unknown = 0
        for cycle in range(stages, shift_cycles):
            got = observed[cycle][position]
            expected = str(pattern[cycle - stages] ^ polarity)
            if got not in "01":
                unknown += 1
            if got != expected:
                mismatches.append((cycle, expected, got))

        # flop states after the last shift locate a break
        wrong_cell = None
        state = cells.get(chain["index"], "")
        if len(state) != len(probed[chain["index"]]):
            raise CheckError(f"chain {chain['index']}: {len(state)} cell states read, "
                             f"{len(probed[chain['index']])} expected")
        bits = dict(zip(probed[chain["index"]], state))
        stage = 0
        parity = 0
        for cell_position, cell in enumerate(chain["cells"]):
            parity ^= cell["inverts"] & 1
            if cell_position not in bits:
                continue
            stage += 1
            bit = bits[cell_position]
            if bit != str(pattern[shift_cycles - stage] ^ parity):
                wrong_cell = (cell_position, cell["name"], bit)
                break
        results.append({"chain": chain, "mismatches": mismatches, "unknown": unknown,
                        "wrong_cell": wrong_cell, "compared": shift_cycles - stages})
    return results


def report(results):
    failed = []
    for result in results:
        chain = result["chain"]
        text = (f"chain {chain['index']} {chain['scan_in']} -> {chain['scan_out']}: "
                f"length {chain['stages']}, inversions {chain['inversions']}, "
                f"{result['compared']} bits compared")
        problems = []
        if result["mismatches"]:
            cycle, expected, got = result["mismatches"][0]
            problems.append(f"first mismatch at shift {cycle} (expected {expected}, got {got}), "
                            f"{len(result['mismatches'])} mismatches")
        if result["unknown"]:
            problems.append(f"{result['unknown']} unknown bits after the flush length")
        if result["wrong_cell"]:
            position, name, bit = result["wrong_cell"]
            problems.append(f"first wrong flop at position {position} ({name}, {bit})")
        if problems:
            failed.append(chain["index"])
            print(f"FAIL {text}; " + "; ".join(problems))
        else:
            print(f"PASS {text}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", type=pathlib.Path, required=True, help="placed database with stitched chains")
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="chain order file of the database")
    parser.add_argument("--clock", action="append", required=True,
                        help="clock port, pulsed in phase with the others each shift cycle")
    parser.add_argument("--child-db", action="append", type=pathlib.Path, default=[],
                        help="database of a hardened block that the top instantiates")
    parser.add_argument("--child-chains", action="append", type=pathlib.Path, default=[],
                        help="chain file of the block, one for each --child-db in the same order")
    parser.add_argument("--reset", action="append", help="active-low reset port (default rst_n, ring_rst_n)")
    parser.add_argument("--hold", action="append", metavar="PORT=VALUE",
                        help="port held for the whole run (default scan_en=1, test_mode=1)")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--reset-cycles", type=int, default=5)
    parser.add_argument("--margin", type=int, default=64, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--liberty-dir", type=pathlib.Path, default=FLOW_HOME / "platforms/asap7/lib/NLDM")
    parser.add_argument("--models", action="append", type=pathlib.Path,
                        help="Verilog models of macros (default the SRAM models under sim/)")
    parser.add_argument("--clock-gate-model", type=pathlib.Path, default=ROOT / "sim/asap7_icg.sv")
    parser.add_argument("--break", dest="break_mode", choices=BREAK_MODES,
                        help="break one scan connection in the netlist text and expect that chain to fail")
    parser.add_argument("--break-chain", type=int, default=3)
    parser.add_argument("--full", action="store_true",
                        help="simulate every cell, not only the cones of the scan, clock and scan enable pins")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()
    args.reset = args.reset or ["rst_n", "ring_rst_n"]
    args.hold = args.hold or ["scan_en=1", "test_mode=1"]
    for item in args.hold:
        if "=" not in item:
            parser.error(f"--hold {item}: expected PORT=VALUE")
    if len(args.child_db) != len(args.child_chains):
        parser.error("every --child-db needs its --child-chains")
    if args.margin < 1:
        parser.error("--margin must be at least 1, or no bit is compared")
    if args.reset_cycles * args.period < RESET_MINIMUM_NS:
        parser.error(f"--reset-cycles {args.reset_cycles} at {args.period:g} ns is shorter than "
                     f"the {RESET_MINIMUM_NS:g} ns minimum reset")
    models = args.models or sorted(path for path in (ROOT / "sim").glob("fakeram*.sv"))

    label = "scan-flush" + (f" ({args.break_mode} break)" if args.break_mode else "")
    start = time.monotonic()
    try:
        failed, chains = flush(args, models, label)
    except CheckError as error:
        print(f"{label}: FAIL could not run: {error}")
        return 1
    seconds = time.monotonic() - start

    if args.break_mode:
        if failed == [args.break_chain]:
            print(f"{label}: PASS, broken chain {args.break_chain} fails and the other "
                  f"{len(chains) - 1} pass ({seconds:.0f} s)")
            return 0
        print(f"{label}: FAIL, expected only chain {args.break_chain} to fail, failing: {failed or 'none'}")
        return 1
    if failed:
        print(f"{label}: FAIL, {len(failed)} of {len(chains)} chains fail ({seconds:.0f} s)")
        return 1
    print(f"{label}: PASS, {len(chains)} chains, {sum(chain['stages'] for chain in chains)} flops "
          f"({seconds:.0f} s)")
    return 0


def flush(args, models, label):
    for path in models + [args.clock_gate_model]:
        if not path.is_file():
            raise CheckError(f"no model {path}")
    chains = read_chains(args.chains)
    if args.break_mode and args.break_chain not in range(len(chains)):
        raise CheckError(f"no chain {args.break_chain} to break")
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    # netlists from the databases
    netlist = out / "netlist.v"
    seconds = write_netlist(args.db, netlist, out, args.timeout)
    child_netlists = []
    for number, database in enumerate(args.child_db):
        child = out / f"child_{number}.v"
        seconds += write_netlist(database, child, out, args.timeout)
        child_netlists.append(child)
    print(f"{label}: netlist written from {args.db} ({seconds:.1f} s)")

    text = netlist.read_text()
    if args.break_mode:
        text, what = break_chain(text, chains, args.break_mode, args.break_chain)
        print(f"{label}: {what}")
    top_modules = parse_netlist(text)
    if len(top_modules) != 1:
        raise CheckError(f"{args.db} gave {len(top_modules)} modules, expected one")
    top = next(iter(top_modules))
    modules = {}
    children = {}
    for child, chain_file in zip(child_netlists, args.child_chains):
        child_modules = parse_netlist(child.read_text())
        if len(child_modules) != 1:
            raise CheckError(f"{child} holds {len(child_modules)} modules, expected one")
        modules.update(child_modules)
        children[next(iter(child_modules))] = read_chains(chain_file)
    modules.update(top_modules)

    # cell models
    library, seconds = write_models(args.liberty_dir, out, args.timeout)
    library_text = library.read_text()
    outputs = output_pins(library_text)
    defined = module_names(library_text) | set(modules)
    for path in models:
        defined |= module_names(path.read_text())
        outputs.update(output_pins(path.read_text()))
    extra = extra_models(modules, defined, args.clock_gate_model, out)
    outputs.update(output_pins(extra.read_text()))
    for name, module in modules.items():
        outputs[name] = [port for direction, port, _ in module["ports"] if direction == "output"]
    print(f"{label}: cell models from {args.liberty_dir} ({seconds:.1f} s)")
    join_blocks(chains, modules, top, children, outputs)

    # shift path only
    if not args.full:
        scan_out_name = re.sub(r"\[\d+\]$", "", chains[0]["scan_out"])
        counts = prune(modules, list(modules), outputs, scan_out_name)
        kept, total = counts[top]
        print(f"{label}: {kept} of {total} cells of {top} can reach a scan flop's SI, SE or clock pin "
              f"or a scan output, the others are left out")
    netlist = out / ("netlist_broken.v" if args.break_mode else "netlist_simulated.v")
    netlist.write_text(module_text(modules))

    # pattern and testbench
    longest = max(chain["stages"] for chain in chains)
    shift_cycles = longest + args.margin
    patterns = []
    for chain in chains:
        generator = random.Random(args.seed * 1000 + chain["index"])
        patterns.append([generator.getrandbits(1) for _ in range(shift_cycles)])
    pattern_file = out / "pattern.mem"
    pattern_file.write_text("".join("".join(str(patterns[position][cycle])
                                            for position in reversed(range(len(chains)))) + "\n"
                                    for cycle in range(shift_cycles)))
    bench = out / "scan_flush_tb.v"
    probed = write_bench(bench, modules, top, chains, args, shift_cycles, pattern_file, outputs)

    # compile and run
    binary = out / "scan_flush_tb.vvp"
    sources = [bench, netlist, library, extra] + models
    _, seconds = run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(binary)] +
                     [str(path) for path in sources], out / "compile.log", args.timeout)
    print(f"{label}: iverilog ({seconds:.1f} s)")
    output, seconds = run(["vvp", "-n", str(binary)], out / "run.log", args.timeout)
    print(f"{label}: vvp, {args.reset_cycles} reset and {shift_cycles} shift cycles at "
          f"{args.period:g} ns on {', '.join(args.clock)} ({seconds:.1f} s)")

    results = judge(output, chains, patterns, shift_cycles, probed)
    return report(results), chains


if __name__ == "__main__":
    sys.exit(main())
