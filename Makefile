# ----------------------------------------------------------------------------
# Makefile : Olongapo-FSE build of every level
# ----------------------------------------------------------------------------
.DEFAULT_GOAL := help

include flow/common/flow.mk
include flow/fse_subtable/subtable.mk
-include flow/fse_engine/engine.mk flow/fse_engine/eco_final.mk model/model.mk tb/bench.mk
include checks.mk ci.mk
-include signoff.mk
include handoff.mk

.PHONY: help
help:
	@echo "Partition fse_subtable, stage by stage:"
	@echo "  make subtable-synth | subtable-floorplan | subtable-pdn | subtable-place"
	@echo "  make subtable-cts | subtable-route | subtable-final | subtable-abstract"
	@echo "  make subtable-detail-route   detailed route again from the global route"
	@echo "  make subtable-lef   early abstract for the top"
	@echo "  make ci-subtable    flow through global placement, with its checks"
	@echo "Both levels, once signed off:"
	@echo "  make handoff        views for chip integration in build/handoff"
