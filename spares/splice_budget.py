#!/usr/bin/env python3
# =============================================================================
# splice_budget.py -- splice delay of a spare cell at the slow corner
# =============================================================================
#
# Run from the repository root as
#   python3 spares/splice_budget.py [--budget NS] [--liberty LIB] [--rc FILE]
# A spare gate put into an existing net cuts it in two: the old driver drives
# a wire of length L to the spare, and the spare drives a wire of length L
# back to the old loads. Each stage is timed with the Liberty tables of the
# slow corner, worst arc and worst edge. The cost is the delay that the
# splice adds: the old driver's added delay and the spare's whole delay.
# The reach is the longest L whose cost fits the budget, and the grid pitch
# is the reach rounded down, since on a square grid the farthest point lies
# one pitch from its nearest group (Manhattan distance). Exits with 1 when a
# cell, an arc or a wire figure is not found, or the budget gives no pitch.

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import kit_update  # noqa: E402  Liberty reader and kit paths of the flow

CORNERS_SCRIPT = ROOT / "flow/corners.tcl"
SLOW_CORNER = "slow_1p08V_125C"

# Old drivers: a register output first, then drive-1 gates
OLD_DRIVERS = ["sg13g2_sdfrbpq_1", "sg13g2_inv_1", "sg13g2_nand2_1"]
# The weakest spare cells: these three exist at drive 1 only
WEAK_SPARES = ["sg13g2_o21ai_1", "sg13g2_xor2_1", "sg13g2_xnor2_1"]

# Slew at the old driver's input pin (ns)
# The specification's clock slew limit, 0.150 ns at the typical corner,
# times 1.25, the slow-to-typical slew ratio that the repair stage uses.
INPUT_SLEW_NS = 0.1875
# Old loads after the splice: two drive-1 inputs of about 2.8 fF
OLD_LOADS_PF = 0.0056
# Wire lengths of the table (um)
LENGTHS_UM = [50, 100, 150, 200, 250, 300, 350, 400]
# Step of the reach search (um)
REACH_STEP_UM = 1.0
# The grid pitch is rounded down to this step (um)
PITCH_STEP_UM = 10.0

# Splice budget (ns)
# Release 1.2's worst setup slack is +0.29 ns, so no splice fits every net.
# A splice is meant for a net whose worst slack covers the budget and the
# repair stage's 0.20 ns setup margin against extraction: register outputs
# above all, and nets of clk_cfg, whose own paths have two core periods.
SPLICE_BUDGET_NS = 1.0
SETUP_MARGIN_NS = 0.20


class BudgetError(Exception):
    pass


# =============================================================================
# Wire R and C
# =============================================================================

def wire_rc(rc_script):
    # Signal wire of the placement estimate: kohm/um and pF/um, typical corner
    pattern = re.compile(r"^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", re.M)
    match = pattern.search(rc_script.read_text())
    if not match:
        raise BudgetError(f"{rc_script}: no 'set_wire_rc -signal -resistance R -capacitance C' line")
    return float(match.group(1)), float(match.group(2))


def slow_capacitance_scale(corners_script):
    # The corner table of flow/corners.tcl: name, library, capacitance scale
    pattern = re.compile(r"^\s*" + re.escape(SLOW_CORNER) + r"\s+slow\s+([0-9.]+)\s*$", re.M)
    match = pattern.search(corners_script.read_text())
    if not match:
        raise BudgetError(f"{corners_script}: no corner line for {SLOW_CORNER}")
    return float(match.group(1))


# =============================================================================
# Liberty delays
# =============================================================================

def find_cell(library, name):
    for cell in library.find("cell"):
        if cell.args[0] == name:
            return cell
    raise BudgetError(f"cell {name} not in the Liberty")


def output_pins(cell):
    pins = [pin for pin in cell.find("pin") if pin.attrs.get("direction") == "output"]
    if not pins:
        raise BudgetError(f"{cell.args[0]}: no output pin")
    return pins


def worst_input_capacitance(library, cell):
    _, cap_scale = kit_update.unit_scale(library)
    caps = [float(pin.attrs["capacitance"]) * cap_scale for pin in cell.find("pin")
            if pin.attrs.get("direction") == "input" and "capacitance" in pin.attrs]
    if not caps:
        raise BudgetError(f"{cell.args[0]}: no input capacitance")
    return max(caps)


