#!/usr/bin/env python3
# =============================================================================
# check_change_list.py -- prove a CLIP change list equal to its modules
# =============================================================================
#
# Run from the repository root in OpenROAD's Python:
#   openroad -python -exit -no_init -threads 4 eco/check_change_list.py LIST [--trial]
# It builds the spare cells of the change list as the list connects them,
# on the ECO database: a pin that no line names keeps its net there, which
# must be a tie (held at its value), a clock pin (the clock), or a scan pin
# (held at 0: functional mode). Yosys then proves the cells equal to the
# modules eco/clip_change_farrow.sv and eco/clip_change_cfg.sv, joined as
# the "# port" lines of the list bind them, with the kit's Liberty
# functions and a SAT miter by temporal induction from all flops at 0. The
# outputs compared are the flags and the spliced D nets. With --trial, the
# list is the first trial's: the Farrow module alone, flag 0 only, with the
# clear inputs at 0. Exits with 1 when they differ, a line is not
# understood, a net or pin is not found, or a step fails.

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import odb

DEFAULT_DB = "build/jargeau_pwm/eco/10_eco.odb"
LIBERTY = "sg13g2_stdcell_slow_1p08V_125C.lib"
MODULES = {"farrow": ("clip_change_farrow", "eco/clip_change_farrow.sv"),
           "cfg": ("clip_change_cfg", "eco/clip_change_cfg.sv")}
# Pins held in functional mode: scan enable low, scan data unused
SCAN_PINS = {"SCE": 0, "SCD": 0}
TIE_MASTERS = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
# Longest temporal induction tried; the flags need 2 steps (clear_seen)
MAX_INDUCTION_STEPS = 12
# Port widths of the modules, as their SystemVerilog declares them
PORT_BITS = re.compile(r"^(\w+)(?:\[(\d+)\])?$")

COMMENT_PORT = re.compile(r"^# port (\w+) (\S+) (\S+)(?:\s+\(.*\))?$")
LINE_CONNECT = re.compile(r"^connect (\S+) (\w+) (\S+)$")
LINE_SPLICE = re.compile(r"^splice (\S+) (\w+) (\S+) (\S+)$")
LINE_NET = re.compile(r"^net (\S+) (\S+) (\w+) ([0-9.]+)$")


class CheckError(Exception):
    pass


def read_list(path):
    connects = []
    splices = []
    ports = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                match = COMMENT_PORT.match(line)
                if match:
                    site, bit, net = match.groups()
                    ports.setdefault(site, {})[bit] = None if net == "-" else net
                continue
            if not line.strip():
                continue
            for pattern, store in ((LINE_CONNECT, connects), (LINE_SPLICE, splices)):
                match = pattern.match(line)
                if match:
                    store.append(match.groups())
                    break
            else:
                if not LINE_NET.match(line):
                    raise CheckError(f"{path}:{number}: line not understood: {line}")
    if not connects:
        raise CheckError(f"{path}: no connect line")
    return connects, splices, ports


class Names:
    """Verilog names for database nets."""

    def __init__(self):
        self.names = {}

    def __call__(self, net):
        if net not in self.names:
            name = "n_" + re.sub(r"\W", "_", net)
            while name in self.names.values():
                name += "_"
            self.names[net] = name
        return self.names[net]


