# ----------------------------------------------------------------------------
# engine.mk : make targets of the engine top's physical flow
# ----------------------------------------------------------------------------

ENGINE_FLOW     := flow/fse_engine
ENGINE_BUILD    ?= build/fse_engine
ENGINE_SDC      := constraints/fse_engine.sdc
ENGINE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
ENGINE_CPUS     ?= 8-11
ENGINE_THREADS  ?= 4

ENGINE_RTL ?= rtl/lib/fse_pkg.sv \
              $(filter-out rtl/lib/fse_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
              $(sort $(wildcard rtl/top/*.sv)) \
              rtl/part/fse_subtable.sv

# Partition views: the routed abstract and Liberty once they exist, the
# floorplan abstract before that
ENGINE_PART_DIR      ?= build/fse_subtable
ENGINE_PART_LEF      ?= $(firstword $(wildcard $(ENGINE_PART_DIR)/fse_subtable.lef) \
                        $(ENGINE_PART_DIR)/fse_subtable_floorplan.lef)
ENGINE_PART_LIB_SLOW ?= $(wildcard $(ENGINE_PART_DIR)/fse_subtable_slow.lib)
ENGINE_PART_LIB_FAST ?= $(wildcard $(ENGINE_PART_DIR)/fse_subtable_fast.lib)

ENGINE_ENV := TMPDIR=/tmp QT_QPA_PLATFORM=offscreen \
              PLATFORM_DIR=$(ENGINE_PLATFORM) \
              ENGINE_FLOW=$(ENGINE_FLOW) \
              ENGINE_BUILD=$(ENGINE_BUILD) \
              ENGINE_SDC=$(ENGINE_SDC) \
              ENGINE_THREADS=$(ENGINE_THREADS) \
              ENGINE_RTL="$(ENGINE_RTL)" \
              ENGINE_PART_LEF=$(ENGINE_PART_LEF) \
              ENGINE_PART_LIB_SLOW=$(ENGINE_PART_LIB_SLOW) \
              ENGINE_PART_LIB_FAST=$(ENGINE_PART_LIB_FAST)

ENGINE_PIN      := taskset -c $(ENGINE_CPUS)
ENGINE_YOSYS    := $(ENGINE_PIN) yosys -q
ENGINE_OPENROAD := $(ENGINE_PIN) openroad -no_init -no_splash -exit -threads $(ENGINE_THREADS)

ENGINE_COMMON := $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/load.tcl $(ENGINE_FLOW)/engine.mk

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------
# A stage's key is the hash of its inputs' contents. The file is rewritten
# only when the hash changes, so make reruns a stage on a change of content
# and never on a date alone.
define engine_key
$(ENGINE_BUILD)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call engine_key,synth,$(ENGINE_RTL) $(ENGINE_FLOW)/synth.tcl $(ENGINE_FLOW)/abc_speed.script \
  $(ENGINE_COMMON)))
$(eval $(call engine_key,floorplan,$(ENGINE_BUILD)/synth.key $(ENGINE_FLOW)/floorplan.tcl \
  $(ENGINE_COMMON) $(ENGINE_PART_LEF) $(ENGINE_PART_LIB_SLOW) $(ENGINE_PART_LIB_FAST)))
$(eval $(call engine_key,pdn,$(ENGINE_BUILD)/floorplan.key $(ENGINE_FLOW)/pdn.tcl $(ENGINE_COMMON)))
$(eval $(call engine_key,place,$(ENGINE_BUILD)/pdn.key $(ENGINE_FLOW)/place.tcl \
  $(ENGINE_FLOW)/scan.tcl $(ENGINE_SDC) $(ENGINE_COMMON)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(ENGINE_BUILD)/synth.v: $(ENGINE_BUILD)/synth.key
	@rm -f $@
	$(ENGINE_ENV) $(ENGINE_YOSYS) -l $(ENGINE_BUILD)/logs/synth.log -c $(ENGINE_FLOW)/synth.tcl || { rm -f $@; exit 1; }

$(ENGINE_BUILD)/floorplan.odb: $(ENGINE_BUILD)/floorplan.key | $(ENGINE_BUILD)/synth.v
	@rm -f $@
	$(ENGINE_ENV) $(ENGINE_OPENROAD) -log $(ENGINE_BUILD)/logs/floorplan.log $(ENGINE_FLOW)/floorplan.tcl || { rm -f $@; exit 1; }

$(ENGINE_BUILD)/pdn.odb: $(ENGINE_BUILD)/pdn.key | $(ENGINE_BUILD)/floorplan.odb
	@rm -f $@
	$(ENGINE_ENV) $(ENGINE_OPENROAD) -log $(ENGINE_BUILD)/logs/pdn.log $(ENGINE_FLOW)/pdn.tcl || { rm -f $@; exit 1; }

$(ENGINE_BUILD)/placed.odb: $(ENGINE_BUILD)/place.key | $(ENGINE_BUILD)/pdn.odb
	@rm -f $@
	$(ENGINE_ENV) $(ENGINE_OPENROAD) -log $(ENGINE_BUILD)/logs/place.log $(ENGINE_FLOW)/place.tcl || { rm -f $@; exit 1; }

.PHONY: engine-synth engine-floorplan engine-pdn engine-place ci-engine-early FORCE

engine-synth:     $(ENGINE_BUILD)/synth.v
engine-floorplan: $(ENGINE_BUILD)/floorplan.odb
engine-pdn:       $(ENGINE_BUILD)/pdn.odb
engine-place:     $(ENGINE_BUILD)/placed.odb

# signoff's early run reads the synthesized netlist, which has the scan ports
ci-engine-early: $(ENGINE_BUILD)/synth.v
	@echo "early view of fse_engine: $(ENGINE_BUILD)/synth.v"

FORCE:
