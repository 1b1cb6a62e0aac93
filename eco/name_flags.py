#!/usr/bin/env python3
# =============================================================================
# name_flags.py -- name the patched netlist's new registers after their spares
# =============================================================================
#
# Run from the repository root:
#   python3 eco/name_flags.py CHANGE_LIST NETLIST OUT
# Sign-off's equivalence check pairs the registers of the synthesized
# netlist and the final one by name. The patched RTL's new registers
# (u_clip_flags.clip[*] and u_clip_flags.clear_seen) are held in the layout
# by spare flops, whose instance names the metal-only change cannot alter.
# This script renames those registers of the synthesized netlist after the
# spares that the change list binds them to ("# bind farrow NAME SPARE
# MASTER" lines of a flop master). Nothing else changes. It stops when a
# bound register is not found exactly once, or when the change list binds
# no flop.

import re
import sys
from pathlib import Path

# Instance of the flags' module in the top
FLAGS_INSTANCE = "u_clip_flags"
FLOP_MASTERS = ("sg13g2_sdfrbp_1",)
BIND_LINE = re.compile(r"^# bind farrow (\S+) (\S+) (sg13g2_\w+)$")


def fail(message):
    print(f"name_flags: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: name_flags.py CHANGE_LIST NETLIST OUT")
    change_list, netlist, out = (Path(arg) for arg in sys.argv[1:])
    names = {}
    for line in change_list.read_text().splitlines():
        match = BIND_LINE.match(line)
        if match and match.group(3) in FLOP_MASTERS:
            names[f"{FLAGS_INSTANCE}.{match.group(1)}"] = match.group(2)
    if not names:
        fail(f"{change_list} binds no flop")

    text = netlist.read_text()
    for register, spare in sorted(names.items()):
        # An escaped Verilog name ends at the first space
        escaped = "\\" + register + " "
        count = text.count(escaped)
        if count != 1:
            fail(f"{netlist}: register {register} found {count} times")
        text = text.replace(escaped, spare + " ")
        print(f"name_flags: {register} -> {spare}")
    out.write_text(text)
    print(f"name_flags: {len(names)} registers renamed into {out}")


if __name__ == "__main__":
    main()
