# ----------------------------------------------------------------------------
# flow.mk : tools, platform and stage stamps for every level
# ----------------------------------------------------------------------------
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_COMMON  := $(CURDIR)/flow/common
# The router's and repair's results follow the thread count, so it is pinned:
# the partition's layout of record (run S17) was made with 7.
export FLOW_THREADS := 7
export TMPDIR       ?= /tmp

# save_image runs without a display
export QT_QPA_PLATFORM := offscreen

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
KLAYOUT  := klayout

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Liberty at the slow corner for mapping: RVT and LVT, flops in LVT
SYNTH_VT_LIBS = $(foreach vt,$(1),$(foreach group,SIMPLE AO OA,\
                  $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)

# Cells that neither mapping nor repair may use. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A stage is redone when the content of its inputs changes, not their dates:
# the stamp holds a hash of the input files and settings and is rewritten
# only when that hash changes.
#   $(call input_stamp,STAMP,FILES,SETTINGS)
define input_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# Runs one OpenROAD stage script with its log; a failure shows the log's end.
#   $(call run_openroad,SCRIPT,LOG)
define run_openroad
	@mkdir -p $(dir $(2))
	@echo "openroad $(1)"
	@$(OPENROAD) $(1) > $(2) 2>&1 || { tail -30 $(2); echo "FAILED: $(1), see $(2)"; exit 1; }
	@grep -E '^[a-z]+: setup WNS' $(2) || true
endef

.PHONY: FORCE
FORCE:
