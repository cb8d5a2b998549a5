#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from eco_check import CheckError, dump

COMMENT = "# written by scripts/feco_frozen.py from both databases: start cells that the patch removed or moved"
EXCEPT_BLOCK = re.compile(r"^(?:# written by scripts/feco_frozen\.py[^\n]*\n)?except = \[\n(?:  \"[^\"\n]*\",\n)*\]\n",
                          re.M)


# Physical cells (fill, taps, diodes) are left to the placement check, since fill is placed again after routing and
# keeps no name.
def exceptions(start, final):
    masters = {**start["masters"], **final["masters"]}
    removed, moved = [], []
    for name, (master, x, y, orient) in sorted(start["insts"].items()):
        if masters[master][1] == 0:
            continue
        if name not in final["insts"]:
            removed.append(name)
        elif final["insts"][name][1:] != (x, y, orient):
            moved.append(name)
    return removed, moved


def main():
    parser = argparse.ArgumentParser(description="the functional ECO level's [frozen] exceptions, from both databases")
    parser.add_argument("--start", type=Path, default=Path("build/tds_sync_eco/6_final.odb"))
    parser.add_argument("--final", type=Path, default=Path("build/tds_sync_feco/6_final.odb"))
    parser.add_argument("--config", type=Path, default=Path("signoff/tds_sync_feco.toml"))
    parser.add_argument("--work", type=Path, default=Path("build/tds_sync_feco/feco_check"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        start = dump(arguments.start, arguments.work, arguments.timeout)
        final = dump(arguments.final, arguments.work, arguments.timeout)
    except CheckError as error:
        sys.exit(f"feco frozen: {error}")
    removed, moved = exceptions(start, final)

    # signoff compares names without escapes
    names = [name.replace("\\", "") for name in removed + moved]
    awkward = [name for name in names if '"' in name or "*" in name]
    if awkward:
        sys.exit(f"feco frozen: {len(awkward)} names cannot stand in the list, such as {awkward[0]}")

    text = arguments.config.read_text()
    block = COMMENT + "\nexcept = [\n" + "".join(f'  "{name}",\n' for name in sorted(names)) + "]\n"
    new, count = EXCEPT_BLOCK.subn(lambda match: block, text)
    if count != 1:
        sys.exit(f"feco frozen: no single except list in {arguments.config}")
    arguments.config.write_text(new)
    print(f"feco frozen: {len(removed)} removed and {len(moved)} moved start cells listed in {arguments.config}")


if __name__ == "__main__":
    main()
