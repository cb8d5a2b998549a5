#!/usr/bin/env python3
"""Writes the functional ECO's RTL and design file: the RTL patches of eco/ applied to copies, and the design file
with those copies and the ECO's bench runs."""
import argparse
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", default="eco/feco.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/tds_sync_feco")
    arguments = parser.parse_args()

    with open(arguments.changes) as channel:
        changes = json.load(channel)
    with open(arguments.design) as channel:
        design = json.load(channel)

    # patched copies, refused on any offset, fuzz or reject
    replaced = {}
    for entry in changes["patches"]:
        source = entry["file"]
        if source not in design["files"]:
            sys.exit(f"feco design: {source} is not an RTL file of {arguments.design}")
        target = os.path.join(arguments.out, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        result = subprocess.run(["patch", "--batch", "--fuzz=0", "--reject-file=-", "--output", os.path.realpath(target), source,
                                 entry["patch"]], capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"feco design: {entry['patch']} does not apply exactly to {source}\n{result.stdout}{result.stderr}")
        replaced[source] = target

    design["files"] = [replaced.get(name, name) for name in design["files"]]
    design["bench"]["plusargs"] = changes["plusargs"]
    path = os.path.join(arguments.out, "design.json")
    with open(path + ".new", "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
    os.replace(path + ".new", path)
    print(f"feco design: {path} with {len(replaced)} patched files and {len(changes['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
