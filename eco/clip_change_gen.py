#!/usr/bin/env python3
# =============================================================================
# clip_change_gen.py -- bind the mapped CLIP change to spare cells
# =============================================================================
#
# Run from the repository root in OpenROAD's Python:
#   openroad -python -exit -no_init -threads 4 eco/clip_change_gen.py [options]
#     --list-spares FILE   write the free spares within reach of each site
#                          and stop (eco/map_change.tcl reads the file)
#     --trial FILE         write the first trial's subset as well: flag 0
#                          with its set logic, no clear and no read
# It reads the spares manifest, build/jargeau_pwm/eco/10_eco.odb and the two
# modules mapped by eco/map_change.tcl, finds every tapped net and spliced
# pin by query, binds each mapped cell to a free spare of the same master
# within reach of its site (cluster first, then nearest the site), gives
# each net between the sites a sg13g2_buf_4 of the cluster at its source, and
# writes the change list. Exits with 1 on a net, pin or instance it cannot
# find, a mapped master with no free spare within reach, or an unparsed line
# of the manifest or of a mapped netlist.
#
# Change list lines (the stage that applies it reads this format):
#   connect INSTANCE PIN NET
#   splice INSTANCE PIN OLD_NET NEW_NET
#   net NET DRIVER_INSTANCE DRIVER_PIN LENGTH_UM
# Lines starting with # are comments; "# port", "# bind" and "# held"
# comments record the binding for the change's own checks.

import argparse
import hashlib
import re
import sys
from pathlib import Path

import odb

DEFAULT_DB = "build/jargeau_pwm/eco/10_eco.odb"
DEFAULT_MANIFEST = "build/jargeau_pwm/reports/4_spares.txt"
DEFAULT_MAPPED = "build/jargeau_pwm/meco/change"
DEFAULT_OUT = "eco/clip_change_list.txt"

# Reach of a spare from its site, Manhattan, on the kit update's wire
# (specification, section 10.3): a general group counts when its box centre
# lies within it
REACH_UM = 197.0

# Sites: cluster prefix in the manifest, mapped module, clock port of the
# module and the clock root of the spare flops there (manifest clock lines)
SITES = {
    "farrow": {"cluster": "spare_farrow_", "module": "clip_change_farrow",
               "clock_port": "clk_core", "clock_root": "clk_core"},
    "cfg": {"cluster": "spare_cfg_", "module": "clip_change_cfg",
            "clock_port": None, "clock_root": "clk_cfg"},
}

# The two bits of u_cfg_regs.u_axil.state that the decode reads
# Synthesis coded jp_axil's state one-hot in three bits. In the ECO
# netlist state[2] drives the net u_cfg_regs.reg_write (reg_write is
# state == WRITE), and state[0] is the bit from which both other bits are
# set (IDLE), which leaves state[1] for READ. A gate-level simulation of
# the ECO netlist with one AXI write and one read showed the same: state[2]
# high in the write's access cycle, state[1] in the read's.
AXIL_STATE_BITS = {"state_write": "u_cfg_regs.u_axil.state[2]",
                   "state_read": "u_cfg_regs.u_axil.state[1]"}

# A mapped flop is held by its scan twin with Q_N (specification, section
# 10.6); only D and Q of the spare change.
FLOP_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbp_1"}
FLOP_DATA_PINS = ("D", "Q")
# Pins of a mapped flop that stay as the spare has them: clock on its tree
# leaf, reset on its tie (the change resets through D)
FLOP_KEPT_PINS = {"CLK": "clock", "RESET_B": "tie_hi"}

# Taps brought to their site by a spare sg13g2_buf_4 of the general group
# nearest the tapped net, which leaves a short wire on that net and puts the
# long wire on a new one. The nearest branches of frame_cyc[0] to [2] lie
# 695 to 787 um from the Farrow site: tapped directly they cost 1.09 to
# 1.16 ns (specification, section 10.3) against 0.61 to 0.74 ns of setup
# slack at the kit update's slow corner (scripts/tap_slack.tcl on the
# direct taps), which misses the 0.20 ns margin by 0.59 to 0.75 ns.
REMOTE_TAPS = {"farrow": ["frame_cyc[0]", "frame_cyc[1]", "frame_cyc[2]"]}
REMOTE_TAP_DRIVER = "sg13g2_buf_4"

# The driver of each net between the sites (specification, section 10.6)
INTER_SITE_DRIVER = "sg13g2_buf_4"
INTER_SITE_IN = "A"
INTER_SITE_OUT = "X"

# Buffers through which a register's output stays the same signal: the
# repair stage's buffer trees. Delay cells are left out (hold fixes).
TREE_BUFFER = re.compile(r"^sg13g2_buf_\d+$")

TIE_MASTERS = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}

# Search depths for a reset synchronizer's scan bypass mux: gates after
# sync_n to the mux output, and gates back from it to the ports (buffer
# trees of scan_mode and the reset port included)
MUX_DEPTH = 3
CONE_DEPTH = 24


class ChangeError(Exception):
    pass


# =============================================================================
# Manifest
# =============================================================================

MANIFEST_CELL = re.compile(r"^cell (\S+) (sg13g2_\w+) (-?[0-9.]+) (-?[0-9.]+) (\S+)$")
MANIFEST_PIN = re.compile(r"^pin (\S+) (\w+) (\S+)$")
MANIFEST_CLOCK = re.compile(r"^clock (\S+) (\w+) (\S+)$")
SPARE_GROUP = re.compile(r"^spare_(farrow|cfg|g\d+|ch\d+)_\w+$")


