# =============================================================================
# eco.mk -- late kit update ECO stage and its change list
# =============================================================================

# Included by the Makefile, whose BUILD, THREADS, PHYSICAL_INPUTS,
# SPARE_MANIFEST and write_hash it uses. The kit update's files come from
# the target kit-update of eco/kit_update.mk.

ECO_DIR        := $(BUILD)/eco
ECO_SCRIPT     := eco/10_eco.tcl
# Helpers that the stages source or run beside the flow's shared files
ECO_HELPERS    := eco/kit_session.tcl flow/antenna.tcl flow/spare_status.tcl scripts/eco_rerouted.py
ECO_KIT_UPDATE := $(BUILD)/kit_update
ECO_KIT_FILES  := $(addprefix $(ECO_KIT_UPDATE)/,banned.txt dont_use.tcl layer_rc.tcl \
                      rcx/IHP_rcx_patterns.rules \
                      sg13g2_stdcell_slow_1p08V_125C.lib \
                      sg13g2_stdcell_typ_1p20V_25C.lib \
                      sg13g2_stdcell_fast_1p32V_m40C.lib)

# The stage reruns when the frozen database, its script, its helpers, the
# flow's shared files or the kit update's files change. The kit files are
# hashed in the recipe, after kit-update has run; an absent one stops the
# stage.
$(ECO_DIR)/10_eco.hash: $(BUILD)/9_final.odb $(ECO_SCRIPT) $(ECO_HELPERS) $(PHYSICAL_INPUTS) FORCE | kit-update
	@for file in $(ECO_KIT_FILES); do \
	    test -f $$file || { echo "eco: kit update file $$file missing"; exit 1; }; \
	done
	$(call write_hash,$(shell sha256sum $(ECO_KIT_FILES)))

# Beside the database the stage writes 10_eco.v, .def, .gds and one SPEF a
# corner, and its reports under $(ECO_DIR)/reports.
$(ECO_DIR)/10_eco.odb: $(ECO_DIR)/10_eco.hash
	@echo "stage 10_eco"
	@start=$$(date +%s); \
	IN=$(BUILD)/9_final.odb OUT=$@ KIT_UPDATE=$(ECO_KIT_UPDATE) \
	    openroad -exit -no_init -threads $(THREADS) $(ECO_SCRIPT) \
	    > $(ECO_DIR)/10_eco.log 2>&1 || { tail -20 $(ECO_DIR)/10_eco.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(ECO_DIR)/10_eco.time
	@cat $(ECO_DIR)/reports/10_eco_banned_cells.rpt $(ECO_DIR)/reports/10_eco_changes.rpt

# Limit repair on the routed ECO: the buffers that drive a net within the
# repair margins of a slew or capacitance limit on the ECO stage's
# extraction are resized and their nets routed again. Its database is the
# ECO's result; beside it the stage writes 10_eco_limits.v, .def, .gds and
# one SPEF a corner.
ECO_LIMITS_SCRIPT := eco/10_eco_limits.tcl
ECO_RESULT        := $(ECO_DIR)/10_eco_limits

$(ECO_RESULT).hash: $(ECO_DIR)/10_eco.odb $(ECO_LIMITS_SCRIPT) $(ECO_HELPERS) $(PHYSICAL_INPUTS) FORCE | kit-update
	$(call write_hash,$(shell sha256sum $(ECO_KIT_FILES) $(SPARE_MANIFEST)))

$(ECO_RESULT).odb: $(ECO_RESULT).hash
	@echo "stage 10_eco_limits"
	@start=$$(date +%s); \
	IN=$(ECO_DIR)/10_eco.odb OUT=$@ KIT_UPDATE=$(ECO_KIT_UPDATE) MANIFEST=$(SPARE_MANIFEST) \
	    openroad -exit -no_init -threads $(THREADS) $(ECO_LIMITS_SCRIPT) \
	    > $(ECO_RESULT).log 2>&1 || { tail -20 $(ECO_RESULT).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(ECO_RESULT).time
	@tail -n +2 $(ECO_DIR)/reports/10_eco_limits_resized.rpt

# Change list against the frozen netlist; fails over 15% of the base
$(ECO_DIR)/10_eco_changes.txt: $(ECO_RESULT).odb scripts/eco_changes.py
	python3 scripts/eco_changes.py $(BUILD)/9_final.v $(ECO_RESULT).v > $@

# Sign-off of the ECO and its own checks: the change list within 15%, no
# banned cell, chain flush, DC electromigration, the floorplan and scan
# targets and the spare cells against the spares stage's manifest on its
# database. The Makefile's run_steps runs them.
ECO_SIGNOFF_CONF := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT  ?= build/signoff/$(DESIGN)_eco
ECO_SIGNOFF_STEPS := \
    "signoff run $(ECO_SIGNOFF_CONF) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)" \
    "$(MAKE) --no-print-directory eco-changes" \
    "$(MAKE) --no-print-directory eco-banned-check" \
    "JP_FLUSH_WORK=build/scan_flush_eco bash tests/scan/run_flush.sh $(ECO_RESULT).odb" \
    "python3 scripts/em_check.py $(ECO_SIGNOFF_OUT)" \
    "IN=$(ECO_RESULT).odb openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl" \
    "IN=$(ECO_RESULT).odb MANIFEST=$(SPARE_MANIFEST) openroad -exit -no_init -threads $(THREADS) scripts/check_spares.tcl"

.PHONY: eco eco-changes signoff-eco
eco:         $(ECO_RESULT).odb
eco-changes: $(ECO_DIR)/10_eco_changes.txt

signoff-eco: eco eco-views
	$(call run_steps,signoff-eco,$(ECO_SIGNOFF_STEPS))
