# =============================================================================
# views.mk -- hand-off views of the frozen block and the ECO
# =============================================================================

# Included by the Makefile, which sets BUILD, DESIGN, THREADS, SETTINGS and
# SDC. `make views` writes the frozen block's views into $(BUILD)/views,
# `make eco-views` the ECO's into $(BUILD)/eco/views. Each folder holds the
# GDS, the netlist and the LEF abstract, the Liberty model and the SPEF of
# each corner, and the SDC of each mode.
#
# One OpenROAD session a corner writes that corner's Liberty model, since
# with several corners loaded the fast model gets the slow clock-to-output.
# The typical session also writes the LEF abstract. The GDS, the netlist
# and the SPEF are copies of what the final stage or the ECO wrote.

VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift
LIB_INPUTS   := flow/views.tcl $(SETTINGS) $(SDC)
SDC_INPUTS   := scripts/write_plain_sdc.tcl scripts/check_plain_sdc.tcl $(SETTINGS) $(SDC)

# Frozen block
VIEWS        := $(BUILD)/views
FROZEN_BASE  := $(BUILD)/9_final

# ECO: the limit repair's database, which is the ECO's result, and the kit
# update's cell Liberty under the kit's names
ECO_VIEWS    := $(BUILD)/eco/views
ECO_BASE     := $(BUILD)/eco/10_eco_limits
KIT_UPDATE   ?= $(BUILD)/kit_update

# Files of one views folder
view_files = $(addprefix $(1)/$(DESIGN),.gds .v .lef) \
             $(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN)_$(corner).lib $(1)/$(DESIGN)_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(1)/$(DESIGN)_$(mode).sdc)

# Liberty model of one corner: folder, database base name, corner, folder of
# the cell Liberty copies (empty for the kit's)
define run_views
	@echo "views $(3) into $(1)"
	@mkdir -p $(1)
	@start=$$(date +%s); \
	IN=$(2).odb SPEF=$(2).$(3).spef CORNER=$(3) OUT=$(1) LIBERTY_DIR=$(4) \
	    openroad -exit -no_init -threads $(THREADS) flow/views.tcl \
	    > $(1)/$(3).log 2>&1 || { tail -20 $(1)/$(3).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(1)/$(3).time
endef

# SDC of one mode, then its check against the project's constraints in two
# clean sta sessions on the netlist: folder, database base name, mode,
# folder of the cell Liberty copies. A failed check deletes the SDC.
define run_plain_sdc
	@echo "sdc $(3) into $(1)"
	@mkdir -p $(1)
	@IN=$(2).odb SPEF=$(2) MODE=$(3) OUT=$@ LIBERTY_DIR=$(4) \
	    openroad -exit -no_init -threads $(THREADS) scripts/write_plain_sdc.tcl \
	    > $(1)/sdc_$(3).log 2>&1 || { tail -20 $(1)/sdc_$(3).log; exit 1; }
	@NETLIST=$(2).v SDC=$@ MODE=$(3) LIBERTY_DIR=$(4) \
	    sta -no_init -exit scripts/check_plain_sdc.tcl \
	    > $(1)/sdc_$(3)_check.log 2>&1 || { grep -E '^(check_plain_sdc|Error)' $(1)/sdc_$(3)_check.log; exit 1; }
	@grep '^check_plain_sdc' $(1)/sdc_$(3)_check.log
endef

# Rules of one views folder: folder, database base name, folder of the cell
# Liberty copies. The GDS, the netlist and the SPEF are written beside the
# database by the stage that writes it.
define view_rules
$(2).gds $(2).v $(foreach corner,$(VIEW_CORNERS),$(2).$(corner).spef): $(2).odb ;
$(1)/$(DESIGN).gds: $(2).gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(1)/$(DESIGN).v: $(2).v
	@mkdir -p $$(@D)
	cp $$< $$@
$(1)/$(DESIGN)_%.spef: $(2).%.spef
	@mkdir -p $$(@D)
	cp $$< $$@
$(1)/$(DESIGN)_%.lib: $(2).odb $(2).%.spef $(LIB_INPUTS) $(if $(3),$$(wildcard $(3)/*.lib))
	$$(call run_views,$(1),$(2),$$*,$(3))
$(1)/$(DESIGN)_typ_1p20V_25C.lib $(1)/$(DESIGN).lef &: \
        $(2).odb $(2).typ_1p20V_25C.spef $(LIB_INPUTS) $(if $(3),$$(wildcard $(3)/*.lib))
	$$(call run_views,$(1),$(2),typ_1p20V_25C,$(3))
$(1)/$(DESIGN)_%.sdc: $(2).odb $(2).v $(foreach corner,$(VIEW_CORNERS),$(2).$(corner).spef) \
        $(SDC_INPUTS) $(if $(3),$$(wildcard $(3)/*.lib))
	$$(call run_plain_sdc,$(1),$(2),$$*,$(3))
endef

$(eval $(call view_rules,$(VIEWS),$(FROZEN_BASE),))
$(eval $(call view_rules,$(ECO_VIEWS),$(ECO_BASE),$(KIT_UPDATE)))

.PHONY: views eco-views
views:     $(call view_files,$(VIEWS))
eco-views: $(call view_files,$(ECO_VIEWS))

# =============================================================================
# Crossing paths
# =============================================================================

# Worst paths between clk_cfg and clk_core at each corner in each mode, of
# the frozen block and of the ECO, for the integration notes. Each corner
# runs in a session of its own. The reports go under each level's reports
# folder as crossings_MODE_CORNER.rpt.
CROSSING_INPUTS := scripts/crossing_paths.tcl $(SETTINGS) $(SDC)

# Reports of one level: database base name, reports folder, folder of the
# cell Liberty copies
define crossing_reports
	@mkdir -p $(2)
	@for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        report=$(2)/crossings_$${mode}_$${corner}.rpt; \
	        IN=$(1).odb CORNER=$$corner MODE=$$mode OUT=$$report LIBERTY_DIR=$(3) \
	            openroad -exit -no_init -threads $(THREADS) scripts/crossing_paths.tcl \
	            > $(2)/crossings_$${mode}_$${corner}.log 2>&1 \
	            || { tail -5 $(2)/crossings_$${mode}_$${corner}.log; exit 1; }; \
	        echo "== $$report"; \
	        awk 'NR > 5 && !seen[$$1 $$2 $$3]++' $$report; \
	    done; \
	done
endef

.PHONY: crossings
crossings: $(FROZEN_BASE).odb $(ECO_BASE).odb $(CROSSING_INPUTS)
	$(call crossing_reports,$(FROZEN_BASE),$(BUILD)/reports,)
	$(call crossing_reports,$(ECO_BASE),$(BUILD)/eco/reports,$(KIT_UPDATE))
