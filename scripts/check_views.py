#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

REPORT_PORTS = ["sym_out_valid", "pkt_out_valid", "jd_est_valid", "jd_smp_valid", "xo_valid", "ft_valid"]
REPORT_CLOCK = "clk_core"
SUPPLY_USES = {"POWER", "GROUND"}
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
NOT_STANDALONE = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival::", re.M)
SET_LOAD = re.compile(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", re.M)
CREATE_CLOCK = re.compile(r"^create_clock -name (\S+) (.*)$", re.M)
CLOCK_PORT = re.compile(r"\[get_ports \{(\S+)\}\]")
MODULE = re.compile(r"^module (\S+) \((.*?)\);", re.M | re.S)
DECLARATION = re.compile(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);$", re.M)
INSTANCE = re.compile(r"^ ([A-Za-z_]\w*) (\\\S+ |[A-Za-z_][\w$]*) \((.*?)\);$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


class CheckError(Exception):
    pass


# {port: clock} of every create_clock, whose port list write_sdc may continue over several lines
def clock_sources(text):
    text = text.replace("\\\n", " ")
    return {port: clock for clock, rest in CREATE_CLOCK.findall(text) for port in CLOCK_PORT.findall(rest)}


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# LEF: {macro: {pin: (direction, use)}}
def read_lef(path):
    macros = {}
    macro = pin = None
    for line in read(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = macros.setdefault(words[1], {})
        elif words[0] == "PIN" and macro is not None:
            pin = words[1]
            macro[pin] = ["", "SIGNAL"]
        elif words[0] == "DIRECTION" and pin is not None:
            macro[pin][0] = words[1]
        elif words[0] == "USE" and pin is not None:
            macro[pin][1] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and macro is not None and words[1] in macros:
            macro = None
    return {name: {pin: tuple(value) for pin, value in pins.items()} for name, pins in macros.items()}


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def read_netlist(path, design):
    text = read(path)
    module = MODULE.search(text)
    if not module or module.group(1) != design:
        raise CheckError(f"{path} has no module {design}")
    ports = {}
    for direction, msb, lsb, name in DECLARATION.findall(text):
        for bit in bits(name, msb or None, lsb or None):
            ports[bit] = direction
    header = {name.strip() for name in module.group(2).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if header != declared:
        raise CheckError(f"{path}: the port list and the declarations differ in {sorted(header ^ declared)[:5]}")
    instances = INSTANCE.findall(text)
    if not instances:
        raise CheckError(f"{path} has no instances")
    return ports, [(master, name.strip(), dict(CONNECTION.findall(body))) for master, name, body in instances]


def def_components(path):
    masters = Counter()
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) (\S+)", line)
                if found:
                    masters[found.group(2)] += 1
    if not masters:
        raise CheckError(f"{path} has no components")
    return masters


# SPEF: number of nets and their total capacitance in pF
def read_spef(path, design):
    nets = 0
    total = 0.0
    scale = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith("*DESIGN ") and line.split()[1].strip('"') != design:
                raise CheckError(f"{path} is the SPEF of {line.split()[1]}, not {design}")
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
    if scale is None or nets == 0:
        raise CheckError(f"{path} has no capacitance unit or no nets")
    return nets, total * scale


# Liberty as nested groups: (name, argument, attributes, groups)
def read_liberty(path):
    root = ("", "", {}, [])
    stack = [root]
    for number, line in enumerate(read(path).splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        group = re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", line)
        complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        simple_attribute = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        if group:
            child = (group.group(1), group.group(2).strip('"'), {}, [])
            stack[-1][3].append(child)
            stack.append(child)
        elif line == "}":
            if len(stack) == 1:
                raise CheckError(f"{path} line {number}: unbalanced brace")
            stack.pop()
        elif complex_attribute:
            stack[-1][2][complex_attribute.group(1)] = complex_attribute.group(2)
        elif simple_attribute:
            stack[-1][2][simple_attribute.group(1)] = simple_attribute.group(2).strip('"')
        else:
            raise CheckError(f"{path} line {number}: unreadable: {line}")
    if len(stack) != 1:
        raise CheckError(f"{path} ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.strip('"').replace('"', "").split(",")]


def table_value(table, load):
    points = numbers(table[2]["index_1"]) if "index_1" in table[2] else [load]
    values = numbers(table[2]["values"])
    if len(points) != len(values):
        raise CheckError(f"a table has {len(points)} loads and {len(values)} values")
    if len(points) == 1:
        return values[0]
    index = 1
    while index < len(points) - 1 and points[index] < load:
        index += 1
    fraction = (load - points[index - 1]) / (points[index] - points[index - 1])
    return values[index - 1] + fraction * (values[index] - values[index - 1])


# pins {name: direction}, supplies {name: pg_type}, clock pins, clocked outputs {(pin, clock): delay at its load}
def read_model(path, design, loads):
    cells = [group for group in read_liberty(path)[3][0][3] if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != design:
        raise CheckError(f"{path} must hold exactly one cell, {design}")
    pins = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1]] = group
        elif group[0] == "bus":
            pins.update({member[1]: member for member in group[3] if member[0] == "pin"})
    supplies = {group[1]: group[2].get("pg_type", "") for group in cells[0][3] if group[0] == "pg_pin"}
    clocks = {name for name, pin in pins.items() if pin[2].get("clock") == "true"}
    arcs = {}
    for name, pin in pins.items():
        for timing in (group for group in pin[3] if group[0] == "timing"):
            if timing[2].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            if name not in loads:
                raise CheckError(f"{path}: output {name} has no set_load in the func constraints")
            tables = [group for group in timing[3] if group[0] in ("cell_rise", "cell_fall")]
            if not tables:
                raise CheckError(f"{path}: the arc from {timing[2].get('related_pin')} to {name} has no delay")
            delay = max(table_value(table, loads[name]) for table in tables)
            arcs[(name, timing[2]["related_pin"], timing[2]["timing_type"])] = delay
    return {name: pin[2].get("direction", "") for name, pin in pins.items()}, supplies, clocks, arcs


def compare(expected_name, expected, found_name, found):
    if expected != found:
        only_expected = sorted(set(expected) - set(found))[:5]
        only_found = sorted(set(found) - set(expected))[:5]
        changed = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])[:5]
        raise CheckError(f"{found_name} and {expected_name} differ: only in {expected_name} {only_expected}, "
                         f"only in {found_name} {only_found}, other direction {changed}")


def check(views, build, design, corners, cell_lefs):
    lines = [f"views of {build}", ""]

    # abstract
    lef = read_lef(views / f"{design}.lef")
    if set(lef) != {design}:
        raise CheckError(f"{views / f'{design}.lef'} must hold exactly the macro {design}, not {sorted(lef)}")
    signal_pins = {pin: LEF_DIRECTIONS.get(value[0], value[0]) for pin, value in lef[design].items()
                   if value[1] not in SUPPLY_USES}
    supply_pins = {pin: value[1] for pin, value in lef[design].items() if value[1] in SUPPLY_USES}
    if set(supply_pins.values()) != SUPPLY_USES:
        raise CheckError(f"the abstract's supply pins {supply_pins} lack a power or a ground pin")

    # gate netlist
    ports, instances = read_netlist(views / f"{design}.v", design)
    compare("the abstract", {**signal_pins, **{pin: "inout" for pin in supply_pins}}, "the netlist", ports)
    cells = {}
    for path in cell_lefs:
        cells.update(read_lef(path))
    physical = {name for name, pins in cells.items() if all(use in SUPPLY_USES for _, use in pins.values())}
    placed = def_components(build / "6_final.def")
    written = Counter(master for master, _, _ in instances)
    for master in sorted(set(placed) | set(written)):
        if master not in cells:
            raise CheckError(f"cell {master} is in no LEF given to the check")
        if master in physical and written[master]:
            raise CheckError(f"the netlist has {written[master]} {master} cells, which have no signal pin")
        if master not in physical and written[master] != placed[master]:
            raise CheckError(f"the netlist has {written[master]} {master} cells, the layout {placed[master]}")
    for master, name, connections in instances:
        nets = set(connections.values())
        if not all(supply in nets for supply in supply_pins):
            raise CheckError(f"instance {name} ({master}) is not joined to every supply port")
    removed = sum(placed[master] for master in physical)
    lines.append(f"abstract and netlist: {len(signal_pins)} signal and {len(supply_pins)} supply pins, "
                 f"{len(instances)} instances, {removed} physical-only cells left out")

    # parasitics, slowest corner first
    flow_corners = [corner for corner in corners if (build / f"6_final_{corner}.spef").exists()]
    if not flow_corners:
        raise CheckError(f"{build} holds no SPEF of the flow")
    for corner in flow_corners:
        if not filecmp.cmp(views / f"{design}_{corner}.spef", build / f"6_final_{corner}.spef", shallow=False):
            raise CheckError(f"the {corner} SPEF of the views is no copy of the flow's")
    parasitics = [(corner, *read_spef(views / f"{design}_{corner}.spef", design)) for corner in corners]
    for (slower, nets, capacitance), (faster, other_nets, other_capacitance) in zip(parasitics, parasitics[1:]):
        if nets != other_nets:
            raise CheckError(f"the SPEF of {slower} has {nets} nets, that of {faster} {other_nets}")
        if not capacitance > other_capacitance:
            raise CheckError(f"the SPEF of {slower} has {capacitance:.3f} pF, no more than the "
                             f"{other_capacitance:.3f} pF of {faster}")
    lines.append("parasitics: " + ", ".join(f"{corner} {nets} nets {capacitance:.1f} pF"
                                            for corner, nets, capacitance in parasitics))

    # constraints
    for mode in ("func", "shift"):
        path = views / f"{design}_{mode}.sdc"
        text = read(path)
        if NOT_STANDALONE.search(text):
            raise CheckError(f"{path} needs another file: {NOT_STANDALONE.search(text).group(0)}")
        if not clock_sources(text):
            raise CheckError(f"{path} creates no clock on a port")
    func = read(views / f"{design}_func.sdc")
    loads = {port: float(load) for load, port in SET_LOAD.findall(func)}
    clock_ports = clock_sources(func)

    # timing models, slowest corner first
    models = []
    for corner in corners:
        path = views / f"{design}_{corner}.lib"
        pins, supplies, clocks, arcs = read_model(path, design, loads)
        compare("the abstract", signal_pins, path.name, pins)
        if supplies != {pin: f"primary_{use.lower()}" for pin, use in supply_pins.items()}:
            raise CheckError(f"{path} has the supply pins {supplies}, the abstract {supply_pins}")
        if clocks != set(clock_ports):
            raise CheckError(f"{path} has the clock pins {sorted(clocks)}, the constraints {sorted(clock_ports)}")
        if not arcs:
            raise CheckError(f"{path} has no clock-to-output arc")
        models.append((corner, arcs))
    for (slower, slow_arcs), (faster, fast_arcs) in zip(models, models[1:]):
        if set(slow_arcs) != set(fast_arcs):
            raise CheckError(f"the models of {slower} and {faster} differ in their arcs: "
                             f"{sorted(set(slow_arcs) ^ set(fast_arcs))[:5]}")
        for arc, delay in sorted(slow_arcs.items()):
            if not delay > fast_arcs[arc]:
                raise CheckError(f"the clock-to-output from {arc[1]} ({arc[2]}) to {arc[0]} is {delay:.3f} ns at "
                                 f"{slower} and {fast_arcs[arc]:.3f} ns at {faster}, which must be faster")
    for port in REPORT_PORTS:
        if (port, REPORT_CLOCK, "rising_edge") not in models[0][1]:
            raise CheckError(f"the models have no arc from {REPORT_CLOCK} to {port}")
    read_by_sta([views / f"{design}_{corner}.lib" for corner in corners])

    lines += ["", f"clock-to-output from {REPORT_CLOCK} (ns, at each port's set_load)", "",
              "| port | load (pF) | " + " | ".join(corners) + " |",
              "|---|---|" + "---|" * len(corners)]
    for port in REPORT_PORTS:
        lines.append(f"| {port} | {loads[port]:.4f} | "
                     + " | ".join(f"{arcs[(port, REPORT_CLOCK, 'rising_edge')]:.3f}" for _, arcs in models) + " |")
    lines += ["", f"{len(models[0][1])} clock-to-output arcs, each slower at {' than at '.join(corners)}", "",
              "| file | bytes |", "|---|---|"]
    for path in sorted(views.glob(f"{design}*")):
        lines.append(f"| {path.name} | {path.stat().st_size} |")
    return lines


def read_by_sta(models):
    if not shutil.which("sta"):
        raise CheckError("sta is not installed, so the models cannot be read back")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        for model in models:
            script.write(f"read_liberty {model}\n")
        script.write('puts "models read"\n')
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "models read" not in output or re.search(r"\b(Error|Warning)\b", output):
        raise CheckError(f"sta does not read the models cleanly: {output.strip()[-400:]}")


def selftest(views, build, design, corners, cell_lefs, work):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    def fault(folder_name, name, expected, change):
        folder = work / folder_name
        folder.mkdir()
        for path in views.glob(f"{design}*"):
            (folder / path.name).symlink_to(path.resolve())
        change(folder)
        try:
            check(folder, build, design, corners, cell_lefs)
        except CheckError as error:
            if expected not in str(error):
                raise CheckError(f"the check failed on {name} for another reason: {error}")
            print(f"selftest: the check fails on {name} ({error})")
            return
        raise CheckError(f"the check passed {name}")

    def replace(folder, name, text):
        (folder / name).unlink()
        (folder / name).write_text(text)

    def relink(folder, name, target):
        (folder / name).unlink()
        (folder / name).symlink_to(target.resolve())

    slow, typical, fast = corners[0], corners[len(corners) // 2], corners[-1]
    fault("slow_fast_model", "a fast model with the slow clock-to-output", "which must be faster",
          lambda folder: replace(folder, f"{design}_{fast}.lib",
                                 read(views / f"{design}_{slow}.lib").replace(f"{design}_{slow}", f"{design}_{fast}")))
    fault("model_without_port", "a model without a port", "only in the abstract ['sym_out_valid']",
          lambda folder: replace(folder, f"{design}_{typical}.lib",
                                 re.sub(r'\n    pin\("sym_out_valid"\) \{.*?\n    \}', "",
                                        read(views / f"{design}_{typical}.lib"), count=1, flags=re.S)))
    cells = {}
    for path in cell_lefs:
        cells.update(read_lef(path))
    placed = def_components(build / "6_final.def")
    filler = max((master for master in placed
                  if all(use in SUPPLY_USES for _, use in cells.get(master, {"": ("", "SIGNAL")}).values())),
                 key=lambda master: placed[master])
    fault("netlist_with_filler", f"a netlist with a {filler} cell", filler,
          lambda folder: replace(folder, f"{design}.v", read(views / f"{design}.v").replace(
              "\nendmodule", f"\n {filler} extra_filler (.VGND(VSS),\n    .VNB(VSS),\n    .VPB(VDD),\n"
                             f"    .VPWR(VDD));\nendmodule")))
    fault("abstract_without_pin", "an abstract without a pin", "only in the netlist ['sym_out_valid']",
          lambda folder: replace(folder, f"{design}.lef",
                                 re.sub(r"\n  PIN sym_out_valid\n.*?\n  END sym_out_valid", "",
                                        read(views / f"{design}.lef"), flags=re.S)))
    fault("slow_typical_spef", "a typical SPEF with the slow capacitance", "no more than",
          lambda folder: relink(folder, f"{design}_{typical}.spef", views / f"{design}_{slow}.spef"))
    fault("sourcing_sdc", "a func SDC that sources the sign-off procedures", "needs another file",
          lambda folder: replace(folder, f"{design}_func.sdc",
                                 "source /opt/signoff/sdc.tcl\n" + read(views / f"{design}_func.sdc")))
    print("selftest PASS: the check failed on all six bad inputs")


def main():
    parser = argparse.ArgumentParser(description="check of the hand-off views of a routed database")
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--cell-lef", type=Path, action="append", required=True)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--selftest", type=Path, metavar="WORK")
    arguments = parser.parse_args()
    views = arguments.build / "views"
    try:
        if arguments.selftest:
            selftest(views, arguments.build, arguments.design, arguments.corners, arguments.cell_lef,
                     arguments.selftest)
            return 0
        lines = check(views, arguments.build, arguments.design, arguments.corners, arguments.cell_lef)
    except CheckError as error:
        print(f"{'selftest' if arguments.selftest else 'VIEWS'} FAIL: {error}")
        return 1
    lines += ["", "VIEWS PASS"]
    text = "\n".join(lines) + "\n"
    if arguments.report:
        arguments.report.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
