# =============================================================================
# meco_change.mk -- mapped CLIP change, spare binding and change list
# =============================================================================

# Included by the Makefile, whose BUILD, THREADS, FORCE and write_hash it
# uses. The CLIP change at gate level (eco/clip_change_farrow.sv and
# eco/clip_change_cfg.sv) is mapped onto the masters of the spares within
# reach of each site, bound to spare instances of release 1.2's kit-update
# ECO database, and written as a change list. The committed list,
# eco/clip_change_list.txt, is that output; make meco-change rebuilds it
# under the build folder and fails where the two differ.

MECO_CHANGE_DIR  := $(BUILD)/meco/change
MECO_CHANGE_LIST := eco/clip_change_list.txt
MECO_START       := $(BUILD)/eco/10_eco.odb
MECO_CHANGE_SRC  := eco/clip_change_farrow.sv eco/clip_change_cfg.sv eco/map_change.tcl \
                    eco/clip_change_gen.py flow/settings.tcl
MECO_CHANGE_CHECKS := eco/check_change_list.py eco/check_splices.py \
                      scripts/tap_slack.tcl scripts/tap_cost.py

# The start database is release 1.2's and frozen: it is hashed by content
# and is no prerequisite, so that this target never rebuilds it (the kit
# update's layer_rc.tcl names the checkout's path, which changes the ECO
# stage's hash when the tree moves). An absent start stops the list.
$(MECO_CHANGE_DIR)/change.hash: $(SPARE_MANIFEST) $(MECO_CHANGE_SRC) FORCE | kit-update
	@test -f $(MECO_START) || { echo "meco-change: $(MECO_START) missing"; exit 1; }
	$(call write_hash,$(shell sha256sum $(MECO_START) 2>/dev/null))

# Free spares within reach of each site, the two modules mapped onto their
# masters, then the binding
$(MECO_CHANGE_DIR)/clip_change_list.txt: $(MECO_CHANGE_DIR)/change.hash
	@echo "meco change list into $(MECO_CHANGE_DIR)"
	@mkdir -p $(MECO_CHANGE_DIR)
	@openroad -python -exit -no_init -threads $(THREADS) eco/clip_change_gen.py \
	    --list-spares $(MECO_CHANGE_DIR)/spares_in_reach.txt \
	    > $(MECO_CHANGE_DIR)/spares_in_reach.log 2>&1 \
	    || { tail -20 $(MECO_CHANGE_DIR)/spares_in_reach.log; exit 1; }
	@OUT=$(MECO_CHANGE_DIR) yosys -c eco/map_change.tcl > $(MECO_CHANGE_DIR)/map_change.log 2>&1 \
	    || { tail -20 $(MECO_CHANGE_DIR)/map_change.log; exit 1; }
	@openroad -python -exit -no_init -threads $(THREADS) eco/clip_change_gen.py \
	    --out $@ --trial $(MECO_CHANGE_DIR)/trial_change_list.txt \
	    > $(MECO_CHANGE_DIR)/clip_change_gen.log 2>&1 \
	    || { tail -20 $(MECO_CHANGE_DIR)/clip_change_gen.log; exit 1; }

# The committed list against the rebuilt one, then the proofs: the bound
# spares equal the two modules, the spliced flops' old D logic is as the
# change assumes, and every tapped net and spliced pin keeps its margin
.PHONY: meco-change meco-change-update
meco-change: $(MECO_CHANGE_DIR)/clip_change_list.txt $(MECO_CHANGE_CHECKS)
	@cmp -s $< $(MECO_CHANGE_LIST) \
	    || { diff $(MECO_CHANGE_LIST) $< | head -20; \
	         echo "meco-change: $(MECO_CHANGE_LIST) differs from the rebuilt list"; exit 1; }
	openroad -python -exit -no_init -threads $(THREADS) eco/check_change_list.py $(MECO_CHANGE_LIST) \
	    --work $(MECO_CHANGE_DIR)/check_list
	openroad -python -exit -no_init -threads $(THREADS) eco/check_splices.py \
	    --work $(MECO_CHANGE_DIR)/check_splices
	LIST=$(MECO_CHANGE_LIST) openroad -exit -no_init -threads $(THREADS) scripts/tap_slack.tcl \
	    > $(MECO_CHANGE_DIR)/tap_slack.log 2>&1 || { tail -20 $(MECO_CHANGE_DIR)/tap_slack.log; exit 1; }
	@cat $(BUILD)/meco/reports/tap_slack.txt

# Writes the rebuilt list over the committed one
meco-change-update: $(MECO_CHANGE_DIR)/clip_change_list.txt
	cp $< $(MECO_CHANGE_LIST)

# The synthesized patched netlist with its new registers named after the
# spare flops that hold them, so that sign-off's equivalence check pairs
# them (files.synth of signoff/jargeau_pwm_meco.toml)
MECO_SYNTH_NAMED := $(BUILD)/meco/synth/1_synth_named.v

$(MECO_SYNTH_NAMED): $(BUILD)/meco/synth/1_synth.v $(MECO_CHANGE_LIST) eco/name_flags.py
	python3 eco/name_flags.py $(MECO_CHANGE_LIST) $< $@

meco-synth: $(MECO_SYNTH_NAMED)
