#!/usr/bin/env python3
"""Counts the functional ECO's changes against the kit-update database and holds them to the patch: the removed
cells are exactly the cones that the patch leaves unused, no unchanged cell moves, no resized cell moves past the
kit-update level's bound, no banned master is left, and every repair change touches the patched cones."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

from eco_check import MOVE_LIMIT_UM, CheckError, dump, kind_of, read_banned
from gate_netlist import liberty_pins

NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTING = re.compile(r"\s\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s")
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
SHOWN = 50


def read_def_nets(path):
    """Each signal net's cells and a digest of its wiring, from a DEF as openroad writes it."""
    if not path.is_file():
        raise CheckError(f"no DEF at {path}")
    nets, section, statement, declared = {}, None, [], None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.strip()
            if section is None:
                if match := re.fullmatch(r"NETS (\d+) ;", text):
                    section, declared = "NETS", int(match[1])
                continue
            if text == "END NETS":
                section = "done"
                break
            if not statement and not text.startswith("- "):
                raise CheckError(f"{path} line {number} cannot be parsed: {text[:120]}")
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " " + " ".join(statement)[:-1] + " "
            name = statement[0].split()[1]
            start = ROUTING.search(whole)
            head = whole[:start.start()] if start else whole
            cells = {inst for inst, _ in NET_PIN.findall(head) if inst != "PIN"}
            wiring = " ".join(sorted(" ".join(whole[start.start():].split()).split(" NEW "))) if start else ""
            nets[name] = (cells, hashlib.sha1(wiring.encode()).digest())
            statement = []
    if section != "done" or declared != len(nets):
        raise CheckError(f"{path} has no complete NETS section ({len(nets)} of {declared} nets read)")
    return nets


