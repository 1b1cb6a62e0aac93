# =============================================================================
# meco_masks.py -- mask layers and untouched nets of a metal-only change
# =============================================================================
#
#   python3 eco/meco_masks.py --start START.def --patched PATCHED.def
#       --final FINAL.def --touched TOUCHED.txt --tech-lef TECH.lef
#
# Compares the DEF of the change (FINAL) with the DEF of its start
# database (START). PATCHED is the DEF after the edits and trims, before
# the routed wires came in; it tells which step changed a net. TOUCHED
# lists the nets that the change touched, one "NET KIND" a line (KIND
# routed, branched, trimmed or trimmed-branched), and the untouched nets
# that it released, "NET released CAUSE". Prints:
#   - whether everything outside the NETS section (cells, fill, pins,
#     supply wires, blockages, rows) is the same text;
#   - for each metal and via layer, whether it changed and how many shapes
#     were added and removed (a via counts once on each of its layers);
#   - each untouched net whose pins or wires changed, with its cause or
#     the step that changed it;
#   - trimmed nets that gained a shape, branched nets that lost one.
# Exits with 1 when a check fails: a section outside NETS differs, a
# layer other than Metal1 to Metal5 and Via1 to Via4 changed, an untouched
# net that was not released changed, a trimmed net gained a shape, a
# branched net lost one, or a touched net is missing.
# Exits with 2 when a file can't be read or holds a statement that is not
# understood.

import argparse
import re
import sys
from collections import Counter

# Layers a metal-only change may alter (specification, section 10.11)
CHANGEABLE = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
# How the change treated each touched net: routed whole, kept with a new
# branch, kept less old branches, or both
KINDS = ("routed", "branched", "trimmed", "trimmed-branched")
ROUTE_START = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    print(f"meco_masks.py: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def lef_layers_and_vias(path):
    """Routing and cut layers in order, the routing ones, and each via's
    rectangles by layer."""
    layers = []
    routing = set()
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0].upper()
        if via is None and layer is None and key == "LAYER" and len(words) == 2:
            layer = words[1]
        elif layer is not None:
            kind = words[1].rstrip(";").upper() if key == "TYPE" and len(words) > 1 else ""
            if kind in ("ROUTING", "CUT"):
                layers.append(layer)
                if kind == "ROUTING":
                    routing.add(layer)
            elif key == "END" and len(words) == 2 and words[1] == layer:
                layer = None
        elif via is None and key == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = Counter()
        elif via is not None:
            if key == "LAYER":
                via_layer = words[1]
            elif key == "RECT":
                if via_layer is None:
                    fail(f"{path}: via {via} has a RECT before its LAYER")
                vias[via][via_layer] += 1
            elif key == "END" and len(words) == 2 and words[1] == via:
                via = None
                via_layer = None
    if not layers or not vias:
        fail(f"{path}: no routing layers or no vias")
    return layers, routing, vias


def def_vias(text, path):
    """Rectangles by layer of each via of the DEF's VIAS section."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return vias
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        if not name or not layers:
            fail(f"{path}: via not understood: {statement[:80]}")
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        vias[name.group(1)] = Counter({layers.group(1): 1, layers.group(2): cuts, layers.group(3): 1})
    return vias


def split_nets(text, path):
    """Text outside NETS, and name -> (pins, routing text) of each net."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end or end.start() < start.end():
        fail(f"{path}: no NETS section")
    outside = text[:start.start()] + text[end.end():]
    nets = {}
    statement = []
    for line in text[start.end():end.start()].splitlines():
        stripped = line.strip()
        if not statement and not stripped.startswith("- "):
            fail(f"{path}: net statement expected, read '{stripped[:60]}'")
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        joined = " ".join(statement)
        statement = []
        name = joined.split()[1]
        route = ROUTE_START.search(joined)
        head = joined if route is None else joined[:route.start()]
        routing = "" if route is None else joined[route.start():].rstrip(";").strip()
        pins = tuple(sorted(PIN.findall(head)))
        if name in nets:
            fail(f"{path}: net {name} twice")
        nets[name] = (pins, routing)
    if statement:
        fail(f"{path}: last net statement has no ';'")
    return outside, nets


