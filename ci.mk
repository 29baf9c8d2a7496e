# ----------------------------------------------------------------------------
# ci.mk : landing checks and the release run
# ----------------------------------------------------------------------------
.PHONY: ci

# The test command of every landing
ci:
	bash scripts/ci.sh

# ============================================================================
# Hand-off views
# ============================================================================
# Views of both levels for chip integration, from the final databases and the
# sign-off's own netlists and extraction. A missing view stops the target.
HANDOFF_DIR := build/handoff

.PHONY: handoff
handoff:
	@mkdir -p $(HANDOFF_DIR)
	@for pair in \
	  build/fse_subtable/final.gds:fse_subtable.gds \
	  build/fse_subtable/fse_subtable.lef:fse_subtable.lef \
	  build/fse_subtable/fse_subtable_slow.lib:fse_subtable_slow.lib \
	  build/fse_subtable/fse_subtable_typical.lib:fse_subtable_typical.lib \
	  build/fse_subtable/fse_subtable_fast.lib:fse_subtable_fast.lib \
	  build/signoff/fse_subtable/layout/final.v:fse_subtable.v \
	  constraints/fse_subtable.sdc:fse_subtable.sdc \
	  build/fse_engine/final.gds:fse_engine.gds \
	  build/signoff/fse_engine/layout/final.v:fse_engine.v \
	  constraints/fse_engine.sdc:fse_engine.sdc; do \
	  from=$${pair%%:*}; to=$${pair##*:}; \
	  [ -f $$from ] || { echo "handoff: $$from is missing"; exit 1; }; \
	  cp $$from $(HANDOFF_DIR)/$$to; \
	done
	@for level in fse_subtable fse_engine; do \
	  ls build/signoff/$$level/parasitics/*.spef >/dev/null 2>&1 || { echo "handoff: no SPEF of $$level"; exit 1; }; \
	  for spef in build/signoff/$$level/parasitics/*.spef; do cp $$spef $(HANDOFF_DIR)/$${level}_$$(basename $$spef); done; \
	done
	@echo "handoff: views in $(HANDOFF_DIR)"