def read_patch(path):
    if not path.is_file():
        raise CheckError(f"no patch at {path}")
    cells, drives = set(), {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(" ")
        if fields[0] == "cell" and len(fields) == 3:
            cells.add(fields[1])
        elif fields[0] == "drive" and len(fields) == 4:
            drives[fields[1]] = fields[2]
        elif fields[0] != "connect" or len(fields) != 4:
            raise CheckError(f"{path} line {number} cannot be parsed: {line[:120]}")
    if not cells or not drives:
        raise CheckError(f"{path} holds no new cell or no changed register")
    return cells, drives


def unit_cells(path):
    match = re.search(r"^cells (\d+)$", path.read_text(), re.M) if path.is_file() else None
    if not match:
        raise CheckError(f"no cell count in {path}")
    return int(match[1])


def read_library(path):
    """Pin directions of the kit's cells and the cells that hold state, from the Liberty file of the dump."""
    if not path.is_file():
        raise CheckError(f"no Liberty file at {path}")
    directions, sequential = liberty_pins([path])
    if not directions or not sequential:
        raise CheckError(f"no cells or no registers read from {path}")
    return directions, sequential


def plain(name):
    """An instance name as the netlist writes it, without the database's escapes."""
    return name.replace("\\", "")


def read_netlist(path):
    """Cells with their nets by pin, the output port bits and the assigned nets of a flat netlist as openroad writes
    it."""
    if not path.is_file():
        raise CheckError(f"no netlist at {path}")
    tokens = [token for token in TOKEN.findall(path.read_text()) if not token.startswith(("//", "/*"))]
    cells, widths, outputs, assigned = {}, {}, set(), set()
    position, modules = 0, 0

    def fail(what):
        nearby = " ".join(tokens[max(0, position - 8):position + 4])
        raise CheckError(f"{path} cannot be parsed: {what} at '{nearby[:160]}'")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("early end")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"'{expected}' expected")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def name_of(token):
        if not IDENTIFIER.fullmatch(token):
            fail(f"'{token}' is no name")
        return token[1:] if token.startswith("\\") else token

    def index():
        token = take()
        if not token.isdigit():
            fail(f"'{token}' is no index")
        return int(token)

    def span():
        take("[")
        high = low = index()
        if peek() == ":":
            take()
            low = index()
        take("]")
        return range(high, low - 1, -1) if high >= low else range(high, low + 1)

    def bits():
        token = take()
        if token == "{":
            found = bits()
            while (token := take()) == ",":
                found += bits()
            if token != "}":
                fail("'}' expected")
            return found
        if "'" in token:
            return [f"const:{token}"]
        name = name_of(token)
        if peek() == "[":
            return [f"{name}[{bit}]" for bit in span()]
        if name in widths:
            return [f"{name}[{bit}]" for bit in widths[name]]
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            modules += 1
            while take() != ";":
                pass
        elif token == "endmodule":
            continue
        elif token in ("input", "output", "inout", "wire"):
            bus = span() if peek() == "[" else None
            while True:
                name = name_of(take())
                if bus is not None:
                    widths[name] = bus
                if token in ("output", "inout"):
                    outputs.update([f"{name}[{bit}]" for bit in bus] if bus is not None else [name])
                if take() == ";":
                    break
                if tokens[position - 1] != ",":
                    fail("',' or ';' expected")
        elif token == "assign":
            assigned.update(bits())
            take("=")
            assigned.update(bits())
            take(";")
        else:
            master = name_of(token)
            name = name_of(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = name_of(take())
                take("(")
                pins[pin] = [] if peek() == ")" else bits()
                take(")")
                if peek() != ")":
                    take(",")
            take(")")
            take(";")
            if name in cells:
                fail(f"instance {name} repeats")
            cells[name] = (master, pins)
    if modules != 1 or not cells:
        raise CheckError(f"{path} holds {modules} modules and {len(cells)} cells, and the check reads one flat module")
    return {"path": path, "cells": cells, "outputs": outputs, "assigned": assigned}


def netlist_mismatch(netlist, database, label):
    """Why the netlist is not the one written from the database, or None. Both must hold the same cells of the same
    masters, physical cells aside."""
    masters = database["masters"]
    held = {plain(name): master for name, (master, *_) in database["insts"].items()
            if kind_of(masters, master) != "physical"}
    written = {name: master for name, (master, _) in netlist["cells"].items()
               if master not in masters or kind_of(masters, master) != "physical"}
    differ = sorted(name for name in held.keys() | written.keys() if held.get(name) != written.get(name))
    if differ:
        return f"{netlist['path']} is not the netlist of the {label} database: {len(differ)} cells differ, such as " \
               f"{differ[0]}"
    return None


def swept_cells(netlist, library, masters, drives):
    """The cells that the patch's drive lines leave driving nothing live: from the changed registers' old inputs up,
    each combinational cell whose every load is such a cell. Antenna diodes and other cells without an output are no
    load, and every pin of a macro is."""
    directions, sequential = library
    cells = netlist["cells"]
    driver, loads = {}, {}
    for name, (master, pins) in cells.items():
        if master in directions:
            kinds = directions[master]
            if "output" not in kinds.values():
                continue
        elif master in masters and kind_of(masters, master) == "macro":
            kinds = None
        elif master in masters and kind_of(masters, master) == "physical":
            continue
        else:
            raise CheckError(f"{netlist['path']} holds {name} of {master}, which the Liberty file lacks")
        for pin, nets in pins.items():
            kind = "input" if kinds is None else kinds.get(pin)
            if kind is None:
                raise CheckError(f"{netlist['path']} connects {name}/{pin}, which {master} lacks")
            for net in nets:
                if kind == "output":
                    driver[net] = name
                elif kind in ("input", "inout"):
                    loads.setdefault(net, set()).add((name, pin))

    pending = []
    for register, pin in drives.items():
        name = plain(register)
        if name not in cells or pin not in cells[name][1]:
            raise CheckError(f"the patch drives {register}/{pin}, which {netlist['path']} lacks")
        for net in cells[name][1][pin]:
            loads.get(net, set()).discard((name, pin))
            pending.append(net)

    live = netlist["outputs"] | netlist["assigned"]
    swept = set()
    while pending:
        cell = driver.get(pending.pop())
        if cell is None or cell in swept:
            continue
        master, pins = cells[cell]
        kinds = directions.get(master)
        if kinds is None or master in sequential:
            continue
        outputs = [net for pin, nets in pins.items() if kinds[pin] == "output" for net in nets]
        if any(net in live or any(user not in swept for user, _ in loads.get(net, ())) for net in outputs):
            continue
        swept.add(cell)
        pending.extend(net for pin, nets in pins.items() if kinds[pin] in ("input", "inout") for net in nets)
    return swept


def distance_um(start, final, name):
    (_, x, y, _), (_, new_x, new_y, _) = start["insts"][name], final["insts"][name]
    return (abs(new_x - x) + abs(new_y - y)) / start["units"]


def other_drive(master, masters, banned=()):
    """Another master of the family, for a self-test's resized cell."""
    family = master.rsplit("_", 1)[0]
    others = sorted(name for name in masters if name.rsplit("_", 1)[0] == family and name != master
                    and name not in banned)
    if not others:
        raise CheckError(f"no other drive of {master} for the self-test")
    return others[0]


def check(inputs):
    """The report lines and the list of failures."""
    start, final = inputs["start"], inputs["final"]
    patch_cells, drives = inputs["patch_cells"], inputs["drives"]
    if start["units"] != final["units"]:
        raise CheckError("the two databases differ in their units")
    masters = {**start["masters"], **final["masters"]}
    logic = lambda insts: {name: value for name, value in insts.items() if masters[value[0]][1] > 0}
    before, after = logic(start["insts"]), logic(final["insts"])
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after)
                   if before[name][0] == after[name][0] and before[name][1:] != after[name][1:])
    patch_added = [name for name in added if name in patch_cells]
    repair_added = [name for name in added if name not in patch_cells]
    distances = {name: distance_um(start, final, name) for name in resized}
    far = sorted((name for name in resized if distances[name] > MOVE_LIMIT_UM + 1e-6),
                 key=lambda name: -distances[name])
    banned = sorted((name, value[0]) for name, value in final["insts"].items() if value[0] in inputs["banned"])
    failures = []

    # each netlist must be the one written from its database, or the swept cones mean nothing
    for netlist, database, label in ((inputs["start_netlist"], start, "kit-update"),
                                     (inputs["final_netlist"], final, "final")):
        if mismatch := netlist_mismatch(netlist, database, label):
            failures.append(mismatch)

    # the swept cones, recomputed from the kit-update netlist and the patch's drive lines
    swept = swept_cells(inputs["start_netlist"], inputs["library"], start["masters"], drives)
    outside = [name for name in removed if plain(name) not in swept]
    left = sorted(swept - {plain(name) for name in removed})

    missing = sorted(patch_cells - set(after))
    if missing:
        failures.append(f"{len(missing)} cells of the patch are not in the final database, such as {missing[0]}")
    if outside:
        failures.append(f"{len(outside)} removed cells are not among the patch's swept cells, such as {outside[0]}")
    if left:
        failures.append(f"{len(left)} cells of the swept cones are still in the final database, such as {left[0]}")
    if moved:
        failures.append(f"{len(moved)} unchanged cells moved, such as {moved[0]}")
    if far:
        failures.append(f"{len(far)} resized cells moved more than {MOVE_LIMIT_UM:g} um, such as {far[0]} "
                        f"({distances[far[0]]:.2f} um)")
    if banned:
        failures.append(f"{len(banned)} instances of banned masters in the final database, such as {banned[0][0]} "
                        f"({banned[0][1]})")

    # repair changes reach the patched cones through nets, directly or through other repair changes
    region = set(patch_added) | {name.replace("\\", "") for name in drives} | set(drives)
    pending = set(repair_added) | set(resized)
    neighbours = {}
    for cells, _ in inputs["final_nets"].values():
        if cells & (region | pending):
            for cell in cells:
                neighbours.setdefault(cell, set()).update(cells)
    frontier = set(region)
    while frontier:
        reached = set()
        for cell in frontier:
            reached |= neighbours.get(cell, set()) & pending
        pending -= reached
        region |= reached
        frontier = reached
    if pending:
        failures.append(f"{len(pending)} repair changes touch no patched cone, such as {sorted(pending)[0]}")

    start_nets, final_nets = inputs["start_nets"], inputs["final_nets"]
    rerouted = sum(1 for name, (_, wiring) in final_nets.items()
                   if name in start_nets and start_nets[name][1] != wiring)
    new_nets = len(set(final_nets) - set(start_nets))
    gone_nets = len(set(start_nets) - set(final_nets))
    farthest = max(distances.values(), default=0.0)
    lines = [
        f"cells of the kit-update database: {len(before)}",
        f"swept cones of the {len(drives)} changed registers in the kit-update netlist: {len(swept)} cells",
        f"added by the patch: {len(patch_added)} (the unit alone synthesizes to {inputs['unit_count']} cells)",
        f"added by repair: {len(repair_added)}",
        f"removed: {len(removed)}, {len(removed) - len(outside)} of them swept and {len(outside)} outside the sweep",
        f"swept but still in the final database: {len(left)}",
        f"resized: {len(resized)}, farthest moved {farthest:.2f} um, {len(far)} past the bound of {MOVE_LIMIT_UM:g} um",
        f"moved without a change: {len(moved)}",
        f"banned instances in the final database: {len(banned)} (of {len(inputs['banned'])} banned masters)",
        f"changed: {len(added) + len(removed) + len(resized)} cells, "
        f"{100.0 * (len(added) + len(removed) + len(resized)) / len(before):.2f}% of {len(before)}",
        f"nets: {rerouted} routed again, {new_nets} new, {gone_nets} removed",
    ]
    lines += [f"far: {name} {before[name][0]} {after[name][0]} {distances[name]:.2f} um" for name in far[:SHOWN]]
    lines += [f"banned: {name} {master}" for name, master in banned[:SHOWN]]
    lines += [f"outside the sweep: {name} {before[name][0]}" for name in outside[:SHOWN]]
    lines += [f"swept but kept: {name}" for name in left[:SHOWN]]
    return lines, failures


