#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# reset cases in the order the testbench runs them, with the domains each must judge
CASES = {
    "ring_alone_first": ("ring",),
    "core_alone": ("core", "ring"),
    "both": ("core", "ring"),
    "ring_alone": ("core", "ring"),
}

FILE_LISTS = {
    "jtb_lane": ROOT / "rtl/lane/files.f",
    "jtb_top": ROOT / "rtl/top/files.f",
}

# Icarus repeats this note for every bit-select in an always_comb block
SENSITIVITY_NOTE = "constant selects in always_* processes are not fully supported"

FAULT = re.compile(r"^(UNKNOWN|BUSY|SPURIOUS) case=(\S+) port=(\S+) cycle=(-?\d+) assert_cycle=(\d+) cycles=(\d+)$")
CASE = re.compile(r"^CASE case=(\S+) core_cycles=(\d+) ring_cycles=(\d+)$")
RESET = re.compile(r"^RESET case=(\S+) ")
START = re.compile(r"^START (.*)$")
INFO = re.compile(r"^INFO case=(\S+) port=scan_out unknown_cycles=(\d+)$")


def source_files(level, replacements):
    files = []
    for line in FILE_LISTS[level].read_text().split():
        files.append(ROOT / line)

    for name, path in replacements.items():
        matches = [index for index, file in enumerate(files) if file.stem == name]
        if len(matches) != 1:
            raise SystemExit(f"reset-sim: {name} is not in the file list of {level}")
        files[matches[0]] = pathlib.Path(path).resolve()

    files += sorted((ROOT / "sim").glob("*.sv"))
    files.append(ROOT / "tb/reset" / f"{level}_reset_tb.sv")
    for file in files:
        if not file.is_file():
            raise SystemExit(f"reset-sim: missing source {file}")
    return files


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        return None, output
    except FileNotFoundError:
        return 127, f"{command[0]} not found\n"
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def compile_bench(args, files, out):
    binary = out / f"{args.level}_reset_tb.vvp"
    # Icarus cannot run concurrent assertions, so they are left out and
    # immediate assertions are kept
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", f"{args.level}_reset_tb",
               "-o", str(binary)]
    if args.variant == "final":
        command.append("-DJTB_FINAL")
    command += [str(file) for file in files]

    status, output = run(command, out / "compile.log", args.timeout)
    notes = sum(SENSITIVITY_NOTE in line for line in output.splitlines())
    others = [line for line in output.splitlines() if line and SENSITIVITY_NOTE not in line]
    for line in others:
        print(f"  {line}")
    if notes:
        print(f"  ({notes} notes on bit-selects in always_comb sensitivity, in {out / 'compile.log'})")

    if status is None:
        return None, f"compile time-out after {args.timeout} s"
    if status != 0:
        return None, f"compile error (iverilog exit {status})"
    return binary, None


def judge(output, expect_unknown):
    failures = []
    faults = []
    lines = output.splitlines()

    # the check means nothing unless the outputs start unknown
    starts = [START.match(line) for line in lines if START.match(line)]
    if not starts:
        failures.append("no START line")
    elif not re.search(r"=[01]*[xXzZ]", starts[0].group(1)):
        failures.append("no control output was unknown before the first reset")

    reset_seen = {RESET.match(line).group(1) for line in lines if RESET.match(line)}
    judged = {}
    for line in lines:
        match = CASE.match(line)
        if match:
            judged[match.group(1)] = {"core": int(match.group(2)), "ring": int(match.group(3))}

    for name, domains in CASES.items():
        if name not in reset_seen or name not in judged:
            failures.append(f"no report line for case {name}")
            continue
        for domain in domains:
            if judged[name][domain] == 0:
                failures.append(f"case {name} judged no {domain} cycle")

    if "END" not in lines:
        failures.append("no END line")

    for line in lines:
        match = FAULT.match(line)
        if not match:
            if line.split(" ")[0] in ("UNKNOWN", "BUSY", "SPURIOUS"):
                failures.append(f"unreadable report line: {line}")
            continue
        kind, name, port, cycle, assert_cycle, cycles = match.groups()
        faults.append((kind, port))
        if kind == "BUSY":
            text = f"{port} not low in reset in case {name}, first at cycle {assert_cycle} after assertion"
        else:
            what = "unknown" if kind == "UNKNOWN" else "high with idle inputs"
            when = f"cycle {cycle} after release" if int(cycle) >= 0 else f"{-int(cycle)} cycles before release"
            text = f"{port} {what} in case {name}, first at {when}"
        text += f" ({cycles} cycles)"
        if expect_unknown:
            print(f"  found: {text}")
        else:
            failures.append(text)

    for line in lines:
        match = INFO.match(line)
        if match and match.group(2) != "0":
            print(f"  note: scan_out unknown in {match.group(2)} cycles of case {match.group(1)}, not judged")

    if expect_unknown and not failures and ("UNKNOWN", expect_unknown) not in faults:
        failures.append(f"{expect_unknown} was not reported unknown")

    for name in CASES:
        if name in judged:
            print(f"  case {name}: {judged[name]['core']} core cycles, "
                  f"{judged[name]['ring']} ring cycles judged")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(FILE_LISTS))
    parser.add_argument("--variant", default="base", choices=["base", "final"])
    parser.add_argument("--replace", action="append", default=[], metavar="MODULE=FILE",
                        help="simulate FILE in place of the RTL file of MODULE")
    parser.add_argument("--expect-unknown", metavar="PORT",
                        help="pass only if the run completes and PORT is reported unknown")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each of compile and run")
    args = parser.parse_args()

    replacements = {}
    for item in args.replace:
        name, _, path = item.partition("=")
        if not path:
            parser.error(f"--replace {item}: expected MODULE=FILE")
        replacements[name] = path

    out = args.out or ROOT / "build" / f"{args.level}-{args.variant}" / "reset_sim"
    out.mkdir(parents=True, exist_ok=True)
    label = f"reset-sim {args.level} {args.variant}"
    print(f"{label}: iverilog")

    binary, error = compile_bench(args, source_files(args.level, replacements), out)
    if error:
        print(f"{label}: FAIL {error}")
        return 1

    print(f"{label}: vvp")
    status, output = run(["vvp", "-n", str(binary)], out / "run.log", args.timeout)
    if status is None:
        print(f"{label}: FAIL run time-out after {args.timeout} s")
        return 1
    if status != 0:
        for line in output.splitlines()[-20:]:
            print(f"  {line}")
        print(f"{label}: FAIL run error (vvp exit {status})")
        return 1

    failures = judge(output, args.expect_unknown)
    for failure in failures:
        print(f"{label}: FAIL {failure}")
    if failures:
        return 1

    if args.expect_unknown:
        print(f"{label}: PASS, {args.expect_unknown} reported unknown as expected")
    else:
        print(f"{label}: PASS, every control output known from cycle 2 after each release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
