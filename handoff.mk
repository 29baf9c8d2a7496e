# ----------------------------------------------------------------------------
# handoff.mk : views of both levels for chip integration
# ----------------------------------------------------------------------------
HANDOFF_DIR     ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_SUB     ?= build/fse_subtable
HANDOFF_ENGINE  ?= build/fse_engine
HANDOFF_THREADS ?= 4
HANDOFF_PIN     ?=

HANDOFF_OPENROAD := $(HANDOFF_PIN) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA      := $(HANDOFF_PIN) sta -no_splash -exit -threads $(HANDOFF_THREADS)

# Liberty corner and extraction corner, as corner=process
HANDOFF_CORNERS := slow=SS typical=TT fast=FF
HANDOFF_MODES   := func shift

.PHONY: handoff handoff-inputs handoff-fse_subtable handoff-fse_engine engine-abstract

handoff: handoff-fse_subtable handoff-fse_engine
	@cd $(HANDOFF_DIR) && sha256sum fse_subtable/* fse_engine/* > SHA256SUMS
	@echo "handoff: views of both levels in $(HANDOFF_DIR)"

# ============================================================================
# Inputs
# ============================================================================
# The views come from the signed-off databases and the sign-off's own
# netlists and extraction, which make signoff leaves in place. Nothing here
# builds them: a missing input stops the target with its name.
HANDOFF_CORNER_NAMES  := $(foreach pair,$(HANDOFF_CORNERS),$(firstword $(subst =, ,$(pair))))
HANDOFF_PROCESSES     := $(foreach pair,$(HANDOFF_CORNERS),$(lastword $(subst =, ,$(pair))))
HANDOFF_SUB_INPUTS    := $(HANDOFF_SUB)/final.gds $(HANDOFF_SUB)/fse_subtable.lef \
                         $(foreach corner,$(HANDOFF_CORNER_NAMES),$(HANDOFF_SUB)/fse_subtable_$(corner).lib) \
                         $(HANDOFF_SIGNOFF)/fse_subtable/layout/final.v \
                         $(foreach process,$(HANDOFF_PROCESSES),$(HANDOFF_SIGNOFF)/fse_subtable/parasitics/$(process).spef)
HANDOFF_PART_LIBS     := $(foreach corner,$(HANDOFF_CORNER_NAMES),$(HANDOFF_ENGINE)/part/fse_subtable_$(corner).lib)
HANDOFF_ENGINE_SPEFS  := $(foreach process,$(HANDOFF_PROCESSES),$(HANDOFF_SIGNOFF)/fse_engine/parasitics/$(process).spef)
HANDOFF_ENGINE_INPUTS := $(HANDOFF_ENGINE)/final.odb $(HANDOFF_ENGINE)/final.gds \
                         $(HANDOFF_ENGINE)/part/fse_subtable.lef $(HANDOFF_ENGINE)/part/fse_subtable.gds \
                         $(HANDOFF_PART_LIBS) $(HANDOFF_SIGNOFF)/fse_engine/layout/final.v $(HANDOFF_ENGINE_SPEFS)
# Empty when no routed point lies in the reserved M6 bands
HANDOFF_BANDS         := $(HANDOFF_ENGINE)/reports/reserved_bands.txt

# The top must have been built and signed off on the partition views that
# go out with it, byte for byte.
HANDOFF_SAME := $(HANDOFF_SUB)/fse_subtable.lef=$(HANDOFF_ENGINE)/part/fse_subtable.lef \
                $(HANDOFF_SUB)/final.gds=$(HANDOFF_ENGINE)/part/fse_subtable.gds \
                $(foreach corner,$(HANDOFF_CORNER_NAMES),$(HANDOFF_SUB)/fse_subtable_$(corner).lib=$(HANDOFF_ENGINE)/part/fse_subtable_$(corner).lib)

handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_SUB_INPUTS) $(HANDOFF_ENGINE_INPUTS) constraints/fse_subtable.sdc constraints/fse_engine.sdc; do \
	  test -s $$file || { echo "handoff: no $$file"; missing=1; }; \
	done; \
	test -f $(HANDOFF_BANDS) || { echo "handoff: no $(HANDOFF_BANDS)"; missing=1; }; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL, run make signoff first"; exit 1; fi
	@for pair in $(HANDOFF_SAME); do \
	  cmp -s $${pair%%=*} $${pair##*=} || { \
	    echo "handoff: $${pair##*=} differs from $${pair%%=*}: the top was built on other partition views"; exit 1; }; \
	done

# ============================================================================
# Top abstract and timing views
# ============================================================================
# One OpenROAD session for the LEF, then one for each corner
HANDOFF_ENV := ENGINE_FLOW=flow/fse_engine ENGINE_BUILD=$(HANDOFF_ENGINE) ENGINE_SDC=constraints/fse_engine.sdc \
               ENGINE_THREADS=$(HANDOFF_THREADS)

$(HANDOFF_ENGINE)/abstract.inputs: FORCE
	$(call input_stamp,$@,$(HANDOFF_ENGINE)/final.odb $(HANDOFF_BANDS) \
	  $(HANDOFF_PART_LIBS) $(HANDOFF_ENGINE_SPEFS) flow/fse_engine/abstract.tcl flow/fse_engine/settings.tcl \
	  flow/fse_engine/load.tcl constraints/fse_engine.sdc,)

$(HANDOFF_ENGINE)/fse_engine.lef: $(HANDOFF_ENGINE)/abstract.inputs
	@rm -f $@
	@echo "openroad flow/fse_engine/abstract.tcl, LEF"
	@mkdir -p $(HANDOFF_ENGINE)/logs
	@$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/fse_engine/abstract.tcl > $(HANDOFF_ENGINE)/logs/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_ENGINE)/logs/abstract.log; rm -f $@; exit 1; }
	@for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%=*}; process=$${pair##*=}; log=$(HANDOFF_ENGINE)/logs/abstract_$$corner.log; \
	  echo "openroad flow/fse_engine/abstract.tcl, Liberty $$corner"; \
	  $(HANDOFF_ENV) VIEW_CORNER=$$corner VIEW_PART_LIB=$(HANDOFF_ENGINE)/part/fse_subtable_$$corner.lib \
	    VIEW_SPEF=$(HANDOFF_SIGNOFF)/fse_engine/parasitics/$$process.spef \
	    $(HANDOFF_OPENROAD) flow/fse_engine/abstract.tcl > $$log 2>&1 \
	    || { tail -20 $$log; rm -f $@; exit 1; }; \
	done

engine-abstract: $(HANDOFF_ENGINE)/fse_engine.lef

# ============================================================================
# Constraints of each mode
# ============================================================================
# write_sdc after the sign-off's netlist, its extraction at the three corners
# and the project's constraints in the mode. The reference pins of the port
# budgets are then resolved, and the file needs neither the project's
# scripts nor the sign-off's.
#   $(call handoff_sdc,LEVEL,EXTRA-ENVIRONMENT)
define handoff_sdc
	@for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_DIR)/logs/$(1)_$$mode.log; \
	  echo "sta scripts/handoff_sdc.tcl $(1) $$mode"; \
	  env HANDOFF_DESIGN=$(1) HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/$(1).sdc \
	    HANDOFF_NETLIST=$(HANDOFF_SIGNOFF)/$(1)/layout/final.v HANDOFF_SPEF_DIR=$(HANDOFF_SIGNOFF)/$(1)/parasitics \
	    HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc $(2) \
	    $(HANDOFF_STA) scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
endef

# ============================================================================
# Views of each level
# ============================================================================
# Each level's folder is emptied first, so that nothing of an older hand-off
# stays beside the new views.
#   $(call handoff_views,LEVEL,GDS,LEF,LIBERTY-PREFIX,SDC-ENVIRONMENT)
define handoff_views
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	cp $(2) $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(3) $(HANDOFF_DIR)/$(1)/$(1).lef
	cp $(HANDOFF_SIGNOFF)/$(1)/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%=*}; process=$${pair##*=}; \
	  cp $(4)_$$corner.lib $(HANDOFF_DIR)/$(1)/$(1)_$$process.lib; \
	  cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$process.spef $(HANDOFF_DIR)/$(1)/$(1)_$$process.spef; \
	done
	$(call handoff_sdc,$(1),$(5))
endef

handoff-fse_subtable: handoff-inputs
	$(call handoff_views,fse_subtable,$(HANDOFF_SUB)/final.gds,$(HANDOFF_SUB)/fse_subtable.lef,$(HANDOFF_SUB)/fse_subtable,)

handoff-fse_engine: handoff-inputs $(HANDOFF_ENGINE)/fse_engine.lef
	$(call handoff_views,fse_engine,$(HANDOFF_ENGINE)/final.gds,$(HANDOFF_ENGINE)/fse_engine.lef,$(HANDOFF_ENGINE)/fse_engine,\
	  HANDOFF_PART_LIBS="$(foreach corner,$(HANDOFF_CORNER_NAMES),$(corner) $(HANDOFF_ENGINE)/part/fse_subtable_$(corner).lib)")
	@for pair in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_ENGINE)/fse_engine_$${pair%%=*}.clock $(HANDOFF_DIR)/fse_engine/fse_engine_$${pair##*=}.clock; \
	done

# ============================================================================
# Self-test
# ============================================================================
# A case folder with no sign-off output must stop the target. Once every
# input is there, a partition Liberty that the top was not built on must
# stop it too.
HANDOFF_CASE      := build/checks/selftest/handoff
HANDOFF_CASE_VARS := HANDOFF_SUB=$(HANDOFF_CASE)/fse_subtable HANDOFF_ENGINE=$(HANDOFF_CASE)/fse_engine \
                     HANDOFF_SIGNOFF=$(HANDOFF_CASE)/signoff

.PHONY: handoff-selftest
handoff-selftest:
	@rm -rf $(HANDOFF_CASE)
	@$(EXPECT_FAIL) handoff_missing $(HANDOFF_CASE)/missing.log \
	  '^handoff: no $(HANDOFF_CASE)/signoff/fse_engine/parasitics/FF\.spef$$' '^handoff: FAIL' -- \
	  $(MAKE) --no-print-directory handoff-inputs $(HANDOFF_CASE_VARS)
	@for file in $$(sed -n 's/^handoff: no //p' $(HANDOFF_CASE)/missing.log); do \
	  mkdir -p $$(dirname $$file) && echo case > $$file; \
	done
	@echo other > $(HANDOFF_CASE)/fse_engine/part/fse_subtable_fast.lib
	@$(EXPECT_FAIL) handoff_views $(HANDOFF_CASE)/views.log \
	  '^handoff: $(HANDOFF_CASE)/fse_engine/part/fse_subtable_fast\.lib differs' -- \
	  $(MAKE) --no-print-directory handoff-inputs $(HANDOFF_CASE_VARS)
