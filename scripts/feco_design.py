#!/usr/bin/env python3
"""Writes the functional ECO's RTL and design file: the RTL patches of eco/ applied to copies, and the design file
with those copies and the ECO's bench runs."""
import argparse
import json
import os
import re
import shutil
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

    # fresh copies of the released files
    replaced = {}
    for entry in changes["patches"]:
        source = entry["file"]
        if source not in design["files"]:
            sys.exit(f"feco design: {source} is not an RTL file of {arguments.design}")
        target = os.path.join(arguments.out, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        replaced[source] = target

    # Patches apply to the copies in the order of their first entries, so a later patch of a file is written against the
    # file as the earlier ones leave it. A patch is refused on any offset, fuzz or reject, or when the files it changes
    # differ from those listed with it.
    for patch in dict.fromkeys(entry["patch"] for entry in changes["patches"]):
        listed = {entry["file"] for entry in changes["patches"] if entry["patch"] == patch}
        result = subprocess.run(["patch", "--batch", "--fuzz=0", "--reject-file=-", "--no-backup-if-mismatch", "-p1",
                                 "-d", os.path.realpath(arguments.out), "-i", os.path.realpath(patch)],
                                capture_output=True, text=True)
        patched = set(re.findall(r"^patching file (\S+)", result.stdout, re.M))
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout or patched != listed:
            sys.exit(f"feco design: {patch} does not apply exactly to {', '.join(sorted(listed))}\n"
                     f"{result.stdout}{result.stderr}")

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
