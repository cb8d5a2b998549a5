#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from eco_check import MOVE_LIMIT_UM, CheckError, dump, kind_of

COMMENT = f"# written by scripts/eco_frozen.py from both databases: cells of a new master that moved, at most " \
          f"{MOVE_LIMIT_UM:g} um"
EXCEPT_BLOCK = re.compile(r"^(?:# written by scripts/eco_frozen\.py[^\n]*\n)?except = \[\n(?:  \"[^\"\n]*\",\n)*\]\n",
                          re.M)


# Only a cell that moved is listed, because the frozen check fails on an exception that matches no change. A cell
# that moved past the bound is left out, so that the frozen check fails on it as well as the ECO check.
def exceptions(closed, eco):
    masters = {**closed["masters"], **eco["masters"]}
    units = closed["units"]
    listed, far = [], []
    for name in sorted(closed["insts"].keys() & eco["insts"].keys()):
        old, new = closed["insts"][name], eco["insts"][name]
        if kind_of(masters, old[0]) != "cell" or old[0] == new[0] or old[1:] == new[1:]:
            continue
        distance = (abs(new[1] - old[1]) + abs(new[2] - old[2])) / units
        (far if distance > MOVE_LIMIT_UM + 1e-6 else listed).append((name, distance))
    return listed, far


def main():
    parser = argparse.ArgumentParser(description="the ECO level's [frozen] exceptions, from both databases")
    parser.add_argument("--closed", type=Path, default=Path("build/tds_sync"))
    parser.add_argument("--eco", type=Path, default=Path("build/tds_sync_eco"))
    parser.add_argument("--config", type=Path, default=Path("signoff/tds_sync_eco.toml"))
    parser.add_argument("--work", type=Path, default=Path("build/tds_sync_eco/eco_check"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        closed = dump(arguments.closed / "6_final.odb", arguments.work, arguments.timeout)
        eco = dump(arguments.eco / "6_final.odb", arguments.work, arguments.timeout)
    except CheckError as error:
        sys.exit(f"eco frozen: {error}")
    if closed["units"] != eco["units"]:
        sys.exit("eco frozen: the two databases differ in their units")
    listed, far = exceptions(closed, eco)

    # signoff compares names without escapes
    names = [name.replace("\\", "") for name, _ in listed]
    awkward = [name for name in names if '"' in name or "*" in name]
    if awkward:
        sys.exit(f"eco frozen: {len(awkward)} names cannot stand in the list, such as {awkward[0]}")

    text = arguments.config.read_text()
    block = COMMENT + "\nexcept = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n"
    new, count = EXCEPT_BLOCK.subn(lambda match: block, text)
    if count != 1:
        sys.exit(f"eco frozen: no single except list in {arguments.config}")
    arguments.config.write_text(new)

    for name, distance in far:
        print(f"eco frozen: {name} moved {distance:.2f} um, past the bound, and is not listed")
    farthest = max((distance for _, distance in listed), default=0.0)
    print(f"eco frozen: {len(names)} cells of a new master that moved (farthest {farthest:.2f} um) listed in "
          f"{arguments.config}, {len(far)} past {MOVE_LIMIT_UM:g} um left out")
    return 1 if far else 0


if __name__ == "__main__":
    sys.exit(main())