def selftest(inputs, work):
    start, final = inputs["start"], inputs["final"]
    masters = {**start["masters"], **final["masters"]}
    swept = swept_cells(inputs["start_netlist"], inputs["library"], start["masters"], inputs["drives"])
    kept = sorted(name for name in set(start["insts"]) & set(final["insts"])
                  if name not in inputs["drives"] and plain(name) not in swept
                  and masters[start["insts"][name][0]][1] > 0 and start["insts"][name] == final["insts"][name]
                  and start["insts"][name][0] in inputs["library"][0])
    removed = sorted(name for name in set(start["insts"]) - set(final["insts"]) if plain(name) in swept)
    if len(kept) < 6 or not removed:
        raise CheckError("too few unchanged or swept cells for the self-test")
    units = final["units"]

    # the final database and its netlist with some instances changed, added or taken out
    def final_with(edits, nets=None):
        insts, cells = dict(final["insts"]), dict(inputs["final_netlist"]["cells"])
        for name, record in edits.items():
            if record is None:
                del insts[name], cells[plain(name)]
            else:
                insts[name] = record
                pins = cells.get(plain(name), inputs["start_netlist"]["cells"].get(plain(name), ("", {})))[1]
                cells[plain(name)] = (record[0], pins)
        return {**inputs, "final": {**final, "insts": insts},
                "final_netlist": {**inputs["final_netlist"], "cells": cells},
                "final_nets": nets if nets is not None else inputs["final_nets"]}

    cases = []

    master, x, y, orient = final["insts"][kept[0]]
    cases.append(("an unchanged cell moved", "unchanged cells moved",
                  final_with({kept[0]: (master, x + 460, y, orient)})))

    cases.append(("a cell removed outside the cones", "not among the patch's swept cells", final_with({kept[1]: None})))

    stray_nets = dict(inputs["final_nets"])
    stray_nets["selftest_stray_net"] = ({"selftest_stray_buffer", kept[2]}, b"")
    cases.append(("a repair buffer away from the cones", "touch no patched cone",
                  final_with({"selftest_stray_buffer": ("sky130_fd_sc_hd__buf_2", 0, 0, "N")}, stray_nets)))

    cases.append(("a patch cell missing", "cells of the patch are not in the final database",
                  {**inputs, "patch_cells": inputs["patch_cells"] | {"feco_selftest_missing"}}))

    master, x, y, orient = final["insts"][kept[3]]
    resized = other_drive(master, final["masters"], inputs["banned"])
    cases.append(("a resized cell moved 100 um", f"resized cells moved more than {MOVE_LIMIT_UM:g} um",
                  final_with({kept[3]: (resized, x + 100 * units, y, orient)})))

    _, x, y, orient = final["insts"][kept[4]]
    cases.append(("an instance of a banned master", "instances of banned masters in the final database",
                  final_with({kept[4]: (sorted(inputs["banned"])[0], x, y, orient)})))

    cases.append(("a swept cell left in", "cells of the swept cones are still in the final database",
                  final_with({removed[0]: start["insts"][removed[0]]})))

    cases.append(("a netlist of another database", "is not the netlist of the final database",
                  {**inputs, "final_netlist": inputs["start_netlist"]}))

    cases.append(("a patch that drives a register the netlist lacks", "the patch drives selftest_missing_register/D",
                  {**inputs, "drives": {**inputs["drives"], "selftest_missing_register": "D"}}))

    garbled = work / "selftest_garbled.v"
    garbled.write_text("module top (a, y);\n input a;\n output y;\n sky130_fd_sc_hd__buf_1 b (.A(a), .X(y)\n"
                       " sky130_fd_sc_hd__buf_1 c (.A(a), .X(y));\nendmodule\n")
    cases.append(("an unparsed netlist", "cannot be parsed", garbled))
    cases.append(("a missing netlist", "no netlist at", work / "selftest_missing.v"))

    failed = 0
    for label, expected, case in cases:
        try:
            if isinstance(case, dict):
                failures = check(case)[1]
            else:
                read_netlist(case)
                failures = []
        except CheckError as error:
            failures = [str(error)]
        matched = [failure for failure in failures if expected in failure]
        if matched:
            print(f"feco check selftest: {label}: fails as it must ({matched[0]})")
        else:
            print(f"feco check selftest: {label}: PASSED, which it must not ({failures})")
            failed += 1
    _, failures = check(inputs)
    print(f"feco check selftest: the real databases: {len(failures)} failures")
    print(f"feco check selftest {'FAIL' if failed else 'PASS'}: {len(cases) - failed} of {len(cases)} bad inputs fail")
    return 1 if failed else 0


