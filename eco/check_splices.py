#!/usr/bin/env python3
# =============================================================================
# check_splices.py -- prove the spliced flops' old D logic
# =============================================================================
#
# Run from the repository root in OpenROAD's Python:
#   openroad -python -exit -no_init -threads 4 eco/check_splices.py [--state-read BIT] [--state-write BIT]
# The CLIP change ORs the flags into the D pins of u_cfg_regs.u_axil.rdata_q[7:0]
# and ANDs rresp_q[1] and bresp_q[1] with the access's OKAY. That is exact
# only if, on the kit-update ECO database, the logic now on those D pins
# gives, in the cycle of a CLIP access (reg_start, the state bit of the
# access, its address at word index 10):
#   read:  rdata_q[7:0] loads 0 and rresp_q[1] loads 1 (SLVERR)
#   write: bresp_q[1] loads 1 (SLVERR)
# and 0 on all of them in a configuration reset (the synchronous reset).
# The script copies the logic cone of each D pin back to flop outputs and
# ports into a netlist of kit cells, and Yosys proves each claim with the
# kit's Liberty functions, the scan bypass off (scan_mode 0), the state
# register one-hot (synthesis coded it so) and every other flop free. The
# state bits are those of eco/clip_change_gen.py unless given. Exits with
# 1 when a claim fails, a flop or net is not found, or a step fails.

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clip_change_gen as gen  # noqa: E402  queries and the state bits

AXIL = "u_cfg_regs.u_axil"
READ_FLOPS = [f"{AXIL}.rdata_q[{bit}]" for bit in range(8)] + [f"{AXIL}.rresp_q[1]"]
WRITE_FLOPS = [f"{AXIL}.bresp_q[1]"]
# Word index of CLIP: address bits [11:2]
INDEX_CLIP = 10
STATE_BITS = [f"{AXIL}.state[{bit}]" for bit in range(3)]
# Values that each flop's D must load in the cycle of a CLIP access
ACCESS_VALUES = dict({f"{AXIL}.rdata_q[{bit}]": 0 for bit in range(8)},
                     **{f"{AXIL}.rresp_q[1]": 1, f"{AXIL}.bresp_q[1]": 1})


class SpliceError(Exception):
    pass


def cone(layout, d_nets):
    """Combinational cells back from the D nets, and the leaf nets."""
    cells = {}
    leaves = set()
    frontier = list(d_nets)
    seen = set()
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if net.getBTerms():
            leaves.add(net.getName())
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            raise SpliceError(f"net {net.getName()} has {len(drivers)} cell drivers")
        inst = drivers[0].getInst()
        if inst.getMaster().isSequential():
            leaves.add(net.getName())
            continue
        cells[inst.getName()] = inst
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                if iterm.getNet() is None:
                    raise SpliceError(f"{inst.getName()}/{iterm.getMTerm().getName()} has no net")
                frontier.append(iterm.getNet())
    return cells, leaves


def main():
    parser = argparse.ArgumentParser(description="Prove the spliced flops' old D logic.")
    parser.add_argument("--db", default=gen.DEFAULT_DB)
    parser.add_argument("--state-read", default=gen.AXIL_STATE_BITS["state_read"])
    parser.add_argument("--state-write", default=gen.AXIL_STATE_BITS["state_write"])
    parser.add_argument("--work", help="folder for the generated files (default: a temporary one)")
    args = parser.parse_args()

    layout = gen.Layout(args.db)
    d_nets = {}
    for register in READ_FLOPS + WRITE_FLOPS:
        flop = layout.register(register)
        net = layout.iterm(flop, "D").getNet()
        if net is None:
            raise SpliceError(f"{flop.getName()}/D has no net")
        d_nets[register] = net
    cells, leaves = cone(layout, list(d_nets.values()))

    names = {}

    def name(net):
        if net not in names:
            names[net] = "n_" + re.sub(r"\W", "_", net)
        return names[net]

    # Leaf nets of the registers and ports that the claims set
    def q_net(register):
        return layout.output_net(layout.register(register), "Q").getName()

    def must_leaf(net, what):
        if net not in leaves:
            raise SpliceError(f"{what} ({net}) is not in the logic of the spliced D pins")
        return name(net)

    reset_sync = q_net("u_cfg_reset_sync.sync_n")
    scan_mode = layout.block.findBTerm("scan_mode")
    if scan_mode is None or scan_mode.getNet() is None:
        raise SpliceError("no port scan_mode")
    sets_common = [(must_leaf(scan_mode.getNet().getName(), "scan_mode"), 0)]
    state = {register: q_net(register) for register in STATE_BITS}
    for role, register in (("state_read", args.state_read), ("state_write", args.state_write)):
        if register not in state:
            raise SpliceError(f"{role} {register} is not a bit of {AXIL}.state")

    def access(kind, state_bit):
        sets = list(sets_common)
        sets.append((must_leaf(q_net(f"{AXIL}.reg_start"), "reg_start"), 1))
        # The access's state bit must reach the D logic; the other bits are
        # set only where they reach it.
        sets.append((must_leaf(state[state_bit], state_bit), 1))
        for register, net in state.items():
            if register != state_bit and net in leaves:
                sets.append((name(net), 0))
        address = "ar_addr" if kind == "read" else "aw_addr"
        for bit in range(2, 12):
            value = (INDEX_CLIP >> (bit - 2)) & 1
            sets.append((must_leaf(q_net(f"{AXIL}.{address}[{bit}]"), f"{address}[{bit}]"), value))
        sets.append((must_leaf(reset_sync, "u_cfg_reset_sync.sync_n"), 1))
        return sets

    claims = []
    for register in READ_FLOPS:
        claims.append((f"CLIP read: {register} loads {ACCESS_VALUES[register]}",
                       access("read", args.state_read), name(d_nets[register].getName()), ACCESS_VALUES[register]))
    for register in WRITE_FLOPS:
        claims.append((f"CLIP write: {register} loads {ACCESS_VALUES[register]}",
                       access("write", args.state_write), name(d_nets[register].getName()), ACCESS_VALUES[register]))
    for register in READ_FLOPS + WRITE_FLOPS:
        claims.append((f"configuration reset: {register} loads 0",
                       sets_common + [(must_leaf(reset_sync, "u_cfg_reset_sync.sync_n"), 0)],
                       name(d_nets[register].getName()), 0))

    # Netlist of the cone
    lines = []
    for inst_name in sorted(cells):
        inst = cells[inst_name]
        pins = []
        for iterm in inst.getITerms():
            if (iterm.isInputSignal() or iterm.isOutputSignal()) and iterm.getNet() is not None:
                pins.append(f".{iterm.getMTerm().getName()}({name(iterm.getNet().getName())})")
        lines.append(f"  {inst.getMaster().getName()} {re.sub(r'[^A-Za-z0-9_]', '_', inst_name)} ({', '.join(pins)});")
    outputs = sorted({name(net.getName()) for net in d_nets.values()})
    inputs = sorted(name(net) for net in leaves)
    wires = sorted(set(names.values()) - set(inputs) - set(outputs))
    text = "module cone (" + ", ".join([f"input {n}" for n in inputs] + [f"output {n}" for n in outputs]) + ");\n"
    text += "".join(f"  wire {w};\n" for w in wires) + "\n".join(lines) + "\nendmodule\n"

    work = Path(args.work or tempfile.mkdtemp(prefix="check_splices_"))
    work.mkdir(parents=True, exist_ok=True)
    (work / "cone.v").write_text(text)
    liberty = subprocess.run(["tclsh"], input="source flow/settings.tcl\nputs $stdcell_lib(slow)\n",
                             capture_output=True, text=True, check=True).stdout.strip()
    script = [f"read_liberty -ignore_miss_func {liberty}", f"read_verilog {work}/cone.v",
              "hierarchy -top cone", "flatten", "opt_clean"]
    for title, sets, target, value in claims:
        set_args = " ".join(f"-set {signal} {level}" for signal, level in sets)
        script.append(f"log -push")
        script.append(f"log checking {title}")
        script.append(f"sat -verify {set_args} -prove {target} {value} cone")
        script.append("log -pop")
    (work / "check.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "check.log"), "-s", str(work / "check.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        log = (work / "check.log").read_text() if (work / "check.log").exists() else ""
        failed = re.findall(r"checking (.*)", log)
        last = failed[-1] if failed else "the first claim"
        raise SpliceError(f"claim failed or a step stopped at: {last} (log {work}/check.log)")
    print(f"check_splices: {len(claims)} claims proven on {len(cells)} cells of the D logic "
          f"(state_read {args.state_read}, state_write {args.state_write}; log {work}/check.log)")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, gen.ChangeError, OSError, subprocess.CalledProcessError) as error:
        print(f"check_splices: {error}", file=sys.stderr)
        sys.stderr.flush()
        sys.stdout.flush()
        sys.exit(1)
    sys.stdout.flush()
