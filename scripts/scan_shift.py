#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
FE_CHAIN = 15
HEADER = "chain clock flops first last"
REPORT_LINE = re.compile(r"(\d+) (clk_core|clk_fe) (\d+) (\S+) (\S+)")
BENCH_LINE = re.compile(r"chain (\d+) (clk_core|clk_fe) length (\d+) measured (\d+) compared (\d+) "
                        r"mismatches (\d+) unknown (\d+) (PASS|FAIL)")
VERDICT_LINE = re.compile(r"SCAN SHIFT (PASS|FAIL)\b")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__se?df(\w+?)_\d+\s", re.M)
REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tb" / "scan_shift_tb.sv"
SRAM_MODEL = REPOSITORY / "tb" / "sram_model.sv"
BROKEN_CHAIN = 6
FLOATING_CHAIN = 15


class CheckError(Exception):
    pass


def read_report(path):
    if not path.is_file():
        raise CheckError(f"no chain report at {path}")
    lines = [line.strip() for line in path.read_text().splitlines()]
    lines = [(number, line) for number, line in enumerate(lines, 1) if line]
    if not lines or lines[0][1].split() != HEADER.split():
        raise CheckError(f"{path} does not begin with the line '{HEADER}'")
    chains = {}
    for number, line in lines[1:]:
        match = REPORT_LINE.fullmatch(" ".join(line.split()))
        if not match:
            raise CheckError(f"{path} line {number} cannot be parsed: {line}")
        chain, clock, length = int(match[1]), match[2], int(match[3])
        if chain >= CHAINS or chain in chains:
            raise CheckError(f"{path} line {number} repeats or exceeds the chain numbers: {line}")
        if clock != ("clk_fe" if chain == FE_CHAIN else "clk_core"):
            raise CheckError(f"{path} line {number} puts chain {chain} on {clock}")
        if length < 1:
            raise CheckError(f"{path} line {number} gives chain {chain} no flops")
        chains[chain] = (clock, length)
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        raise CheckError(f"{path} has no line for chains {missing}")
    return chains


def cell_models():
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    directory = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    files = [directory / "primitives.v", directory / "sky130_fd_sc_hd.v"]
    for path in files + [SRAM_MODEL, BENCH]:
        if not path.is_file():
            raise CheckError(f"no model file at {path}")
    return files


def run(command, log, timeout):
    with open(log, "w") as channel:
        try:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran out of its {timeout} s, see {log}")
    return result.returncode


