#!/usr/bin/env python3
# =============================================================================
# tap_cost.py -- tap and splice cost at given wire lengths
# =============================================================================
#
# Run from the repository root as
#   python3 scripts/tap_cost.py < REQUESTS
# with one request a line:
#   tap NAME L          a new wire of L um on an existing net
#   splice NAME L1 L2   old driver to the spare L1 um, spare to the old load L2 um
#   table               the costs at section 10.3's lengths, L1 = L2
# and prints "NAME COST_NS" a request (table: "L TAP_NS SPLICE_NS"). The
# cost is the splice model of the specification, section 10.3
# (spares/splice_budget.py), on the kit update's wire at the slow corner,
# worst pair of old driver and weak spare: a tap costs the old driver's
# added delay alone, a splice that and the spare's whole delay. Exits with
# 1 on a request it cannot read or a cell or figure the model cannot find.

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "spares"))

import splice_budget as model  # noqa: E402  section 10.3's splice model


def wire_per_um():
    """Resistance (kohm/um) and capacitance (pF/um) of the kit update's
    wire at the slow corner, as section 10.3 takes them."""
    paths = model.kit_update.kit_paths()
    res_per_um, typical_cap = model.wire_rc(paths["rc"])
    slow_scale = model.slow_capacitance_scale(model.CORNERS_SCRIPT)
    return res_per_um, typical_cap * slow_scale * model.kit_update.WIRE_RC_FACTOR


def stages(library, driver, spare, first_um, second_um, res_per_um, cap_per_um):
    """Added delay on the old driver into a wire of first_um to the spare,
    and the spare's delay into a wire of second_um to the old loads (ns);
    section 10.3's splice with the two wires apart."""
    spare_pin_pf = model.worst_input_capacitance(library, spare)
    first_pf = cap_per_um * first_um
    before, _ = model.worst_stage(library, driver, model.INPUT_SLEW_NS, model.OLD_LOADS_PF)
    driver_delay, driver_slew = model.worst_stage(library, driver, model.INPUT_SLEW_NS, first_pf + spare_pin_pf)
    first_wire = model.wire_stage(res_per_um * first_um, first_pf, spare_pin_pf)
    second_pf = cap_per_um * second_um
    spare_delay, _ = model.worst_stage(library, spare, model.far_slew(driver_slew, first_wire),
                                       second_pf + model.OLD_LOADS_PF)
    second_wire = model.wire_stage(res_per_um * second_um, second_pf, model.OLD_LOADS_PF)
    return driver_delay + first_wire - before, spare_delay + second_wire


def main():
    paths = model.kit_update.kit_paths()
    library = model.kit_update.read_liberty(paths["lib"]["slow"])
    drivers = [model.find_cell(library, name) for name in model.OLD_DRIVERS]
    spares = [model.find_cell(library, name) for name in model.WEAK_SPARES]
    res_per_um, cap_per_um = wire_per_um()

    def tap(length):
        return max(stages(library, d, s, length, length, res_per_um, cap_per_um)[0]
                   for d in drivers for s in spares)

    def splice(first, second):
        return max(sum(stages(library, d, s, first, second, res_per_um, cap_per_um))
                   for d in drivers for s in spares)

    for number, line in enumerate(sys.stdin, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "tap" and len(fields) == 3:
                print(f"{fields[1]} {tap(float(fields[2])):.3f}")
            elif fields[0] == "splice" and len(fields) == 4:
                print(f"{fields[1]} {splice(float(fields[2]), float(fields[3])):.3f}")
            elif fields == ["table"]:
                for length in model.LENGTHS_UM:
                    print(f"{length} {tap(length):.3f} {splice(length, length):.3f}")
            else:
                raise ValueError
        except ValueError:
            raise model.BudgetError(f"request {number} not understood: {line.strip()}")


if __name__ == "__main__":
    try:
        main()
    except (model.BudgetError, model.kit_update.KitUpdateError) as error:
        print(f"tap_cost: {error}", file=sys.stderr)
        sys.exit(1)
