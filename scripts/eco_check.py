#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
DUMP_SCRIPT = REPOSITORY / "scripts" / "eco_dump.tcl"
SETUP_SCRIPT = REPOSITORY / "flow" / "tds_sync" / "setup.tcl"
EDIT_SCRIPT = REPOSITORY / "scripts" / "eco_check_selftest.tcl"
LIMIT_PCT = 8.0

# A cell of a new master that no longer fits is legalized into the nearest gap of its new width. The kit update widens a
# banned cell by at most 5 sites (a31oi_1 to a31oi_2), and the widest replacement needs 14 sites with the ECO's padding
# of one site a side (o2bb2ai_2, 6.44 um). Such a gap is mostly in the same or the next row, but it can be several rows
# away where replaced clock buffers crowd a leaf cluster or repair widens a cell further. The bound is fifteen rows of
# 2.72 um, taken as the Manhattan distance of the cell's origin. That much met1 adds about 8 fF to a net with the
# updated capacitance, the load of two drive-2 inputs.
MOVE_LIMIT_UM = 40.8
CELL_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
DUMP_FIELDS = {"design": 1, "liberty": 1, "units": 1, "dont_use": 1, "master": 4, "inst": 5, "end": 1}
ROUTING = re.compile(r"\s\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s")
SEGMENT = re.compile(r"\s(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s")
UNROUTED = hashlib.sha1(b"").digest()
TABLE_HEADER = re.compile(r"banned cell\s+replacement\s+count\s+basis")
TABLE_ROW = re.compile(r"(\S+)\s+(\S+)\s+(\d+)(?:\s+(.*))?")

# added cells get a reason from the prefix that the repair commands give their names
REASONS = [
    ("hold buffer", re.compile(r"(eco_)?hold", re.I)),
    ("timing repair", re.compile(r"(eco_)?(rebuffer|split|clone|gate_clone|sizeup)", re.I)),
    ("design repair", re.compile(r"(eco_)?(wire|load_slew|max_cap|max_length|fanout|repair|slew)", re.I)),
    ("clock tree", re.compile(r"(clkbuf|clkload|cts)", re.I)),
    ("port buffer", re.compile(r"(input|output)\d", re.I)),
]
ROLES = {"CORE_ANTENNACELL": "antenna diode", "CORE_WELLTAP": "tap", "CORE_SPACER": "filler"}


class CheckError(Exception):
    pass


def sha256(*paths):
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as channel:
            while block := channel.read(1 << 24):
                digest.update(block)
    return digest.hexdigest()


def dump(database, work, timeout):
    """Instances and masters of one database, through openroad; the text is kept for a database of the same content."""
    if not database.is_file():
        raise CheckError(f"no database at {database}")
    work.mkdir(parents=True, exist_ok=True)
    key = sha256(database, DUMP_SCRIPT, SETUP_SCRIPT)[:20]
    text_path = work / f"dump_{key}.txt"
    if not text_path.is_file():
        log = work / f"dump_{key}.log"
        partial = work / f"dump_{key}.partial"
        command = ["openroad", "-no_init", "-no_splash", "-exit", str(DUMP_SCRIPT)]
        environment = {"DUMP_DB": str(database.resolve()), "DUMP_OUT": str(partial.resolve())}
        try:
            with open(log, "w") as channel:
                result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=timeout,
                                        cwd=REPOSITORY, env={**os.environ, **environment})
        except FileNotFoundError:
            raise CheckError("openroad is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad ran out of its {timeout} s on {database}, see {log}")
        if result.returncode != 0 or not partial.is_file():
            raise CheckError(f"openroad could not dump {database} (exit {result.returncode}), see {log}")
        partial.rename(text_path)
    return read_dump(text_path, database)


