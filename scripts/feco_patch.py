#!/usr/bin/env python3
"""Derives the functional ECO's patch from the corrected RTL: the registers whose next state differs, their new cones
from the corrected synthesis, and the connections of those cones to the released database."""
import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, liberty_functions, liberty_pins  # noqa: E402

MASK = (1 << 64) - 1
ROUNDS = 200
LEAF_ROUNDS = 20


class PatchError(Exception):
    pass


def register_name(cell):
    return cell.split("$_")[0]


class Model:
    """Cell directions and functions of the kit, with every state-holding cell kept as a cut point."""

    def __init__(self, liberty, macro_liberty):
        self.directions, self.sequential = liberty_pins([liberty, macro_liberty])
        self.macros = set(liberty_pins([macro_liberty])[0])
        self.sequential |= self.macros
        self.functions = {}
        for cell, pins in liberty_functions(liberty).items():
            for pin, expression in pins.items():
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                self.functions[(cell, pin)] = (compile(expression, f"{cell}/{pin}", "eval"), names)

    def outputs(self, cell_type):
        return [pin for pin, kind in self.directions[cell_type].items() if kind == "output"]

    def inputs(self, cell_type):
        return [pin for pin, kind in self.directions[cell_type].items() if kind == "input"]


class Graph:
    def __init__(self, netlist, model):
        self.netlist = netlist
        self.model = model
        self.driver = {}
        for cell, (cell_type, pins) in netlist.cells.items():
            if cell_type not in model.directions:
                raise PatchError(f"cell {cell} is of {cell_type}, which the Liberty files do not hold")
            for pin in model.outputs(cell_type):
                for index, net in enumerate(pins.get(pin, [])):
                    self.driver[net] = (cell, pin, index)
        self.alias = dict(netlist.assigns)
        self.states = {cell for cell, (cell_type, _) in netlist.cells.items() if cell_type in model.sequential}
        self.flops = {register_name(cell): cell for cell in self.states
                      if netlist.cells[cell][0] not in model.macros}

    def resolve(self, net):
        for _ in range(100):
            if net in self.driver or net not in self.alias:
                return net
            net = self.alias[net]
        raise PatchError(f"assignments of {net} form a loop")

    def cone(self, nets):
        """Combinational cells behind the nets, and the state, port and constant nets where the cone stops."""
        cells, leaves = set(), set()
        stack = [self.resolve(net) for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("const:") or net not in self.driver:
                leaves.add(net)
                continue
            cell = self.driver[net][0]
            if cell in self.states:
                leaves.add(net)
                continue
            if cell in cells:
                continue
            cells.add(cell)
            cell_type, pins = self.netlist.cells[cell]
            for pin in self.model.inputs(cell_type):
                stack.extend(self.resolve(bit) for bit in pins.get(pin, []))
        return cells, leaves


def evaluate(graph, leaf_value):
    """Value of a net as 64 patterns, from the values of the cone's leaves."""
    values = {}

    def value(net):
        net = graph.resolve(net)
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top.startswith("const:"):
                values[top] = MASK if top.endswith("1") else 0
                stack.pop()
                continue
            if top not in graph.driver or graph.driver[top][0] in graph.states:
                values[top] = leaf_value(graph, top)
                stack.pop()
                continue
            cell, pin, _ = graph.driver[top]
            cell_type, pins = graph.netlist.cells[cell]
            code, names = graph.model.functions[(cell_type, pin)]
            missing = [graph.resolve(pins[name][0]) for name in names if graph.resolve(pins[name][0]) not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = eval(code, {}, {name: values[graph.resolve(pins[name][0])] for name in names}) & MASK
            stack.pop()
        return values[net]
    return value


def leaf_key(graph, net):
    """A leaf's name for the shared random value: the register and pin that drive it, or the net."""
    if net in graph.driver:
        cell, pin, index = graph.driver[net]
        return f"{register_name(cell)}/{pin}/{index}"
    return net


def random_leaf(seed, bias):
    def leaf_value(graph, net):
        generator = random.Random(f"{seed}:{leaf_key(graph, net)}")
        if bias == 0.5:
            return generator.getrandbits(64)
        word = 0
        for bit in range(64):
            if generator.random() < bias:
                word |= 1 << bit
        return word
    return leaf_value


def next_state_pins(graph, cell):
    cell_type, pins = graph.netlist.cells[cell]
    return {pin: pins[pin] for pin in graph.model.inputs(cell_type) if pin not in ("CLK", "GATE")}


def differing_registers(old, new, names, rounds):
    """Registers among names whose next state or asynchronous pins differ on random patterns."""
    changed = set()
    for round_index in range(rounds):
        bias = (0.5, 0.1, 0.9, 0.3, 0.7)[round_index % 5]
        leaf_value = random_leaf(round_index, bias)
        old_value = evaluate(old, leaf_value)
        new_value = evaluate(new, leaf_value)
        for name in names:
            if name in changed:
                continue
            old_pins = next_state_pins(old, old.flops[name])
            new_pins = next_state_pins(new, new.flops[name])
            if sorted(old_pins) != sorted(new_pins):
                changed.add(name)
                continue
            for pin, nets in old_pins.items():
                if [old_value(net) for net in nets] != [new_value(net) for net in new_pins[pin]]:
                    changed.add(name)
                    break
    return changed


def unit_instances(design, changes):
    """Modules of the patched files, with their instance and port connections in the top module."""
    modules = []
    for entry in changes["patches"]:
        text = Path(entry["file"]).read_text()
        modules.extend(re.findall(r"^module\s+(\w+)", text, re.M))
    top_text = None
    for path in design["files"]:
        text = Path(path).read_text()
        if re.search(rf"^module\s+{design['top']}\b", text, re.M):
            top_text = text
    if top_text is None:
        raise PatchError(f"no RTL file holds the top module {design['top']}")
    units = {}
    for module in modules:
        found = re.findall(rf"^\s*{module}\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\((.*?)\);", top_text, re.M | re.S)
        if len(found) != 1:
            raise PatchError(f"module {module} has {len(found)} instances in the top module, and the patch needs one")
        instance, body = found[0]
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", body))
        units[module] = (instance, connections)
    return units


def full_name(unit_register, instance, connections, unit_graph, full_flops):
    """The flat netlist's name of a unit register: the instance path, or the top net on the unit port it drives."""
    candidate = f"{instance}.{unit_register}"
    if candidate in full_flops:
        return candidate
    base, _, index = unit_register.partition("[")
    if base in connections and base in unit_graph.netlist.ports:
        target = connections[base]
        if not re.fullmatch(r"\w+", target):
            raise PatchError(f"unit port {base} is connected to '{target}', which the patch cannot follow")
        candidate = f"{target}[{index}" if index else target
        if candidate in full_flops:
            return candidate
    raise PatchError(f"no register of the flat netlist stands for {instance}/{unit_register}")


def database_name(cell):
    """An instance name as the database holds it, with its brackets escaped."""
    return cell.replace("[", "\\[").replace("]", "\\]")


def replacement_table(path):
    table = {}
    if not path:
        return table
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0].startswith("sky130_fd_sc_hd__") and fields[1].startswith("sky130_fd_sc_hd__"):
            table[fields[0]] = fields[1]
    if not table:
        raise PatchError(f"no row in the replacement table {path}")
    return table


def synthesize_unit(module, design_path, folder):
    folder.mkdir(parents=True, exist_ok=True)
    setup = folder / "setup.tcl"
    setup.write_text(f"set build_dir {folder}\nset report_dir $build_dir/reports\n")
    environment = dict(os.environ, SYNTH_TOP=module, DESIGN_JSON=str(design_path), KIT_OVERRIDE=str(setup))
    with open(folder / "synth.log", "w") as log:
        result = subprocess.run(["yosys", "-c", "flow/lib/synth.tcl"], stdout=log, stderr=subprocess.STDOUT,
                                env=environment)
    if result.returncode != 0 or not (folder / "1_synth.v").exists():
        raise PatchError(f"synthesis of {module} alone failed, see {folder}/synth.log")
    return folder / "1_synth.v"


def identifier(name):
    """A net or cell name as Verilog writes it, escaped unless it is a plain identifier."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_patched_netlist(old, new, cone_cells, changed, roots, path):
    """The released synthesis with the changed registers' cones taken from the corrected synthesis, the cells that only
    the old cones used swept out, and the cell and net names of the database edit. Returns the count of swept cells."""
    loads = {}
    for cell, (cell_type, pins) in old.netlist.cells.items():
        for pin in old.model.inputs(cell_type):
            for bit in pins.get(pin, []):
                loads.setdefault(old.resolve(bit), set()).add((cell, pin))
    kept = {old.resolve(right) for _, right in old.netlist.assigns}
    kept |= {bit for bit, kind in ((b, old.netlist.ports.get(b.split("[")[0])) for b in loads) if kind == "output"}
    changed_cells = {old.flops[name] for name in changed}

    # the changed registers leave their old cones, and each cell that then drives nothing goes
    swept = set()
    pending = [old.resolve(bit) for name in changed for bit in old.netlist.cells[old.flops[name]][1]["D"]]
    for name in changed:
        loads[pending[changed.index(name)]].discard((old.flops[name], "D"))
    while pending:
        net = pending.pop()
        if net in kept or net not in old.driver or any(cell not in swept for cell, _ in loads.get(net, ())):
            continue
        cell = old.driver[net][0]
        cell_type, pins = old.netlist.cells[cell]
        if cell in swept or cell in old.states:
            continue
        outputs = [old.resolve(bit) for pin in old.model.outputs(cell_type) for bit in pins.get(pin, [])]
        if any(bit in kept or any(user not in swept for user, _ in loads.get(bit, ())) for bit in outputs):
            continue
        swept.add(cell)
        for pin in old.model.inputs(cell_type):
            pending.extend(old.resolve(bit) for bit in pins.get(pin, []))

    nets = {}

    def net_text(bit):
        bit = new.resolve(bit)
        if bit.startswith("const:"):
            return f"1'b{bit[-1]}"
        if bit not in new.driver:
            base = bit.split("[")[0]
            return bit if base in new.netlist.widths else identifier(bit)
        cell, pin, _ = new.driver[bit]
        if cell in new.states:
            return old.netlist.raw_pins[old.flops[register_name(cell)]][pin]
        if bit not in nets:
            nets[bit] = f"feco_net_{len(nets)}"
        return nets[bit]

    blocks = []
    for cell in sorted(cone_cells):
        cell_type, pins = new.netlist.cells[cell]
        connections = []
        for pin in sorted(pins):
            texts = [net_text(bit) for bit in pins[pin]]
            connections.append(f"    .{pin}({texts[0] if len(texts) == 1 else '{ ' + ', '.join(texts) + ' }'})")
        blocks.append(f"  {cell_type} feco_{cell.strip('_')} (\n" + ",\n".join(connections) + "\n  );")
    drives = {old.flops[name]: net_text(roots[name][0]) for name in changed}

    lines = list(old.netlist.lines)
    skip = set()
    for cell in swept:
        start, end = old.netlist.spans[cell]
        skip.update(range(start, end + 1))
    for cell, text in drives.items():
        start, end = old.netlist.spans[cell]
        for number in range(start, end + 1):
            if re.match(r"^\s+\.D\(", lines[number]):
                lines[number] = re.sub(r"\.D\(.*\)", f".D({text})", lines[number])
    first_cell = min(start for start, _ in old.netlist.spans.values())
    end_module = max(number for number, line in enumerate(lines) if line.strip() == "endmodule")
    out = []
    for number, line in enumerate(lines):
        if number == first_cell:
            out.extend(f"  wire {name};" for name in sorted(nets.values(), key=lambda name: int(name.rsplit("_", 1)[1])))
        if number == end_module:
            out.extend(blocks)
        if number not in skip:
            out.append(line)
    Path(path).write_text("\n".join(out))
    return len(swept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", default="eco/feco.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--corrected-design", default="build/tds_sync_feco/design.json")
    parser.add_argument("--old-netlist", default="build/tds_sync/1_synth.v")
    parser.add_argument("--new-netlist", default="build/tds_sync_feco/1_synth.v")
    parser.add_argument("--table", default="build/tds_sync_eco/reports/eco_replacements.txt")
    parser.add_argument("--banned", default="build/kit_update/banned_cells.txt")
    parser.add_argument("--work", default="build/tds_sync_feco/patch")
    parser.add_argument("--patched-netlist", default="build/tds_sync_feco/1_synth_patched.v")
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"))
    parser.add_argument("--macro-liberty", default=os.path.expandvars(
        "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"))
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        changes = json.loads(Path(arguments.changes).read_text())
        design = json.loads(Path(arguments.design).read_text())
        model = Model(arguments.liberty, arguments.macro_liberty)
        table = replacement_table(arguments.table)
        banned = set(Path(arguments.banned).read_text().split())
        if not banned:
            raise PatchError(f"no cell is listed in {arguments.banned}")
        old = Graph(Netlist(arguments.old_netlist), model)
        new = Graph(Netlist(arguments.new_netlist), model)
        report = []

        # changed registers, from each patched unit synthesized alone before and after
        changed_full = []
        for module, (instance, connections) in unit_instances(design, changes).items():
            unit_old = Graph(Netlist(synthesize_unit(module, arguments.design, work / f"{module}_old")), model)
            unit_new = Graph(Netlist(synthesize_unit(module, arguments.corrected_design, work / f"{module}_new")), model)
            added = sorted(set(unit_new.flops) - set(unit_old.flops))
            removed = sorted(set(unit_old.flops) - set(unit_new.flops))
            if added or removed:
                raise PatchError(f"{module}: {len(added)} registers added and {len(removed)} removed (such as "
                                 f"{(added + removed)[0]}); the patch handles changed registers only")
            changed = sorted(differing_registers(unit_old, unit_new, sorted(unit_old.flops), ROUNDS))
            report.append(f"unit {module} ({instance}): {len(unit_old.netlist.cells)} cells before, "
                          f"{len(unit_new.netlist.cells)} after, {len(unit_old.flops)} registers, "
                          f"{len(changed)} with a changed next state")
            for name in changed:
                full = full_name(name, instance, connections, unit_new, new.flops)
                if full not in old.flops:
                    raise PatchError(f"register {full} is not in the released netlist")
                changed_full.append(full)
                report.append(f"changed {full}")
        if not changed_full:
            raise PatchError("no register of the patched units changes its next state")

        # the new cones, from the corrected synthesis
        roots = {name: new.netlist.cells[new.flops[name]][1]["D"] for name in changed_full}
        cone_cells, leaves = new.cone([bit for nets in roots.values() for bit in nets])
        old_cells, _ = old.cone([bit for name in changed_full for bit in old.netlist.cells[old.flops[name]][1]["D"]])

        # every leaf register must be the released one: same kind and the same next state on random patterns
        leaf_registers = set()
        for net in leaves:
            if net.startswith("const:"):
                continue
            if net not in new.driver:
                base = net.split("[")[0]
                if base not in new.netlist.ports:
                    raise PatchError(f"cone leaf {net} has no driver and is no port")
                continue
            cell = new.driver[net][0]
            if new.netlist.cells[cell][0] in model.macros:
                raise PatchError(f"cone leaf {net} is a macro output; SRAM outputs are read by registers only")
            name = register_name(cell)
            if name not in old.flops or old.netlist.cells[old.flops[name]][0] != new.netlist.cells[cell][0]:
                raise PatchError(f"cone leaf register {name} is not in the released netlist as the same cell")
            leaf_registers.add(name)
        moved = differing_registers(old, new, sorted(leaf_registers - set(changed_full)), LEAF_ROUNDS)
        if moved:
            raise PatchError(f"{len(moved)} leaf registers of the cones differ from the released ones, such as "
                             f"{sorted(moved)[0]}")

        # patch file for the database edit
        lines = []
        nets = {}

        def net_of(bit):
            bit = new.resolve(bit)
            if bit.startswith("const:"):
                return bit
            if bit not in new.driver:
                return f"port:{bit}"
            cell, pin, _ = new.driver[bit]
            if cell in new.states:
                return f"pin:{database_name(old.flops[register_name(cell)])}:{pin}"
            if bit not in nets:
                nets[bit] = f"feco_net_{len(nets)}"
            return f"net:{nets[bit]}"

        masters = {}
        for cell in sorted(cone_cells):
            cell_type, pins = new.netlist.cells[cell]
            master = table.get(cell_type, cell_type)
            if master in banned:
                raise PatchError(f"{cell} is of the banned {cell_type}, which the replacement table does not hold")
            masters[master] = masters.get(master, 0) + 1
            lines.append(f"cell feco_{cell.strip('_')} {master}")
            for pin in sorted(pins):
                for bit in pins[pin]:
                    lines.append(f"connect feco_{cell.strip('_')} {pin} {net_of(bit)}")
        for name in changed_full:
            lines.append(f"drive {database_name(old.flops[name])} D {net_of(roots[name][0])}")
        (work / "patch.txt").write_text("\n".join(lines) + "\n")

        # The corrected synthesis as the patch composes it, the reference of the level's equivalence check. A fresh flat
        # synthesis splits some memories into registers under other names than the released one did.
        swept = write_patched_netlist(old, new, cone_cells, changed_full, roots, arguments.patched_netlist)
        report.append(f"patched netlist {arguments.patched_netlist}: {swept} cells of the released synthesis swept, "
                      f"{len(cone_cells)} added")

        report.append(f"new cones: {len(cone_cells)} cells from {arguments.new_netlist}, {len(nets)} nets, "
                      f"{len(leaves)} leaves ({len(leaf_registers)} registers)")
        report.append(f"released cones of the changed registers: {len(old_cells)} cells in {arguments.old_netlist}")
        report.append("masters of the new cells: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
        (work / "patch_report.txt").write_text("\n".join(report) + "\n")
        for line in report:
            if not line.startswith("changed "):
                print(f"feco patch: {line}")
        print(f"feco patch: {len(changed_full)} registers changed; patch in {work / 'patch.txt'}")
    except (PatchError, ValueError, OSError, KeyError) as error:
        sys.exit(f"feco patch: {error}")


if __name__ == "__main__":
    main()
