# ----------------------------------------------------------------------------
# subtable.mk : fse_subtable stages from RTL to GDS and abstract
# ----------------------------------------------------------------------------
SUB_DIR      := build/fse_subtable
SUB_FLOW     := flow/fse_subtable
SUB_SDC      := constraints/fse_subtable.sdc
SUB_SOURCES  := rtl/lib/fse_pkg.sv $(filter-out rtl/lib/fse_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
                $(sort $(wildcard rtl/part/*.sv))
SUB_COMMON   := $(addprefix flow/common/,load.tcl report.tcl scan.tcl) \
                $(SUB_FLOW)/settings.tcl $(SUB_SDC)

# Settings that every stage script reads
$(SUB_DIR)/%: export DESIGN_NAME   := fse_subtable
$(SUB_DIR)/%: export STAGE_DIR     := $(CURDIR)/$(SUB_DIR)
$(SUB_DIR)/%: export FLOW_SETTINGS := $(CURDIR)/$(SUB_FLOW)/settings.tcl
$(SUB_DIR)/%: export SDC_FILE      := $(CURDIR)/$(SUB_SDC)
$(SUB_DIR)/%: export FLOW_CORNERS  := slow SS fast FF
$(SUB_DIR)/%: export VT_LIST       := RVT LVT SLVT
$(SUB_DIR)/%: export MACRO_LEFS    := $(LEF_DIR)/fakeram_256x128.lef
$(SUB_DIR)/%: export MACRO_LIBS    := $(LIB_DIR)/fakeram_256x128.lib
$(SUB_DIR)/%: export MACRO_GDS     :=
$(SUB_DIR)/%: export DONT_USE_CELLS := $(FLOW_DONT_USE)
$(SUB_DIR)/%: export FLOP_MASTERS  := DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_R
$(SUB_DIR)/%: export SCAN_MASTER   := SDFHx1_ASAP7_75t_L
$(SUB_DIR)/%: export SYNTH_NETLIST := $(CURDIR)/$(SUB_DIR)/synth.v

SUB_ENV = $(DESIGN_NAME) $(FLOW_CORNERS) $(VT_LIST) $(DONT_USE_CELLS) $(SCAN_MASTER)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(SUB_DIR)/synth.v: export REPORT_DIR      := $(CURDIR)/$(SUB_DIR)
$(SUB_DIR)/synth.v: export SYNTH_SOURCES   := $(SUB_SOURCES)
$(SUB_DIR)/synth.v: export SYNTH_KEEP      :=
$(SUB_DIR)/synth.v: export SYNTH_PERIOD    := 840
$(SUB_DIR)/synth.v: export SYNTH_LIBS      := $(call SYNTH_VT_LIBS,RVT LVT)
$(SUB_DIR)/synth.v: export SYNTH_FLOP_LIB  := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
$(SUB_DIR)/synth.v: export SYNTH_CELL_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
$(SUB_DIR)/synth.v: export BLACKBOX_MODELS := rtl/macros/fakeram_256x128.v
$(SUB_DIR)/synth.v: export SYNTH_DRIVER    := BUFx4_ASAP7_75t_R
$(SUB_DIR)/synth.v: export SYNTH_LOAD      := 4
$(SUB_DIR)/synth.v: export TIEHI_CELL      := TIEHIx1_ASAP7_75t_L H
$(SUB_DIR)/synth.v: export TIELO_CELL      := TIELOx1_ASAP7_75t_L L
$(SUB_DIR)/synth.v: export MIN_BUFFER      := BUFx2_ASAP7_75t_L A Y

$(SUB_DIR)/synth.inputs: $(SUB_SOURCES) rtl/macros/fakeram_256x128.v flow/common/synth.tcl FORCE
	$(call input_stamp,$@,$(filter-out FORCE,$^),$(SUB_ENV) $(SYNTH_LIBS) $(SYNTH_PERIOD))

$(SUB_DIR)/synth.v: $(SUB_DIR)/synth.inputs
	@echo "yosys flow/common/synth.tcl"
	@$(YOSYS) -c flow/common/synth.tcl > $(SUB_DIR)/synth.log 2>&1 || { tail -20 $(SUB_DIR)/synth.log; exit 1; }
	@grep -E '^ +[0-9]+ +[0-9.]+ cells$$' $(SUB_DIR)/synth_stat.txt | head -1

# ----------------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------------
# Each stage reads the checkpoint before it and writes its own, with a report.
SUB_STAGES := floorplan pdn place cts route eco patch trim final
SUB_FLOORPLAN_IN := $(SUB_DIR)/synth.v
SUB_PDN_IN       := $(SUB_DIR)/floorplan.odb
SUB_PLACE_IN     := $(SUB_DIR)/pdn.odb $(SUB_FLOW)/global_place.tcl
SUB_CTS_IN       := $(SUB_DIR)/placed.odb $(SUB_FLOW)/port_registers.tcl $(SUB_FLOW)/clock_balance.tcl
SUB_ROUTE_IN     := $(SUB_DIR)/cts.odb $(SUB_FLOW)/port_registers.tcl $(SUB_FLOW)/clock_balance.tcl
SUB_ECO_IN       := $(SUB_DIR)/routed.odb
SUB_PATCH_IN     := $(SUB_DIR)/routed.odb $(SUB_DIR)/eco.swaps $(SUB_FLOW)/swaps.tcl
SUB_TRIM_IN      := $(SUB_DIR)/patched.odb $(SUB_FLOW)/eco.tcl
SUB_FINAL_IN     := $(SUB_DIR)/patched.odb $(SUB_DIR)/trim.swaps $(SUB_FLOW)/swaps.tcl
SUB_OUT_floorplan := floorplan.odb
SUB_OUT_pdn       := pdn.odb
SUB_OUT_place     := placed.odb
SUB_OUT_cts       := cts.odb
SUB_OUT_route     := routed.odb
SUB_OUT_eco       := eco.swaps
SUB_OUT_patch     := patched.odb
SUB_OUT_trim      := trim.swaps
SUB_OUT_final     := final.odb

# The SRAM has no GDS in the kit and stays an empty cell
SUB_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SUB_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(LEF_DIR)/fakeram_256x128.lef

$(SUB_DIR)/final.gds: $(SUB_DIR)/final.odb flow/common/stream.py
	@echo "klayout flow/common/stream.py"
	@$(KLAYOUT) -zz -rd design=fse_subtable -rd in_def=$(SUB_DIR)/final.def -rd lefs="$(SUB_LEFS)" \
	  -rd gds="$(SUB_GDS)" -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ \
	  -rd allow_empty='fakeram_.*' -r flow/common/stream.py > $(SUB_DIR)/stream.log 2>&1 \
	  || { tail -20 $(SUB_DIR)/stream.log; exit 1; }
	@tail -1 $(SUB_DIR)/stream.log

define sub_stage
$(SUB_DIR)/$(1).inputs: $(SUB_$(shell echo $(1) | tr a-z A-Z)_IN) $(SUB_FLOW)/$(1).tcl $(SUB_COMMON) FORCE
	$$(call input_stamp,$$@,$$(filter-out FORCE,$$^),$$(SUB_ENV))

$(SUB_DIR)/$(SUB_OUT_$(1)): $(SUB_DIR)/$(1).inputs
	$$(call run_openroad,$(SUB_FLOW)/$(1).tcl,$(SUB_DIR)/$(1).log)

subtable-$(1): $(SUB_DIR)/$(SUB_OUT_$(1))
endef
$(foreach stage,$(SUB_STAGES),$(eval $(call sub_stage,$(stage))))

# Detailed route again from the route stage's global-route checkpoint
.PHONY: subtable-detail-route $(SUB_DIR)/detail-route
subtable-detail-route: $(SUB_DIR)/detail-route
$(SUB_DIR)/detail-route: export ROUTE_FROM_GUIDES := 1
$(SUB_DIR)/detail-route: $(SUB_DIR)/global_route.odb
	$(call run_openroad,$(SUB_FLOW)/route.tcl,$(SUB_DIR)/route.log)

# The early abstract lets the top start
$(SUB_DIR)/early_lef.inputs: $(SUB_DIR)/pdn.odb $(SUB_FLOW)/abstract.tcl FORCE
	$(call input_stamp,$@,$(filter-out FORCE,$^),$(SUB_ENV))

$(SUB_DIR)/fse_subtable_floorplan.lef: $(SUB_DIR)/early_lef.inputs
	@echo "openroad $(SUB_FLOW)/abstract.tcl, early LEF"
	@ABSTRACT_EARLY=1 $(OPENROAD) $(SUB_FLOW)/abstract.tcl > $(SUB_DIR)/early_lef.log 2>&1 \
	  || { tail -20 $(SUB_DIR)/early_lef.log; exit 1; }

$(SUB_DIR)/LEF_READY: $(SUB_DIR)/fse_subtable_floorplan.lef
	@echo "$(SUB_DIR)/fse_subtable_floorplan.lef: floorplan, pins and grid of fse_subtable" > $@

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
SUB_VIEWS := $(SUB_DIR)/fse_subtable.lef $(foreach corner,slow typical fast,$(SUB_DIR)/fse_subtable_$(corner).lib)

# Input transitions (ps) of the timing views, from an ideal edge to a slow
# top driver's (77 ps into u_subtable0 on run E30d)
SUB_VIEW_SLEWS := 0 40 120

$(SUB_DIR)/abstract.inputs: $(SUB_DIR)/final.odb $(SUB_FLOW)/abstract.tcl $(SUB_FLOW)/view_slew.py $(SUB_COMMON) FORCE
	$(call input_stamp,$@,$(filter-out FORCE,$^),$(SUB_ENV) $(SUB_VIEW_SLEWS))

$(SUB_DIR)/fse_subtable.lef: $(SUB_DIR)/abstract.inputs $(SUB_DIR)/final.gds
	$(call run_openroad,$(SUB_FLOW)/abstract.tcl,$(SUB_DIR)/abstract.log)
	@for corner in slow typical fast; do \
	  echo "openroad abstract timing views $$corner, input transitions $(SUB_VIEW_SLEWS) ps"; \
	  rm -f $(SUB_DIR)/fse_subtable_$${corner}_edge*.lib; \
	  for slew in $(SUB_VIEW_SLEWS); do \
	    VIEW_CORNER=$$corner VIEW_SLEW=$$slew $(OPENROAD) $(SUB_FLOW)/abstract.tcl \
	      > $(SUB_DIR)/abstract_$${corner}_$$slew.log 2>&1 & \
	  done; \
	  wait; \
	  for slew in $(SUB_VIEW_SLEWS); do \
	    grep -q -E '^(Error|\[ERROR)' $(SUB_DIR)/abstract_$${corner}_$$slew.log \
	      && { tail -20 $(SUB_DIR)/abstract_$${corner}_$$slew.log; exit 1; }; \
	    test -s $(SUB_DIR)/fse_subtable_$${corner}_edge$$slew.lib \
	      || { tail -20 $(SUB_DIR)/abstract_$${corner}_$$slew.log; exit 1; }; \
	  done; \
	  python3 $(SUB_FLOW)/view_slew.py $(SUB_DIR)/fse_subtable_$$corner.lib \
	    $(foreach slew,$(SUB_VIEW_SLEWS),$(slew):$(SUB_DIR)/fse_subtable_$${corner}_edge$(slew).lib) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: subtable-synth subtable-floorplan subtable-pdn subtable-place subtable-cts \
        subtable-route subtable-eco subtable-patch subtable-trim subtable-final subtable-abstract subtable-lef ci-subtable
subtable-synth: $(SUB_DIR)/synth.v
subtable-lef: $(SUB_DIR)/LEF_READY
subtable-final: $(SUB_DIR)/final.gds
subtable-abstract: $(SUB_DIR)/fse_subtable.lef

# CI: the flow through global placement, with its checks. The pass mark is
# written only when every check passed.
ci-subtable: $(SUB_DIR)/ci.pass
	@grep '^ci:' $(SUB_DIR)/ci.log

$(SUB_DIR)/ci.inputs: $(SUB_DIR)/pdn.odb $(SUB_FLOW)/ci.tcl $(SUB_FLOW)/global_place.tcl $(SUB_COMMON) FORCE
	$(call input_stamp,$@,$(filter-out FORCE,$^),$(SUB_ENV))

$(SUB_DIR)/ci.pass: $(SUB_DIR)/ci.inputs
	@rm -f $@
	$(call run_openroad,$(SUB_FLOW)/ci.tcl,$(SUB_DIR)/ci.log)
	@if grep -E "WARNING STA-[0-9]+\] .* '[^']+' not found" $(SUB_DIR)/ci.log; then \
	  echo "FAILED: an SDC constraint matches nothing"; exit 1; fi
	@grep '^ci: PASS' $(SUB_DIR)/ci.log > $@