def read_dump(path, database):
    found = {"masters": {}, "insts": {}, "dont_use": [], "design": None, "liberty": None, "units": None, "end": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind, *fields = line.split("\t")
        if DUMP_FIELDS.get(kind) != len(fields) or found["end"] is not None:
            raise CheckError(f"{path} line {number} cannot be parsed: {line[:120]}")
        if kind == "master":
            name, master_type, outputs, inputs = fields
            found["masters"][name] = (master_type, int(outputs), int(inputs))
        elif kind == "inst":
            name, master, x, y, orient = fields
            if name in found["insts"]:
                raise CheckError(f"{path} line {number} repeats instance {name}")
            found["insts"][name] = (master, int(x), int(y), orient)
        elif kind == "dont_use":
            found["dont_use"].append(fields[0])
        elif kind in ("end", "units"):
            found[kind] = int(fields[0])
        else:
            found[kind] = fields[0]
    if found["end"] is None or found["end"] != len(found["insts"]):
        raise CheckError(f"the dump of {database} is incomplete ({path})")
    if not found["insts"] or not found["masters"] or not found["units"] or not found["liberty"]:
        raise CheckError(f"the dump of {database} lacks its instances, masters, units or Liberty file")
    unknown = {master for master, *_ in found["insts"].values()} - found["masters"].keys()
    if unknown:
        raise CheckError(f"{database} uses masters that its libraries lack: {sorted(unknown)[:5]}")
    return found


def kind_of(masters, name):
    """cell, macro or physical (no output pin: fill, decap, tap, antenna diode)."""
    master_type, outputs, _ = masters[name]
    if outputs == 0:
        return "physical"
    return "macro" if master_type.startswith("BLOCK") else "cell"


def read_banned(path, masters):
    if not path.is_file():
        raise CheckError(f"no banned cell list at {path}")
    banned = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        name = line.strip()
        if not name:
            continue
        if not CELL_NAME.fullmatch(name):
            raise CheckError(f"{path} line {number} cannot be parsed: {line[:120]}")
        if name not in masters:
            raise CheckError(f"{path} line {number} names {name}, which is no cell of the library")
        banned.add(name)
    if not banned:
        raise CheckError(f"{path} lists no cell")
    return banned


def read_liberty(path):
    """{cell: (input pins, {output pin: function})} of the cells at the top of a Liberty library."""
    if not path.is_file():
        raise CheckError(f"no Liberty file at {path}")
    cells, cell, pin, depth = {}, None, None, 0
    for line in path.read_text().splitlines():
        text = line.strip()
        if depth == 1 and (match := re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)):
            cell = cells.setdefault(match[1], (set(), {}))
        elif depth == 2 and cell and (match := re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', text)):
            pin = match[1]
        elif depth == 3 and pin and (match := re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)):
            if match[1] == "direction" and match[2] == "input":
                cell[0].add(pin)
            elif match[1] == "direction":
                cell[1].setdefault(pin, None)
            else:
                cell[1][pin] = match[2]
        depth += text.count("{") - text.count("}")
        if depth < 3:
            pin = None
        if depth < 2:
            cell = None
    if not cells:
        raise CheckError(f"no cell read from {path}")
    return cells


def truth_table(expression, inputs):
    """The function as a bit mask over all input values. Of Liberty's operators ! binds tightest, then &, ^, |."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*^|+()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise CheckError(f"cannot read the function {expression}")
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    columns = {pin: sum(1 << row for row in range(rows) if row >> index & 1) for index, pin in enumerate(inputs)}
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {expression}")
        elif token == "!":
            value = full & ~primary()
        elif token in ("0", "1"):
            value = full * int(token)
        elif token in columns:
            value = columns[token]
        else:
            raise CheckError(f"the function {expression} reads {token}, which is no input")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def both():
        value = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("^", "|", "+", ")", "'")):
            if peek() in ("&", "*"):
                take()
            value &= primary()
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = differ()
        while peek() in ("|", "+"):
            take()
            value |= differ()
        return value

    value = either()
    if position != len(tokens):
        raise CheckError(f"cannot read the function {expression}")
    return value


def signature(liberty, name):
    """Input pins and truth tables of a combinational cell, or None for a cell without a plain function."""
    if name not in liberty:
        return None
    inputs, outputs = liberty[name]
    if not outputs or None in outputs.values():
        return None
    order = sorted(inputs)
    try:
        return tuple(order), tuple(sorted((pin, truth_table(function, order)) for pin, function in outputs.items()))
    except CheckError:
        return None


def drive_of(name):
    """Family and drive from the kit's names, such as a21oi and 2 for a21oi_2, or None for a name without a drive."""
    match = re.fullmatch(r"(.*)_(\d+)", name)
    return (match[1], int(match[2])) if match else None