def check(netlist, report, work, timeout):
    chains = read_report(report)
    if not netlist.is_file():
        raise CheckError(f"no netlist at {netlist}")
    models = cell_models()
    work.mkdir(parents=True, exist_ok=True)

    # every scan flop in exactly one chain, all on rising edges
    kinds = SCAN_FLOP.findall(netlist.read_text())
    flops = sum(length for _, length in chains.values())
    if len(kinds) != flops:
        raise CheckError(f"the netlist has {len(kinds)} scan flops, the chain report {flops}")
    falling = [kind for kind in kinds if kind.endswith("n")]
    if falling:
        # a falling-edge flop ahead of the rising ones takes no cycle of its own, so the bench's delay would be wrong
        raise CheckError(f"the netlist has {len(falling)} falling-edge scan flops, which the bench does not handle")

    # compile
    started = time.time()
    image = work / "scan_shift.vvp"
    compile_log = work / "compile.log"
    sources = [*models, SRAM_MODEL, netlist, BENCH]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", str(image),
               *map(str, sources)]
    if run(command, compile_log, timeout) != 0 or not image.is_file():
        print(compile_log.read_text()[-3000:])
        raise CheckError(f"compilation failed, see {compile_log}")
    compiled = time.time()

    # simulate
    longest = max(length for _, length in chains.values())
    cycles = 2 * longest + 64
    simulation_log = work / "simulation.log"
    plusargs = [f"+length{chain}={length}" for chain, (_, length) in sorted(chains.items())]
    status = run(["vvp", "-n", str(image), *plusargs, f"+cycles={cycles}"], simulation_log, timeout)
    finished = time.time()
    text = simulation_log.read_text()

    # verdict
    results = {}
    for line in text.splitlines():
        match = BENCH_LINE.fullmatch(line.strip())
        if match:
            chain = int(match[1])
            if chain in results:
                raise CheckError(f"the bench reported chain {chain} twice, see {simulation_log}")
            results[chain] = (int(match[3]), match[8] == "PASS")
            print(line.strip())
    verdicts = VERDICT_LINE.findall(text)
    if len(verdicts) != 1:
        print(text[-3000:])
        raise CheckError(f"the simulation ended without its verdict line (exit status {status}), see {simulation_log}")
    if sorted(results) != list(range(CHAINS)):
        raise CheckError(f"the bench reported chains {sorted(results)}, see {simulation_log}")
    for chain, (length, _) in results.items():
        if length != chains[chain][1]:
            raise CheckError(f"the bench took chain {chain} as {length} flops, the report gives {chains[chain][1]}")
    failed = [chain for chain, (_, passed) in sorted(results.items()) if not passed]
    if (verdicts[0] == "PASS") != (not failed) or status != 0:
        raise CheckError(f"the bench verdict {verdicts[0]} and exit status {status} disagree with its chain lines")
    timing = f"compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s"
    if failed:
        print(f"scan shift FAIL on chains {' '.join(map(str, failed))} of {netlist} ({cycles} cycles, {timing})")
    else:
        print(f"scan shift PASS, {CHAINS} chains of {netlist} ({cycles} cycles, {timing})")
    return not failed


# netlist editing for the self-test

def read_netlist(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match[3])}
        instances[match[2]] = {"cell": match[1], "pins": pins, "span": match.span()}
    # an assign joins two nets like a buffer
    for target, source in ASSIGN.findall(text):
        instances[f"assign {target}"] = {"cell": "assign", "pins": {"A": source, "X": target}, "span": None}
    loads = {}
    for name, instance in instances.items():
        pins = instance["pins"]
        if set(pins) == {"A", "X"}:
            loads.setdefault(pins["A"], []).append((name, "A"))
        elif "__sdf" in instance["cell"] and pins.get("SCD"):
            loads.setdefault(pins["SCD"], []).append((name, "SCD"))
    return instances, loads


def trace(instances, loads, chain):
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        found = []
        reached = set()
        pending = [net]
        while pending:
            current = pending.pop()
            reached.add(current)
            for name, pin in loads.get(current, []):
                if pin == "SCD":
                    found.append(name)
                else:
                    pending.append(instances[name]["pins"]["X"])
        if len(found) > 1:
            raise CheckError(f"net {net} of chain {chain} feeds the scan input of {len(found)} flops")
        if not found:
            if f"scan_out[{chain}]" not in reached:
                raise CheckError(f"chain {chain} ends at net {net}, away from scan_out[{chain}]")
            return flops
        if found[0] in flops:
            raise CheckError(f"chain {chain} runs in a loop at {found[0]}")
        flops.append(found[0])
        net = instances[found[0]]["pins"]["Q"]


def retie(text, instance, net):
    start, end = instance["span"]
    # an escaped name ends at white space, so it needs one before the parenthesis
    connection = f".SCD({net} )" if net.startswith("\\") else f".SCD({net})"
    statement, count = re.subn(r"\.SCD\([^()]*\)", lambda match: connection, text[start:end])
    if count != 1:
        raise CheckError(f"no single scan input in {text[start:end][:200]}")
    return text[:start] + statement + text[end:]