def worst_stage(library, cell, slew_ns, load_pf):
    # Worst delay and output slew over every arc and edge into the outputs,
    # in ns; a flop's clock arc is one of them
    time_scale, cap_scale = kit_update.unit_scale(library)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}

    def lookup(table):
        template = templates.get(table.args[0])
        if template is None:
            raise BudgetError(f"{cell.args[0]}: no table template {table.args[0]}")
        return time_scale * kit_update.table_value(table, template, slew_ns / time_scale,
                                                   load_pf / cap_scale)

    delays = []
    slews = []
    for pin in output_pins(cell):
        for timing in pin.find("timing"):
            # Set and reset arcs do not carry a data edge.
            if timing.attrs.get("timing_type") in ("clear", "preset", "recovery_rising", "removal_rising"):
                continue
            for kind in ("cell_rise", "cell_fall"):
                delays.extend(lookup(table) for table in timing.find(kind))
            for kind in ("rise_transition", "fall_transition"):
                slews.extend(lookup(table) for table in timing.find(kind))
    if not delays or not slews:
        raise BudgetError(f"{cell.args[0]}: no delay or transition table")
    return max(delays), max(slews)


def wire_stage(resistance_kohm, wire_pf, far_load_pf):
    # Elmore delay of the wire to its far-end load, in ns (kohm x pF)
    return resistance_kohm * (wire_pf / 2.0 + far_load_pf)


def far_slew(slew_ns, elmore_ns):
    # Slew at the far end: the driver's slew and the wire's step response
    # (2.2 times its Elmore delay) added as squares
    return math.sqrt(slew_ns ** 2 + (2.2 * elmore_ns) ** 2)


# =============================================================================
# Splice cost
# =============================================================================

def splice(library, driver, spare, length_um, res_per_um, cap_per_um):
    # Delay that the splice adds, in ns: on the old driver, its delay into
    # the wire to the spare less its delay into the old loads alone; then
    # the spare's whole delay into the wire back to the old loads
    spare_pin_pf = worst_input_capacitance(library, spare)
    wire_pf = cap_per_um * length_um
    wire_kohm = res_per_um * length_um

    before, _ = worst_stage(library, driver, INPUT_SLEW_NS, OLD_LOADS_PF)
    driver_delay, driver_slew = worst_stage(library, driver, INPUT_SLEW_NS, wire_pf + spare_pin_pf)
    first_wire = wire_stage(wire_kohm, wire_pf, spare_pin_pf)
    spare_delay, _ = worst_stage(library, spare, far_slew(driver_slew, first_wire), wire_pf + OLD_LOADS_PF)
    second_wire = wire_stage(wire_kohm, wire_pf, OLD_LOADS_PF)
    return driver_delay + first_wire - before, spare_delay + second_wire


def worst_splice(library, drivers, spares, length_um, res_per_um, cap_per_um):
    # The pair of old driver and weak spare with the largest cost: the added
    # delay on the driver, the spare's delay, and the pair's names
    stages = [splice(library, driver, spare, length_um, res_per_um, cap_per_um)
              + (driver.args[0], spare.args[0])
              for driver in drivers for spare in spares]
    return max(stages, key=lambda stage: stage[0] + stage[1])


def reach(library, drivers, spares, budget_ns, res_per_um, cap_per_um):
    # Longest wire whose splice fits the budget
    length = 0.0
    while True:
        first, second, _, _ = worst_splice(library, drivers, spares, length + REACH_STEP_UM,
                                           res_per_um, cap_per_um)
        if first + second > budget_ns:
            return length
        length += REACH_STEP_UM
        if length > 10 * max(LENGTHS_UM):
            raise BudgetError(f"no reach limit below {length:.0f} um for {budget_ns} ns")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Splice delay of the spare cells at the slow corner.")
    parser.add_argument("--budget", type=float, default=SPLICE_BUDGET_NS, help="splice budget (ns)")
    parser.add_argument("--liberty", type=Path, help="slow-corner cell Liberty, in place of the kit's")
    parser.add_argument("--rc", type=Path, help="wire RC script, in place of the flow's")
    args = parser.parse_args()

    paths = kit_update.kit_paths()
    lib_path = args.liberty or paths["lib"]["slow"]
    rc_path = args.rc or paths["rc"]
    for path in (lib_path, rc_path, CORNERS_SCRIPT):
        if not path.is_file():
            raise BudgetError(f"missing file {path}")

    library = kit_update.read_liberty(lib_path)
    drivers = [find_cell(library, name) for name in OLD_DRIVERS]
    spares = [find_cell(library, name) for name in WEAK_SPARES]

    res_per_um, typical_cap_per_um = wire_rc(rc_path)
    slow_scale = slow_capacitance_scale(CORNERS_SCRIPT)
    cap_by_case = {
        "release 1.2": typical_cap_per_um * slow_scale,
        "kit update": typical_cap_per_um * slow_scale * kit_update.WIRE_RC_FACTOR,
    }

    print(f"Liberty:      {lib_path}")
    print(f"wire RC:      {rc_path} (signal wire {res_per_um * 1e3:.3f} ohm/um, "
          f"{typical_cap_per_um * 1e3:.4f} fF/um typical)")
    print(f"slow corner:  capacitance x {slow_scale:.2f} ({CORNERS_SCRIPT.relative_to(ROOT)}); "
          f"kit update x {kit_update.WIRE_RC_FACTOR:.2f}")
    for case, cap in cap_by_case.items():
        print(f"  {case:12s} {cap * 1e3:.4f} fF/um")
    print(f"old drivers:  {' '.join(OLD_DRIVERS)} (input slew {INPUT_SLEW_NS:.4f} ns)")
    print(f"weak spares:  {' '.join(WEAK_SPARES)} (old loads {OLD_LOADS_PF * 1e3:.1f} fF)")
    print("")

    # Stage delays by cell at each length, kit update's wire
    cap = cap_by_case["kit update"]
    print("stage delay at the slow corner, kit update's wire (ns), worst arc and edge")
    header = f"  {'L (um)':>6s} {'C (fF)':>7s}" + "".join(f" {name[7:]:>10s}" for name in OLD_DRIVERS + WEAK_SPARES)
    print(header)
    for length in LENGTHS_UM:
        wire_pf = cap * length
        row = f"  {length:6d} {wire_pf * 1e3:7.1f}"
        for cell in drivers + spares:
            delay, _ = worst_stage(library, cell, INPUT_SLEW_NS, wire_pf + OLD_LOADS_PF)
            row += f" {delay + wire_stage(res_per_um * length, wire_pf, OLD_LOADS_PF):10.3f}"
        print(row)
    print("")

    # Splice cost
    print("splice cost at the slow corner (ns): added on the old driver + the spare, worst pair")
    print(f"  {'L (um)':>6s}" + "".join(f" {case + ' total':>18s}" for case in cap_by_case)
          + f" {'driver':>8s} {'spare':>8s}  worst pair (kit update)")
    for length in LENGTHS_UM:
        row = f"  {length:6d}"
        for case, cap in cap_by_case.items():
            first, second, driver, spare = worst_splice(library, drivers, spares, length, res_per_um, cap)
            row += f" {first + second:18.3f}"
        row += f" {first:8.3f} {second:8.3f}  {driver[7:]} to {spare[7:]}"
        print(row)
    print("")

    # Reach of each wire; the pitch from the kit update's, which the change
    # signs off on
    reaches = {case: reach(library, drivers, spares, args.budget, res_per_um, cap)
               for case, cap in cap_by_case.items()}
    reach_um = reaches["kit update"]
    pitch_um = math.floor(reach_um / PITCH_STEP_UM) * PITCH_STEP_UM
    if pitch_um <= 0:
        raise BudgetError(f"reach {reach_um:.0f} um gives no pitch for a budget of {args.budget} ns")
    print(f"splice budget:     {args.budget:.3f} ns "
          f"(nets with {args.budget + SETUP_MARGIN_NS:.3f} ns of slack or more)")
    for case, length in reaches.items():
        print(f"reach, {case + ':':12s} {length:.0f} um")
    print(f"grid pitch:        {pitch_um:.0f} um (reach rounded down to {PITCH_STEP_UM:.0f} um)")


if __name__ == "__main__":
    try:
        main()
    except (BudgetError, kit_update.KitUpdateError) as error:
        print(f"splice_budget: {error}", file=sys.stderr)
        sys.exit(1)
