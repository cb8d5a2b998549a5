#!/usr/bin/env python3
"""Copy a SPEF file without the nets whose connections no longer match the database.

An ECO on a routed database reads the extraction of the database before the change. A net that the change split with
a buffer, or whose pins moved to another net, would keep the wire of the whole old net; the timer warns (STA-1651)
and uses it anyway. This script drops every *D_NET whose *CONN pins differ from the net's pins in the database, so
that such a net keeps the placement estimate of the session. The database's pins come from a file with one net a line:
the net name, then its pins as INSTANCE:PIN or PORT.

usage: spef_keep.py PINS IN.spef OUT.spef
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    pins_file, spef_in, spef_out = sys.argv[1:]
    nets = {}
    with open(pins_file) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                nets[plain(fields[0])] = frozenset(plain(pin) for pin in fields[1:])
    if not nets:
        sys.exit(f"spef_keep: no nets in {pins_file}")

    names = {}
    kept = dropped = 0
    dropped_names = []

    def resolve(token):
        # INSTANCE:PIN with a mapped instance, or a mapped net or port name
        if ":" in token:
            inst, pin = token.rsplit(":", 1)
            return plain(names.get(inst, inst)) + ":" + pin
        return plain(names.get(token, token))

    with open(spef_in) as source, open(spef_out, "w") as target:
        section = []
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                target.write(line)
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2 \
                        and line.split()[0][1:].isdigit():
                    index, name = line.split()
                    names[index] = name
                    target.write(line)
                    continue
                if line.strip() == "":
                    target.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                section = [line]
                continue
            if section:
                section.append(line)
                if line.startswith("*END"):
                    net = resolve(section[0].split()[1])
                    conn = set()
                    reading = False
                    for item in section[1:]:
                        if item.startswith("*CONN"):
                            reading = True
                            continue
                        if reading:
                            fields = item.split()
                            if not fields or fields[0] not in ("*I", "*P"):
                                break
                            conn.add(resolve(fields[1]))
                    if net in nets and nets[net] == conn:
                        target.writelines(section)
                        kept += 1
                    else:
                        dropped += 1
                        dropped_names.append(net)
                    section = []
                continue
            target.write(line)
        if section:
            sys.exit(f"spef_keep: {spef_in} ends inside a *D_NET section")
    if kept == 0:
        sys.exit(f"spef_keep: no net of {spef_in} matches the database")
    print(f"spef_keep: {kept} nets kept, {dropped} dropped from {spef_in}")
    for name in dropped_names[:20]:
        print(f"spef_keep: dropped {name}")


if __name__ == "__main__":
    main()
