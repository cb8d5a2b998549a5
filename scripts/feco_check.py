#!/usr/bin/env python3
"""Counts the functional ECO's changes against the kit-update database and holds them to the patch: every removed
cell is one that the patch swept, no unchanged cell moves, and every repair change touches the patched cones."""
import argparse
import copy
import hashlib
import re
import sys
from pathlib import Path

from eco_check import CheckError, dump

NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTING = re.compile(r"\s\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s")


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
    cells, drives = set(), set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(" ")
        if fields[0] == "cell" and len(fields) == 3:
            cells.add(fields[1])
        elif fields[0] == "drive" and len(fields) == 4:
            drives.add(fields[1])
        elif fields[0] != "connect" or len(fields) != 4:
            raise CheckError(f"{path} line {number} cannot be parsed: {line[:120]}")
    if not cells or not drives:
        raise CheckError(f"{path} holds no new cell or no changed register")
    return cells, drives


def read_removed(path):
    if not path.is_file():
        raise CheckError(f"no list of swept cells at {path}")
    names = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(" ")
        if len(fields) != 2:
            raise CheckError(f"{path} line {number} cannot be parsed: {line[:120]}")
        names.add(fields[0].strip("{}"))
    return names


def unit_cells(path):
    match = re.search(r"^cells (\d+)$", path.read_text(), re.M) if path.is_file() else None
    if not match:
        raise CheckError(f"no cell count in {path}")
    return int(match[1])


def check(start, final, start_nets, final_nets, patch_cells, drives, swept, unit_count):
    """The report lines and the list of failures."""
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
    failures = []

    missing = sorted(patch_cells - set(after))
    if missing:
        failures.append(f"{len(missing)} cells of the patch are not in the final database, such as {missing[0]}")
    outside = [name for name in removed if name not in swept]
    if outside:
        failures.append(f"{len(outside)} removed cells are not among the patch's swept cells, such as {outside[0]}")
    if moved:
        failures.append(f"{len(moved)} unchanged cells moved, such as {moved[0]}")

    # repair changes reach the patched cones through nets, directly or through other repair changes
    region = set(patch_added) | {name.replace("\\", "") for name in drives} | set(drives)
    pending = set(repair_added) | set(resized)
    neighbours = {}
    for cells, _ in final_nets.values():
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

    rerouted = sum(1 for name, (_, wiring) in final_nets.items()
                   if name in start_nets and start_nets[name][1] != wiring)
    new_nets = len(set(final_nets) - set(start_nets))
    gone_nets = len(set(start_nets) - set(final_nets))
    lines = [
        f"cells of the kit-update database: {len(before)}",
        f"added by the patch: {len(patch_added)} (the unit alone synthesizes to {unit_count} cells)",
        f"added by repair: {len(repair_added)}",
        f"removed: {len(removed)}, all swept by the patch" if not outside else f"removed: {len(removed)}",
        f"resized: {len(resized)}",
        f"moved without a change: {len(moved)}",
        f"changed: {len(added) + len(removed) + len(resized)} cells, "
        f"{100.0 * (len(added) + len(removed) + len(resized)) / len(before):.2f}% of {len(before)}",
        f"nets: {rerouted} routed again, {new_nets} new, {gone_nets} removed",
    ]
    return lines, failures


def selftest(arguments, inputs):
    start, final, start_nets, final_nets, patch_cells, drives, swept, unit_count = inputs
    kept = sorted(name for name in set(start["insts"]) & set(final["insts"])
                  if name not in drives and start["masters"][start["insts"][name][0]][1] > 0
                  and start["insts"][name] == final["insts"][name])
    if not kept:
        raise CheckError("no unchanged cell for the self-test")
    cases = []

    moved = copy.deepcopy(final)
    master, x, y, orient = moved["insts"][kept[0]]
    moved["insts"][kept[0]] = (master, x + 460, y, orient)
    cases.append(("an unchanged cell moved", "unchanged cells moved", (start, moved) + inputs[2:]))

    removed = copy.deepcopy(final)
    del removed["insts"][kept[1]]
    cases.append(("a cell removed outside the cones", "not among the patch's swept cells", (start, removed) + inputs[2:]))

    stray = copy.deepcopy(final)
    stray["insts"]["selftest_stray_buffer"] = ("sky130_fd_sc_hd__buf_2", 0, 0, "N")
    stray_nets = dict(final_nets)
    stray_nets["selftest_stray_net"] = ({"selftest_stray_buffer", kept[2]}, b"")
    stray_masters = dict(stray["masters"])
    stray_masters.setdefault("sky130_fd_sc_hd__buf_2", ("CORE", 1, 1))
    stray["masters"] = stray_masters
    cases.append(("a repair buffer away from the cones", "touch no patched cone",
                  (start, stray, start_nets, stray_nets) + inputs[4:]))

    lost = set(patch_cells) | {"feco_selftest_missing"}
    cases.append(("a patch cell missing", "cells of the patch are not in the final database",
                  inputs[:4] + (lost,) + inputs[5:]))

    failed = 0
    for label, expected, case in cases:
        _, failures = check(*case)
        if any(expected in failure for failure in failures):
            print(f"feco check selftest: {label}: fails as it must ({[f for f in failures if expected in f][0]})")
        else:
            print(f"feco check selftest: {label}: PASSED, which it must not")
            failed += 1
    _, failures = check(*inputs)
    print(f"feco check selftest: the real databases: {len(failures)} failures")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=Path, default=Path("build/tds_sync_eco"))
    parser.add_argument("--final", type=Path, default=Path("build/tds_sync_feco"))
    parser.add_argument("--report", type=Path, default=Path("build/tds_sync_feco/reports/feco_change.txt"))
    parser.add_argument("--work", type=Path, default=Path("build/tds_sync_feco/feco_check"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    try:
        patch_cells, drives = read_patch(arguments.final / "patch" / "patch.txt")
        inputs = (
            dump(arguments.start / "6_final.odb", arguments.work, arguments.timeout),
            dump(arguments.final / "6_final.odb", arguments.work, arguments.timeout),
            read_def_nets(arguments.start / "6_final.def"),
            read_def_nets(arguments.final / "6_final.def"),
            patch_cells, drives,
            read_removed(arguments.final / "reports" / "feco_removed.txt"),
            unit_cells(arguments.final / "patch" / "capture_new" / "reports" / "synth_stat.txt"),
        )
        if arguments.selftest:
            return selftest(arguments, inputs)
        lines, failures = check(*inputs)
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