def rule_miss(old, new, liberty, allowed):
    """Why a row breaks the ECO's replacement rule (replacement_cell in flow/lib/eco.tcl), or None. A delay cell takes
    the allowed cell of its function, at its drive or the next, whose delay is nearest. The delays rest on the ECO's
    slew and load and are not recomputed here. Any other cell takes the lowest allowed drive above its own in its
    family."""
    if drive_of(old) is None or drive_of(new) is None:
        return "and one of them has no drive strength in its name"
    family, drive = drive_of(old)
    if "dly" in family:
        if drive_of(new)[1] > drive + 1:
            return f"a drive of {drive_of(new)[1]}, past the next drive of {drive + 1}"
        return None
    larger = sorted((drive_of(name)[1], name) for name in liberty
                    if drive_of(name) and drive_of(name)[0] == family and drive_of(name)[1] > drive and allowed(name)
                    and signature(liberty, name) == signature(liberty, old))
    if not larger:
        return "and its family has no allowed larger drive"
    if new != larger[0][1]:
        return f"where the next allowed drive of its family is {larger[0][1]}"
    return None


def read_table(path, banned, liberty, used, dont_use):
    """{banned master: replacement} from the ECO's replacement table, held to the banned list, to the replacement
    rule and to the closed database's count of each banned master."""

    def allowed(name):
        return name not in banned and not any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use)

    if not path.is_file():
        raise CheckError(f"no replacement table at {path}")
    table, header = {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if not header:
            if not TABLE_HEADER.fullmatch(text):
                raise CheckError(f"{path} line {number} cannot be parsed as the table's header: {line[:120]}")
            header = True
            continue
        match = TABLE_ROW.fullmatch(text)
        if not match or not CELL_NAME.fullmatch(match[1]) or not CELL_NAME.fullmatch(match[2]):
            raise CheckError(f"{path} line {number} cannot be parsed: {line[:120]}")
        old, new, count = match[1], match[2], int(match[3])
        if old in table:
            raise CheckError(f"{path} line {number} repeats {old}")
        if old not in banned:
            raise CheckError(f"{path} line {number} replaces {old}, which is not banned")
        if new in banned:
            raise CheckError(f"{path} line {number} replaces {old} by {new}, which is banned too")
        if new not in liberty:
            raise CheckError(f"{path} line {number} names {new}, which is no cell of the library")
        if signature(liberty, old) is None or signature(liberty, old) != signature(liberty, new):
            raise CheckError(f"{path} line {number} replaces {old} by {new}, which has another function")
        if not allowed(new):
            raise CheckError(f"{path} line {number} replaces {old} by {new}, which the flow does not use")
        if miss := rule_miss(old, new, liberty, allowed):
            raise CheckError(f"{path} line {number} replaces {old} by {new}, {miss}")
        if count != used.get(old, 0):
            raise CheckError(f"{path} line {number} counts {count} {old}, and the closed database holds "
                             f"{used.get(old, 0)}")
        table[old] = new
    if not header:
        raise CheckError(f"{path} is empty")
    missing = sorted(master for master in banned if used.get(master) and master not in table)
    if missing:
        raise CheckError(f"{path} has no row for {missing[0]}, which the closed database holds {used[missing[0]]} "
                         f"times" + (f", nor for {len(missing) - 1} more banned cells" if len(missing) > 1 else ""))
    return table


def read_def(path):
    """Design name, component masters and a digest of each net's wiring, from a DEF as openroad writes it."""
    if not path.is_file():
        raise CheckError(f"no DEF at {path}")
    design, section, declared = None, None, {}
    masters, nets, statement = Counter(), {}, []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.strip()
            if section is None:
                if match := re.fullmatch(r"DESIGN (\S+) ;", text):
                    design = match[1]
                elif match := re.fullmatch(r"(COMPONENTS|NETS) (\d+) ;", text):
                    section = match[1]
                    declared[section] = int(match[2])
                continue
            if text == f"END {section}":
                if statement:
                    raise CheckError(f"{path} line {number}: the {section} section ends inside a statement")
                section = None
                continue
            if not statement and not text.startswith("- "):
                raise CheckError(f"{path} line {number} cannot be parsed: {text[:120]}")
            statement.append(text)
            if not text.endswith(";"):
                continue
            words = statement[0].split()
            if section == "COMPONENTS":
                if len(words) < 3:
                    raise CheckError(f"{path} line {number} cannot be parsed: {text[:120]}")
                masters[words[2]] += 1
            else:
                whole = " " + " ".join(statement)[:-1] + " "
                start = ROUTING.search(whole)
                segments = [" ".join(part.split()) for part in SEGMENT.split(whole[start.start():])] if start else []
                segments = sorted(part for part in segments if part)
                nets[words[1]] = hashlib.sha1("\n".join(segments).encode()).digest()
            statement = []
    if design is None or section is not None or set(declared) != {"COMPONENTS", "NETS"}:
        raise CheckError(f"{path} lacks its DESIGN, COMPONENTS or NETS section, or is cut short")
    if sum(masters.values()) != declared["COMPONENTS"] or len(nets) != declared["NETS"]:
        raise CheckError(f"{path} declares {declared['COMPONENTS']} components and {declared['NETS']} nets, "
                         f"and holds {sum(masters.values())} and {len(nets)}")
    return design, masters, nets


def reason_of(name):
    for reason, pattern in REASONS:
        if pattern.match(name):
            return reason
    return "other"


def short(name):
    return name.removeprefix("sky130_fd_sc_hd__")


def check(closed_dir, eco_dir, banned_path, table_path, report_path, work, timeout):
    closed = dump(closed_dir / "6_final.odb", work, timeout)
    eco = dump(eco_dir / "6_final.odb", work, timeout)
    masters = {**closed["masters"], **eco["masters"]}
    banned = read_banned(banned_path, masters)
    liberty = read_liberty(Path(eco["liberty"]))
    used = Counter(master for master, *_ in closed["insts"].values())
    replacement_of = read_table(table_path, banned, liberty, used, closed["dont_use"])
    if closed["units"] != eco["units"]:
        raise CheckError(f"the closed database has {closed['units']} units a micron and the ECO database "
                         f"{eco['units']}")

    # Only the table's own cell is a one-for-one replacement. Another drive of the same function is a resize.
    def one_for_one(old, new):
        return replacement_of.get(old) == new

    # each DEF must be its database's
    wiring = {}
    for label, folder, database in [("closed", closed_dir, closed), ("ECO", eco_dir, eco)]:
        design, components, nets = read_def(folder / "6_final.def")
        counted = Counter(master for master, *_ in database["insts"].values())
        if design != database["design"] or components != counted:
            raise CheckError(f"the {label} DEF {folder / '6_final.def'} does not hold the cells of "
                             f"{folder / '6_final.odb'}")
        wiring[label] = nets
    if closed["design"] != eco["design"]:
        raise CheckError(f"the closed database holds {closed['design']} and the ECO database {eco['design']}")

    def split(database):
        parts = defaultdict(dict)
        for name, record in database["insts"].items():
            parts[kind_of(masters, record[0])][name] = record
        return parts

    before, after = split(closed), split(eco)
    cells_before, cells_after = before["cell"], after["cell"]
    if not cells_before:
        raise CheckError("the closed database holds no standard cell")

    # banned masters left in the ECO database
    left = sorted((name, record[0]) for name, record in eco["insts"].items() if record[0] in banned)

    # same name, other master
    replaced, resized, moved = [], [], []
    for name in sorted(cells_before.keys() & cells_after.keys()):
        old, new = cells_before[name], cells_after[name]
        if old[0] != new[0]:
            (replaced if one_for_one(old[0], new[0]) else resized).append((name, old[0], new[0], name))
        if old[1:] != new[1:]:
            distance = (abs(new[1] - old[1]) + abs(new[2] - old[2])) / closed["units"]
            moved.append((name, old[0], new[0], old[1:], new[1:], distance))

    # a cell of a new master may move up to the bound, and any other cell is left to the frozen check
    moved.sort(key=lambda item: (-item[5], item[0]))
    moved_new = [item for item in moved if item[1] != item[2]]
    still = [item for item in moved if item[1] == item[2]]
    far = [item for item in moved_new if item[5] > MOVE_LIMIT_UM + 1e-6]
    farthest = moved_new[0][5] if moved_new else 0.0

    # banned cells replaced under a new name at the same place
    removed = {name: record for name, record in cells_before.items() if name not in cells_after}
    added = {name: record for name, record in cells_after.items() if name not in cells_before}
    by_place = defaultdict(list)
    for name, record in added.items():
        by_place[record[1:3]].append(name)
    for name, old in sorted(removed.items()):
        if old[0] not in banned:
            continue
        for candidate in by_place[old[1:3]]:
            new = added.get(candidate)
            if new and one_for_one(old[0], new[0]):
                replaced.append((name, old[0], new[0], candidate))
                del added[candidate]
                del removed[name]
                break

    # macros stay where they are
    macros_changed = sorted(name for name in before["macro"].keys() | after["macro"].keys()
                            if before["macro"].get(name) != after["macro"].get(name))

    # physical-only cells, apart from the count
    physical = Counter()
    for change, here, there in (("removed", before, after), ("added", after, before)):
        for name in here["physical"].keys() - there["physical"].keys():
            master = here["physical"][name][0]
            physical[(change, master, ROLES.get(masters[master][0], "decap or filler"))] += 1

    # routing, where a net without wires counts as unrouted on either side
    old_nets, new_nets = wiring["closed"], wiring["ECO"]
    rerouted = [net for net in old_nets.keys() | new_nets.keys()
                if old_nets.get(net, UNROUTED) != new_nets.get(net, UNROUTED)]
    rewired = sorted(net for net in rerouted if net in old_nets and net in new_nets)
    new_only = sorted(net for net in rerouted if net not in old_nets)
    gone = sorted(net for net in rerouted if net not in new_nets)

    changed = len(added) + len(removed) + len(resized)
    total = len(cells_before)
    percent = 100.0 * changed / total
    nets_rerouted = len(rewired) + len(new_only) + len(gone)
    failures = []
    if left:
        failures.append("banned instances left")
    if percent > LIMIT_PCT:
        failures.append(f"more than {LIMIT_PCT:g}% of the standard cells changed")
    if far:
        failures.append(f"{len(far)} cells of a new master moved more than {MOVE_LIMIT_UM:g} um")
    if macros_changed:
        failures.append("macros moved, added or removed")

    lines = [
        "ECO change report",
        "",
        f"closed database    {closed_dir / '6_final.odb'}",
        f"ECO database       {eco_dir / '6_final.odb'}",
        f"banned cells       {banned_path} ({len(banned)} cells)",
        f"replacements       {table_path} ({len(replacement_of)} rows)",
        "",
        "The percentage counts added, removed and resized standard-cell instances against those of the closed",
        "database. A standard cell is an instance whose master has an output pin and is no macro. Fill, decap and tap",
        "cells and antenna diodes have none, so they are listed apart. A banned cell that becomes the replacement",
        "table's cell for its master, under the same name or at the same place, is replaced one for one and is not",
        "counted. Any other new master, including another drive of the same function, counts as resized.",
        "",
        f"A cell of a new master may move its origin by at most {MOVE_LIMIT_UM:g} um (Manhattan distance). A cell that",
        "keeps its master must stay in place, which the frozen check holds. A net counts as rerouted when any segment",
        "of its wiring differs, so nets that the router moved beside the changed ones count too.",
        "",
        "Summary",
        f"standard cells in the closed database  {total}",
        f"banned instances left                  {len(left)}",
        f"replaced one for one                   {len(replaced)}",
        f"added                                  {len(added)}",
        f"removed                                {len(removed)}",
        f"resized                                {len(resized)}",
        f"changed (added, removed, resized)      {changed}",
        f"changed percentage                     {percent:.2f}% (limit {LIMIT_PCT:g}%)",
        f"moved with a new master                {len(moved_new)} (farthest {farthest:.2f} um, bound "
        f"{MOVE_LIMIT_UM:g} um, {len(far)} beyond)",
        f"moved without a change of master       {len(still)}",
        f"nets rerouted                          {nets_rerouted} "
        f"({len(rewired)} with other wiring, {len(new_only)} new, {len(gone)} gone)",
        f"macros changed                         {len(macros_changed)}",
        "",
    ]

    def table(title, header, rows):
        lines.append(title)
        lines.append(header)
        lines.extend(rows or ["(none)"])
        lines.append("")

    table("Banned instances left", "instance master", [f"{name} {short(master)}" for name, master in left])
    table(f"Moved beyond {MOVE_LIMIT_UM:g} um with a new master", "instance closed_master eco_master distance",
          [f"{name} {short(old)} {short(new)} {distance:.2f}" for name, old, new, _, _, distance in far])
    table("Replaced one for one, by master", "count closed_master eco_master",
          [f"{count} {short(old)} {short(new)}" for (old, new), count in
           sorted(Counter((old, new) for _, old, new, _ in replaced).items(), key=lambda item: (-item[1], item[0]))])
    renamed = [(name, new_name) for name, _, _, new_name in replaced if name != new_name]
    table("Replaced under a new name at the same place", "closed_instance eco_instance",
          [f"{name} {new_name}" for name, new_name in renamed])
    table("Added, by master and reason", "count master reason",
          [f"{count} {short(master)} {reason}" for (master, reason), count in
           sorted(Counter((record[0], reason_of(name)) for name, record in added.items()).items(),
                  key=lambda item: (-item[1], item[0]))])
    table("Removed, by master", "count master",
          [f"{count} {short(master)}" for master, count in
           sorted(Counter(record[0] for record in removed.values()).items(), key=lambda item: (-item[1], item[0]))])
    table("Resized, by master", "count closed_master eco_master",
          [f"{count} {short(old)} {short(new)}" for (old, new), count in
           sorted(Counter((old, new) for _, old, new, _ in resized).items(), key=lambda item: (-item[1], item[0]))])
    table("Physical-only cells, not counted", "count change master role",
          [f"{count} {change} {short(master)} {role}" for (change, master, role), count in sorted(physical.items())])
    table("Macros changed", "instance", macros_changed)
    units = closed["units"]

    def place(x, y, orient):
        return f"{x / units:g} {y / units:g} {orient}"

    table("Standard cells moved, farthest first (um)",
          "instance closed_master eco_master closed_place eco_place distance",
          [f"{name} {short(old)} {short(new)} {place(*was)} {place(*now)} {distance:.2f}"
           for name, old, new, was, now, distance in moved])
    table("Added instances", "instance master reason",
          [f"{name} {short(record[0])} {reason_of(name)}" for name, record in sorted(added.items())])
    table("Removed instances", "instance master",
          [f"{name} {short(record[0])}" for name, record in sorted(removed.items())])
    table("Resized instances", "instance closed_master eco_master",
          [f"{name} {short(old)} {short(new)}" for name, old, new, _ in resized])
    table("Nets rerouted", "net change", [f"{net} wiring" for net in rewired] + [f"{net} new" for net in new_only]
          + [f"{net} gone" for net in gone])
    verdict = f"ECO CHECK {'FAIL' if failures else 'PASS'}: {len(left)} banned instances, {changed} of {total} " \
              f"standard cells changed ({percent:.2f}%, limit {LIMIT_PCT:g}%), {len(replaced)} replaced one for one, " \
              f"{len(moved)} moved (farthest {farthest:.2f} um with a new master, bound {MOVE_LIMIT_UM:g} um), " \
              f"{nets_rerouted} nets rerouted" + "".join(f", {words}" for words in failures)
    lines.append(verdict)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(lines) + "\n")

    for name, master in left[:50]:
        print(f"banned: {name} {master}")
    if len(left) > 50:
        print(f"banned: {len(left) - 50} more in the report")
    for name, old, new, _, _, distance in far[:50]:
        print(f"far: {name} {short(old)} {short(new)} {distance:.2f} um")
    if len(far) > 50:
        print(f"far: {len(far) - 50} more in the report")
    print(f"eco check: replaced {len(replaced)} added {len(added)} removed {len(removed)} resized {len(resized)} "
          f"moved {len(still)} moved_new_master {len(moved_new)} beyond_bound {len(far)} total {total} "
          f"nets {len(rewired)} {len(new_only)} {len(gone)}")
    print(f"eco check: report in {report_path}")
    print(verdict)
    return not failures


def run_check(arguments, expected_exit):
    """Runs the check as make does, and returns its output."""
    command = [sys.executable, str(Path(__file__).resolve())] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    if (result.returncode == 0) != (expected_exit == 0):
        raise CheckError(f"the check exited with {result.returncode} on {' '.join(arguments)}:\n"
                         f"{result.stdout}{result.stderr}")
    if "Traceback" in result.stderr:
        raise CheckError(f"the check crashed:\n{result.stderr}")
    return result.stdout


SUMMARY = re.compile(r"eco check: replaced (\d+) added (\d+) removed (\d+) resized (\d+) moved (\d+) "
                     r"moved_new_master (\d+) beyond_bound (\d+) total (\d+) nets (\d+) (\d+) (\d+)")
SUMMARY_NAMES = ["replaced", "added", "removed", "resized", "moved", "moved_new_master", "beyond_bound", "total",
                 "rewired", "new_nets", "gone_nets"]


def counted(output):
    match = SUMMARY.search(output)
    if not match:
        raise CheckError(f"no summary line from the check:\n{output}")
    return dict(zip(SUMMARY_NAMES, map(int, match.groups())))


def selftest(closed_dir, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    for name in ("6_final.odb", "6_final.def"):
        if not (closed_dir / name).is_file():
            raise CheckError(f"no {name} in {closed_dir}")

    # the edited copies, written once for each content of the closed database, the edit script and the bound
    key = sha256(closed_dir / "6_final.odb", EDIT_SCRIPT)[:16]
    copies = work / f"copies_{key}_{MOVE_LIMIT_UM:g}"
    variants = ["good", "banned", "far", "upsized", "many"]
    if not (copies / "edits.txt").is_file() or not all((copies / name / "6_final.def").is_file() for name in variants):
        copies.mkdir(parents=True, exist_ok=True)
        log = copies / "edit.log"
        with open(log, "w") as channel:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(EDIT_SCRIPT)], cwd=REPOSITORY,
                                    stdout=channel, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, "SELFTEST_DB": str((closed_dir / "6_final.odb").resolve()),
                                         "SELFTEST_DIR": str(copies.resolve()),
                                         "SELFTEST_MOVE_LIMIT": str(MOVE_LIMIT_UM)})
        if result.returncode != 0:
            raise CheckError(f"the edit script failed, see {log}")
    edits = dict(line.split() for line in (copies / "edits.txt").read_text().splitlines())
    banned = copies / "banned_cells.txt"
    table = copies / "eco_replacements.txt"
    common = ["--closed", str(closed_dir), "--banned", str(banned), "--table", str(table), "--work",
              str(work / "dumps"), "--timeout", str(timeout)]

    # a copy edited as an ECO would be: every figure must equal the edit's own count
    output = run_check(common + ["--eco", str(copies / "good"), "--report", str(work / "good.txt")], 0)
    measured = counted(output)
    wrong = [f"{name} {value} (edited {edits[name]})" for name, value in measured.items() if str(value) != edits[name]]
    if wrong:
        raise CheckError(f"the check miscounts the edited copy: {', '.join(wrong)}")
    report = (work / "good.txt").read_text()
    for section in ("Replaced under a new name at the same place", "Added, by master and reason", "Nets rerouted",
                    f"Moved beyond {MOVE_LIMIT_UM:g} um with a new master"):
        if section not in report:
            raise CheckError(f"the report lacks its section '{section}'")
    for line in (f"{edits['hold_added']} buf_2 hold buffer", f"{edits['split_added']} buf_2 timing repair",
                 f"{edits['diodes_added']} added diode_2 antenna diode",
                 f"{edits['fillers_removed']} removed fill_8 filler"):
        if line not in report.splitlines():
            raise CheckError(f"the report lacks the line '{line}'")
    print(f"selftest: the check passes the edited copy and counts it exactly ({output.strip().splitlines()[-1]})")

    # replaced cells at a larger drive than the table's are resized, not replaced
    output = run_check(common + ["--eco", str(copies / "upsized"), "--report", str(work / "upsized.txt")], 0)
    upsized = int(edits["upsized"])
    expected = {**measured, "replaced": measured["replaced"] - upsized, "resized": measured["resized"] + upsized}
    wrong = [f"{name} {value} (expected {expected[name]})" for name, value in counted(output).items()
             if value != expected[name]]
    line = f"{upsized} {edits['upsized_from']} {edits['upsized_to']}"
    if wrong:
        raise CheckError(f"the check miscounts the upsized copy: {', '.join(wrong)}")
    if line not in (work / "upsized.txt").read_text().split("Resized, by master")[-1].splitlines():
        raise CheckError(f"the report of the upsized copy lacks the resized line '{line}'")
    print(f"selftest: the check counts {upsized} replaced cells at a larger drive than the table's as resized "
          f"({output.strip().splitlines()[-1]})")

    # bad inputs
    garbled = work / "garbled_banned.txt"
    garbled.write_text(banned.read_text() + "sky130_fd_sc_hd__a21oi_1, sky130_fd_sc_hd__o21ai_1\n")
    empty = work / "empty_banned.txt"
    empty.write_text("\n")
    unknown = work / "unknown_banned.txt"
    unknown.write_text(banned.read_text() + "dlygate4sd3_1\n")
    stale = work / "stale"
    stale.mkdir(exist_ok=True)
    for name, source in (("6_final.odb", copies / "good" / "6_final.odb"), ("6_final.def", closed_dir / "6_final.def")):
        target = stale / name
        if target.is_symlink() or target.exists():
            target.unlink()
        target.symlink_to(source.resolve())

    # bad tables, each made from the copies' own table
    rows = table.read_text().splitlines()
    prefix = "sky130_fd_sc_hd__"

    def edited_table(name, change):
        path = work / f"{name}_table.txt"
        path.write_text("\n".join(line for row in rows if (line := change(row)) is not None) + "\n")
        return str(path)

    def row_of(cell):
        return lambda row: row.startswith(prefix + cell + " ")

    missing_table = work / "missing_table.txt"
    missing_table.unlink(missing_ok=True)
    unparsed = edited_table("unparsed", lambda row: re.sub(r"\s\d+\s", " all ", row, count=1)
                            if row_of("clkbuf_1")(row) else row)
    other_function = edited_table("other_function", lambda row: row.replace(prefix + "a31oi_2", prefix + "a21oi_2")
                                  if row_of("a31oi_1")(row) else row)
    oversized = edited_table("oversized", lambda row: row.replace(prefix + "a31oi_2", prefix + "a31oi_4")
                             if row_of("a31oi_1")(row) else row)
    oversized_delay = edited_table("oversized_delay", lambda row: row.replace(prefix + "dlymetal6s2s_1",
                                                                              prefix + "buf_4")
                                   if row_of("dlygate4sd3_1")(row) else row)
    short_table = edited_table("short", lambda row: None if row_of("clkinv_1")(row) else row)
    o211ai_count = next(int(row.split()[2]) for row in rows if row_of("o211ai_1")(row))
    recounted = edited_table("recounted", lambda row: re.sub(r"\s\d+\s", f" {o211ai_count + 1} ", row, count=1)
                             if row_of("o211ai_1")(row) else row)

    good = ["--eco", str(copies / "good")]
    cases = [
        ("a banned cell left in", ["--eco", str(copies / "banned")], f"banned: {edits['left_instance']} "),
        ("9% of the cells resized", ["--eco", str(copies / "many")], "more than 8% of the standard cells changed"),
        (f"a replaced cell moved past {MOVE_LIMIT_UM:g} um", ["--eco", str(copies / "far")],
         f"far: {edits['far_instance']} o211ai_1 o211ai_2 "),
        ("a missing ECO database", ["--eco", str(work / "missing")], "no database at"),
        ("a banned list with an unparsed line", good + ["--banned", str(garbled)], "cannot be parsed"),
        ("an empty banned list", good + ["--banned", str(empty)], "lists no cell"),
        ("a banned list with a name outside the library", good + ["--banned", str(unknown)], "no cell of the library"),
        ("a DEF of another database", ["--eco", str(stale)], "does not hold the cells"),
        ("a missing replacement table", good + ["--table", str(missing_table)], "no replacement table at"),
        ("a table with an unparsed line", good + ["--table", unparsed], f"cannot be parsed: {prefix}clkbuf_1 "),
        ("a table whose replacement has another function", good + ["--table", other_function],
         "which has another function"),
        ("a table that upsizes past the next drive", good + ["--table", oversized],
         f"where the next allowed drive of its family is {prefix}a31oi_2"),
        ("a table that takes a delay cell past the next drive", good + ["--table", oversized_delay],
         "a drive of 4, past the next drive of 2"),
        ("a table without the row of a banned cell in use", good + ["--table", short_table],
         f"has no row for {prefix}clkinv_1"),
        ("a table of another closed database", good + ["--table", recounted],
         f"counts {o211ai_count + 1} {prefix}o211ai_1"),
    ]
    for name, arguments, expected in cases:
        output = run_check(common + arguments + ["--report", str(work / "bad.txt")], 1)
        if expected not in output:
            raise CheckError(f"the check failed on {name}, but without '{expected}':\n{output}")
        print(f"selftest: the check fails on {name} ({output.strip().splitlines()[-1]})")
    print(f"selftest PASS: the check counted the edited copies exactly and failed on all {len(cases)} bad inputs")


def main():
    parser = argparse.ArgumentParser(description="banned cells and changed instances of the kit-update ECO")
    parser.add_argument("--closed", type=Path, default=Path("build/tds_sync"))
    parser.add_argument("--eco", type=Path, default=Path("build/tds_sync_eco"))
    parser.add_argument("--banned", type=Path, default=Path("build/kit_update/banned_cells.txt"))
    parser.add_argument("--table", type=Path, help="replacement table (default: reports/eco_replacements.txt "
                        "beside the ECO database)")
    parser.add_argument("--report", type=Path, default=Path("build/tds_sync_eco/reports/eco_change.txt"))
    parser.add_argument("--work", type=Path, default=Path("build/tds_sync_eco/eco_check"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            selftest(arguments.closed, arguments.work, arguments.timeout)
            return 0
        table = arguments.table or arguments.eco / "reports" / "eco_replacements.txt"
        return 0 if check(arguments.closed, arguments.eco, arguments.banned, table, arguments.report, arguments.work,
                          arguments.timeout) else 1
    except CheckError as error:
        print(f"{'selftest' if arguments.selftest else 'ECO CHECK'} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
