#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def moved_cells(report):
    lines = report.read_text().splitlines()
    try:
        start = lines.index("Standard cells moved (um)")
    except ValueError:
        sys.exit(f"eco frozen: no table of moved cells in {report}")
    if not lines[start + 1].startswith("instance master"):
        sys.exit(f"eco frozen: unexpected header in {report}: {lines[start + 1]}")
    names = []
    for line in lines[start + 2:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 8:
            sys.exit(f"eco frozen: unparsed line in {report}: {line}")
        names.append(fields[0].replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, default=Path("build/tds_sync_eco/reports/eco_change.txt"))
    parser.add_argument("--config", type=Path, default=Path("signoff/tds_sync_eco.toml"))
    arguments = parser.parse_args()

    names = moved_cells(arguments.report)
    text = arguments.config.read_text()
    block = "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n"
    new, count = re.subn(r"^except = \[\n(?:  \"[^\"\n]*\",\n)*\]\n", lambda match: block, text, flags=re.M)
    if count != 1:
        sys.exit(f"eco frozen: no single except list in {arguments.config}")
    arguments.config.write_text(new)
    print(f"eco frozen: {len(names)} moved cells listed in {arguments.config}")


if __name__ == "__main__":
    main()
