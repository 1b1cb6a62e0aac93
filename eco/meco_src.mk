# =============================================================================
# meco_src.mk -- patched sources and synthesis of the metal-only change
# =============================================================================

# Included by the Makefile, whose BUILD, FARROW_MULTS, FORCE, write_hash and
# synth rule it uses. Release 1.3 adds the CLIP register by a metal-only
# change on the kit update's ECO database. Its RTL, bench and model are
# copies of rtl/, tb/ and model/ with the patches of MECO_PATCHES applied,
# under $(MECO_SRC); the trees themselves stay as they are.
# design_meco.json names the copies.

MECO_DIR     := $(BUILD)/meco
MECO_SRC     := $(MECO_DIR)/src
MECO_SYNTH   := $(MECO_DIR)/synth
MECO_TREES   := rtl tb model
# Patches in the order they apply. Each is a unified diff with the paths
# a/rtl/..., b/rtl/... (tb/, model/ alike), applied with -p1 from the root
# of the copies.
MECO_PATCHES := eco/patches/rtl.patch eco/patches/model.patch eco/patches/tb.patch
# Every file of the copied trees; Python byte code is not a source
MECO_SOURCES := $(sort $(shell find $(MECO_TREES) -type f -not -path '*/__pycache__/*' -not -name '*.pyc'))

# File lists of design_meco.json, read when a recipe runs
meco_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_meco.json"))["$(1)"]))')

# The copies are redone when a source file or a patch changes in content,
# or the list of patches changes; never for a date alone.
$(MECO_DIR)/src.hash: $(MECO_SOURCES) $(MECO_PATCHES) FORCE
	$(call write_hash,MECO_TREES=$(MECO_TREES) MECO_PATCHES=$(MECO_PATCHES))

# Fresh copies, then each patch in turn. No fuzz is allowed, so every
# context line must match; a hunk that does not apply, a patch already
# applied or a missing file stops make, and the list of applied patches
# is then not written.
$(MECO_DIR)/src.patched: $(MECO_DIR)/src.hash
	@echo "meco sources into $(MECO_SRC)"
	@rm -f $@
	@rm -rf $(MECO_SRC)
	@mkdir -p $(MECO_SRC)
	@cp --parents $(MECO_SOURCES) $(MECO_SRC)
	@for patch in $(MECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 --forward --no-backup-if-mismatch --fuzz=0 --batch -d $(MECO_SRC) < $$patch \
	        || { echo "meco-src: $$patch does not apply cleanly"; exit 1; }; \
	done
	@sha256sum $(MECO_PATCHES) > $@

# The frozen synthesis rule on the patched RTL, with stage 1's script and
# settings and the same Farrow multiplier count
$(MECO_SYNTH)/1_synth.v: $(MECO_DIR)/src.patched FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(MECO_SYNTH) FARROW_MULTS=$(FARROW_MULTS) \
	    RTL_FILES="$(call meco_list,files)" RTL_INCLUDES="$(call meco_list,inc)"

.PHONY: meco-src meco-synth
meco-src: $(MECO_DIR)/src.patched

# Cell counts of the patched RTL beside the frozen block's
meco-synth: $(MECO_SYNTH)/1_synth.v
	@echo "cell counts: frozen block, patched RTL"
	@paste $(BUILD)/1_synth.cells $(MECO_SYNTH)/1_synth.cells \
	    | awk '$$1 != $$3 { print "meco-synth: unmatched lines " $$1 " and " $$3; exit 1 } \
	           { printf "%-24s %8s %8s\n", $$1, $$2, $$4 }'