def selftest(netlist, report, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    script = [sys.executable, str(Path(__file__).resolve())]
    if not netlist.is_file():
        raise CheckError(f"no netlist at {netlist}")
    chains = read_report(report)

    # bad inputs found before simulation
    garbled = work / "garbled_chains.txt"
    lines = report.read_text().splitlines()
    fields = lines[4].split()
    fields[2] = "six_hundred"
    lines[4] = " ".join(fields)
    garbled.write_text("\n".join(lines) + "\n")
    text = netlist.read_text()
    unfinished = work / "unfinished.v"
    unfinished.write_text(text + "module unfinished (;\n")
    for name, arguments, expected in [
            ("garbled report", ["--netlist", str(netlist), "--chains", str(garbled)], "cannot be parsed"),
            ("missing netlist", ["--netlist", str(work / "missing.v"), "--chains", str(report)], "no netlist"),
            ("netlist that does not compile", ["--netlist", str(unfinished), "--chains", str(report)],
             "compilation failed")]:
        result = subprocess.run(script + arguments + ["--work", str(work / "early")], capture_output=True, text=True)
        if result.returncode == 0 or expected not in result.stdout:
            raise CheckError(f"the check did not fail on a {name}:\n{result.stdout}")
        print(f"selftest: the check fails on a {name} ({result.stdout.strip().splitlines()[-1]})")

    # one chain shortened by a flop, one left with a floating scan input
    instances, loads = read_netlist(text)
    broken = trace(instances, loads, BROKEN_CHAIN)
    floating = trace(instances, loads, FLOATING_CHAIN)
    for chain, flops in [(BROKEN_CHAIN, broken), (FLOATING_CHAIN, floating)]:
        if len(flops) != chains[chain][1]:
            raise CheckError(f"chain {chain} traces to {len(flops)} flops, the report gives {chains[chain][1]}")
    middle = len(broken) // 2
    bypassed = broken[middle - 1]
    # edit the later statement first, so that the earlier span still holds
    edits = sorted([(instances[broken[middle]], instances[bypassed]["pins"]["SCD"]),
                    (instances[floating[len(floating) // 2]], "")], key=lambda edit: -edit[0]["span"][0])
    for instance, net in edits:
        text = retie(text, instance, net)
    broken_netlist = work / "broken.v"
    broken_netlist.write_text(text)
    print(f"selftest: chain {BROKEN_CHAIN} skips {bypassed}, chain {FLOATING_CHAIN} has the scan input of "
          f"{floating[len(floating) // 2]} left open")

    result = subprocess.run(script + ["--netlist", str(broken_netlist), "--chains", str(report),
                                      "--work", str(work / "broken"), "--timeout", str(timeout)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode == 0:
        raise CheckError("the check passed a netlist with two broken chains")
    results = {}
    for line in result.stdout.splitlines():
        match = BENCH_LINE.fullmatch(line.strip())
        if match:
            results[int(match[1])] = (int(match[4]), int(match[7]), match[8])
    if sorted(results) != list(range(CHAINS)):
        raise CheckError("the check on the broken netlist did not report every chain")
    wrong = []
    for chain, (measured, unknown, verdict) in sorted(results.items()):
        length = chains[chain][1]
        if chain == BROKEN_CHAIN:
            correct = verdict == "FAIL" and measured == length - 1
        elif chain == FLOATING_CHAIN:
            correct = verdict == "FAIL" and unknown > 0
        else:
            correct = verdict == "PASS"
        if not correct:
            wrong.append(chain)
    if wrong:
        raise CheckError(f"the check on the broken netlist gave the wrong verdict for chains {wrong}")
    print(f"selftest PASS: the check failed on chain {BROKEN_CHAIN} (measured {results[BROKEN_CHAIN][0]} of "
          f"{chains[BROKEN_CHAIN][1]} flops) and on chain {FLOATING_CHAIN} (unknown after the flush), and passed "
          f"the other {CHAINS - 2}")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a gate-level tds_sync netlist")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            selftest(arguments.netlist, arguments.chains, arguments.work, arguments.timeout)
            return 0
        return 0 if check(arguments.netlist, arguments.chains, arguments.work, arguments.timeout) else 1
    except CheckError as error:
        print(f"{'selftest' if arguments.selftest else 'scan shift'} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
