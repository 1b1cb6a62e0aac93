#!/usr/bin/env python3
# =============================================================================
# clip_change_doc.py -- specification tables of the CLIP change list
# =============================================================================
#
# Run from the repository root:
#   python3 eco/clip_change_doc.py [--check]
# Reads eco/clip_change_list.txt and the tapped nets' slack table that
# make meco-change writes (build/jargeau_pwm/meco/reports/tap_slack.txt),
# and writes doc/clip_change.rst, which doc/plan.rst section 11 includes.
# --check compares the file with what it would write and exits 1 where
# they differ. An unparsed line of either input stops it.

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CHANGE_LIST = Path("eco/clip_change_list.txt")
SLACK_TABLE = Path("build/jargeau_pwm/meco/reports/tap_slack.txt")
OUT = Path("doc/clip_change.rst")

SITE_NAMES = {"farrow": "Farrow output stage", "cfg": "beside jp_cfg_regs"}


def fail(message):
    print(f"clip_change_doc: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_change_list(path):
    binds = []
    remotes = []
    inters = []
    nets = []
    splices = []
    connects = 0
    generator = None
    patterns = {
        "bind": re.compile(r"^# bind (\w+) (\S+) (\S+) (sg13g2_\w+)$"),
        "remote": re.compile(r"^# remote (\w+) (\S+) (\S+) by (\S+) \((\d+) um\) as (\S+)$"),
        "inter": re.compile(r"^# inter-site (\S+) from (\w+) by (\S+) from (\S+)$"),
        "net": re.compile(r"^net (\S+) (\S+) (\S+) ([0-9.]+)$"),
        "splice": re.compile(r"^splice (\S+) (\S+) (\S+) (\S+)$"),
        "connect": re.compile(r"^connect (\S+) (\S+) (\S+)$"),
    }
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# generator:"):
            generator = line.split(":", 1)[1].strip()
        if match := patterns["bind"].match(line):
            binds.append(match.groups())
        elif match := patterns["remote"].match(line):
            remotes.append(match.groups())
        elif match := patterns["inter"].match(line):
            inters.append(match.groups())
        elif match := patterns["net"].match(line):
            nets.append((match.group(1), match.group(2), match.group(3), float(match.group(4))))
        elif match := patterns["splice"].match(line):
            splices.append(match.groups())
        elif patterns["connect"].match(line):
            connects += 1
        elif line.startswith("#") or not line.strip():
            continue
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not binds or not nets or generator is None:
        fail(f"{path}: no bind lines, net lines or generator line")
    return binds, remotes, inters, nets, splices, connects, generator


def read_slack_table(path):
    if not path.exists():
        fail(f"{path} missing: run make meco-change first")
    rows = []
    summary = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if line.startswith("# ") and re.match(r"^# \d+ items, ", line):
            summary = line[2:]
        elif line.startswith("#") or not fields or fields[0] == "kind":
            continue
        elif len(fields) == 9 and fields[0] in ("tap", "splice"):
            rows.append(fields)
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not rows or summary is None:
        fail(f"{path}: no rows or no summary line")
    return rows, summary


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def site_of(spare):
    if spare.startswith("spare_farrow_"):
        return "Farrow cluster"
    if spare.startswith("spare_cfg_"):
        return "configuration cluster"
    group = re.match(r"spare_(g\d+)_", spare)
    return f"group {group.group(1)}" if group else "unknown"


def write_doc(change, slack):
    binds, remotes, inters, nets, splices, connects, generator = change
    rows, summary = slack
    out = [
        ".. ===========================================================================",
        ".. clip_change.rst -- tables of the CLIP change list",
        ".. ===========================================================================",
        "",
        f".. Generated by eco/clip_change_doc.py from {CHANGE_LIST} (written by",
        f".. {generator}) and {SLACK_TABLE}; do not edit.",
        "",
    ]

    # Spares used by type and place
    used = Counter()
    for site, _, spare, master in binds:
        used[(site_of(spare), master.removeprefix("sg13g2_"))] += 1
    for _, _, _, spare, _, _ in remotes:
        used[(site_of(spare), "buf_4")] += 1
    for _, _, spare, _ in inters:
        used[(site_of(spare), "buf_4")] += 1
    out += ["The spares that the change uses are counted below by place and type.", ""]
    out += table(["Place", "Type", "Used"], [[place, master, count] for (place, master), count in sorted(used.items())])
    out += ["", f"In all {sum(used.values())} spares are used, with {connects} connections and "
            f"{len(splices)} splices.", ""]

    # Binding
    out += ["Each cell of the mapped change is bound to the spare below. Cell names are those",
            "of the mapped modules under build/jargeau_pwm/meco/change.", ""]
    bind_rows = [[SITE_NAMES.get(site, site), unescape(cell), spare, master.removeprefix("sg13g2_")]
                 for site, cell, spare, master in binds]
    bind_rows += [[SITE_NAMES.get(site, site), f"tap of {unescape(port)}", spare, "buf_4"]
                  for site, port, _, spare, _, _ in remotes]
    bind_rows += [[SITE_NAMES.get(site, site), f"driver of {net}", spare, "buf_4"]
                  for net, site, spare, _ in inters]
    out += table(["Site", "Mapped cell", "Spare", "Type"], bind_rows)
    out += [""]

    # New nets
    by_kind = defaultdict(list)
    for name, driver, pin, length in nets:
        by_kind[name].append((driver, pin, length))
    out += ["The new nets are listed below with their drivers and estimated lengths (rectilinear",
            "spanning tree over the driver's and loads' pins).", ""]
    out += table(["Net", "Driver", "Length (um)"],
                 [[name, f"{driver}/{pin}", f"{length:.1f}"] for name, driver, pin, length in
                  sorted(nets, key=lambda net: -net[3])])
    total = sum(net[3] for net in nets)
    out += ["", f"{len(nets)} new nets, {total:,.0f} um in all.", ""]

    # Tapped nets and spliced pins
    out += ["The nets that the change taps and the D pins it splices are listed below with their",
            "worst setup slack at the slow corner and hold slack at the fast corner of the kit",
            "update on release 1.2's kit-update ECO database, before the change. The cost is",
            "that of section 10.3 at the new wire's length (a splice: old driver to spare and",
            "spare to the D pin), and the margin is the setup slack less the cost and 0.20 ns.", ""]
    slack_rows = [[kind, unescape(item), wire, setup, hold, cost, margin]
                  for kind, item, _, wire, setup, hold, cost, margin, _ in
                  sorted(rows, key=lambda row: float(row[7]))]
    out += table(["Kind", "Net or pin", "Wire (um)", "Setup (ns)", "Hold (ns)", "Cost (ns)", "Margin (ns)"],
                 slack_rows)
    out += ["", f"Summary: {summary}.", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Write the specification tables of the CLIP change list.")
    parser.add_argument("--check", action="store_true", help="compare with the committed file")
    args = parser.parse_args()
    text = write_doc(read_change_list(CHANGE_LIST), read_slack_table(SLACK_TABLE))
    if args.check:
        if not OUT.exists() or OUT.read_text() != text:
            fail(f"{OUT} differs from what {CHANGE_LIST} and {SLACK_TABLE} give")
        print(f"clip_change_doc: {OUT} matches")
        return
    OUT.write_text(text)
    print(f"clip_change_doc: wrote {OUT}")


if __name__ == "__main__":
    main()