def read_inputs(arguments):
    patch_cells, drives = read_patch(arguments.final / "patch" / "patch.txt")
    start = dump(arguments.start / "6_final.odb", arguments.work, arguments.timeout)
    final = dump(arguments.final / "6_final.odb", arguments.work, arguments.timeout)
    return {
        "start": start,
        "final": final,
        "start_nets": read_def_nets(arguments.start / "6_final.def"),
        "final_nets": read_def_nets(arguments.final / "6_final.def"),
        "start_netlist": read_netlist(arguments.start / "6_final.v"),
        "final_netlist": read_netlist(arguments.final / "6_final.v"),
        "library": read_library(Path(start["liberty"])),
        "banned": read_banned(arguments.banned, final["masters"]),
        "patch_cells": patch_cells,
        "drives": drives,
        "unit_count": unit_cells(arguments.final / "patch" / "capture_new" / "reports" / "synth_stat.txt"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=Path, default=Path("build/tds_sync_eco"))
    parser.add_argument("--final", type=Path, default=Path("build/tds_sync_feco"))
    parser.add_argument("--banned", type=Path, default=Path("build/kit_update/banned_cells.txt"))
    parser.add_argument("--report", type=Path, default=Path("build/tds_sync_feco/reports/feco_change.txt"))
    parser.add_argument("--work", type=Path, default=Path("build/tds_sync_feco/feco_check"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    try:
        inputs = read_inputs(arguments)
        if arguments.selftest:
            return selftest(inputs, arguments.work)
        lines, failures = check(inputs)
    except CheckError as error:
        print(f"feco check: {error}")
        print("FECO CHECK FAIL")
        return 1
    verdict = "FECO CHECK FAIL" if failures else "FECO CHECK PASS"
    text = "\n".join(lines + [f"FAIL {failure}" for failure in failures] + [verdict]) + "\n"
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
