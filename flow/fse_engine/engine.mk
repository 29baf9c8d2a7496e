# ----------------------------------------------------------------------------
# engine.mk : make targets of the engine top's physical flow
# ----------------------------------------------------------------------------

ENGINE_FLOW     := flow/fse_engine
ENGINE_BUILD    ?= build/fse_engine
ENGINE_SDC      := constraints/fse_engine.sdc
ENGINE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# The top's stages run after the partition's, on every core but one: its
# detailed route and final stage take most of a rebuild's time. The thread
# count is pinned, since a run repeats exactly only at the same count.
ENGINE_CPUS     ?= 1-14
ENGINE_THREADS  ?= 14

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
ENGINE_PART_LIB_TYPICAL ?= $(wildcard $(ENGINE_PART_DIR)/fse_subtable_typical.lib)
# Mean clock latency of the partition's registers, which the trunk balances on
ENGINE_PART_CLOCK_SLOW ?= $(wildcard $(ENGINE_PART_DIR)/fse_subtable_slow.clock)
ENGINE_PART_GDS        ?= $(wildcard $(ENGINE_PART_DIR)/final.gds)

ENGINE_ENV := TMPDIR=/tmp QT_QPA_PLATFORM=offscreen \
              PLATFORM_DIR=$(ENGINE_PLATFORM) \
              ENGINE_FLOW=$(ENGINE_FLOW) \
              ENGINE_BUILD=$(ENGINE_BUILD) \
              ENGINE_SDC=$(ENGINE_SDC) \
              ENGINE_THREADS=$(ENGINE_THREADS) \
              ENGINE_RTL="$(ENGINE_RTL)" \
              ENGINE_PART_LEF=$(ENGINE_PART_LEF) \
              ENGINE_PART_LIB_SLOW=$(ENGINE_PART_LIB_SLOW) \
              ENGINE_PART_LIB_FAST=$(ENGINE_PART_LIB_FAST) \
              ENGINE_PART_CLOCK_SLOW=$(ENGINE_PART_CLOCK_SLOW)

ENGINE_PIN      := taskset -c $(ENGINE_CPUS)
ENGINE_YOSYS    := $(ENGINE_PIN) yosys -q
ENGINE_OPENROAD := $(ENGINE_PIN) openroad -no_init -no_splash -exit -threads $(ENGINE_THREADS)

ENGINE_COMMON := $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/load.tcl $(ENGINE_FLOW)/engine.mk

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------
# A stage's key is the hash of its inputs' contents, without their paths, so
# that a build folder keeps its keys when moved. The file is rewritten only
# when the hash changes, so make reruns a stage on a change of content and
# never on a date alone.
define engine_key
$(ENGINE_BUILD)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@sha256sum $$(filter-out FORCE,$$^) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call engine_key,synth,$(ENGINE_RTL) $(ENGINE_FLOW)/synth.tcl $(ENGINE_FLOW)/abc_speed.script \
  $(ENGINE_COMMON)))
$(eval $(call engine_key,floorplan,$(ENGINE_BUILD)/synth.key $(ENGINE_FLOW)/floorplan.tcl \
  $(ENGINE_COMMON) $(ENGINE_PART_LEF) $(ENGINE_PART_LIB_SLOW) $(ENGINE_PART_LIB_FAST)))
$(eval $(call engine_key,pdn,$(ENGINE_BUILD)/floorplan.key $(ENGINE_FLOW)/pdn.tcl $(ENGINE_COMMON)))
$(eval $(call engine_key,place,$(ENGINE_BUILD)/pdn.key $(ENGINE_FLOW)/place.tcl \
  $(ENGINE_FLOW)/scan.tcl $(ENGINE_SDC) $(ENGINE_COMMON)))
$(eval $(call engine_key,cts,$(ENGINE_BUILD)/place.key $(ENGINE_FLOW)/cts.tcl \
  $(ENGINE_SDC) $(ENGINE_COMMON) $(ENGINE_PART_CLOCK_SLOW)))
$(eval $(call engine_key,global_route,$(ENGINE_BUILD)/cts.key $(ENGINE_FLOW)/global_route.tcl \
  $(ENGINE_SDC) $(ENGINE_COMMON)))
$(eval $(call engine_key,route,$(ENGINE_BUILD)/global_route.key $(ENGINE_FLOW)/route.tcl \
  $(ENGINE_COMMON)))
$(eval $(call engine_key,final,$(ENGINE_BUILD)/route.key $(ENGINE_FLOW)/final.tcl flow/fse_subtable/swaps.tcl \
  $(ENGINE_SDC) $(ENGINE_COMMON) $(ENGINE_PART_LIB_TYPICAL)))
$(eval $(call engine_key,stream,$(ENGINE_BUILD)/final.key flow/common/stream.py $(ENGINE_PART_GDS) \
  $(ENGINE_PART_LEF) $(ENGINE_PART_LIB_SLOW) $(ENGINE_PART_LIB_TYPICAL) $(ENGINE_PART_LIB_FAST)))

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