def read_manifest(path):
    """Spare cells, tied pins and clock pins of the spares stage's manifest."""
    cells = {}
    tied = {}
    clocks = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = MANIFEST_CELL.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                group = SPARE_GROUP.match(name)
                if not group:
                    raise ChangeError(f"{path}:{number}: spare {name} names no group")
                cells[name] = {"master": master, "x": float(x), "y": float(y),
                               "orient": orient, "group": group.group(1)}
                continue
            match = MANIFEST_PIN.match(line)
            if match:
                name, pin, net = match.groups()
                tied.setdefault(name, {})[pin] = net
                continue
            match = MANIFEST_CLOCK.match(line)
            if match:
                name, pin, port = match.groups()
                clocks.setdefault(name, {})[pin] = port
                continue
            raise ChangeError(f"{path}:{number}: unparsed manifest line: {line}")
    if not cells:
        raise ChangeError(f"{path}: no cell line")
    for name in list(tied) + list(clocks):
        if name not in cells:
            raise ChangeError(f"{path}: pin or clock line of {name}, which has no cell line")
    return cells, tied, clocks


# =============================================================================
# Database
# =============================================================================

class Layout:
    """Queries on the ECO database, positions in um."""

    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, path) is None:
            raise ChangeError(f"{path}: cannot read the database")
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDefUnits()
        self.registers = {}
        for inst in self.block.getInsts():
            name = inst.getName()
            if "$_" in name:
                register = name.replace("\\", "").split("$_")[0]
                self.registers[register] = inst

    def inst(self, name):
        inst = self.block.findInst(name)
        if inst is None:
            raise ChangeError(f"instance {name} not in the database")
        return inst

    def net(self, name):
        net = self.block.findNet(name)
        if net is None:
            raise ChangeError(f"net {name} not in the database")
        return net

    def register(self, name):
        """Flop instance that holds register bit name (RTL name, no escapes)."""
        if name not in self.registers:
            raise ChangeError(f"no flop of register {name} in the database")
        return self.registers[name]

    def pin_xy(self, iterm):
        ok, x, y = iterm.getAvgXY()
        if not ok:
            raise ChangeError(f"no position of pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        return x / self.dbu, y / self.dbu

    def inst_box(self, inst):
        box = inst.getBBox()
        return (box.xMin() / self.dbu, box.yMin() / self.dbu,
                box.xMax() / self.dbu, box.yMax() / self.dbu)

    def iterm(self, inst, pin):
        iterm = inst.findITerm(pin)
        if iterm is None:
            raise ChangeError(f"pin {inst.getName()}/{pin} not in the database")
        return iterm

    def is_output(self, master, pin):
        """Whether pin of a kit master is an output."""
        master_obj = self.db.findMaster(master)
        if master_obj is None:
            raise ChangeError(f"master {master} not in the database's libraries")
        mterm = master_obj.findMTerm(pin)
        if mterm is None:
            raise ChangeError(f"master {master} has no pin {pin}")
        return mterm.getIoType() == "OUTPUT"

    def driver(self, net):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            raise ChangeError(f"net {net.getName()} has {len(drivers)} cell drivers")
        return drivers[0]

    def output_net(self, inst, pin):
        net = self.iterm(inst, pin).getNet()
        if net is None:
            raise ChangeError(f"pin {inst.getName()}/{pin} drives no net")
        return net

    def buffer_tree(self, net):
        """net and every net below it through the repair stage's buffers."""
        nets = [net]
        for net_now in nets:
            for iterm in net_now.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and TREE_BUFFER.match(inst.getMaster().getName()):
                    for out in inst.getITerms():
                        if out.isOutputSignal() and out.getNet() is not None:
                            nets.append(out.getNet())
        return nets

    def nearest_branch(self, net, site_xy, below_root=False):
        """Net of the buffer tree below net with a pin nearest site_xy; with
        below_root, a net that a buffer of the tree drives."""
        best = None
        branches = self.buffer_tree(net)
        if below_root and len(branches) > 1:
            branches = branches[1:]
        for branch in branches:
            for iterm in branch.getITerms():
                x, y = self.pin_xy(iterm)
                distance = abs(x - site_xy[0]) + abs(y - site_xy[1])
                if best is None or distance < best[0]:
                    best = (distance, branch)
        return best[1], best[0]

    def fanin_nets(self, net, depth):
        """Nets and port names in the logic cone of net, depth gates deep."""
        found = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for net_now in frontier:
                for bterm in net_now.getBTerms():
                    found.add("port:" + bterm.getName())
                for iterm in net_now.getITerms():
                    # The cone stops at flops.
                    if not iterm.isOutputSignal() or iterm.getInst().getMaster().isSequential():
                        continue
                    for pin in iterm.getInst().getITerms():
                        if pin.isInputSignal() and pin.getNet() is not None:
                            found.add(pin.getNet().getName())
                            following.append(pin.getNet())
            frontier = following
        for net_now in frontier:
            for bterm in net_now.getBTerms():
                found.add("port:" + bterm.getName())
        return found

    def reset_net(self, synchronizer):
        """Output of a reset synchronizer's scan bypass mux.

        jp_reset_sync gives rst_out_n = scan_mode ? rst_in_n : sync_n. The
        mux is mapped to gates, so its output is the first net after sync_n
        whose logic cone holds sync_n, the scan_mode port and the port that
        feeds the synchronizer's first flop."""
        sync_net = self.output_net(self.register(f"{synchronizer}.sync_n"), "Q")
        meta_d = self.iterm(self.register(f"{synchronizer}.meta_n"), "D").getNet()
        reset_ports = {name for name in self.fanin_nets(meta_d, CONE_DEPTH) if name.startswith("port:")}
        if len(reset_ports) != 1:
            raise ChangeError(f"{synchronizer}: no single port feeds meta_n ({sorted(reset_ports)})")
        wanted = {sync_net.getName(), "port:scan_mode"} | reset_ports
        frontier = [sync_net]
        for _ in range(MUX_DEPTH):
            following = []
            for net_now in frontier:
                for iterm in net_now.getITerms():
                    inst = iterm.getInst()
                    if not iterm.isInputSignal() or inst.getMaster().isSequential():
                        continue
                    for out in inst.getITerms():
                        if out.isOutputSignal() and out.getNet() is not None:
                            if wanted <= self.fanin_nets(out.getNet(), CONE_DEPTH):
                                return out.getNet()
                            following.append(out.getNet())
            frontier = following
        raise ChangeError(f"{synchronizer}: scan bypass mux output not found")


# =============================================================================
# Spares within reach
# =============================================================================

def free_spares(layout, cells, tied, clocks):
    """Spares in the database as the manifest places them and still free."""
    free = {}
    for name, cell in sorted(cells.items()):
        inst = layout.inst(name)
        master = inst.getMaster().getName()
        if master != cell["master"]:
            raise ChangeError(f"spare {name} is {master} in the database, {cell['master']} in the manifest")
        x, y = (v / layout.dbu for v in inst.getLocation())
        if abs(x - cell["x"]) > 0.001 or abs(y - cell["y"]) > 0.001:
            raise ChangeError(f"spare {name} at ({x:.3f}, {y:.3f}), manifest ({cell['x']:.3f}, {cell['y']:.3f})")
        if master in TIE_MASTERS:
            continue
        in_use = False
        for pin, tie in tied.get(name, {}).items():
            net = layout.iterm(inst, pin).getNet()
            if net is None or net.getName() != tie:
                in_use = True
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            # A spare flop's Q feeds the next scan input of its chain.
            loads = [load for load in iterm.getNet().getITerms()
                     if load.isInputSignal() and load.getMTerm().getName() != "SCD"]
            if loads or iterm.getNet().getBTerms():
                in_use = True
        if in_use:
            continue
        box = layout.inst_box(inst)
        free[name] = dict(cell, box=box, centre=((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
                          clock=clocks.get(name, {}))
    return free


def group_centres(layout, cells):
    """Box centre of each group's cells, um."""
    boxes = {}
    for name, cell in cells.items():
        box = layout.inst_box(layout.inst(name))
        old = boxes.get(cell["group"], box)
        boxes[cell["group"]] = (min(old[0], box[0]), min(old[1], box[1]),
                                max(old[2], box[2]), max(old[3], box[3]))
    return {group: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for group, box in boxes.items()}


def spares_in_reach(layout, cells, free):
    """For each site: its centre and its free spares within reach, cluster
    first, then by distance from the site."""
    centres = group_centres(layout, cells)
    reach = {}
    for site, spec in SITES.items():
        cluster = spec["cluster"][len("spare_"):-1]
        if cluster not in centres:
            raise ChangeError(f"site {site}: no cluster {spec['cluster']}* in the manifest")
        site_xy = centres[cluster]
        listed = []
        for name, spare in free.items():
            group_xy = centres[spare["group"]]
            group_distance = abs(group_xy[0] - site_xy[0]) + abs(group_xy[1] - site_xy[1])
            in_cluster = spare["group"] == cluster
            if not in_cluster and (spare["group"] in ("farrow", "cfg") or group_distance > REACH_UM):
                continue
            distance = abs(spare["centre"][0] - site_xy[0]) + abs(spare["centre"][1] - site_xy[1])
            listed.append((0 if in_cluster else 1, distance, name))
        reach[site] = {"centre": site_xy, "spares": [name for _, _, name in sorted(listed)],
                       "distance": {name: distance for _, distance, name in listed}}
    return reach


def write_spare_list(path, reach, free):
    with open(path, "w") as channel:
        channel.write("# Free spares within reach of each site, cluster first\n")
        channel.write(f"# reach {REACH_UM:.0f} um from the site (cluster box centre) to a group's box centre\n")
        channel.write("# site SITE X Y\n# spare SITE NAME MASTER GROUP DISTANCE_UM\n")
        for site, entry in reach.items():
            channel.write(f"site {site} {entry['centre'][0]:.3f} {entry['centre'][1]:.3f}\n")
            for name in entry["spares"]:
                spare = free[name]
                channel.write(f"spare {site} {name} {spare['master']} {spare['group']} "
                              f"{entry['distance'][name]:.1f}\n")


# =============================================================================
# Mapped netlists
# =============================================================================

VERILOG_PORT = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
VERILOG_WIRE = re.compile(r"^wire\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
VERILOG_ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")
VERILOG_CELL = re.compile(r"^(sg13g2_\w+)\s+(\S+)\s*\((.*)\)$", re.S)
VERILOG_PIN = re.compile(r"\.(\w+)\(\s*([^()\s]*)\s*\)")


class Mapped:
    """One module as eco/map_change.tcl writes it: cells, pins, port bits."""

    def __init__(self, path, module):
        self.path = path
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
        if not body:
            raise ChangeError(f"{path}: no module {module}")
        self.inputs = []
        self.outputs = []
        self.cells = {}
        alias = {}
        for statement in body.group(2).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = VERILOG_PORT.match(statement)
            if match:
                direction, msb, lsb, name = match.groups()
                bits = [name] if msb is None else \
                    [f"{name}[{i}]" for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
                continue
            if VERILOG_WIRE.match(statement):
                continue
            match = VERILOG_ASSIGN.match(statement)
            if match:
                alias[match.group(1)] = match.group(2)
                continue
            match = VERILOG_CELL.match(statement)
            if match:
                master, name, pins = match.groups()
                connections = {pin: net for pin, net in VERILOG_PIN.findall(pins)}
                if not connections or len(connections) != pins.count("."):
                    raise ChangeError(f"{path}: unparsed pins of {name}: {pins}")
                self.cells[name.lstrip("\\")] = {"master": master, "pins": connections}
                continue
            raise ChangeError(f"{path}: unparsed statement: {statement}")
        # An assign joins two names of one net: the port's name is kept.
        ports = set(self.inputs) | set(self.outputs)
        for left, right in alias.items():
            if left in ports and right in ports:
                raise ChangeError(f"{path}: port {left} is port {right} (a pass-through)")
            if right.startswith(("1'", "0'")) or "'" in right:
                raise ChangeError(f"{path}: constant assign {left} = {right}")
        rename = {}
        for left, right in alias.items():
            keep, drop = (left, right) if left in ports else (right, left)
            rename[drop] = keep
        for cell in self.cells.values():
            for pin, net in cell["pins"].items():
                cell["pins"][pin] = rename.get(net, net)
        if not self.cells:
            raise ChangeError(f"{path}: no cell")


# =============================================================================
# Binding
# =============================================================================

def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spanning_length(points):
    """Rectilinear minimum spanning tree of the points, um (Prim)."""
    if len(points) < 2:
        return 0.0
    joined = [points[0]]
    rest = list(points[1:])
    total = 0.0
    while rest:
        distance, index = min((min(manhattan(p, q) for q in joined), i) for i, p in enumerate(rest))
        total += distance
        joined.append(rest.pop(index))
    return total


class Change:
    """The bound change: connects, splices, new nets and the record."""

    def __init__(self, layout, free, reach, tied):
        self.layout = layout
        self.free = free
        self.reach = reach
        self.tied = tied
        self.used = set()
        self.bind = {}          # (site, mapped cell) -> spare
        self.connects = []      # (site, spare, pin, net)
        self.held = []          # (site, spare, pin, reason)
        self.drivers = {}       # new net -> (instance, pin)
        self.loads = {}         # net -> [(instance, pin)]
        self.inter_site = []    # (net, source site, buffer, input net)
        self.remote = []        # (site, port, buffer, tapped net, new net, wire um)

    def take(self, site, master, clusters_only=False):
        """Nearest free spare of master within reach of site."""
        want = FLOP_TWINS.get(master, master)
        cluster = SITES[site]["cluster"]
        for name in self.reach[site]["spares"]:
            if name in self.used or self.free[name]["master"] != want:
                continue
            if clusters_only and not name.startswith(cluster):
                continue
            self.used.add(name)
            return name
        where = "in the cluster" if clusters_only else f"within {REACH_UM:.0f} um"
        raise ChangeError(f"site {site}: no free {want} {where} for mapped {master}")

    def tie_value(self, spare, pin):
        net_name = self.tied.get(spare, {}).get(pin)
        if net_name is None:
            raise ChangeError(f"spare {spare} pin {pin} is not tied in the manifest")
        driver = self.layout.driver(self.layout.net(net_name))
        master = driver.getInst().getMaster().getName()
        if master not in TIE_MASTERS:
            raise ChangeError(f"tie net {net_name} of {spare}/{pin} is driven by {master}")
        return TIE_MASTERS[master]

    def connect(self, site, spare, pin, net):
        self.layout.iterm(self.layout.inst(spare), pin)
        self.connects.append((site, spare, pin, net))
        direction = self.layout.inst(spare).findITerm(pin)
        if direction.isOutputSignal():
            if net in self.drivers:
                raise ChangeError(f"net {net} has two drivers")
            self.drivers[net] = (spare, pin)
        else:
            self.loads.setdefault(net, []).append((spare, pin))


def bind_site(change, site, mapped, port_nets):
    """Bind the mapped cells of one site and record their pins' nets.

    port_nets gives the net of each input port bit and of each output port
    bit that a gate drives: an existing net or a new one. A flop's Q net is
    the spare flop's own Q net (its scan chain net), so that the chain stays
    whole. Returns the net of every mapped net that has one."""
    layout = change.layout
    spec = SITES[site]
    constants = {}
    for name, cell in mapped.cells.items():
        if cell["master"] in TIE_MASTERS:
            for pin, net in cell["pins"].items():
                constants[net] = TIE_MASTERS[cell["master"]]
    # Flops first, then gates, each in name order
    order = sorted((name for name, cell in mapped.cells.items() if cell["master"] not in TIE_MASTERS),
                   key=lambda name: (mapped.cells[name]["master"] not in FLOP_TWINS, name))
    for name in order:
        master = mapped.cells[name]["master"]
        change.bind[(site, name)] = change.take(site, master, clusters_only=master in FLOP_TWINS)

    resolved = dict(port_nets)
    for name in order:
        cell = mapped.cells[name]
        if cell["master"] in FLOP_TWINS:
            spare = change.bind[(site, name)]
            q_net = layout.output_net(layout.inst(spare), "Q").getName()
            if cell["pins"]["Q"] in resolved:
                raise ChangeError(f"{mapped.path}: {name}/Q drives bound port {cell['pins']['Q']}")
            resolved[cell["pins"]["Q"]] = q_net
            change.drivers[q_net] = (spare, "Q")
    # New nets inside the site, numbered in cell order
    counter = 0
    for name in order:
        for pin, net in sorted(mapped.cells[name]["pins"].items()):
            if net in resolved or net in constants:
                continue
            counter += 1
            resolved[net] = f"clip_{site}_n{counter:02d}"

    for name in order:
        cell = mapped.cells[name]
        spare = change.bind[(site, name)]
        inst = layout.inst(spare)
        is_flop = cell["master"] in FLOP_TWINS
        for pin, net in sorted(cell["pins"].items()):
            if is_flop and pin in FLOP_KEPT_PINS:
                if FLOP_KEPT_PINS[pin] == "clock":
                    if net != spec["clock_port"]:
                        raise ChangeError(f"{mapped.path}: {name}/{pin} is on {net}, not the clock port")
                    root = change.free[spare]["clock"].get(pin)
                    if root != spec["clock_root"]:
                        raise ChangeError(f"spare {spare}/{pin} is on the {root} tree, not {spec['clock_root']}")
                elif constants.get(net) != 1 or change.tie_value(spare, pin) != 1:
                    raise ChangeError(f"{name}/{pin}: mapped or spare reset is not held high")
                continue
            if is_flop and pin not in FLOP_DATA_PINS:
                raise ChangeError(f"{mapped.path}: flop {name} uses pin {pin}")
            if is_flop and pin == "Q":
                continue
            if layout.is_output(cell["master"], pin) != layout.iterm(inst, pin).isOutputSignal():
                raise ChangeError(f"{name}/{pin} and {spare}/{pin} differ in direction")
            if net in constants:
                if layout.is_output(cell["master"], pin) or change.tie_value(spare, pin) != constants[net]:
                    raise ChangeError(f"{name}/{pin}: constant {constants[net]} does not match the tie of {spare}/{pin}")
                change.held.append((site, spare, pin, f"constant {constants[net]} of the mapping"))
                continue
            change.connect(site, spare, pin, resolved[net])
    return resolved


# =============================================================================
# Taps
# =============================================================================

def register_tap(change, site, register):
    """Nearest branch of a register output's buffer tree to the site."""
    layout = change.layout
    flop = layout.register(register)
    net, distance = layout.nearest_branch(layout.output_net(flop, "Q"), change.reach[site]["centre"])
    return net.getName(), f"{register}, {distance:.0f} um from the site"


def remote_tap(change, site, port, register):
    """A spare buffer of a general group near a register output's buffer
    tree, the branch it taps, and the new net it drives to the site."""
    layout = change.layout
    tree = layout.buffer_tree(layout.output_net(layout.register(register), "Q"))
    pins = [(layout.pin_xy(iterm), branch) for branch in tree for iterm in branch.getITerms()]
    best = None
    for name, spare in sorted(change.free.items()):
        if name in change.used or spare["master"] != REMOTE_TAP_DRIVER or spare["group"] in ("farrow", "cfg"):
            continue
        buffer_xy = layout.pin_xy(layout.iterm(layout.inst(name), INTER_SITE_IN))
        for xy, branch in pins:
            distance = manhattan(xy, buffer_xy)
            if best is None or distance < best[0]:
                best = (distance, name, branch)
    if best is None or best[0] > REACH_UM:
        raise ChangeError(f"{register}: no free {REMOTE_TAP_DRIVER} within {REACH_UM:.0f} um of its net")
    distance, buffer, branch = best
    change.used.add(buffer)
    new_net = "clip_tap_" + re.sub(r"\W+", "_", port).strip("_")
    change.remote.append((site, port, buffer, branch.getName(), new_net, distance))
    change.drivers[new_net] = (buffer, INTER_SITE_OUT)
    change.loads.setdefault(branch.getName(), []).append((buffer, INTER_SITE_IN))
    return branch.getName(), new_net, f"{register}, by {buffer} {distance:.0f} um from its net"


def reset_tap(change, site, synchronizer):
    """Nearest branch of a synchronized reset's buffer tree to the site,
    below the scan bypass mux.

    The mux's last gate is a drive-1 cell on every reset path. Tapped at the
    mux output, the configuration site loaded it with 181 um of wire and put
    the tap's delay on the path from the core reset into rdata_q[0], whose
    splice sits on the same path: a placement estimate of the applied change
    read -0.193 ns there at the kit update's slow corner, and +0.318 ns with
    the tap on a buffer's branch instead."""
    layout = change.layout
    root = layout.reset_net(synchronizer)
    net, distance = layout.nearest_branch(root, change.reach[site]["centre"], below_root=True)
    return net.getName(), f"{synchronizer} output {root.getName()}, {distance:.0f} um from the site"


def splice_target(change, register, pin):
    """Flop of a register and the net now on its pin."""
    flop = change.layout.register(register)
    net = change.layout.iterm(flop, pin).getNet()
    if net is None:
        raise ChangeError(f"{flop.getName()}/{pin} has no net")
    return flop.getName(), net.getName()


def farrow_ports(change):
    ports = {"clk_core": None}
    notes = {}
    for bit in range(5):
        ports[f"frame_cyc[{bit}]"], notes[f"frame_cyc[{bit}]"] = \
            register_tap(change, "farrow", f"u_sched.frame_cyc[{bit}]")
    for bit in range(25):
        ports[f"fw_data[{bit}]"], notes[f"fw_data[{bit}]"] = \
            register_tap(change, "farrow", f"u_farrow.fw_data[{bit}]")
    ports["core_rst_n"], notes["core_rst_n"] = reset_tap(change, "farrow", "u_core_reset_sync")
    ports["clear_req"] = "clip_clear_req"
    notes["clear_req"] = "from the configuration site"
    for bit in range(8):
        ports[f"clear_mask[{bit}]"] = f"clip_clear_mask_{bit}"
        notes[f"clear_mask[{bit}]"] = "from the configuration site"
    return ports, notes


def cfg_ports(change):
    ports = {}
    notes = {}
    axil = "u_cfg_regs.u_axil"
    ports["reg_start"], notes["reg_start"] = register_tap(change, "cfg", f"{axil}.reg_start")
    for port, register in AXIL_STATE_BITS.items():
        ports[port], notes[port] = register_tap(change, "cfg", register)
    for bit in range(2, 12):
        ports[f"aw_addr[{bit}]"], notes[f"aw_addr[{bit}]"] = register_tap(change, "cfg", f"{axil}.aw_addr[{bit}]")
        ports[f"ar_addr[{bit}]"], notes[f"ar_addr[{bit}]"] = register_tap(change, "cfg", f"{axil}.ar_addr[{bit}]")
    ports["w_strb_0"], notes["w_strb_0"] = register_tap(change, "cfg", f"{axil}.w_strb[0]")
    ports["core_rst_n"], notes["core_rst_n"] = reset_tap(change, "cfg", "u_core_reset_sync")
    ports["cfg_rst_n"], notes["cfg_rst_n"] = reset_tap(change, "cfg", "u_cfg_reset_sync")
    splices = []
    for bit in range(8):
        ports[f"clip[{bit}]"] = f"clip_flag_{bit}"
        notes[f"clip[{bit}]"] = "from the Farrow site"
        flop, old = splice_target(change, f"{axil}.rdata_q[{bit}]", "D")
        ports[f"rdata_d_old[{bit}]"] = old
        ports[f"rdata_d_new[{bit}]"] = f"clip_rdata_q_d_{bit}"
        notes[f"rdata_d_old[{bit}]"] = f"now on {flop}/D"
        splices.append((flop, "D", old, f"clip_rdata_q_d_{bit}"))
    for port, register, new in (("rresp_1", f"{axil}.rresp_q[1]", "clip_rresp_q_1_d"),
                                ("bresp_1", f"{axil}.bresp_q[1]", "clip_bresp_q_1_d")):
        flop, old = splice_target(change, register, "D")
        ports[f"{port}_d_old"] = old
        ports[f"{port}_d_new"] = new
        notes[f"{port}_d_old"] = f"now on {flop}/D"
        splices.append((flop, "D", old, new))
    ports["clear_req"] = "clip_clear_req_source"
    notes["clear_req"] = "to the Farrow site through a buffer"
    return ports, notes, splices


def check_ports(mapped, ports):
    """Every port bit of the mapped module has a binding, and no other."""
    bits = mapped.inputs + mapped.outputs
    for bit in bits:
        if bit not in ports:
            raise ChangeError(f"{mapped.path}: port {bit} has no binding")
    for bit in ports:
        if bit not in bits:
            raise ChangeError(f"{mapped.path}: no port {bit} to bind")


# =============================================================================
# Change list
# =============================================================================

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pin_xy(layout, instance, pin):
    return layout.pin_xy(layout.iterm(layout.inst(instance), pin))


def write_list(path, title, change, inputs, ports_by_site, notes_by_site, binds, splices, nets_out):
    layout = change.layout
    rule = "# " + "=" * 77 + "\n"
    with open(path, "w") as channel:
        channel.write(rule + f"# {Path(path).name} -- {title}\n" + rule)
        channel.write("# generator: eco/clip_change_gen.py\n")
        for name in inputs:
            channel.write(f"# input {name} sha256 {sha256(name)}\n")
        channel.write("# connect INSTANCE PIN NET / splice INSTANCE PIN OLD_NET NEW_NET / "
                      "net NET DRIVER_INSTANCE DRIVER_PIN LENGTH_UM\n")
        channel.write("# LENGTH_UM: rectilinear spanning tree over the driver's and loads' pins\n")
        for site, ports in ports_by_site.items():
            channel.write(f"#\n# site {site} at ({change.reach[site]['centre'][0]:.1f}, "
                          f"{change.reach[site]['centre'][1]:.1f}) um\n")
            for bit, net in ports.items():
                note = notes_by_site[site].get(bit, "")
                channel.write(f"# port {site} {bit} {net if net else '-'}" + (f"  ({note})" if note else "") + "\n")
            for (bind_site_name, mapped_name), spare in binds:
                if bind_site_name == site:
                    channel.write(f"# bind {site} {mapped_name} {spare} {change.free[spare]['master']}\n")
            for held_site, spare, pin, reason in change.held:
                if held_site == site:
                    channel.write(f"# held {spare} {pin} ({reason})\n")
            for connect_site, spare, pin, net in change.connects:
                if connect_site == site:
                    channel.write(f"connect {spare} {pin} {net}\n")
        if change.remote:
            channel.write("#\n# taps brought to their site by a sg13g2_buf_4 near the tapped net\n")
            for site, port, buffer, tap_net, new_net, distance in change.remote:
                channel.write(f"# remote {site} {port} {tap_net} by {buffer} ({distance:.0f} um) as {new_net}\n")
                channel.write(f"connect {buffer} {INTER_SITE_IN} {tap_net}\n")
                channel.write(f"connect {buffer} {INTER_SITE_OUT} {new_net}\n")
        if change.inter_site:
            channel.write("#\n# nets between the sites, each driven by a sg13g2_buf_4 of the cluster at its source\n")
            for net, source, buffer, input_net in change.inter_site:
                channel.write(f"# inter-site {net} from {source} by {buffer} from {input_net}\n")
                channel.write(f"connect {buffer} {INTER_SITE_IN} {input_net}\n")
                channel.write(f"connect {buffer} {INTER_SITE_OUT} {net}\n")
        if splices:
            channel.write("#\n# D pins moved to the new gates' outputs\n")
            for flop, pin, old, new in splices:
                channel.write(f"splice {flop} {pin} {old} {new}\n")
        channel.write("#\n# new nets\n")
        for net, driver, pin, length in nets_out:
            channel.write(f"net {net} {driver} {pin} {length:.1f}\n")


def new_net_lines(change, splices):
    """One line per new net: driver, and length over driver and loads."""
    layout = change.layout
    flop_loads = {}
    for flop, pin, old, new in splices:
        flop_loads.setdefault(new, []).append((flop, pin))
    lines = []
    for net in sorted(change.drivers):
        if not net.startswith("clip_"):
            continue
        driver, pin = change.drivers[net]
        loads = change.loads.get(net, []) + flop_loads.get(net, [])
        if not loads:
            raise ChangeError(f"new net {net} has no load")
        points = [pin_xy(layout, driver, pin)] + [pin_xy(layout, inst, load_pin) for inst, load_pin in loads]
        lines.append((net, driver, pin, spanning_length(points)))
    for net in change.loads:
        if net.startswith("clip_") and net not in change.drivers:
            raise ChangeError(f"new net {net} has no driver")
    return lines


# =============================================================================
# Trial subset: flag 0 and its set logic
# =============================================================================

def trial_cells(layout, mapped):
    """Flop of clip[0] and the cells of its D cone, stopping at ports and flops."""
    flops = {name for name, cell in mapped.cells.items() if cell["master"] in FLOP_TWINS}
    flag = [name for name in flops if mapped.cells[name]["pins"].get("Q") == "clip[0]"]
    if len(flag) != 1:
        raise ChangeError(f"{mapped.path}: no single flop drives clip[0]")
    drivers = {}
    for name, cell in mapped.cells.items():
        for pin, net in cell["pins"].items():
            if layout.is_output(cell["master"], pin):
                drivers[net] = name
    keep = {flag[0]}
    frontier = [mapped.cells[flag[0]]["pins"]["D"]]
    while frontier:
        net = frontier.pop()
        name = drivers.get(net)
        if name is None or name in keep or name in flops or mapped.cells[name]["master"] in TIE_MASTERS:
            continue
        keep.add(name)
        cell = mapped.cells[name]
        frontier.extend(net_in for pin, net_in in cell["pins"].items()
                        if not layout.is_output(cell["master"], pin))
    return keep


def write_trial(path, full, mapped, port_nets, notes, inputs):
    """Flag 0 alone, from the full binding: the cells of its set logic keep
    their spares, the pins on the clear nets stay on their tielo ties (no
    clear), and no net leaves the site (no read)."""
    layout = full.layout
    keep = trial_cells(layout, mapped)
    trial = Change(layout, full.free, full.reach, full.tied)
    for (site, name), spare in full.bind.items():
        if site == "farrow" and name in keep:
            trial.bind[(site, name)] = spare
    kept_spares = set(trial.bind.values())
    flag_net = port_nets["clip[0]"]
    clear_ports = {"clear_req"} | {f"clear_mask[{bit}]" for bit in range(8)}
    trial_ports = {port: net for port, net in port_nets.items()
                   if port not in clear_ports and not (port.startswith("clip[") and port != "clip[0]")}
    taps = {net for port, net in trial_ports.items() if net is not None and port != "clip[0]"}
    driven = {flag_net}
    for site, spare, pin, net in full.connects:
        if spare in kept_spares and layout.inst(spare).findITerm(pin).isOutputSignal():
            driven.add(net)
    for site, spare, pin, net in full.held:
        if spare in kept_spares:
            trial.held.append((site, spare, pin, net))
    kept_nets = {net for site, spare, pin, net in full.connects if spare in kept_spares}
    for remote in full.remote:
        site, port, buffer, tap_net, new_net, distance = remote
        if new_net in kept_nets:
            trial.remote.append(remote)
            trial.drivers[new_net] = full.drivers[new_net]
            trial.loads.setdefault(tap_net, []).append((buffer, INTER_SITE_IN))
            driven.add(new_net)
            trial.bind[("remote", port)] = buffer
    for site, spare, pin, net in full.connects:
        if spare not in kept_spares:
            continue
        if net in driven or net in taps:
            trial.connect(site, spare, pin, net)
        elif trial.tie_value(spare, pin) != 0:
            raise ChangeError(f"trial: {spare}/{pin} on {net} would stay on a tie that is not low")
        else:
            trial.held.append((site, spare, pin, f"{net} left out, held low"))
    trial.drivers[flag_net] = full.drivers[flag_net]
    nets_out = new_net_lines(trial, [])
    write_list(path, "CLIP first trial: flag 0, no clear, no read", trial, inputs,
               {"farrow": trial_ports}, {"farrow": notes}, sorted(trial.bind.items()), [], nets_out)
    print(f"clip_change_gen: {path}: {len(trial.bind)} cells, "
          f"{len(trial.connects) + 2 * len(trial.remote)} connects, "
          f"{len(nets_out)} new nets")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Bind the mapped CLIP change to spare cells.")
    parser.add_argument("--db", default=DEFAULT_DB)
    parser.add_argument("--manifest", default=DEFAULT_MANIFEST)
    parser.add_argument("--mapped", default=DEFAULT_MAPPED, help="folder of the mapped modules")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--list-spares", help="write the free spares within reach and stop")
    parser.add_argument("--trial", help="also write the first trial's subset to this file")
    args = parser.parse_args()

    for path in (args.db, args.manifest):
        if not Path(path).is_file():
            raise ChangeError(f"missing file {path}")
    cells, tied, clocks = read_manifest(args.manifest)
    layout = Layout(args.db)
    free = free_spares(layout, cells, tied, clocks)
    reach = spares_in_reach(layout, cells, free)

    if args.list_spares:
        write_spare_list(args.list_spares, reach, free)
        for site, entry in reach.items():
            print(f"clip_change_gen: site {site}: {len(entry['spares'])} free spares within reach")
        return

    mapped_files = {site: Path(args.mapped) / f"{spec['module']}.v" for site, spec in SITES.items()}
    for path in mapped_files.values():
        if not path.is_file():
            raise ChangeError(f"missing mapped netlist {path}")
    change = Change(layout, free, reach, tied)

    # Taps and spliced pins, by query
    farrow_port_nets, farrow_notes = farrow_ports(change)
    cfg_port_nets, cfg_notes, splices = cfg_ports(change)
    w_data = {}
    for bit in range(8):
        w_data[bit], cfg_notes[f"w_data[{bit}]"] = \
            register_tap(change, "cfg", f"u_cfg_regs.u_axil.w_data[{bit}]")

    # The buffers of the nets between the sites come first: cluster only.
    buffers = {}
    for net in ["clip_clear_req"] + [f"clip_clear_mask_{bit}" for bit in range(8)]:
        buffers[net] = ("cfg", change.take("cfg", INTER_SITE_DRIVER, clusters_only=True))
    for bit in range(8):
        buffers[f"clip_flag_{bit}"] = ("farrow", change.take("farrow", INTER_SITE_DRIVER, clusters_only=True))

    # Remote taps: the site's pins go on the buffer's new net.
    bound = {"farrow": dict(farrow_port_nets), "cfg": dict(cfg_port_nets)}
    notes = {"farrow": farrow_notes, "cfg": cfg_notes}
    registers = {"farrow": {f"frame_cyc[{bit}]": f"u_sched.frame_cyc[{bit}]" for bit in range(5)}}
    for site, ports in REMOTE_TAPS.items():
        for port in ports:
            if port not in registers.get(site, {}):
                raise ChangeError(f"remote tap {site} {port}: no register of that port")
            tap_net, new_net, notes[site][port] = remote_tap(change, site, port, registers[site][port])
            bound[site][port] = new_net
            (farrow_port_nets if site == "farrow" else cfg_port_nets)[port] = tap_net

    # Farrow site; the flags are the spare flops' Q nets.
    farrow = Mapped(str(mapped_files["farrow"]), SITES["farrow"]["module"])
    check_ports(farrow, list(farrow_port_nets) + [f"clip[{bit}]" for bit in range(8)])
    resolved = bind_site(change, "farrow", farrow,
                         {port: net for port, net in bound["farrow"].items() if port != "clk_core"})
    for bit in range(8):
        net = resolved[f"clip[{bit}]"]
        if change.drivers.get(net, (None, None))[1] != "Q":
            raise ChangeError(f"{farrow.path}: clip[{bit}] is not a flop's Q")
        farrow_port_nets[f"clip[{bit}]"] = net
        farrow_notes[f"clip[{bit}]"] = "the spare flop's Q net, its scan chain net"
    inputs = [args.manifest, args.db, str(mapped_files["farrow"])]
    if args.trial:
        write_trial(args.trial, change, farrow, farrow_port_nets, farrow_notes, inputs)

    # Configuration site
    cfg = Mapped(str(mapped_files["cfg"]), SITES["cfg"]["module"])
    check_ports(cfg, cfg_port_nets)
    bind_site(change, "cfg", cfg, bound["cfg"])
    inputs.append(str(mapped_files["cfg"]))

    # Nets between the sites
    sources = {"clip_clear_req": cfg_port_nets["clear_req"]}
    sources.update({f"clip_clear_mask_{bit}": w_data[bit] for bit in range(8)})
    sources.update({f"clip_flag_{bit}": farrow_port_nets[f"clip[{bit}]"] for bit in range(8)})
    for net, (source, buffer) in buffers.items():
        change.inter_site.append((net, source, buffer, sources[net]))
        change.drivers[net] = (buffer, INTER_SITE_OUT)
        change.loads.setdefault(sources[net], []).append((buffer, INTER_SITE_IN))
        if net not in change.loads:
            raise ChangeError(f"net {net} between the sites has no load")

    cfg_ports_listed = dict(cfg_port_nets, **{f"w_data[{bit}]": w_data[bit] for bit in range(8)})
    nets_out = new_net_lines(change, splices)
    write_list(args.out, "CLIP change on the spare cells, release 1.3", change, inputs,
               {"farrow": farrow_port_nets, "cfg": cfg_ports_listed},
               {"farrow": farrow_notes, "cfg": cfg_notes}, sorted(change.bind.items()), splices, nets_out)
    used = {}
    for name in change.used:
        key = (free[name]["group"], free[name]["master"])
        used[key] = used.get(key, 0) + 1
    print(f"clip_change_gen: {args.out}: "
          f"{len(change.connects) + 2 * len(change.inter_site) + 2 * len(change.remote)} connects, "
          f"{len(splices)} splices, {len(nets_out)} new nets")
    for (group, master), count in sorted(used.items()):
        print(f"  {group:8s} {master:22s} {count:3d}")


if __name__ == "__main__":
    try:
        main()
    except (ChangeError, OSError) as error:
        print(f"clip_change_gen: {error}", file=sys.stderr)
        sys.stderr.flush()
        sys.stdout.flush()
        sys.exit(1)
    sys.stdout.flush()