def gate_netlist(block, connects, names):
    """The spares of the list as connected: Verilog text, driven nets, used nets."""
    by_instance = {}
    for instance, pin, net in connects:
        by_instance.setdefault(instance, {})
        if pin in by_instance[instance]:
            raise CheckError(f"{instance}/{pin} is connected twice")
        by_instance[instance][pin] = net
    lines = []
    driven = set()
    used = set()
    for instance in sorted(by_instance):
        inst = block.findInst(instance)
        if inst is None:
            raise CheckError(f"instance {instance} not in the database")
        master = inst.getMaster().getName()
        pins = []
        for iterm in inst.getITerms():
            if not (iterm.isInputSignal() or iterm.isOutputSignal()) and \
                    iterm.getMTerm().getSigType() != "CLOCK":
                continue
            pin = iterm.getMTerm().getName()
            net = by_instance[instance].pop(pin, None)
            if iterm.isOutputSignal():
                if net is None and iterm.getNet() is not None and master.startswith("sg13g2_sdf") and pin == "Q":
                    net = iterm.getNet().getName()
                if net is not None:
                    driven.add(net)
                    pins.append(f".{pin}({names(net)})")
                continue
            if net is not None:
                used.add(net)
                pins.append(f".{pin}({names(net)})")
                continue
            if iterm.getMTerm().getSigType() == "CLOCK":
                pins.append(f".{pin}(clk)")
                continue
            if pin in SCAN_PINS:
                pins.append(f".{pin}(1'b{SCAN_PINS[pin]})")
                continue
            old = iterm.getNet()
            if old is None:
                raise CheckError(f"{instance}/{pin} is on no net and the list names none")
            drivers = [d for d in old.getITerms() if d.isOutputSignal()]
            if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() not in TIE_MASTERS:
                raise CheckError(f"{instance}/{pin} stays on {old.getName()}, which is not a tie")
            pins.append(f".{pin}(1'b{TIE_MASTERS[drivers[0].getInst().getMaster().getName()]})")
        if by_instance[instance]:
            raise CheckError(f"{instance} has no pin {sorted(by_instance[instance])}")
        cell_name = re.sub(r"\W", "_", instance)
        lines.append(f"  {master} {cell_name} (" + ", ".join(pins) + ");")
    return lines, driven, used


def port_groups(bits):
    """Module port name -> {index or None: net}."""
    groups = {}
    for bit, net in bits.items():
        match = PORT_BITS.match(bit)
        if not match:
            raise CheckError(f"port bit {bit} not understood")
        name, index = match.groups()
        groups.setdefault(name, {})[None if index is None else int(index)] = net
    return groups


def port_expression(indices, value):
    """Concatenation of one port's bits from the highest index."""
    if list(indices) == [None]:
        return value(None)
    return "{" + ", ".join(value(i) for i in sorted(indices, reverse=True)) + "}"


def main():
    parser = argparse.ArgumentParser(description="Prove a CLIP change list equal to its modules.")
    parser.add_argument("change_list")
    parser.add_argument("--trial", action="store_true", help="the first trial's list: flag 0 alone")
    parser.add_argument("--db", default=DEFAULT_DB)
    parser.add_argument("--work", help="folder for the generated files (default: a temporary one)")
    args = parser.parse_args()

    connects, splices, ports = read_list(args.change_list)
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.db) is None:
        raise CheckError(f"{args.db}: cannot read the database")
    block = db.getChip().getBlock()
    names = Names()
    gates, driven, used = gate_netlist(block, connects, names)

    sites = ["farrow"] if args.trial else ["farrow", "cfg"]
    for site in sites:
        if site not in ports:
            raise CheckError(f"{args.change_list}: no port lines of site {site}")

    # Outputs compared: the flags, and the spliced D nets
    farrow = port_groups(ports["farrow"])
    flags = {index: net for index, net in farrow["clip"].items()}
    if args.trial and set(flags) != {0}:
        raise CheckError("a trial list binds flag 0 alone")
    outputs = [flags[index] for index in sorted(flags)]
    for flop, pin, old, new in splices:
        if new not in driven:
            raise CheckError(f"splice of {flop}/{pin}: {new} is driven by no cell of the list")
        if old not in used:
            raise CheckError(f"splice of {flop}/{pin}: {old} feeds no cell of the list")
        outputs.append(new)
    if not args.trial and len(splices) == 0:
        raise CheckError(f"{args.change_list}: no splice line")
    for net in outputs:
        if net not in driven:
            raise CheckError(f"output {net} is driven by no cell of the list")

    # Inputs: every net that the cells read and none drives
    inputs = sorted(used - driven)
    port_nets = set()
    for site in sites:
        port_nets |= {net for net in ports[site].values() if net is not None}
    for net in inputs:
        if net not in port_nets and not net.startswith("clip_"):
            raise CheckError(f"net {net} is read by the list but bound to no port")
        if net.startswith("clip_"):
            raise CheckError(f"new net {net} is read but driven by no cell of the list")
    gold_inputs = sorted({net for net in port_nets if net not in driven} - set(outputs))

    all_inputs = sorted(set(inputs) | set(gold_inputs))
    header = ["input clk"] + [f"input {names(net)}" for net in all_inputs] + \
             [f"output {names(net)}" for net in outputs]
    wires = sorted(names(net) for net in (driven | used) - set(all_inputs) - set(outputs))
    gate_text = "module gate (" + ", ".join(header) + ");\n" + \
        "".join(f"  wire {wire};\n" for wire in wires) + "\n".join(gates) + "\nendmodule\n"

    # Gold: the modules joined by the list's port lines
    gold = ["module gold (" + ", ".join(f"{h.split()[0]} logic {h.split()[1]}" for h in header) + ");"]
    gold.append("  logic [7:0] clip_flags;")
    gold.append("  logic clear_req;")
    farrow_bind = {}
    for name, bits in farrow.items():
        if name == "clk_core":
            farrow_bind[name] = "clk"
        elif name == "clip":
            continue
        else:
            farrow_bind[name] = port_expression(bits, lambda i, bits=bits: names(bits[i]))
    if args.trial:
        farrow_bind["clear_req"] = "1'b0"
        farrow_bind["clear_mask"] = "8'd0"
    else:
        cfg = port_groups(ports["cfg"])
        farrow_bind["clear_req"] = "clear_req"
        farrow_bind["clear_mask"] = port_expression(cfg["w_data"], lambda i: names(cfg["w_data"][i]))
    gold.append("  clip_change_farrow u_farrow (" + ", ".join(f".{k}({v})" for k, v in farrow_bind.items())
                + ", .clip(clip_flags));")
    for index, net in flags.items():
        gold.append(f"  assign {names(net)} = clip_flags[{index}];")
    if not args.trial:
        cfg_bind = {}
        for name, bits in cfg.items():
            if name in ("w_data",):
                continue
            if name == "clip":
                cfg_bind[name] = "clip_flags"
            elif name == "clear_req":
                cfg_bind[name] = "clear_req"
            else:
                cfg_bind[name] = port_expression(bits, lambda i, bits=bits: names(bits[i]))
        gold.append("  clip_change_cfg u_cfg (" + ", ".join(f".{k}({v})" for k, v in cfg_bind.items()) + ");")
    gold.append("endmodule")
    gold_text = "\n".join(gold) + "\n"

    work = Path(args.work or tempfile.mkdtemp(prefix="check_change_"))
    work.mkdir(parents=True, exist_ok=True)
    (work / "gate.v").write_text(gate_text)
    (work / "gold.sv").write_text(gold_text)
    liberty = Path(subprocess.run(["tclsh"], input="source flow/settings.tcl\nputs $stdcell_lib(slow)\n",
                                  capture_output=True, text=True, check=True).stdout.strip())
    if liberty.name != LIBERTY or not liberty.is_file():
        raise CheckError(f"no slow-corner Liberty at {liberty}")
    sources = " ".join(MODULES[site][1] for site in sites)
    script = f"""
read_slang --top gold {sources} {work}/gold.sv
read_liberty -ignore_miss_func {liberty}
read_verilog {work}/gate.v
setattr -mod -unset top gold
proc
flatten
opt -full
async2sync
dffunmap
opt_clean
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -tempinduct -set-init-zero -seq 1 -maxsteps {MAX_INDUCTION_STEPS} miter
"""
    (work / "check.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", str(work / "check.log"), "-s", str(work / "check.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-15:])
        raise CheckError(f"the cells of {args.change_list} differ from the modules or the proof failed "
                         f"(log {work}/check.log):\n{tail}")
    print(f"check_change_list: {args.change_list}: {len(gates)} cells equal the "
          f"{'trial function' if args.trial else 'two modules'} "
          f"({len(outputs)} outputs, {len(all_inputs)} inputs; log {work}/check.log)")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, subprocess.CalledProcessError) as error:
        print(f"check_change_list: {error}", file=sys.stderr)
        sys.stderr.flush()
        sys.stdout.flush()
        sys.exit(1)
    sys.stdout.flush()
