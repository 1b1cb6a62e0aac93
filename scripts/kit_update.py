#!/usr/bin/env python3
# =============================================================================
# kit_update.py -- kit update's banned cells, Liberty and wire RC
# =============================================================================
#
# Run from the repository root as
#   python3 scripts/kit_update.py OUT
# It reads the installed kit where flow/settings.tcl names it and writes to
# OUT: banned.txt, dont_use.tcl, the three corners' cell Liberty with the
# banned cells marked dont_use, layer_rc.tcl (the flow's wire RC script,
# flow/settings.tcl's rc_script, with capacitance scaled),
# rcx/IHP_rcx_patterns.rules and kit_update.rpt. --liberty, --rules and
# --rc replace one input, for tests. Exits with 1 when a cell class or a
# layer is not found.

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow/settings.tcl"


def repo_path(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# The specification's late kit update
# Capacitance factors by layer; layers not named here keep their values.
CAP_FACTORS = {
    "Metal1": 1.10,
    "Metal2": 1.10,
    "Metal3": 1.10,
    "Metal4": 1.10,
    "Metal5": 1.10,
    "TopMetal1": 1.05,
}
# set_wire_rc stands for the signal layers, Metal1 to Metal5.
WIRE_RC_FACTOR = 1.10
# Layers that the wire RC script must give: the signal layers.
RC_REQUIRED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Delay comparison point of the slowest delay gate
COMPARE_SLEW_NS = 0.10
COMPARE_LOAD_PF = 0.010
# A non-inverting one-input cell is a delay cell when its delay at the
# comparison point is more than this many times the fastest such cell's.
# In this kit the buffers lie within 1.25 times of the fastest, the delay
# gates 2.1 to 4.8 times above it.
DELAY_CELL_RATIO = 1.6
# The five-input AND-OR-invert cells
AOI_INPUTS = 5

CORNER_ORDER = ["slow", "typical", "fast"]


class KitUpdateError(Exception):
    pass


# =============================================================================
# Kit paths
# =============================================================================

def kit_paths():
    # flow/settings.tcl is plain Tcl; tclsh gives its variables.
    script = (
        f"source {{{SETTINGS}}}\n"
        "foreach corner $corners { puts \"lib $corner $stdcell_lib($corner)\" }\n"
        "puts \"platform $platform_dir\"\n"
        "puts \"rc $rc_script\"\n"
        "puts \"tech_lef $tech_lef\"\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True,
                            text=True, cwd=ROOT)
    if result.returncode != 0:
        raise KitUpdateError(f"tclsh could not read {SETTINGS}: {result.stderr.strip()}")
    paths = {"lib": {}}
    # A relative path in the settings counts from the repository root.
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[0] == "lib":
            paths["lib"][fields[1]] = ROOT / fields[2]
        else:
            paths[fields[0]] = ROOT / fields[1]
    if sorted(paths["lib"]) != sorted(CORNER_ORDER):
        raise KitUpdateError(f"flow/settings.tcl names corners {sorted(paths['lib'])}, "
                             f"expected {CORNER_ORDER}")
    paths["rules"] = paths["platform"] / "IHP_rcx_patterns.rules"
    return paths


# =============================================================================
# Liberty
# =============================================================================

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise KitUpdateError(f"{path}: unbalanced braces at token {position}")
            position += 1
            continue
        if position + 1 >= count:
            raise KitUpdateError(f"{path}: unparsed end at token {position}")
        following = tokens[position + 1]
        if following == ":":
            # Simple attribute
            end = tokens.index(";", position)
            if any(item in "{}" for item in tokens[position + 2:end]):
                raise KitUpdateError(f"{path}: attribute {token} has no closing semicolon")
            value = " ".join(tokens[position + 2:end]).strip('"')
            stack[-1].attrs[token] = value
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < count else ";"
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                # Complex attribute, such as index_1 ("...") or values (...)
                stack[-1].attrs[token] = args
                position = close + 2 if after == ";" else close + 1
        else:
            raise KitUpdateError(f"{path}: unparsed token {token!r} before {following!r}")
    if len(stack) != 1:
        raise KitUpdateError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise KitUpdateError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def unit_scale(library):
    # Figures in ns and pF whatever units the file declares
    time_unit = library.attrs.get("time_unit", "1ns")
    match = re.fullmatch(r"(\d+(?:\.\d+)?)(ns|ps)", time_unit)
    if not match:
        raise KitUpdateError(f"unknown time_unit {time_unit}")
    time_scale = float(match.group(1)) * (1.0 if match.group(2) == "ns" else 1e-3)
    load_unit = library.attrs.get("capacitive_load_unit", ["1", "pf"])
    cap_scale = float(load_unit[0]) * {"pf": 1.0, "ff": 1e-3}[load_unit[1].lower()]
    return time_scale, cap_scale


def numbers(text_list):
    return [float(item) for text in text_list for item in text.replace(",", " ").split()]


def table_value(table, template, slew, load):
    # Bilinear interpolation, extrapolated at the edges as timers do
    variables = {
        "1": template.attrs.get("variable_1"),
        "2": template.attrs.get("variable_2"),
    }
    index = {key: numbers(table.attrs.get(f"index_{key}", template.attrs.get(f"index_{key}", [])))
             for key in variables}
    values = numbers(table.attrs["values"])
    if variables["1"] == "input_net_transition":
        slews, loads, slew_first = index["1"], index["2"], True
    elif variables["1"] == "total_output_net_capacitance":
        slews, loads, slew_first = index["2"], index["1"], False
    else:
        raise KitUpdateError(f"table template {template.args} has variable_1 {variables['1']}")
    if len(values) != len(slews) * len(loads):
        raise KitUpdateError(f"table of {len(values)} values for {len(slews)} x {len(loads)} points")

    def value(slew_index, load_index):
        if slew_first:
            return values[slew_index * len(loads) + load_index]
        return values[load_index * len(slews) + slew_index]

    def bracket(axis, point):
        upper = 1
        while upper < len(axis) - 1 and axis[upper] < point:
            upper += 1
        lower = upper - 1
        return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])

    s0, s1, fs = bracket(slews, slew)
    l0, l1, fl = bracket(loads, load)
    low = value(s0, l0) + (value(s0, l1) - value(s0, l0)) * fl
    high = value(s1, l0) + (value(s1, l1) - value(s1, l0)) * fl
    return low + (high - low) * fs


