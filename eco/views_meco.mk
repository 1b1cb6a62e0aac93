# =============================================================================
# views_meco.mk -- hand-off views and crossings of the CLIP change
# =============================================================================

# Included after eco/views.mk, whose view_rules, view_files and
# crossing_reports it uses. `make meco-views` writes the views of release
# 1.3's metal-only change into $(BUILD)/meco/views, on the kit update's cell
# Liberty, since the change comes after the kit update.

MECO_VIEWS := $(BUILD)/meco/views
MECO_BASE  := $(BUILD)/meco/11_meco

$(eval $(call view_rules,$(MECO_VIEWS),$(MECO_BASE),$(KIT_UPDATE)))

.PHONY: meco-views meco-crossings
meco-views: $(call view_files,$(MECO_VIEWS))

# make crossings covers the third level too
crossings: meco-crossings

meco-crossings: $(MECO_BASE).odb $(CROSSING_INPUTS)
	$(call crossing_reports,$(MECO_BASE),$(BUILD)/meco/reports,$(KIT_UPDATE))
