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
RESET_LINE = re.compile(r"reset chain (\d+) judged (\d+) mismatches (\d+) unknown (\d+) (PASS|FAIL)")
RESET_FLOP = re.compile(r"reset chain (\d+) position (\d+) expected (\S) read (\S)")
VERDICT_LINE = re.compile(r"SCAN SHIFT (PASS|FAIL)\b")
RESET_VERDICT_LINE = re.compile(r"SCAN RESET (PASS|FAIL)\b")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__se?df(\w+?)_\d+\s", re.M)
MAX_LENGTH = 1024
REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tb" / "scan_shift_tb.sv"
SRAM_MODEL = REPOSITORY / "tb" / "sram_model.sv"
BROKEN_CHAIN = 6
FLOATING_CHAIN = 15
OPEN_CLEAR_CHAIN = 10
TIED_CLEAR_CHAIN = 3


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


def reset_kind(cell):
    match = re.search(r"__se?df([a-z])", cell)
    kind = {"r": "clear", "s": "set", "b": "both"}.get(match[1] if match else "", "none")
    if kind == "both":
        raise CheckError(f"{cell} has an asynchronous set and clear, which the reset pulse leaves undefined")
    return kind


def reset_pattern(instances, loads, chains):
    # Cleared flops are loaded with 1 and set flops with 0, so that every asynchronous pin has to act. The others
    # alternate, which shows a capture that should not have happened.
    patterns = {}
    untraced = {}
    for chain, (_, length) in sorted(chains.items()):
        try:
            flops = trace(instances, loads, chain)
        except CheckError as error:
            untraced[chain] = str(error)
            continue
        if len(flops) != length:
            untraced[chain] = f"chain {chain} traces to {len(flops)} flops, the report gives {length}"
            continue
        pattern = []
        for position, name in enumerate(flops):
            kind = reset_kind(instances[name]["cell"])
            if kind == "clear":
                pattern.append((name, kind, 1, 0))
            elif kind == "set":
                pattern.append((name, kind, 0, 1))
            else:
                pattern.append((name, kind, position % 2, position % 2))
        patterns[chain] = pattern
    return patterns, untraced


def check(netlist, report, work, timeout):
    chains = read_report(report)
    if not netlist.is_file():
        raise CheckError(f"no netlist at {netlist}")
    models = cell_models()
    work.mkdir(parents=True, exist_ok=True)
    longest = max(length for _, length in chains.values())
    if longest > MAX_LENGTH:
        raise CheckError(f"the chain report gives a chain of {longest} flops, the bench takes at most {MAX_LENGTH}")

    # every scan flop in exactly one chain, all on rising edges
    started = time.time()
    text = netlist.read_text()
    kinds = SCAN_FLOP.findall(text)
    flops = sum(length for _, length in chains.values())
    if len(kinds) != flops:
        raise CheckError(f"the netlist has {len(kinds)} scan flops, the chain report {flops}")
    falling = [kind for kind in kinds if kind.endswith("n")]
    if falling:
        # a falling-edge flop ahead of the rising ones takes no cycle of its own, so the bench's delay would be wrong
        raise CheckError(f"the netlist has {len(falling)} falling-edge scan flops, which the bench does not handle")

    # chain order and reset pattern
    instances, loads = read_netlist(text)
    patterns, untraced = reset_pattern(instances, loads, chains)
    pattern_file = work / "reset_pattern.mem"
    with open(pattern_file, "w") as channel:
        for chain, pattern in sorted(patterns.items()):
            channel.write(f"@{chain * MAX_LENGTH:x}\n")
            channel.writelines(f"{loaded}{expected}\n" for _, _, loaded, expected in pattern)
    traced = sum(1 << chain for chain in patterns)
    traced_time = time.time()

    # compile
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
    cycles = 2 * longest + 64
    simulation_log = work / "simulation.log"
    plusargs = [f"+length{chain}={length}" for chain, (_, length) in sorted(chains.items())]
    plusargs += [f"+cycles={cycles}", f"+pattern={pattern_file}", f"+traced={traced:x}"]
    status = run(["vvp", "-n", str(image), *plusargs], simulation_log, timeout)
    finished = time.time()
    text = simulation_log.read_text()

    # shift verdict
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
    reset_verdicts = RESET_VERDICT_LINE.findall(text)
    if len(verdicts) != 1 or len(reset_verdicts) != 1:
        print(text[-3000:])
        raise CheckError(f"the simulation ended without its verdict lines (exit status {status}), see {simulation_log}")
    if sorted(results) != list(range(CHAINS)):
        raise CheckError(f"the bench reported chains {sorted(results)}, see {simulation_log}")
    for chain, (length, _) in results.items():
        if length != chains[chain][1]:
            raise CheckError(f"the bench took chain {chain} as {length} flops, the report gives {chains[chain][1]}")
    failed = [chain for chain, (_, passed) in sorted(results.items()) if not passed]
    if (verdicts[0] == "PASS") != (not failed) or status != 0:
        raise CheckError(f"the bench verdict {verdicts[0]} and exit status {status} disagree with its chain lines")

    # reset verdict
    reset_results = {}
    for line in text.splitlines():
        match = RESET_LINE.fullmatch(line.strip())
        if match:
            chain = int(match[1])
            if chain in reset_results:
                raise CheckError(f"the bench reported the reset of chain {chain} twice, see {simulation_log}")
            reset_results[chain] = (int(match[2]), match[5] == "PASS")
            print(line.strip())
    if sorted(reset_results) != list(range(CHAINS)):
        raise CheckError(f"the bench reported the reset of chains {sorted(reset_results)}, see {simulation_log}")
    for chain, message in sorted(untraced.items()):
        print(f"scan reset: chain {chain} is not judged, {message}")
    for line in text.splitlines():
        match = RESET_FLOP.fullmatch(line.strip())
        if match:
            chain, position = int(match[1]), int(match[2])
            name, kind, _, _ = patterns[chain][position]
            meaning = {"clear": "its reset value", "set": "its set value"}.get(kind, "the value loaded")
            print(f"scan reset: chain {chain} position {position} {name} ({instances[name]['cell']}) "
                  f"read {match[4]} after the pulse, {meaning} is {match[3]}")
    for chain, (judged, passed) in reset_results.items():
        if passed and judged != chains[chain][1]:
            raise CheckError(f"the bench passed chain {chain} after the reset pulse with {judged} flops judged, the "
                             f"report gives {chains[chain][1]}")
    reset_failed = [chain for chain, (_, passed) in sorted(reset_results.items()) if not passed]
    if (reset_verdicts[0] == "PASS") != (not reset_failed):
        raise CheckError(f"the bench verdict {reset_verdicts[0]} disagrees with its reset lines")
    judged = sum(count for count, _ in reset_results.values())

    timing = (f"trace {traced_time - started:.0f} s, compile {compiled - traced_time:.0f} s, "
              f"simulation {finished - compiled:.0f} s")
    if failed:
        print(f"scan shift FAIL on chains {' '.join(map(str, failed))} of {netlist} ({cycles} cycles)")
    else:
        print(f"scan shift PASS, {CHAINS} chains of {netlist} ({cycles} cycles)")
    if reset_failed:
        print(f"scan reset FAIL on chains {' '.join(map(str, reset_failed))}, {judged} of {flops} flops judged "
              f"({timing})")
    else:
        counts = {kind: 0 for kind in ("clear", "set", "none")}
        for pattern in patterns.values():
            for _, kind, _, _ in pattern:
                counts[kind] += 1
        print(f"scan reset PASS, {judged} flops: {counts['clear']} cleared, {counts['set']} set, {counts['none']} "
              f"holding their loaded value ({timing})")
    return not failed and not reset_failed


# chain tracing, also used to edit netlists for the self-test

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
        elif re.search(r"__se?df", instance["cell"]) and pins.get("SCD"):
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


def retie(text, instance, pin, net):
    start, end = instance["span"]
    # an escaped name ends at white space, so it needs one before the parenthesis
    connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", lambda match: connection, text[start:end])
    if count != 1:
        raise CheckError(f"no single pin {pin} in {text[start:end][:200]}")
    return text[:start] + statement + text[end:]


def edit(text, edits):
    # the later statement first, so that the earlier spans still hold
    for instance, pin, net in sorted(edits, key=lambda edit: -edit[0]["span"][0]):
        text = retie(text, instance, pin, net)
    return text


def middle_flop(instances, flops, kind):
    candidates = [name for name in flops if reset_kind(instances[name]["cell"]) == kind]
    if not candidates:
        raise CheckError(f"no flop of kind {kind} in the chain")
    return min(candidates, key=lambda name: abs(flops.index(name) - len(flops) // 2))


def start_check(script, netlist, report, work, timeout):
    command = script + ["--netlist", str(netlist), "--chains", str(report), "--work", str(work), "--timeout",
                        str(timeout)]
    return subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def chain_results(output, pattern):
    results = {}
    for line in output.splitlines():
        match = pattern.fullmatch(line.strip())
        if match:
            results[int(match[1])] = match
    if sorted(results) != list(range(CHAINS)):
        raise CheckError(f"the check did not report every chain:\n{output}")
    return results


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

    instances, loads = read_netlist(text)
    flops = {}
    for chain in (BROKEN_CHAIN, FLOATING_CHAIN, OPEN_CLEAR_CHAIN, TIED_CLEAR_CHAIN):
        flops[chain] = trace(instances, loads, chain)
        if len(flops[chain]) != chains[chain][1]:
            raise CheckError(f"chain {chain} traces to {len(flops[chain])} flops, the report gives {chains[chain][1]}")

    # one chain shortened by a flop, one with a floating scan input, one with a floating clear pin
    broken = flops[BROKEN_CHAIN]
    middle = len(broken) // 2
    bypassed = broken[middle - 1]
    floating = flops[FLOATING_CHAIN][len(flops[FLOATING_CHAIN]) // 2]
    open_clear = middle_flop(instances, flops[OPEN_CLEAR_CHAIN], "clear")
    broken_netlist = work / "broken.v"
    broken_netlist.write_text(edit(text, [(instances[broken[middle]], "SCD", instances[bypassed]["pins"]["SCD"]),
                                          (instances[floating], "SCD", ""),
                                          (instances[open_clear], "RESET_B", "")]))
    print(f"selftest: chain {BROKEN_CHAIN} skips {bypassed}, chain {FLOATING_CHAIN} has the scan input of "
          f"{floating} left open, chain {OPEN_CLEAR_CHAIN} the clear pin of {open_clear}")

    # one clear pin and one set pin tied inactive
    high = next((instance["pins"]["HI"] for instance in instances.values()
                 if "__conb" in instance["cell"] and instance["pins"].get("HI")), "1'b1")
    tied_clear = middle_flop(instances, flops[TIED_CLEAR_CHAIN], "clear")
    tied_set = None
    for tied_set_chain in sorted(set(range(CHAINS)) - set(flops)):
        candidates = trace(instances, loads, tied_set_chain)
        if any(reset_kind(instances[name]["cell"]) == "set" for name in candidates):
            tied_set = middle_flop(instances, candidates, "set")
            break
    if tied_set is None:
        raise CheckError("no flop with an asynchronous set outside the chains that the self-test edits already")
    tied_netlist = work / "tied.v"
    tied_netlist.write_text(edit(text, [(instances[tied_clear], "RESET_B", high),
                                        (instances[tied_set], "SET_B", high)]))
    print(f"selftest: chain {TIED_CLEAR_CHAIN} has the clear pin of {tied_clear} and chain {tied_set_chain} the set "
          f"pin of {tied_set} tied to {high}")

    # both simulations at once
    running = [start_check(script, broken_netlist, report, work / "broken", timeout),
               start_check(script, tied_netlist, report, work / "tied", timeout)]
    outputs = [process.communicate()[0] for process in running]
    for name, process, output in zip(["broken", "tied"], running, outputs):
        print(f"selftest: the check on {name}.v")
        print(output, end="")
        if process.returncode == 0:
            raise CheckError(f"the check passed {name}.v")

    # broken chains
    shift = chain_results(outputs[0], BENCH_LINE)
    reset = chain_results(outputs[0], RESET_LINE)
    wrong = []
    for chain in range(CHAINS):
        measured, unknown, verdict = int(shift[chain][4]), int(shift[chain][7]), shift[chain][8]
        judged, reset_unknown, reset_verdict = int(reset[chain][2]), int(reset[chain][4]), reset[chain][5]
        if chain == BROKEN_CHAIN:
            correct = verdict == "FAIL" and measured == chains[chain][1] - 1 and reset_verdict == "FAIL" and judged == 0
        elif chain == FLOATING_CHAIN:
            correct = verdict == "FAIL" and unknown > 0 and reset_verdict == "FAIL" and judged == 0
        elif chain == OPEN_CLEAR_CHAIN:
            correct = verdict == "FAIL" and unknown > 0 and reset_verdict == "FAIL" and reset_unknown > 0
        else:
            correct = verdict == "PASS" and reset_verdict == "PASS"
        if not correct:
            wrong.append(chain)
    if wrong:
        raise CheckError(f"the check on broken.v gave the wrong verdict for chains {wrong}")

    # tied pins
    shift = chain_results(outputs[1], BENCH_LINE)
    reset = chain_results(outputs[1], RESET_LINE)
    wrong = []
    for chain in range(CHAINS):
        if chain in (TIED_CLEAR_CHAIN, tied_set_chain):
            correct = reset[chain][5] == "FAIL" and reset[chain][3] == "1" and reset[chain][4] == "0"
        else:
            correct = reset[chain][5] == "PASS"
        if not correct or shift[chain][8] != "PASS":
            wrong.append(chain)
    if wrong:
        raise CheckError(f"the check on tied.v gave the wrong verdict for chains {wrong}")
    for name, value, meaning in [(tied_clear, 0, "its reset value"), (tied_set, 1, "its set value")]:
        ending = f"read {1 - value} after the pulse, {meaning} is {value}"
        named = [line for line in outputs[1].splitlines()
                 if line.startswith("scan reset: ") and f" {name} (" in line and line.endswith(ending)]
        if len(named) != 1:
            raise CheckError(f"the check on tied.v did not name {name}")

    print(f"selftest PASS: the check failed on chain {BROKEN_CHAIN} (measured {chains[BROKEN_CHAIN][1] - 1} of "
          f"{chains[BROKEN_CHAIN][1]} flops), on chain {FLOATING_CHAIN} (unknown after the flush), on chain "
          f"{OPEN_CLEAR_CHAIN} (unknown after the flush and the pulse) and at the tied clear and set pins of "
          f"{tied_clear} and {tied_set}, and passed every other chain")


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
