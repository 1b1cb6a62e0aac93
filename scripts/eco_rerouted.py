# =============================================================================
# eco_rerouted.py -- nets whose wires the ECO changed without touching them
# =============================================================================
#
#   python3 scripts/eco_rerouted.py --frozen FROZEN.def --routed ROUTED.def
#       --eco ECO.def --frozen-spef FROZEN.spef --eco-spef ECO.spef
#       --touched TOUCHED.txt --new-guides GUIDES.txt --marked MARKED.txt
#       --frozen-slack FROZEN_SLACK.txt --eco-slack ECO_SLACK.txt
#
# Compares each net's routed wires in the frozen block's DEF, in the DEF
# after the ECO's first detailed route and marker reroute (ROUTED), and in
# the ECO's DEF. A net is untouched when the ECO did not change its pins
# (TOUCHED lists those that it did, one name a line). Each untouched net
# whose wires changed is given the first step that changed them:
#   marker reroute  the ECO rerouted it for a router marker (MARKED)
#   global route    global_route -end_incremental gave it new guides (GUIDES)
#   detailed route  its guides stayed, and the detailed router rerouted it
#                   beside changed nets
#   antenna rounds  its wires changed only in the antenna rounds
# Capacitance is each net's total in the two SPEF files, extracted with the
# same rules. Slack is the worst setup slack at the net's driver, one
# "net slack" line a net in each slack file. Writes the report to standard
# output. Exits with 2 when a file can't be read or holds a line that is
# not understood.

import argparse
import re
import sys

ROUTE_SPLIT = re.compile(r"\+ ROUTED|\bNEW\b")
NET_PINS = re.compile(r"\( (\S+) (\S+) \)")
NET_USE = re.compile(r"\+ USE (\S+)")
SPEF_NAME = re.compile(r"^\*(\d+) (\S+)$")
SPEF_NET = re.compile(r"^\*D_NET \*(\d+) (\S+)$")

# Table of the nets with the largest capacitance change
LISTED_NETS = 20
# A slack at or above this (ns) is the timer's figure for no constraint
UNCONSTRAINED = 1.0e6


def fail(message):
    print(f"eco_rerouted.py: {message}", file=sys.stderr)
    sys.exit(2)


def plain(name):
    """A net name without the escapes that DEF, SPEF and the timer differ in."""
    return name.replace("\\", "")


def def_nets(path):
    """Net name -> (use, frozenset of routed segments) of a DEF's NETS."""
    nets = {}
    try:
        channel = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with channel:
        inside = False
        lines = []
        for line in channel:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if not lines and not text.startswith("- "):
                fail(f"{path}: net statement expected, read '{text[:60]}'")
            lines.append(text)
            if not text.endswith(";"):
                continue
            statement = " ".join(lines)
            lines = []
            name = plain(statement.split()[1])
            start = statement.find("+ ROUTED")
            head = statement if start < 0 else statement[:start]
            route = "" if start < 0 else statement[start:]
            use = NET_USE.search(head)
            segments = frozenset(part.strip().rstrip(";").strip()
                                 for part in ROUTE_SPLIT.split(route))
            nets[name] = (use.group(1) if use else "SIGNAL", segments - {""})
        else:
            fail(f"{path}: no complete NETS section")
    return nets


def spef_caps(path):
    """Net name -> total capacitance (pF) of each D_NET in a SPEF file."""
    names = {}
    caps = {}
    try:
        channel = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with channel:
        in_map = False
        for line in channel:
            line = line.rstrip("\n")
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = SPEF_NAME.match(line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                match = SPEF_NET.match(line)
                if not match or match.group(1) not in names:
                    fail(f"{path}: D_NET line not understood: '{line[:60]}'")
                caps[names[match.group(1)]] = float(match.group(2))
    if not caps:
        fail(f"{path}: no D_NET section")
    return caps


def name_list(path):
    try:
        with open(path) as channel:
            return {plain(line.strip()) for line in channel if line.strip()}
    except OSError as error:
        fail(f"{path}: {error}")


def slacks(path):
    found = {}
    try:
        with open(path) as channel:
            for line in channel:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2:
                    fail(f"{path}: 'net slack' expected, read '{line.strip()[:60]}'")
                try:
                    found[plain(fields[0])] = float(fields[1])
                except ValueError:
                    fail(f"{path}: slack not a number: '{line.strip()[:60]}'")
    except OSError as error:
        fail(f"{path}: {error}")
    if not found:
        fail(f"{path}: no slack")
    return found


def main():
    parser = argparse.ArgumentParser()
    for option in ("frozen", "routed", "eco", "frozen-spef", "eco-spef", "touched",
                   "new-guides", "marked", "frozen-slack", "eco-slack"):
        parser.add_argument(f"--{option}", required=True)
    args = parser.parse_args()

    frozen = def_nets(args.frozen)
    routed = def_nets(args.routed)
    eco = def_nets(args.eco)
    touched = name_list(args.touched)
    new_guides = name_list(args.new_guides)
    marked = name_list(args.marked)
    frozen_caps = spef_caps(args.frozen_spef)
    eco_caps = spef_caps(args.eco_spef)
    frozen_slacks = slacks(args.frozen_slack)
    eco_slacks = slacks(args.eco_slack)

    untouched = [name for name in frozen if name not in touched]
    missing = [name for name in untouched if name not in eco or name not in routed]
    if missing:
        fail(f"{len(missing)} untouched nets missing from the ECO's DEF, first {missing[0]}")

    changed = []
    for name in untouched:
        use, segments = frozen[name]
        if eco[name][1] == segments:
            continue
        if name in marked:
            reason = "marker reroute"
        elif name in new_guides:
            reason = "global route"
        elif routed[name][1] != segments:
            reason = "detailed route"
        else:
            reason = "antenna rounds"
        kept = len(segments & eco[name][1]) / len(segments) if segments else 0.0
        cap_change = None
        if name in frozen_caps and name in eco_caps:
            cap_change = (eco_caps[name] - frozen_caps[name]) * 1000.0
        slack_change = None
        # Unconstrained drivers read as a very large slack; they get none
        if (abs(frozen_slacks.get(name, UNCONSTRAINED)) < UNCONSTRAINED
                and abs(eco_slacks.get(name, UNCONSTRAINED)) < UNCONSTRAINED):
            slack_change = eco_slacks[name] - frozen_slacks[name]
        changed.append((name, use, reason, kept, cap_change, slack_change))

    reasons = ("marker reroute", "global route", "detailed route", "antenna rounds")
    print("Nets whose wires the ECO changed without changing their pins")
    print(f"frozen DEF {args.frozen}, ECO DEF {args.eco}")
    print(f"{'nets of the frozen block':<44} {len(frozen):>8}")
    print(f"{'nets whose pins the ECO changed (touched)':<44} {len(touched & set(frozen)):>8}")
    print(f"{'untouched nets':<44} {len(untouched):>8}")
    print(f"{'untouched nets with changed wires':<44} {len(changed):>8}")
    print()
    print("First step that changed them; use from the DEF")
    print(f"{'step':<16} {'signal':>8} {'clock':>8} {'all':>8}")
    for reason in reasons:
        rows = [row for row in changed if row[2] == reason]
        clock = sum(1 for row in rows if row[1] == "CLOCK")
        print(f"{reason:<16} {len(rows) - clock:>8} {clock:>8} {len(rows):>8}")
    print()
    no_kept = sum(1 for row in changed if row[3] == 0.0)
    print(f"{'of them with no frozen segment kept':<44} {no_kept:>8}")
    caps = [row[4] for row in changed if row[4] is not None]
    if caps:
        print(f"{'capacitance change, sum (fF)':<44} {sum(caps):>8.2f}")
        print(f"{'capacitance change, largest rise (fF)':<44} {max(caps):>8.2f}")
        print(f"{'capacitance change, largest fall (fF)':<44} {min(caps):>8.2f}")
    slack_rows = [row for row in changed if row[5] is not None]
    if slack_rows:
        worst = min(slack_rows, key=lambda row: row[5])
        print(f"{'setup slack change at their drivers, worst (ns)':<44} {worst[5]:>8.3f}  {worst[0]}")
        lowest = min(slack_rows, key=lambda row: eco_slacks[row[0]])
        print(f"{'setup slack at their drivers, lowest (ns)':<44} {eco_slacks[lowest[0]]:>8.3f}  {lowest[0]}")
    print(f"{'nets without a slack figure':<44} {len(changed) - len(slack_rows):>8}")
    print()
    print(f"The {LISTED_NETS} largest capacitance rises")
    print(f"{'net':<48} {'use':<7} {'step':<15} {'kept':>5} {'dC fF':>7} {'dslack ns':>10}")
    listed = sorted((row for row in changed if row[4] is not None), key=lambda row: -row[4])
    for name, use, reason, kept, cap_change, slack_change in listed[:LISTED_NETS]:
        slack_text = "-" if slack_change is None else f"{slack_change:.3f}"
        print(f"{name:<48} {use:<7} {reason:<15} {kept:>5.2f} {cap_change:>7.2f} {slack_text:>10}")


if __name__ == "__main__":
    main()
