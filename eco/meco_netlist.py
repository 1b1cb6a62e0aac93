# =============================================================================
# meco_netlist.py -- netlist changes of a metal-only change, checked
# =============================================================================
#
#   python3 eco/meco_netlist.py START.v CHANGED.v CHANGE_LIST
#
# Compares the changed netlist with release 1.2's kit-update ECO netlist
# pin by pin and lists every pin whose net changed and every new net. The
# change must keep every instance and its master, move exactly the pins
# that the change list's connect and splice lines name, onto the nets they
# name, and add exactly the nets of its net lines. Names are compared
# without the escapes in which Verilog and the database differ. Writes the
# list to standard output. Exits with 1 when the netlists differ from the
# change list, and with 2 when a file can't be read or holds a statement
# that is not understood.

import re
import sys

DECLARATION = re.compile(r"^(module|endmodule|input|output|inout|wire|assign|supply0|supply1)\b")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
WIRE = re.compile(r"^wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)")


def fail(message):
    print(f"meco_netlist.py: {message}", file=sys.stderr)
    sys.exit(2)


def plain(name):
    """A name without Verilog's or the database's escapes."""
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instance -> (master, {pin: net}), and the set of declared wires."""
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    wires = set()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
            continue
        if DECLARATION.match(statement):
            wire = WIRE.match(statement)
            if wire:
                wires.add(plain(wire.group(1)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: statement not understood: {statement[:80]}")
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                # A bus, most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            elif net:
                pins[pin] = plain(net)
        if CONNECTION.sub("", body).replace(",", "").strip():
            fail(f"{path}: connections of {name} not understood")
        if name in instances:
            fail(f"{path}: instance {name} twice")
        instances[name] = (master, pins)
    if modules != 1 or not instances:
        fail(f"{path}: not one flat module with instances")
    return instances, wires


def read_change_list(path):
    """Pins and their new nets, and the new nets, of a change list."""
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    moves = {}
    new_nets = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "connect" and len(words) == 4:
            moves[(plain(words[1]), words[2])] = plain(words[3])
        elif words[0] == "splice" and len(words) == 5:
            moves[(plain(words[1]), words[2])] = plain(words[4])
        elif words[0] == "net" and len(words) == 5:
            new_nets.add(plain(words[1]))
        else:
            fail(f"{path}:{number}: line not understood: {line[:80]}")
    return moves, new_nets


def main():
    if len(sys.argv) != 4:
        fail("usage: meco_netlist.py START.v CHANGED.v CHANGE_LIST")
    start_path, changed_path, list_path = sys.argv[1:]
    start, start_wires = read_netlist(start_path)
    changed, changed_wires = read_netlist(changed_path)
    moves, new_nets = read_change_list(list_path)

    problems = []
    for name in sorted(set(start) ^ set(changed)):
        problems.append(f"instance {name} {'removed' if name in start else 'added'}")
    moved = {}
    for name in sorted(set(start) & set(changed)):
        master, pins = start[name]
        new_master, new_pins = changed[name]
        if new_master != master:
            problems.append(f"instance {name} resized from {master} to {new_master}")
        for pin in sorted(set(pins) | set(new_pins)):
            if pins.get(pin) != new_pins.get(pin):
                moved[(name, pin)] = (pins.get(pin), new_pins.get(pin))

    for key, (old, new) in moved.items():
        if key not in moves:
            problems.append(f"pin {key[0]}/{key[1]} moved from {old} to {new}, not in the change list")
        elif moves[key] != new:
            problems.append(f"pin {key[0]}/{key[1]} on {new}, the change list says {moves[key]}")
    for key, net in moves.items():
        if key not in moved:
            problems.append(f"pin {key[0]}/{key[1]} of the change list not moved to {net}")

    added_nets = set()
    for _, pins in changed.values():
        added_nets.update(net for net in pins.values())
    added_nets = {net for net in added_nets | changed_wires if net not in start_wires}
    for _, pins in start.values():
        added_nets -= set(pins.values())
    for net in sorted(added_nets ^ new_nets):
        problems.append(f"net {net} {'new but not in the change list' if net in added_nets else 'of the change list not in the netlist'}")

    print("Change list of a metal-only change, against release 1.2's kit-update ECO netlist")
    print(f"start netlist    {start_path}")
    print(f"changed netlist  {changed_path}")
    print(f"change list      {list_path}")
    print()
    print(f"{'instances, start and changed':<40} {len(start):>8} {len(changed):>8}")
    print(f"{'instances added, removed or resized':<40} {sum(1 for p in problems if p.startswith('instance')):>8}")
    print(f"{'pins moved':<40} {len(moved):>8}")
    print(f"{'new nets':<40} {len(added_nets):>8}")
    print()
    print(f"  {'pin':<64} {'release 1.2 net':<36} new net")
    for (name, pin), (old, new) in sorted(moved.items()):
        print(f"  {name + '/' + pin:<64} {old or '(open)':<36} {new or '(open)'}")
    print()
    for net in sorted(added_nets):
        print(f"  new net {net}")
    print()
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"meco_netlist: {'the netlists differ as the change list says' if not problems else f'{len(problems)} differences from the change list'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
