# =============================================================================
# meco_signoff.mk -- sign-off steps of the CLIP metal-only change
# =============================================================================

# Included by the Makefile, whose run_steps, BUILD, THREADS, SIGNOFF_FLAGS
# and SPARE_MANIFEST it uses. MECO_SIGNOFF_STEPS is expanded when a recipe
# runs, since MECO_SPARE_STEPS comes from eco/meco_stage.mk, included later.

MECO_SIGNOFF_CONF := signoff/$(DESIGN)_meco.toml
MECO_SIGNOFF_OUT  ?= build/signoff/$(DESIGN)_meco
MECO_EARLY_OUT    ?= build/signoff_early_meco

# Sign-off of the change and its own checks: the change list rebuilt from
# the mapped change with its proofs and the tapped nets' margins, the bench
# cases against their generator, no banned cell, DC electromigration, the
# floorplan and scan targets, and the spare cells with the chain flush.
MECO_SIGNOFF_STEPS = \
    "signoff run $(MECO_SIGNOFF_CONF) --out $(MECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)" \
    "$(MAKE) --no-print-directory meco-change" \
    "python3 tests/clip/gen_clip_cases.py --check" \
    "$(MAKE) --no-print-directory eco-banned-check ECO_BANNED_INPUT=$(BUILD)/meco/11_meco.odb" \
    "python3 scripts/em_check.py $(MECO_SIGNOFF_OUT)" \
    "IN=$(BUILD)/meco/11_meco.odb openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl" \
    $(MECO_SPARE_STEPS)

# Constraints of the change's synthesized netlist before any layout, for CI
.PHONY: signoff-meco meco-early
meco-early: meco-synth kit-update
	signoff run $(MECO_SIGNOFF_CONF) --early $(BUILD)/meco/synth/1_synth.v --out $(MECO_EARLY_OUT) -j $(THREADS)

signoff-meco: meco meco-views
	$(call run_steps,signoff-meco,$(MECO_SIGNOFF_STEPS))