def pin_direction(pin):
    return pin.attrs.get("direction")


def cell_delay(library, cell, output, input_name, slew_ns, load_pf):
    # Worst of rise and fall from input_name to output, in ns
    time_scale, cap_scale = unit_scale(library)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    delays = []
    for timing in output.find("timing"):
        if timing.attrs.get("related_pin") != input_name:
            continue
        for kind in ("cell_rise", "cell_fall"):
            for table in timing.find(kind):
                template = templates.get(table.args[0])
                if template is None:
                    raise KitUpdateError(f"{cell.args[0]}: no template {table.args[0]}")
                delays.append(time_scale * table_value(
                    table, template, slew_ns / time_scale, load_pf / cap_scale))
    if not delays:
        raise KitUpdateError(f"{cell.args[0]}: no delay table from {input_name}")
    return max(delays)


def split_top(expression, operator):
    # Split at operator outside parentheses
    parts, depth, start = [], 0, 0
    for position, char in enumerate(expression):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == operator and depth == 0:
            parts.append(expression[start:position])
            start = position + 1
    parts.append(expression[start:])
    return parts


def strip_parens(expression):
    while expression.startswith("(") and expression.endswith(")"):
        depth = 0
        for position, char in enumerate(expression):
            depth += {"(": 1, ")": -1}.get(char, 0)
            if depth == 0 and position < len(expression) - 1:
                return expression
        expression = expression[1:-1]
    return expression


def is_and_or_invert(function, inputs):
    # !(P1 + P2 + ...), each P a product of plain inputs, each input once,
    # with at least two terms and at least one product of two or more
    expression = function.replace(" ", "").replace("|", "+").replace("&", "*")
    if not expression.startswith("!"):
        return False
    expression = strip_parens(expression[1:])
    terms = [strip_parens(term) for term in split_top(expression, "+")]
    if len(terms) < 2:
        return False
    literals = []
    for term in terms:
        factors = [strip_parens(factor) for factor in split_top(term, "*")]
        if not all(re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", factor) for factor in factors):
            return False
        literals.extend(factors)
    widest = max(len(split_top(term, "*")) for term in terms)
    return widest >= 2 and sorted(literals) == sorted(inputs)


def drive_of(cell):
    # The kit names each size footprint_drive: sg13g2_buf_1 is footprint buf, drive 1.
    name = cell.args[0]
    footprint = cell.attrs.get("cell_footprint")
    match = re.search(r"_(\d+)$", name)
    if footprint is None or match is None or not name[:match.start()].endswith(footprint):
        return None
    return int(match.group(1))


class Lines(list):
    # Lines of the report, printed as they come so that a failure shows them
    def append(self, line):
        print(line)
        super().append(line)


def find_banned(library, path):
    lines = Lines()
    lines.append(f"Liberty searched: {path}")
    lines.append(f"comparison point: input slew {COMPARE_SLEW_NS:.3f} ns, load {COMPARE_LOAD_PF:.3f} pF")
    one_input = []
    aoi = []
    for cell in library.find("cell"):
        pins = cell.find("pin")
        inputs = [pin.args[0] for pin in pins if pin_direction(pin) == "input"]
        outputs = [pin for pin in pins if pin_direction(pin) == "output"]
        if len(outputs) != 1 or cell.find("ff") or cell.find("latch") or cell.find("statetable"):
            continue
        output = outputs[0]
        function = output.attrs.get("function", "").replace(" ", "")
        if "three_state" in output.attrs:
            continue
        if len(inputs) == 1 and strip_parens(function) == inputs[0]:
            delay = cell_delay(library, cell, output, inputs[0], COMPARE_SLEW_NS, COMPARE_LOAD_PF)
            # Delay per pF of added load, the cell's output resistance in kohm
            slope = (cell_delay(library, cell, output, inputs[0], COMPARE_SLEW_NS, COMPARE_LOAD_PF + 0.05)
                     - delay) / 0.05
            one_input.append((cell.args[0], delay, slope, drive_of(cell)))
        elif len(inputs) == AOI_INPUTS and is_and_or_invert(function, inputs):
            aoi.append((cell.args[0], function))

    if not one_input:
        raise KitUpdateError("no non-inverting one-input cell (function Y = A) in the Liberty")
    fastest = min(delay for name, delay, slope, drive in one_input)
    delay_cells = [entry for entry in one_input if entry[1] > DELAY_CELL_RATIO * fastest]
    buffers = [entry for entry in one_input if entry[1] <= DELAY_CELL_RATIO * fastest]
    lines.append("")
    lines.append(f"non-inverting one-input cells (delay cell above {DELAY_CELL_RATIO} x "
                 f"the fastest, {fastest:.4f} ns)")
    lines.append(f"  {'cell':24s} {'delay ns':>9s} {'kohm':>7s} {'drive':>5s}  class")
    for name, delay, slope, drive in sorted(one_input, key=lambda entry: entry[1]):
        kind = "delay cell" if delay > DELAY_CELL_RATIO * fastest else "buffer"
        lines.append(f"  {name:24s} {delay:9.4f} {slope:7.2f} {str(drive):>5s}  {kind}")

    if not delay_cells:
        raise KitUpdateError("no delay cell: no one-input cell is slower than "
                             f"{DELAY_CELL_RATIO} x {fastest:.4f} ns")
    slowest = max(delay_cells, key=lambda entry: entry[1])
    weak_buffers = [entry for entry in buffers if entry[3] == 1]
    if not weak_buffers:
        raise KitUpdateError("no drive-1 buffer among " + ", ".join(entry[0] for entry in buffers))
    if not aoi:
        raise KitUpdateError(f"no {AOI_INPUTS}-input AND-OR-invert cell among the "
                             f"{len(library.find('cell'))} cells of the Liberty")

    lines.append("")
    lines.append(f"slowest delay gate: {slowest[0]} ({slowest[1]:.4f} ns)")
    lines.append("drive-1 buffers: " + ", ".join(
        f"{name} ({slope:.2f} kohm)" for name, delay, slope, drive in weak_buffers))
    lines.append(f"{AOI_INPUTS}-input AND-OR-invert cells: " + ", ".join(
        f"{name} ({function})" for name, function in aoi))
    banned = [slowest[0]] + [entry[0] for entry in weak_buffers] + [name for name, function in aoi]
    return banned, lines


def mark_dont_use(source, target, banned):
    # The cell group's first line gets the attribute, the rest is copied.
    text = source.read_text()
    for name in banned:
        pattern = re.compile(r"^([ \t]*)cell[ \t]*\([ \t]*\"?" + re.escape(name) + r"\"?[ \t]*\)[ \t]*\{[^\n]*\n",
                             re.M)
        matches = pattern.findall(text)
        if len(matches) != 1:
            raise KitUpdateError(f"{source}: {len(matches)} cell groups named {name}")
        text = pattern.sub(lambda match: match.group(0) + match.group(1) + "  dont_use : true ;\n",
                           text)
    target.write_text(text)
    # Read back: the copy parses and each banned cell carries the attribute
    copy = read_liberty(target)
    for cell in copy.find("cell"):
        if cell.args[0] in banned and cell.attrs.get("dont_use") != "true":
            raise KitUpdateError(f"{target}: {cell.args[0]} lacks dont_use")
    return len(copy.find("cell"))


# =============================================================================
# Wire RC estimates
# =============================================================================

RC_COMMAND = re.compile(r"^\s*(set_layer_rc|set_wire_rc)\s+(.*)$")


def scaled_number(value, factor):
    return f"{float(value) * factor:.6g}"


def layer_rc(path):
    # The source is named from the repository root, so that the file, and
    # the ECO stage's content hash, do not change with the checkout's folder
    lines = [f"# Generated by scripts/kit_update.py from {repo_path(path)}; do not edit.",
             "# Capacitance scaled by the specification's late kit update.", ""]
    report = []
    found = set()
    for line in path.read_text().splitlines():
        match = RC_COMMAND.match(line)
        if not match:
            continue
        command, rest = match.groups()
        # Options with a value, and flags such as -signal and -clock
        words = rest.split()
        options = {}
        position = 0
        while position < len(words):
            if position + 1 < len(words) and not words[position + 1].startswith("-"):
                options[words[position]] = words[position + 1]
                position += 2
            else:
                options[words[position]] = None
                position += 1
        factor = 1.0
        if command == "set_layer_rc" and "-layer" in options:
            layer = options["-layer"]
            found.add(layer)
            factor = CAP_FACTORS.get(layer, 1.0)
        elif command == "set_wire_rc":
            factor = WIRE_RC_FACTOR
        if "-capacitance" in options and factor != 1.0:
            scaled = scaled_number(options["-capacitance"], factor)
            target = options.get("-layer") or words[0]
            report.append(f"  {command} {target}: {options['-capacitance']} x {factor:.2f} = {scaled}")
            options["-capacitance"] = scaled
        lines.append(" ".join([command] + [key if value is None else f"{key} {value}"
                                           for key, value in options.items()]))
    missing = [layer for layer in RC_REQUIRED_LAYERS if layer not in found]
    if missing:
        raise KitUpdateError(f"{path}: no set_layer_rc for {', '.join(missing)}")
    for layer in CAP_FACTORS:
        if layer not in found:
            report.append(f"  {layer}: no set_layer_rc in {path.name}; the estimator holds 0 "
                          "for it and the flow routes no signal on it")
    return "\n".join(lines) + "\n", report


# =============================================================================
# Extraction rules
# =============================================================================

# Rules format (OpenRCX): one table per "Metal N KIND ..." header, N the
# routing level. RESOVER tables hold resistance: their first three columns
# are spacings and are copied unchanged. In OVER, UNDER, OVERUNDER and
# DIAGUNDER tables each row is spacing, coupling, fringe, resistance.
# Coupling is to the neighbour on the same layer; fringe and the diagonal
# entries are to the planes and wires of other layers. The extractor
# charges every entry of a "Metal N" table to the wire on level N, so
# both columns are scaled by level N's factor, cross-layer entries too.
# Each layer's wire capacitance then rises by exactly its factor; a
# TopMetal2 table, which couples to TopMetal1, stays unchanged.
TABLE_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)( \d+)?")


def routing_layers(tech_lef):
    # Routing levels of the technology LEF, bottom first
    names = []
    current = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";" and len(words) == 2:
            current = words[1]
        elif current and words[:2] == ["TYPE", "ROUTING"]:
            names.append(current)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == current:
            current = None
    return names


def scale_rules(path, tech_lef):
    levels = routing_layers(tech_lef)
    if not levels:
        raise KitUpdateError(f"{tech_lef}: no routing layer")
    lines = path.read_text().splitlines()
    counts = {layer: 0 for layer in CAP_FACTORS}
    changed = {layer: 0 for layer in CAP_FACTORS}
    tables = {layer: 0 for layer in CAP_FACTORS}
    layer_count = None
    factor = None
    layer = None
    in_table = False
    output = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["LayerCount"]:
            layer_count = int(words[1])
        header = TABLE_HEADER.match(line)
        if header:
            level = int(header.group(1))
            if level > len(levels):
                raise KitUpdateError(f"{path}:{number}: level {level} beyond the LEF's "
                                     f"{len(levels)} routing layers")
            layer = levels[level - 1]
            scaled_kind = header.group(2) != "RESOVER"
            factor = CAP_FACTORS.get(layer) if scaled_kind else None
            if factor is not None and header.group(3):
                tables[layer] += 1
        elif words[:1] == ["DIST"] and words[1:2] == ["count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and factor is not None:
            if len(words) != 4:
                raise KitUpdateError(f"{path}:{number}: table row of {len(words)} columns")
            values = [float(word) for word in words]
            if values[1] != 0.0 or values[2] != 0.0:
                changed[layer] += 1
            counts[layer] += 1
            line = " ".join([words[0], scaled_number(words[1], factor),
                             scaled_number(words[2], factor), words[3]])
        output.append(line)
    if layer_count is None:
        raise KitUpdateError(f"{path}: no LayerCount line")
    missing = [name for name in CAP_FACTORS if tables[name] == 0]
    if missing:
        raise KitUpdateError(f"{path}: no capacitance table for {', '.join(missing)}")
    report = [f"  {'layer':10s} {'level':>5s} {'factor':>6s} {'tables':>6s} {'rows':>6s} {'non-zero':>8s}"]
    for name in CAP_FACTORS:
        report.append(f"  {name:10s} {levels.index(name) + 1:5d} {CAP_FACTORS[name]:6.2f} "
                      f"{tables[name]:6d} {counts[name]:6d} {changed[name]:8d}")
    report.append(f"  rows scaled {sum(counts.values())}, of which non-zero {sum(changed.values())}; "
                  f"levels unchanged: {', '.join(name for name in levels if name not in CAP_FACTORS)}")
    return "\n".join(output) + "\n", report


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Apply the late kit update to run-time copies of the kit.")
    parser.add_argument("out", type=Path, help="output folder")
    parser.add_argument("--liberty", type=Path, help="slow-corner cell Liberty to search, in place of the kit's")
    parser.add_argument("--rules", type=Path, help="extraction rules, in place of the kit's")
    parser.add_argument("--rc", type=Path, help="wire RC script, in place of the flow's")
    args = parser.parse_args()

    paths = kit_paths()
    search_lib = args.liberty or paths["lib"]["slow"]
    rules = args.rules or paths["rules"]
    rc_script = args.rc or paths["rc"]
    for path in [search_lib, rules, rc_script, paths["tech_lef"], *paths["lib"].values()]:
        if not path.is_file():
            raise KitUpdateError(f"missing kit file {path}")

    # Every figure first, then the files
    banned, cell_lines = find_banned(read_liberty(search_lib), search_lib)
    rc_text, rc_lines = layer_rc(rc_script)
    rules_text, rules_lines = scale_rules(rules, paths["tech_lef"])

    out = args.out
    (out / "rcx").mkdir(parents=True, exist_ok=True)
    (out / "banned.txt").write_text("".join(f"{name}\n" for name in banned))
    (out / "dont_use.tcl").write_text(
        "# Generated by scripts/kit_update.py; cells that the late kit update bans\n"
        f"set_dont_use {{{' '.join(banned)}}}\n")
    lib_lines = []
    for corner in CORNER_ORDER:
        source = paths["lib"][corner]
        cells = mark_dont_use(source, out / source.name, banned)
        lib_lines.append(f"  {corner:8s} {source.name} ({cells} cells, {len(banned)} marked dont_use)")
    (out / "layer_rc.tcl").write_text(rc_text)
    (out / "rcx" / rules.name).write_text(rules_text)

    report = ["kit_update.rpt -- the late kit update applied to the installed kit", ""]
    report += cell_lines
    report += ["", f"banned cells: {' '.join(banned)}", "", "Liberty copies"] + lib_lines
    report += ["", f"wire RC estimates from {repo_path(rc_script)}"] + rc_lines
    report += ["", f"extraction rules from {rules}, levels by {paths['tech_lef'].name}"] + rules_lines
    (out / "kit_update.rpt").write_text("\n".join(report) + "\n")
    for line in report[len(cell_lines) + 2:]:
        print(line)


if __name__ == "__main__":
    try:
        main()
    except KitUpdateError as error:
        print(f"kit_update: {error}", file=sys.stderr)
        sys.exit(1)