def route_shapes(routing, name, via_layers, metals, path):
    """Shapes of one net's routing: (kind, layer or via, coordinates)."""
    shapes = []
    if not routing:
        return shapes
    body = ROUTE_START.sub("", routing, count=1)
    for element in re.split(r"\bNEW\b", body):
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            fail(f"{path}: {name}: empty routing element")
        layer = tokens[0]
        index = 1
        # TAPER: the element has the default width on a net with a rule
        taper = len(tokens) > 1 and tokens[1] == "TAPER"
        if taper:
            index = 2
        x = y = None
        point_ext = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                closing = tokens.index(")", index)
                values = tokens[index + 1:closing]
                if len(values) not in (2, 3):
                    fail(f"{path}: {name}: point not understood in '{element.strip()[:60]}'")
                new_x = x if values[0] == "*" else int(values[0])
                new_y = y if values[1] == "*" else int(values[1])
                ext = values[2] if len(values) == 3 else None
                if x is not None and (new_x, new_y) != (x, y):
                    ends = sorted([(x, y, point_ext), (new_x, new_y, ext)], key=lambda end: end[:2])
                    shapes.append(("wire", layer, ends[0], ends[1], taper))
                x, y, point_ext = new_x, new_y, ext
                index = closing + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fail(f"{path}: {name}: patch not understood in '{element.strip()[:60]}'")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                shapes.append(("rect", layer, (x + dx1, y + dy1, x + dx2, y + dy2), taper))
                index += 7
            elif token in ("TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "MASK", "SHAPE"):
                # TAPER anywhere but first, and the others, do not occur here
                fail(f"{path}: {name}: {token} not handled")
            else:
                if token not in via_layers:
                    fail(f"{path}: {name}: unknown via or keyword {token}")
                if x is None:
                    fail(f"{path}: {name}: via {token} without a point")
                shapes.append(("via", token, (x, y)))
                index += 1
                # The path goes on from the via on its other metal
                others = [other for other in via_layers[token] if other in metals and other != layer]
                if len(others) != 1:
                    fail(f"{path}: {name}: via {token} does not join {layer} to one other metal")
                layer = others[0]
                point_ext = None
    return shapes


def layer_counts(shapes, via_layers):
    counts = Counter()
    for shape in shapes:
        if shape[0] == "via":
            counts.update(via_layers[shape[1]])
        else:
            counts[shape[1]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="mask layers of a metal-only change")
    for option in ("start", "patched", "final", "touched", "tech-lef"):
        parser.add_argument(f"--{option}", required=True)
    args = parser.parse_args()

    layers, metals, via_layers = lef_layers_and_vias(args.tech_lef)
    start_text = read_text(args.start)
    via_layers.update(def_vias(start_text, args.start))
    start_outside, start = split_nets(start_text, args.start)
    del start_text
    patched_outside, patched = split_nets(read_text(args.patched), args.patched)
    final_text = read_text(args.final)
    final_outside, final = split_nets(final_text, args.final)
    del final_text

    touched = {}
    released = {}
    for number, line in enumerate(read_text(args.touched).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 2 and words[1] in KINDS:
            touched[words[0]] = words[1]
        elif len(words) > 2 and words[1] == "released":
            released[words[0]] = " ".join(words[2:])
        else:
            fail(f"{args.touched}:{number}: 'NET KIND' or 'NET released CAUSE' expected: {line[:60]}")

    failures = []
    print("Mask summary of a metal-only change, against its start DEF")
    print(f"start DEF  {args.start}")
    print(f"final DEF  {args.final}")
    print()

    # Everything outside NETS
    outside_same = start_outside == final_outside
    print(f"{'cells, fill, pins, supply wires, rows (outside NETS)':<52} "
          f"{'identical' if outside_same else 'DIFFERENT'}")
    if not outside_same:
        failures.append("the DEF differs outside its NETS section")
    print()

    # Nets
    new_nets = sorted(name for name in final if name not in start)
    missing = sorted(name for name in start if name not in final)
    for name in missing:
        failures.append(f"net {name} missing from the final DEF")
    for name in touched:
        if name not in final:
            failures.append(f"touched net {name} missing from the final DEF")
    untouched = [name for name in start if name not in touched and name in final]
    changed = []
    for name in untouched:
        if final[name] == start[name]:
            continue
        what = "pins" if final[name][0] != start[name][0] else "wires"
        if name in released and what == "wires":
            changed.append((name, what, f"released: {released[name]}", True))
            continue
        if patched.get(name) != start[name]:
            step = "edits and trims, before routing"
        else:
            step = "routed wires brought in"
        changed.append((name, what, step, False))

    # Shapes by net and layer
    added = Counter()
    removed = Counter()
    grown_trimmed = []
    shrunk_branched = []
    for name in sorted(set(start) | set(final)):
        before = Counter(route_shapes(start[name][1], name, via_layers, metals, args.start)) \
            if name in start else Counter()
        after = Counter(route_shapes(final[name][1], name, via_layers, metals, args.final)) \
            if name in final else Counter()
        if before == after:
            continue
        gained = after - before
        lost = before - after
        added.update(layer_counts(gained.elements(), via_layers))
        removed.update(layer_counts(lost.elements(), via_layers))
        if touched.get(name) == "trimmed" and gained:
            grown_trimmed.append(name)
        if touched.get(name) == "branched" and lost:
            shrunk_branched.append(name)

    print(f"{'layer':<12} {'changed':<8} {'added':>8} {'removed':>8}")
    for layer in layers:
        is_changed = added[layer] > 0 or removed[layer] > 0
        print(f"{layer:<12} {'yes' if is_changed else 'no':<8} {added[layer]:>8} {removed[layer]:>8}")
        if is_changed and layer not in CHANGEABLE:
            failures.append(f"layer {layer} changed, outside Metal1 to Metal5")
    print()

    print(f"{'nets in the start DEF':<44} {len(start):>8}")
    print(f"{'nets in the final DEF':<44} {len(final):>8}")
    print(f"{'new nets':<44} {len(new_nets):>8}")
    for kind in KINDS:
        count = sum(1 for how in touched.values() if how == kind)
        print(f"{'touched nets ' + kind:<44} {count:>8}")
    print(f"{'untouched nets':<44} {len(untouched):>8}")
    print(f"{'untouched nets with changed wires':<44} {len(changed):>8}")
    for name, what, step, expected in changed:
        print(f"  {name:<48} {what:<6} {step}")
        if not expected:
            failures.append(f"untouched net {name}: {what} changed in {step}")
    for name in sorted(released):
        if name not in [row[0] for row in changed]:
            print(f"  {name:<48} released, wires as before")
    print(f"{'trimmed nets that gained a shape':<44} {len(grown_trimmed):>8}")
    for name in grown_trimmed:
        print(f"  {name}")
        failures.append(f"trimmed net {name} gained a shape")
    print(f"{'branched nets that lost a shape':<44} {len(shrunk_branched):>8}")
    for name in shrunk_branched:
        print(f"  {name}")
        failures.append(f"branched net {name} lost a shape")
    print()

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"meco_masks: {'every check passed' if not failures else f'{len(failures)} checks failed'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