$(ENGINE_BUILD)/cts.odb: $(ENGINE_BUILD)/cts.key | $(ENGINE_BUILD)/placed.odb
	@rm -f $@
	$(ENGINE_ENV) $(ENGINE_OPENROAD) -log $(ENGINE_BUILD)/logs/cts.log $(ENGINE_FLOW)/cts.tcl || { rm -f $@; exit 1; }

$(ENGINE_BUILD)/grouted.odb: $(ENGINE_BUILD)/global_route.key | $(ENGINE_BUILD)/cts.odb
	@rm -f $@
	$(ENGINE_ENV) $(ENGINE_OPENROAD) -log $(ENGINE_BUILD)/logs/global_route.log $(ENGINE_FLOW)/global_route.tcl || { rm -f $@; exit 1; }

$(ENGINE_BUILD)/routed.odb: $(ENGINE_BUILD)/route.key | $(ENGINE_BUILD)/grouted.odb
	@rm -f $@
	$(ENGINE_ENV) $(ENGINE_OPENROAD) -log $(ENGINE_BUILD)/logs/route.log $(ENGINE_FLOW)/route.tcl || { rm -f $@; exit 1; }

$(ENGINE_BUILD)/final.odb: $(ENGINE_BUILD)/final.key | $(ENGINE_BUILD)/routed.odb
	@rm -f $@
	$(ENGINE_ENV) $(ENGINE_OPENROAD) -log $(ENGINE_BUILD)/logs/final.log $(ENGINE_FLOW)/final.tcl || { rm -f $@; exit 1; }

# The SRAM has no GDS in the kit and stays an empty cell, and so does the
# partition until its flow has streamed its own.
ENGINE_EMPTY    := fakeram_.*$(if $(ENGINE_PART_GDS),,|fse_subtable)
# KLayout reads relative LEF paths from the DEF's folder, so all are absolute
ENGINE_LEFS     := $(abspath $(ENGINE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(ENGINE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(ENGINE_PLATFORM)/lef/fakeram_256x128.lef $(ENGINE_PART_LEF))
ENGINE_GDS      := $(abspath $(foreach vt,R L SL,$(ENGINE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                   $(ENGINE_PART_GDS))

# The streamed top carries the partition's routed views: make reads them
# when it starts, so the partition is built by a make of its own first.
$(ENGINE_BUILD)/final.gds: $(ENGINE_BUILD)/stream.key | $(ENGINE_BUILD)/final.odb
	@rm -f $@
	@test -n "$(ENGINE_PART_GDS)" -a -n "$(ENGINE_PART_LIB_TYPICAL)" -a -n "$(ENGINE_PART_CLOCK_SLOW)" || \
	  { echo "engine-final: no routed views of fse_subtable in $(ENGINE_PART_DIR)"; exit 1; }
	$(ENGINE_PIN) klayout -zz -rd design=fse_engine -rd in_def=$(ENGINE_BUILD)/final.def \
	  -rd lefs="$(ENGINE_LEFS)" -rd gds="$(ENGINE_GDS)" \
	  -rd tech=$(ENGINE_PLATFORM)/KLayout/asap7.lyt -rd out=$@ -rd allow_empty='$(ENGINE_EMPTY)' \
	  -r flow/common/stream.py > $(ENGINE_BUILD)/logs/stream.log 2>&1 || { tail -20 $(ENGINE_BUILD)/logs/stream.log; rm -f $@; exit 1; }
	@tail -1 $(ENGINE_BUILD)/logs/stream.log
	@# The partition views that this top was built and streamed with, for its sign-off
	@mkdir -p $(ENGINE_BUILD)/part
	cp $(ENGINE_PART_LEF) $(ENGINE_BUILD)/part/fse_subtable.lef
	cp $(ENGINE_PART_LIB_SLOW) $(ENGINE_BUILD)/part/fse_subtable_slow.lib
	cp $(ENGINE_PART_LIB_TYPICAL) $(ENGINE_BUILD)/part/fse_subtable_typical.lib
	cp $(ENGINE_PART_LIB_FAST) $(ENGINE_BUILD)/part/fse_subtable_fast.lib
	cp $(ENGINE_PART_GDS) $(ENGINE_BUILD)/part/fse_subtable.gds

.PHONY: engine-synth engine-floorplan engine-pdn engine-place engine-cts engine-global-route \
        engine-route engine-final ci-engine-early FORCE

engine-synth:        $(ENGINE_BUILD)/synth.v
engine-floorplan:    $(ENGINE_BUILD)/floorplan.odb
engine-pdn:          $(ENGINE_BUILD)/pdn.odb
engine-place:        $(ENGINE_BUILD)/placed.odb
engine-cts:          $(ENGINE_BUILD)/cts.odb
engine-global-route: $(ENGINE_BUILD)/grouted.odb
engine-route:        $(ENGINE_BUILD)/routed.odb
engine-final:        $(ENGINE_BUILD)/final.gds

# signoff's early run reads the synthesized netlist, which has the scan ports
ci-engine-early: $(ENGINE_BUILD)/synth.v
	@echo "early view of fse_engine: $(ENGINE_BUILD)/synth.v"

FORCE:
