#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SETUP = "flow/tds_sync/setup.tcl"
PREFIX = "sky130_fd_sc_hd__"
CAP_FACTORS = {"met1": 1.12, "met2": 1.12, "met3": 1.12, "met4": 1.08, "met5": 1.08}
TOLERANCE = 0.002
CLASSES = ("delay gate", "clock buffer or inverter", "AOI or OAI")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class KitError(Exception):
    pass


# kit settings as the flow sees them

def read_setup():
    script = f"""
set ::env(KIT_OVERRIDE) ""
source {SETUP}
puts "tech_lef $tech_lef"
puts "layer_rc $layer_rc"
foreach corner $corners {{
  puts "cell_lib $corner $cell_lib($corner)"
  puts "rc_rules $corner $rc_rules($corner)"
}}
"""
    # an override in the environment would hand back already scaled rules
    environment = dict(os.environ, KIT_OVERRIDE="")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=REPOSITORY,
                                env=environment)
    except FileNotFoundError:
        raise KitError("tclsh is not installed")
    if result.returncode:
        raise KitError(f"{SETUP} cannot be read: {result.stderr.strip()}")
    setup = {"cell_lib": {}, "rc_rules": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("cell_lib", "rc_rules") and len(words) == 3:
            setup[words[0]][words[1]] = Path(words[2])
        elif words[0] in ("tech_lef", "layer_rc") and len(words) == 2:
            setup[words[0]] = Path(words[1])
        else:
            raise KitError(f"unexpected line from {SETUP}: {line}")
    if len(setup["rc_rules"]) != 3 or "tt_025C_1v80" not in setup["cell_lib"]:
        raise KitError(f"{SETUP} names {len(setup['rc_rules'])} rule files, not three, or no typical Liberty")
    return setup


def input_files(setup):
    files = [setup["tech_lef"], setup["layer_rc"]]
    files += [setup["cell_lib"][corner] for corner in sorted(setup["cell_lib"])]
    files += [setup["rc_rules"][corner] for corner in sorted(setup["rc_rules"])]
    for path in files:
        if not path.is_file():
            raise KitError(f"no kit file at {path}")
    return files


# liberty

def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    cells = {}
    stack = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if not stack:
                raise KitError(f"{path}: unbalanced braces near token {position}")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            value = " ".join(tokens[position + 2:end]).strip('"')
            if stack and stack[-1] is not None:
                stack[-1]["attributes"][name] = value
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [argument.strip('"') for argument in tokens[position + 2:end] if argument != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = None
                if name == "cell" and len(stack) == 1:
                    group = {"name": arguments[0], "attributes": {}, "pins": {}, "sequential": False}
                    cells[arguments[0]] = group
                elif name == "pin" and len(stack) == 2 and stack[-1] is not None:
                    group = {"attributes": {}}
                    stack[-1]["pins"][arguments[0]] = group
                elif name in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and len(stack) == 2:
                    stack[-1]["sequential"] = True
                elif name == "library" and not stack:
                    group = {"attributes": {}}
                stack.append(group)
                position += 1
        else:
            raise KitError(f"{path}: cannot parse the statement beginning '{name} {following}'")
    if stack:
        raise KitError(f"{path}: {len(stack)} groups are not closed")
    if not cells:
        raise KitError(f"{path} defines no cells")
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = factor()
        while peek() in ("&", "*") or (peek() is not None and (peek() in "!(01" or peek()[0].isalpha() or peek()[0] == "_")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = either()
            if take() != ")":
                raise KitError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            node = ("pin", token)
        else:
            raise KitError(f"cannot parse the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise KitError(f"cannot parse the function '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


def minimal_sets(inputs, truth):
    true_sets = [frozenset(pin for pin, value in zip(inputs, point) if value)
                 for point in itertools.product((False, True), repeat=len(inputs)) if truth[point]]
    return [group for group in true_sets if not any(other < group for other in true_sets)]


def inverted_structure(inputs, tree):
    # Pins named *_N enter inverted (a21boi B1_N, a2bb2oi A1_N), every other pin true. With those polarities the
    # complement of the output must be monotone and read-once, so a21o (non-inverting) never passes as an OAI.
    polarity = {pin: not pin.endswith("_N") for pin in inputs}
    truth = {}
    for point in itertools.product((False, True), repeat=len(inputs)):
        values = {pin: value == polarity[pin] for pin, value in zip(inputs, point)}
        truth[point] = not evaluate(tree, values)
    for point in truth:
        for index in range(len(inputs)):
            if not point[index]:
                raised = point[:index] + (True,) + point[index + 1:]
                if truth[point] and not truth[raised]:
                    return None
    products = minimal_sets(inputs, truth)
    complement = {tuple(not value for value in point): not truth[point] for point in truth}
    sums = minimal_sets(inputs, complement)
    everything = frozenset(inputs)
    for kind, groups in (("AOI", products), ("OAI", sums)):
        disjoint = sum(len(group) for group in groups) == len(everything) and frozenset().union(*groups) == everything
        if disjoint and len(groups) >= 2 and max(len(group) for group in groups) >= 2:
            return kind, sorted(sorted(group) for group in groups)
    return None


def classify(cell):
    name = cell["name"]
    match = re.fullmatch(re.escape(PREFIX) + r"(\w+?)_(\d+)", name)
    if not match or cell["sequential"]:
        return None
    family, drive = match[1], int(match[2])
    inputs = sorted(pin for pin, group in cell["pins"].items() if group["attributes"].get("direction") == "input")
    outputs = [(pin, group["attributes"]["function"]) for pin, group in cell["pins"].items()
               if group["attributes"].get("direction") == "output" and "function" in group["attributes"]]
    if len(outputs) != 1:
        return None
    output, function = outputs[0]
    tree = parse_function(function)
    used = sorted(pins_of(tree))
    if not used or set(used) - set(inputs):
        return None
    if len(used) == 1:
        values = [evaluate(tree, {used[0]: value}) for value in (False, True)]
        kind = {(False, True): "buffer", (True, False): "inverter"}.get(tuple(values))
        if kind is None:
            return None
        if family.startswith("dlygate") and kind == "buffer":
            return CLASSES[0], drive, 1, f"delay gate ({output} = {used[0]})"
        # the Liberty marks no clock cells, so a clock cell is one of the clk families (clkbuf, clkinv,
        # clkinvlp, clkdlybuf4s, lpflow_clkbufkapwr, lpflow_clkinvkapwr) whose function is a buffer or inverter
        if "clk" in family:
            return CLASSES[1], drive, 1, f"clock {kind} ({family}, {output} = {'' if kind == 'buffer' else '!'}{used[0]})"
        return None
    structure = inverted_structure(used, tree)
    if structure is None:
        return None
    kind, groups = structure
    joiner = "&" if kind == "AOI" else "|"
    terms = " ".join("(" + joiner.join(group) + ")" for group in groups)
    return CLASSES[2], drive, len(used), f"{len(used)}-input {kind} of {terms}"


def select_banned(liberty):
    cells = read_liberty(liberty)
    banned, kept = [], []
    for name in sorted(cells):
        found = classify(cells[name])
        if found is None:
            continue
        cell_class, drive, inputs, reason = found
        if cell_class == CLASSES[0]:
            banned.append((name, cell_class, f"{reason}, drive {drive}"))
        elif drive != 1:
            # drive 0 is weaker than drive 1 but is not drive 1, so the update leaves it allowed
            if drive == 0 and (cell_class == CLASSES[1] or inputs in (3, 4)):
                kept.append((name, cell_class, f"{reason}, drive 0"))
        elif cell_class == CLASSES[1] or inputs in (3, 4):
            banned.append((name, cell_class, f"{reason}, drive 1"))
        else:
            kept.append((name, cell_class, f"{reason}, drive 1, more than four inputs"))
    for cell_class in CLASSES:
        if not any(entry[1] == cell_class for entry in banned):
            raise KitError(f"no {cell_class} found to ban in {liberty}")
    return banned, kept


# layer rc

def scale_layer_rc(source, target):
    lines = []
    seen = set()
    for line in source.read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        if words[0] == "set_layer_rc" and "-layer" in words and "-capacitance" in words:
            layer = words[words.index("-layer") + 1]
            if layer in CAP_FACTORS:
                index = words.index("-capacitance") + 1
                words[index] = f"{float(words[index]) * CAP_FACTORS[layer]:.6g}"
                seen.add(layer)
        lines.append(" ".join(words))
    missing = sorted(set(CAP_FACTORS) - seen)
    if missing:
        raise KitError(f"{source} gives no capacitance for {missing}")
    target.write_text(f"# written by scripts/kit_update.py from {source}\n" + "\n".join(lines) + "\n")
    return sorted(seen)


# openrcx rules

def routing_layers(tech_lef):
    layers = []
    name = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            layers.append({"name": name, "width": None})
        elif name and layers and layers[-1]["name"] == name and words[:1] == ["WIDTH"] and len(words) >= 2:
            if layers[-1]["width"] is None:
                layers[-1]["width"] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
    return layers


def scale_rules(source, target, layers):
    # Metal N of the rules is routing level N of the technology LEF (li1 is level 1 on sky130). In every table of a
    # wire on level N the second and third columns are its coupling and fringe capacitance, the fourth its resistance.
    # RESOVER tables hold two distances and a resistance, so they stay as they are.
    factor_of_level = {level: CAP_FACTORS.get(layer["name"], 1.0) for level, layer in enumerate(layers, 1)}
    out = []
    level = table = None
    in_dist = False
    scaled = {}
    for number, line in enumerate(source.read_text().splitlines(), 1):
        words = line.split()
        header = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b.*", line.strip())
        if in_dist:
            if words == ["END", "DIST"]:
                in_dist = False
            elif len(words) == 4:
                if table != "RESOVER" and factor_of_level[level] != 1.0:
                    factor = factor_of_level[level]
                    words[1] = f"{float(words[1]) * factor:.6g}"
                    words[2] = f"{float(words[2]) * factor:.6g}"
                    scaled[level] = scaled.get(level, 0) + 1
                    line = " ".join(words)
            else:
                raise KitError(f"{source} line {number}: a table row needs four numbers: {line}")
        elif header:
            level = int(header[1])
            if level not in factor_of_level:
                raise KitError(f"{source} line {number}: Metal {level} is no routing level of the technology LEF")
            table = header[2]
        elif words[:2] == ["DIST", "count"]:
            in_dist = True
            width = float(words[words.index("width") + 1])
            if abs(width - layers[level - 1]["width"]) > 1e-6:
                raise KitError(f"{source} line {number}: Metal {level} has width {width}, "
                               f"not that of {layers[level - 1]['name']}")
        elif words[:1] == ["LayerCount"]:
            if int(words[1]) != len(layers):
                raise KitError(f"{source} counts {words[1]} layers, the technology LEF {len(layers)} routing layers")
        elif not (not words or words[0] in ("Extraction", "DIAGMODEL", "DensityRate", "DensityModel", "WIDTH")
                  or words[:2] == ["END", "DensityModel"]):
            raise KitError(f"{source} line {number} is not understood: {line}")
        out.append(line)
    expected = {level for level, factor in factor_of_level.items() if factor != 1.0}
    if set(scaled) != expected:
        raise KitError(f"{source}: no capacitance rows scaled on levels {sorted(expected - set(scaled))}")
    target.write_text("\n".join(out) + "\n")


def compare_rules(source, target, layers):
    # every value must be the original times the factor of its level, within the rounding to six digits
    worst = 0.0
    level = None
    resistance_table = in_dist = False
    before_lines, after_lines = source.read_text().splitlines(), target.read_text().splitlines()
    if len(before_lines) != len(after_lines):
        raise KitError(f"{target} has {len(after_lines)} lines, {source} {len(before_lines)}")
    for before, after in zip(before_lines, after_lines):
        old, new = before.split(), after.split()
        header = re.fullmatch(r"Metal (\d+) .*", before.strip())
        if header:
            level = int(header[1])
            resistance_table = "RESOVER" in before
        if old[:2] == ["DIST", "count"]:
            in_dist = True
        elif old == ["END", "DIST"]:
            in_dist = False
        elif in_dist:
            factor = 1.0 if resistance_table else CAP_FACTORS.get(layers[level - 1]["name"], 1.0)
            for column in range(4):
                expected = float(old[column]) * (factor if column in (1, 2) else 1.0)
                if abs(float(new[column]) - expected) > 1e-5 * abs(expected) + 1e-12:
                    raise KitError(f"{target}: {after} is not {before} scaled by {factor}")
                if expected:
                    worst = max(worst, abs(float(new[column]) / expected - 1))
            continue
        if old != new:
            raise KitError(f"{target}: line '{after}' differs from '{before}'")
    return worst


# extraction of one net per layer

def write_probe(tech_lef, layers, folder):
    # each layer gets a patch of its own, three wires at the layer pitch and an isolated fourth, 40 um long in the
    # preferred direction, and the middle wire is measured
    lef = tech_lef.read_text()
    pins, nets = [], []
    for index, layer in enumerate(layers):
        block = re.search(rf"^LAYER {layer['name']}\s*$(.*?)^END {layer['name']}\s*$", lef, re.M | re.S)
        pitch = float(re.search(r"^\s*PITCH\s+([\d.]+)", block[1], re.M)[1])
        vertical = re.search(r"^\s*DIRECTION\s+VERTICAL", block[1], re.M) is not None
        origin = 20000 + 60000 * index
        half = round(layer["width"] * 500)
        for wire, offset in enumerate((0, 1, 2, 8)):
            net = f"{layer['name']}_{wire}"
            across = origin + round(offset * pitch * 1000)
            ends = [(across, origin), (across, origin + 40000)] if vertical else \
                [(origin, across), (origin + 40000, across)]
            for end, (x, y) in zip("ab", ends):
                pins.append(f"- {net}_{end} + NET {net} + DIRECTION INPUT + USE SIGNAL\n"
                            f"  + LAYER {layer['name']} ( {-half} {-half} ) ( {half} {half} ) + FIXED ( {x} {y} ) N ;")
            (x1, y1), (x2, y2) = ends
            second = f"( * {y2} )" if vertical else f"( {x2} * )"
            nets.append(f"- {net} ( PIN {net}_a ) ( PIN {net}_b ) + USE SIGNAL\n"
                        f"  + ROUTED {layer['name']} ( {x1} {y1} ) {second} ;")
    size = 60000 * len(layers) + 40000
    text = "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN rc_probe ;",
        "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {size} {size} ) ;",
        f"PINS {len(pins)} ;", *pins, "END PINS", f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])
    (folder / "rc_probe.def").write_text(text)


def extract_probe(setup, layers, folder, scaled_rules):
    folder.mkdir(parents=True, exist_ok=True)
    write_probe(setup["tech_lef"], layers, folder)
    runs = []
    commands = [f"read_lef {setup['tech_lef']}", f"read_def {folder / 'rc_probe.def'}",
                "define_process_corner -ext_model_index 0 X"]
    for corner in sorted(setup["rc_rules"]):
        for kind, rules in (("present", setup["rc_rules"][corner]), ("update", scaled_rules[corner])):
            spef = folder / f"{corner}_{kind}.spef"
            spef.unlink(missing_ok=True)
            commands += [f"extract_parasitics -ext_model_file {rules}", f"write_spef {spef}"]
            runs.append((corner, kind, spef))
    script = folder / "rc_probe.tcl"
    script.write_text("\n".join(commands) + "\n")
    log = folder / "rc_probe.log"
    with open(log, "w") as channel:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], stdout=channel,
                                    stderr=subprocess.STDOUT, timeout=600)
        except FileNotFoundError:
            raise KitError("openroad is not installed")
        except subprocess.TimeoutExpired:
            raise KitError(f"the extraction probe ran out of time, see {log}")
    if result.returncode:
        raise KitError(f"the extraction probe failed, see {log}")
    totals = {}
    for corner, kind, spef in runs:
        if not spef.is_file():
            raise KitError(f"the extraction probe wrote no {spef}")
        text = spef.read_text()
        names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
        unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(FF|PF)", text, re.M)
        scale = float(unit[1]) * (1000.0 if unit[2] == "PF" else 1.0)
        for key, total in re.findall(r"^\*D_NET \*?(\S+) ([\d.eE+-]+)", text, re.M):
            totals[(corner, kind, names.get(key, key))] = float(total) * scale
    rows = []
    for corner in sorted(setup["rc_rules"]):
        for layer in layers:
            net = f"{layer['name']}_1"
            before, after = totals.get((corner, "present", net)), totals.get((corner, "update", net))
            if not before or not after:
                raise KitError(f"the extraction probe gave no capacitance for {net} at {corner}")
            expected = CAP_FACTORS.get(layer["name"], 1.0)
            rows.append((corner, layer["name"], before, after, after / before, expected))
    return rows


def check_ratios(rows):
    print(f"{'corner':14s} {'layer':6s} {'present fF':>10s} {'update fF':>10s} {'ratio':>7s} {'factor':>7s}")
    failures = []
    for corner, layer, before, after, ratio, expected in rows:
        verdict = "" if abs(ratio - expected) <= TOLERANCE else "  MISS"
        print(f"{corner:14s} {layer:6s} {before:10.4f} {after:10.4f} {ratio:7.4f} {expected:7.2f}{verdict}")
        if verdict:
            failures.append(f"{layer} at {corner}")
    if failures:
        raise KitError(f"extracted capacitance is off its factor by more than {TOLERANCE:.1%} on " + ", ".join(failures))


# each check must fail on a bad input

def selftest(setup, out):
    folder = out / "selftest"
    folder.mkdir(parents=True, exist_ok=True)
    layers = routing_layers(setup["tech_lef"])
    liberty = setup["cell_lib"]["tt_025C_1v80"]
    rules = setup["rc_rules"]["ss_100C_1v60"]
    renamed = folder / "no_delay_gates.lib"
    renamed.write_text(liberty.read_text().replace(f'cell ("{PREFIX}dlygate', f'cell ("{PREFIX}renamed'))
    scaled = folder / rules.name
    scale_rules(rules, scaled, layers)
    original = rules.read_text().splitlines()
    lines = scaled.read_text().splitlines()
    row = lines.index("Metal 4 OVER 0") + 2
    words = lines[row].split()
    words[1] = original[row].split()[1]
    lines[row] = " ".join(words)
    scaled.write_text("\n".join(lines) + "\n")
    cases = [
        ("a Liberty without delay gates", "no delay gate", lambda: select_banned(renamed)),
        ("a met3 capacitance left unscaled", "is not", lambda: compare_rules(rules, scaled, layers)),
        ("the present rules given as the update", "off its factor",
         lambda: check_ratios(extract_probe(setup, layers, folder / "rc_probe", setup["rc_rules"]))),
    ]
    passed = []
    for name, symptom, case in cases:
        try:
            case()
        except KitError as error:
            if symptom not in str(error):
                raise KitError(f"{name} failed for another reason: {error}")
            print(f"selftest: {name} fails as it must: {error}")
            continue
        passed.append(name)
    if passed:
        raise KitError("the checks passed " + ", ".join(passed))
    print("selftest: every bad input failed")


def flow_path(path):
    relative = os.path.relpath(path.absolute(), REPOSITORY)
    return path.absolute() if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build/kit_update")
    parser.add_argument("--inputs", action="store_true", help="print the kit files read and stop")
    parser.add_argument("--selftest", action="store_true", help="show that each check fails on a bad input")
    parser.add_argument("--table", action="store_true", help="print the banned cells as a table for the plan")
    arguments = parser.parse_args()
    try:
        setup = read_setup()
        files = input_files(setup)
        if arguments.inputs:
            print(" ".join(str(path) for path in files))
            return 0
        if arguments.table:
            banned, _ = select_banned(setup["cell_lib"]["tt_025C_1v80"])
            print(".. list-table::\n   :header-rows: 1\n\n   * - Cell\n     - Class\n     - Function and drive")
            for name, cell_class, reason in banned:
                print(f"   * - ``{name[len(PREFIX):]}``\n     - {cell_class}\n     - {reason}")
            return 0
        out = arguments.out
        out.mkdir(parents=True, exist_ok=True)
        if arguments.selftest:
            selftest(setup, out)
            return 0
        (out / "kit.tcl").unlink(missing_ok=True)

        # banned cells
        liberty = setup["cell_lib"]["tt_025C_1v80"]
        banned, kept = select_banned(liberty)
        for path in setup["cell_lib"].values():
            if path != liberty:
                text = path.read_text()
                missing = [name for name, _, _ in banned if f'cell ("{name}")' not in text]
                if missing:
                    raise KitError(f"{path} lacks the banned cells {missing}")
        print(f"banned cells, from {liberty}:")
        for name, cell_class, reason in banned:
            print(f"  {name:40s} {cell_class}: {reason}")
        print("allowed although alike:")
        for name, cell_class, reason in kept:
            print(f"  {name:40s} {cell_class}: {reason}")
        (out / "banned_cells.txt").write_text("".join(f"{name}\n" for name, _, _ in banned))
        (out / "ban_reasons.txt").write_text(
            "".join(f"{name} banned {cell_class}: {reason}\n" for name, cell_class, reason in banned)
            + "".join(f"{name} allowed {cell_class}: {reason}\n" for name, cell_class, reason in kept))

        # layer rc for placement, repair and routing estimates
        layer_rc = out / setup["layer_rc"].name
        scaled_layers = scale_layer_rc(setup["layer_rc"], layer_rc)
        print(f"{layer_rc}: capacitance of {' '.join(scaled_layers)} scaled")

        # extraction rules
        layers = routing_layers(setup["tech_lef"])
        if not layers or any(layer["width"] is None for layer in layers):
            raise KitError(f"{setup['tech_lef']} gives no routing layers with widths")
        scaled_rules = {}
        for corner, rules in sorted(setup["rc_rules"].items()):
            target = out / rules.name
            scale_rules(rules, target, layers)
            worst = compare_rules(rules, target, layers)
            print(f"{target}: for {corner}, values within {worst:.1e} of the factors")
            scaled_rules[corner] = target

        # one net on each layer, both rule sets
        rows = extract_probe(setup, layers, out / "rc_probe", scaled_rules)
        (out / "rc_ratio.txt").write_text("corner layer present_ff update_ff ratio factor\n" + "".join(
            f"{corner} {layer} {before:.4f} {after:.4f} {ratio:.4f} {expected:.2f}\n"
            for corner, layer, before, after, ratio, expected in rows))
        check_ratios(rows)

        # override file, written last so that make sees it only after every check passed
        lines = [f"# written by scripts/kit_update.py from {liberty}, {setup['layer_rc']} and the kit's OpenRCX rules",
                 "lappend dont_use " + " ".join(name for name, _, _ in banned),
                 f"set layer_rc {flow_path(layer_rc)}"]
        for corner, target in sorted(scaled_rules.items()):
            lines.append(f"set rc_rules({corner}) {flow_path(target)}")
        (out / "kit.tcl").write_text("\n".join(lines) + "\n")
        print(f"{out / 'kit.tcl'}: {len(banned)} cells banned, scaled RC for {len(scaled_rules)} corners")
    except KitError as error:
        print(f"kit update FAILED: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
