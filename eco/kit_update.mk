# =============================================================================
# kit_update.mk -- kit update files and the banned-cell check
# =============================================================================

# Included by the Makefile, which sets BUILD and FLOW_HELPERS. The script
# reads the kit where flow/settings.tcl names it, and scales the flow's
# wire RC script, so a change of either remakes the files.
KIT_UPDATE        := $(BUILD)/kit_update
KIT_UPDATE_SCRIPT := scripts/kit_update.py

# The summary is written last, once every other file is in place.
$(KIT_UPDATE)/kit_update.rpt: $(KIT_UPDATE_SCRIPT) $(FLOW_HELPERS)
	@mkdir -p $(@D)
	python3 $(KIT_UPDATE_SCRIPT) $(@D)

# The ECO's database, or any netlist or database given on the command line
ECO_BANNED_INPUT ?= $(BUILD)/eco/10_eco_limits.odb

.PHONY: kit-update eco-banned-check

kit-update: $(KIT_UPDATE)/kit_update.rpt

eco-banned-check: $(ECO_BANNED_INPUT) $(KIT_UPDATE)/kit_update.rpt
	python3 scripts/check_banned.py $(ECO_BANNED_INPUT) $(KIT_UPDATE)/banned.txt
