# =============================================================================
# Makefile -- flow stages, cell counts and constraint checks
# =============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci-flow

DESIGN       := jargeau_pwm
THREADS      ?= 4
# The RTL top's default, unless given on the command line
FARROW_MULTS ?= $(shell sed -n 's/.*parameter int FARROW_MULTS *= *\([0-9]*\).*/\1/p' rtl/$(DESIGN).sv)
BUILD        ?= build/$(DESIGN)

SETTINGS     := flow/settings.tcl
SDC          := constraints/jargeau_pwm.sdc
SIGNOFF_CONF := signoff/$(DESIGN).toml

# Every tool gets the same thread count; the SDC picks its flow mode.
export THREADS
unexport SIGNOFF_MODE

# RTL file list, from design.json only
design_list   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')
RTL_FILES    := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)

# Files that the physical stages source or run, named one by one, so that a
# new script elsewhere does not rebuild the layout
FLOW_HELPERS    := flow/settings.tcl flow/corners.tcl flow/wire_rc.tcl flow/electrical.tcl flow/scan_stitch.tcl flow/stream_gds.py
# Files that one stage alone sources: they rebuild that stage and the ones
# after it, not the stages before it
REPAIR_HELPERS  := flow/clock_balance.tcl flow/antenna.tcl
STAGE_REPORTS   := scripts/utilization.tcl scripts/banned_cells.tcl scripts/clock_report.tcl
PHYSICAL_INPUTS := $(FLOW_HELPERS) $(STAGE_REPORTS) $(wildcard constraints/*)

# =============================================================================
# Content hashes
# =============================================================================

# A stage reruns when the hash of its inputs changes, never for a date alone.
# The hash file is rewritten only when its content differs, so make sees it
# as newer than the checkpoint exactly then.
define write_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# An OpenROAD stage: previous checkpoint, stage name. A stage written in
# Python runs under -python.
stage_script = $(firstword $(wildcard flow/$(1).tcl flow/$(1).py) flow/$(1).tcl)
define run_openroad
	@echo "stage $(2)"
	@start=$$(date +%s); \
	IN=$(1) OUT=$@ openroad -exit -no_init -threads $(THREADS) \
	    $(if $(filter %.py,$(call stage_script,$(2))),-python) $(call stage_script,$(2)) \
	    > $(BUILD)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(2).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(BUILD)/$(2).time
endef

.PHONY: FORCE
FORCE:

# =============================================================================
# 1. Synthesis
# =============================================================================

SYNTH_SCRIPTS := flow/1_synth.tcl flow/synth_report.tcl $(SETTINGS)

$(BUILD)/1_synth.hash: $(SYNTH_SCRIPTS) $(RTL_FILES) FORCE
	$(call write_hash,FARROW_MULTS=$(FARROW_MULTS) RTL_FILES=$(RTL_FILES) RTL_INCLUDES=$(RTL_INCLUDES))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	@echo "stage 1_synth (FARROW_MULTS = $(FARROW_MULTS))"
	@start=$$(date +%s); \
	OUT=$@ FARROW_MULTS=$(FARROW_MULTS) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	    yosys -c flow/1_synth.tcl > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(BUILD)/1_synth.time
	@cat $(BUILD)/1_synth.cells

# Slow-corner paths of the netlist, ideal clocks, functional mode
$(BUILD)/1_synth.timing: $(BUILD)/1_synth.v flow/synth_timing.tcl $(SETTINGS) $(SDC)
	IN=$< OUT=$@ SIGNOFF_MODE=func openroad -exit -no_init -threads $(THREADS) flow/synth_timing.tcl \
	    > $(BUILD)/1_synth_timing.log 2>&1 || { tail -20 $(BUILD)/1_synth_timing.log; exit 1; }
	@grep -E '^(worst slack|tns|setup viol|hold viol)' $@

# =============================================================================
# 2. Floorplan to 5. Placement, spares between grid and placement
# =============================================================================

$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v $(call stage_script,2_floorplan) $(PHYSICAL_INPUTS) FORCE
	$(call write_hash)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(call run_openroad,$(BUILD)/1_synth.v,2_floorplan)

$(BUILD)/3_scan.hash: $(BUILD)/2_floorplan.odb $(call stage_script,3_scan) $(PHYSICAL_INPUTS) FORCE
	$(call write_hash)
$(BUILD)/3_scan.odb: $(BUILD)/3_scan.hash
	$(call run_openroad,$(BUILD)/2_floorplan.odb,3_scan)

$(BUILD)/4_pdn.hash: $(BUILD)/3_scan.odb $(call stage_script,4_pdn) $(PHYSICAL_INPUTS) FORCE
	$(call write_hash)
$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.hash
	$(call run_openroad,$(BUILD)/3_scan.odb,4_pdn)

# The spares stage writes its manifest, reports/4_spares.txt, beside its report.
$(BUILD)/4_spares.hash: $(BUILD)/4_pdn.odb $(call stage_script,4_spares) $(PHYSICAL_INPUTS) FORCE
	$(call write_hash)
$(BUILD)/4_spares.odb: $(BUILD)/4_spares.hash
	$(call run_openroad,$(BUILD)/4_pdn.odb,4_spares)

$(BUILD)/5_place.hash: $(BUILD)/4_spares.odb $(call stage_script,5_place) $(PHYSICAL_INPUTS) FORCE
	$(call write_hash)
$(BUILD)/5_place.odb: $(BUILD)/5_place.hash
	$(call run_openroad,$(BUILD)/4_spares.odb,5_place)

# =============================================================================
# 6. Clock tree to 8. Final
# =============================================================================

$(BUILD)/6_cts.hash: $(BUILD)/5_place.odb $(call stage_script,6_cts) $(PHYSICAL_INPUTS) FORCE
	$(call write_hash)
$(BUILD)/6_cts.odb: $(BUILD)/6_cts.hash
	$(call run_openroad,$(BUILD)/5_place.odb,6_cts)

$(BUILD)/7_route.hash: $(BUILD)/6_cts.odb $(call stage_script,7_route) $(PHYSICAL_INPUTS) FORCE
	$(call write_hash)
$(BUILD)/7_route.odb: $(BUILD)/7_route.hash
	$(call run_openroad,$(BUILD)/6_cts.odb,7_route)

$(BUILD)/8_repair.hash: $(BUILD)/7_route.odb $(call stage_script,8_repair) $(REPAIR_HELPERS) $(PHYSICAL_INPUTS) FORCE
	$(call write_hash)
$(BUILD)/8_repair.odb: $(BUILD)/8_repair.hash
	$(call run_openroad,$(BUILD)/7_route.odb,8_repair)

# The final stage writes the GDS beside its checkpoint.
$(BUILD)/9_final.hash: $(BUILD)/8_repair.odb $(call stage_script,9_final) flow/spare_status.tcl $(PHYSICAL_INPUTS) FORCE
	$(call write_hash)
$(BUILD)/9_final.odb: $(BUILD)/9_final.hash
	$(call run_openroad,$(BUILD)/8_repair.odb,9_final)

# =============================================================================
# Targets
# =============================================================================

.PHONY: synth synth-timing floorplan scan pdn spares place cts route repair final ci-flow floorplan-check cells early ci signoff signoff-frozen clean

synth:        $(BUILD)/1_synth.v
synth-timing: $(BUILD)/1_synth.timing
floorplan:    $(BUILD)/2_floorplan.odb
scan:         $(BUILD)/3_scan.odb
pdn:          $(BUILD)/4_pdn.odb
spares:       $(BUILD)/4_spares.odb
place:        $(BUILD)/5_place.odb
cts:          $(BUILD)/6_cts.odb
route:        $(BUILD)/7_route.odb
repair:       $(BUILD)/8_repair.odb
final:        $(BUILD)/9_final.odb

# Flow through global placement
ci-flow: place

# Placed design against the floorplan and scan targets
floorplan-check: $(BUILD)/5_place.odb
	IN=$< openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Cell counts at every accepted Farrow multiplier count, each in its own folder
CELL_SETTINGS := 1 2 3
CELL_BUILDS   := $(foreach count,$(CELL_SETTINGS),build/cells/farrow_mults_$(count))

cells: $(addsuffix /1_synth.v,$(CELL_BUILDS))
	@for build in $(CELL_BUILDS); do echo "== $$build"; cat $$build/1_synth.cells; \
	    echo "run time                 $$(cat $$build/1_synth.time)"; done

build/cells/farrow_mults_%/1_synth.v: FORCE
	@$(MAKE) --no-print-directory synth FARROW_MULTS=$* BUILD=build/cells/farrow_mults_$*

# Cells by type of the spare cells' sizing model, each module mapped alone
# with the synthesis settings and checked against the kit update's banned
# cells; the model is not built into the block.
SPARE_SIZING := build/spares_sizing

.PHONY: spare-sizing
spare-sizing:
	@mkdir -p $(SPARE_SIZING)
	@python3 scripts/kit_update.py $(SPARE_SIZING)/kit_update > $(SPARE_SIZING)/kit_update.log
	@OUT=$(SPARE_SIZING) BANNED=$(SPARE_SIZING)/kit_update/banned.txt \
	    yosys -c spares/map_sizing.tcl > $(SPARE_SIZING)/map_sizing.log 2>&1 \
	    || { tail -20 $(SPARE_SIZING)/map_sizing.log; exit 1; }
	@cat $(SPARE_SIZING)/cells_by_type.txt

# Constraints and taps before routing; a placed database can be given instead.
EARLY_INPUT ?= $(BUILD)/1_synth.v
EARLY_OUT   ?= build/signoff_early

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONF) --early $(EARLY_INPUT) --out $(EARLY_OUT) -j $(THREADS)

# Checks of every landing: sign-off's front end, the flow through global
# placement, the floorplan targets and the constraints on the placed database.
# Each step runs even when an earlier one failed, so that one CI run shows
# every failure; the closing line counts them.
CI_STEPS := \
    "signoff run $(SIGNOFF_CONF) --only lock,design,bench,coverage,mutants --out build/signoff_ci -j $(THREADS)" \
    "bash tests/unit/run_all.sh" \
    "bash tests/xprop/run_xprop.sh" \
    "python3 model/gen_cases.py --check" \
    "$(MAKE) --no-print-directory ci-flow" \
    "$(MAKE) --no-print-directory floorplan-check" \
    "$(MAKE) --no-print-directory early EARLY_INPUT=$(BUILD)/5_place.odb"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if eval "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every check on the final database, then the project's own checks of what
# sign-off does not measure: chain flush of the final netlist, DC
# electromigration of the sign-off run's supply currents, four-state reset,
# the floorplan and scan targets on the final database, the cells that
# the kit update bans with the ECO's projected changes, and the spare cells
# against the spares stage's manifest. The ECO's own list,
# ECO_SIGNOFF_STEPS, is in eco/eco.mk.
# All run even when an earlier one failed; the closing line counts them.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT   ?= build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
SPARE_MANIFEST := $(BUILD)/reports/4_spares.txt
SIGNOFF_STEPS := \
    "signoff run $(SIGNOFF_CONF) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)" \
    "JP_FLUSH_WORK=build/scan_flush_final bash tests/scan/run_flush.sh $(BUILD)/9_final.odb" \
    "python3 scripts/em_check.py $(SIGNOFF_OUT)" \
    "bash tests/xprop/run_xprop.sh" \
    "IN=$(BUILD)/9_final.odb openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl" \
    "IN=$(BUILD)/9_final.odb openroad -exit -no_init -threads $(THREADS) scripts/banned_cells.tcl" \
    "IN=$(BUILD)/9_final.odb MANIFEST=$(SPARE_MANIFEST) openroad -exit -no_init -threads $(THREADS) scripts/check_spares.tcl"

# Runs a list of steps: closing-line name, steps
define run_steps
	@passed=0; failed=0; \
	for step in $(2); do \
	    echo "== $$step"; \
	    if eval "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$(1) step failed: $$step"; fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# make signoff: the frozen block and the ECO, their views first. make
# signoff-frozen and make signoff-eco run one level each.
signoff: final views eco eco-views
	$(call run_steps,signoff,$(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS))

signoff-frozen: final views
	$(call run_steps,signoff-frozen,$(SIGNOFF_STEPS))

clean:
	rm -rf $(BUILD) build/cells $(EARLY_OUT)

# Kit update, ECO, and the hand-off views of the frozen block and the ECO.
# The metal-only CLIP change's fragments (eco/meco_*.mk, eco/views_meco.mk)
# were built against release 1.2's database and are not part of this build.
include eco/kit_update.mk eco/eco.mk eco/views.mk
