# =============================================================================
# meco_stage.mk -- metal-only change stage and its spare check
# =============================================================================

# Included by the Makefile, whose BUILD, PHYSICAL_INPUTS, SPARE_MANIFEST and
# write_hash it uses. `make meco` builds release 1.3's metal-only change on
# release 1.2's kit-update ECO database from the change list MECO_CHANGES.
# The stage checks the database and its netlist against release 1.2's
# hashes (eco/release_1_2.sha256) itself.

MECO_CHANGES        ?= eco/clip_change_list.txt
MECO_STAGE_DIR      := $(BUILD)/meco
MECO_STAGE_START    := $(BUILD)/eco/10_eco.odb
MECO_STAGE_SCRIPT   := eco/11_meco.tcl
# Helpers that the stage sources or runs beside the flow's shared files
MECO_STAGE_HELPERS  := eco/meco_change_list.tcl eco/meco_wires.tcl eco/meco_route.tcl \
                       eco/meco_masks.py eco/meco_netlist.py eco/release_1_2.sha256
MECO_STAGE_RULES    := $(BUILD)/kit_update/rcx/IHP_rcx_patterns.rules
# The routing runs take 8 threads
MECO_STAGE_THREADS  ?= 8

# The stage reruns when its start, change list, scripts, the flow's shared
# files, the spare manifest or the kit update's extraction rules change.
# The start and its netlist are release 1.2's, frozen and checked by the
# stage against eco/release_1_2.sha256: they are hashed here by content
# and are no prerequisites, so that make never rebuilds them. The rules
# are hashed after kit-update has run. An absent file stops the stage.
MECO_STAGE_FROZEN := $(MECO_STAGE_START) $(MECO_STAGE_START:.odb=.v)
$(MECO_STAGE_DIR)/11_meco.hash: $(MECO_CHANGES) $(MECO_STAGE_SCRIPT) $(MECO_STAGE_HELPERS) \
        $(PHYSICAL_INPUTS) $(SPARE_MANIFEST) FORCE | kit-update
	@for file in $(MECO_STAGE_FROZEN) $(MECO_STAGE_RULES); do \
	    test -f $$file || { echo "meco: $$file missing"; exit 1; }; \
	done
	$(call write_hash,MECO_CHANGES=$(MECO_CHANGES) $(shell sha256sum $(MECO_STAGE_FROZEN) $(MECO_STAGE_RULES) 2>/dev/null))

# Beside the database the stage writes 11_meco.v, .def, .gds, one SPEF a
# corner and 11_meco_changes.txt, and its reports under
# $(MECO_STAGE_DIR)/reports.
$(MECO_STAGE_DIR)/11_meco.odb: $(MECO_STAGE_DIR)/11_meco.hash
	@echo "stage 11_meco ($(MECO_CHANGES))"
	@start=$$(date +%s); \
	IN=$(MECO_STAGE_START) OUT=$@ CHANGES=$(MECO_CHANGES) THREADS=$(MECO_STAGE_THREADS) \
	    openroad -exit -no_init -threads $(MECO_STAGE_THREADS) $(MECO_STAGE_SCRIPT) \
	    > $(MECO_STAGE_DIR)/11_meco.log 2>&1 || { tail -20 $(MECO_STAGE_DIR)/11_meco.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(MECO_STAGE_DIR)/11_meco.time
	@sed -n '1,/^$$/p' $(MECO_STAGE_DIR)/reports/11_meco_summary.rpt
	@grep -E '^(Metal|Via)|untouched nets with' $(MECO_STAGE_DIR)/reports/11_meco_masks.rpt

# Spare cells of the change against the manifest and the change list, and
# the chain flush of its database
MECO_SPARE_STEPS := \
    "IN=$(MECO_STAGE_DIR)/11_meco.odb MANIFEST=$(SPARE_MANIFEST) CHANGES=$(MECO_CHANGES) openroad -exit -no_init -threads $(THREADS) scripts/check_meco_spares.tcl" \
    "JP_FLUSH_WORK=build/scan_flush_meco bash tests/scan/run_flush.sh $(MECO_STAGE_DIR)/11_meco.odb"

.PHONY: meco meco-spares
meco: $(MECO_STAGE_DIR)/11_meco.odb

meco-spares: $(MECO_STAGE_DIR)/11_meco.odb
	$(call run_steps,meco-spares,$(MECO_SPARE_STEPS))
