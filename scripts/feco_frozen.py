#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from eco_check import MOVE_LIMIT_UM, CheckError, dump
from feco_check import (distance_um, netlist_mismatch, other_drive, plain, read_library, read_netlist, read_patch,
                        swept_cells)

COMMENT = f"# written by scripts/feco_frozen.py from both databases: start cells that the patch's sweep removed, and " \
          f"resized cells that moved at most {MOVE_LIMIT_UM:g} um"
EXCEPT_BLOCK = re.compile(r"^(?:# written by scripts/feco_frozen\.py[^\n]*\n)?except = \[\n(?:  \"[^\"\n]*\",\n)*\]\n",
                          re.M)
SHOWN = 50


# Only a changed cell is listed, because the frozen check fails on an exception that matches no change. A cell removed
# outside the swept cones, a cell that moved with its master and a resized cell that moved past the bound are left
# out, so that the frozen check fails on them as well as the functional ECO check. Physical cells (fill, taps, diodes)
# are left to the placement check, since fill is placed again after routing and keeps no name.
def exceptions(start, final, swept):
    masters = {**start["masters"], **final["masters"]}
    found = {"removed": [], "resized": [], "outside": [], "unchanged": [], "far": []}
    for name, (master, x, y, orient) in sorted(start["insts"].items()):
        if masters[master][1] == 0:
            continue
        if name not in final["insts"]:
            found["removed" if plain(name) in swept else "outside"].append(name)
            continue
        new = final["insts"][name]
        if new[1:] == (x, y, orient):
            continue
        if new[0] == master:
            found["unchanged"].append(name)
            continue
        distance = distance_um(start, final, name)
        found["far" if distance > MOVE_LIMIT_UM + 1e-6 else "resized"].append((name, distance))
    return found


def selftest(start, final, swept):
    masters = {**start["masters"], **final["masters"]}
    kept = sorted(name for name in start["insts"].keys() & final["insts"].keys()
                  if masters[start["insts"][name][0]][1] > 0 and plain(name) not in swept
                  and start["insts"][name] == final["insts"][name])
    if len(kept) < 4:
        raise CheckError("too few unchanged cells for the self-test")
    units = start["units"]

    def final_with(name, record):
        insts = dict(final["insts"])
        if record is None:
            del insts[name]
        else:
            insts[name] = record
        return {**final, "insts": insts}

    cases = []
    for name, step_um, label, expected in ((kept[0], 100, "a resized cell moved 100 um", "far"),
                                           (kept[1], 10, "a resized cell moved 10 um", "resized")):
        master, x, y, orient = final["insts"][name]
        cases.append((label, name, expected, final_with(name, (other_drive(master, masters), x + step_um * units, y,
                                                                orient))))
    cases.append(("a cell removed outside the swept cones", kept[2], "outside", final_with(kept[2], None)))
    master, x, y, orient = final["insts"][kept[3]]
    cases.append(("a cell moved with its master", kept[3], "unchanged", final_with(kept[3], (master, x + 460, y,
                                                                                           orient))))

    wrong = 0
    for label, name, expected, edited in cases:
        found = exceptions(start, edited, swept)
        kinds = [kind for kind, items in found.items()
                 if name in (item if isinstance(item, str) else item[0] for item in items)]
        listed = kinds and kinds[0] in ("removed", "resized")
        if kinds == [expected]:
            print(f"feco frozen selftest: {label}: {name} {'listed' if listed else 'left out'} as it must ({expected})")
        else:
            print(f"feco frozen selftest: {label}: {name} found as {kinds or 'unchanged'}, where it must be {expected}")
            wrong += 1
    real = exceptions(start, final, swept)
    print("feco frozen selftest: the real databases: " + ", ".join(f"{len(items)} {kind}"
                                                                    for kind, items in real.items()))
    print(f"feco frozen selftest {'FAIL' if wrong else 'PASS'}: {len(cases) - wrong} of {len(cases)} edits sorted "
          f"as they must be")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="the functional ECO level's [frozen] exceptions, from both databases")
    parser.add_argument("--start", type=Path, default=Path("build/tds_sync_eco/6_final.odb"))
    parser.add_argument("--final", type=Path, default=Path("build/tds_sync_feco/6_final.odb"))
    parser.add_argument("--start-netlist", type=Path, default=Path("build/tds_sync_eco/6_final.v"))
    parser.add_argument("--patch", type=Path, default=Path("build/tds_sync_feco/patch/patch.txt"))
    parser.add_argument("--config", type=Path, default=Path("signoff/tds_sync_feco.toml"))
    parser.add_argument("--work", type=Path, default=Path("build/tds_sync_feco/feco_check"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    # the swept cones, recomputed as the functional ECO check does
    try:
        start = dump(arguments.start, arguments.work, arguments.timeout)
        final = dump(arguments.final, arguments.work, arguments.timeout)
        if start["units"] != final["units"]:
            raise CheckError("the two databases differ in their units")
        netlist = read_netlist(arguments.start_netlist)
        if mismatch := netlist_mismatch(netlist, start, "kit-update"):
            raise CheckError(mismatch)
        _, drives = read_patch(arguments.patch)
        swept = swept_cells(netlist, read_library(Path(start["liberty"])), start["masters"], drives)
        if arguments.selftest:
            return selftest(start, final, swept)
    except CheckError as error:
        print(f"feco frozen: {error}")
        return 1
    found = exceptions(start, final, swept)

    # signoff compares names without escapes
    names = [plain(name) for name in found["removed"]] + [plain(name) for name, _ in found["resized"]]
    awkward = [name for name in names if '"' in name or "*" in name]
    if awkward:
        print(f"feco frozen: {len(awkward)} names cannot stand in the list, such as {awkward[0]}")
        return 1

    text = arguments.config.read_text()
    block = COMMENT + "\nexcept = [\n" + "".join(f'  "{name}",\n' for name in sorted(names)) + "]\n"
    new, count = EXCEPT_BLOCK.subn(lambda match: block, text)
    if count != 1:
        print(f"feco frozen: no single except list in {arguments.config}")
        return 1
    arguments.config.write_text(new)

    for name in found["outside"][:SHOWN]:
        print(f"feco frozen: {name} was removed outside the swept cones and is not listed")
    for name in found["unchanged"][:SHOWN]:
        print(f"feco frozen: {name} moved with its master unchanged and is not listed")
    for name, distance in found["far"][:SHOWN]:
        print(f"feco frozen: {name} moved {distance:.2f} um with a new master, past the bound, and is not listed")
    left = len(found["outside"]) + len(found["unchanged"]) + len(found["far"])
    if left > 3 * SHOWN:
        print(f"feco frozen: only the first {SHOWN} of each kind left out are shown")
    farthest = max((distance for _, distance in found["resized"]), default=0.0)
    print(f"feco frozen: {len(found['removed'])} swept cells removed and {len(found['resized'])} resized cells moved "
          f"(farthest {farthest:.2f} um) listed in {arguments.config}, {len(found['outside'])} removed outside the "
          f"sweep, {len(found['unchanged'])} moved with their master and {len(found['far'])} resized past "
          f"{MOVE_LIMIT_UM:g} um left out")
    return 1 if left else 0


if __name__ == "__main__":
    sys.exit(main())
