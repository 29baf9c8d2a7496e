# ----------------------------------------------------------------------------
# signoff.mk : sign-off of both levels and checks across them
# ----------------------------------------------------------------------------
FLAT_DIR   := build/flat
FLAT_STA   := sta -no_splash -exit -threads 4
FLAT_ENV    = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLAT_WORK=$(FLAT_DIR)

# signoff reads each level's sign-off output, estimated reads the placed or
# CTS databases through flat-estimate.
FLAT_SOURCE      ?= signoff
FLAT_SUBTABLE_DB ?= build/fse_subtable/cts.odb
FLAT_ENGINE_DB   ?= build/fse_engine/placed.odb

FLAT_CORNERS      := slow fast
CLOCK_CORNERS     := slow typical fast
FLAT_MODES        := func shift
FLAT_ESTIMATED    := $(FLAT_DIR)/estimated

ifeq ($(FLAT_SOURCE),estimated)
flat_inputs = FLAT_ENGINE=$(FLAT_ESTIMATED)/fse_engine.v FLAT_SUBTABLE=$(FLAT_ESTIMATED)/fse_subtable.v \
              FLAT_PARASITICS="estimated from placement ($(FLAT_ENGINE_DB), $(FLAT_SUBTABLE_DB))"
else
# The sign-off names its extraction after the process corner, which the
# loop below sets as $spef
flat_inputs = FLAT_ENGINE=build/signoff/fse_engine/layout/final.v \
              FLAT_ENGINE_SPEF=build/signoff/fse_engine/parasitics/$$spef.spef \
              FLAT_SUBTABLE=build/signoff/fse_subtable/layout/final.v \
              FLAT_SUBTABLE_SPEF=build/signoff/fse_subtable/parasitics/$$spef.spef \
              FLAT_PARASITICS="extracted by the sign-off at $(1)"
endif

.PHONY: signoff flat-estimate flat-timing clock-tree flat-selftest \
        flat-timing-selftest clock-tree-selftest clock-gate-selftest flat-input-selftest flat-budget-selftest \
        scan-hop scan-hop-selftest

# ============================================================================
# Estimated parasitics
# ============================================================================
flat-estimate:
	@mkdir -p $(FLAT_ESTIMATED)
	FLAT_DB=$(FLAT_SUBTABLE_DB) FLAT_OUT=$(FLAT_ESTIMATED)/fse_subtable $(FLAT_ENV) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/flat_estimate.tcl > $(FLAT_DIR)/estimate_subtable.log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/estimate_subtable.log; exit 1; }
	FLAT_DB=$(FLAT_ENGINE_DB) FLAT_OUT=$(FLAT_ESTIMATED)/fse_engine $(FLAT_ENV) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/flat_estimate.tcl > $(FLAT_DIR)/estimate_engine.log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/estimate_engine.log; exit 1; }

# ============================================================================
# Flat timing and clock trees
# ============================================================================
# Every corner and mode runs, and the target fails at the end if any did.
# $(call flat_runs,SCRIPT,NAME,CORNERS)
define flat_runs
	@mkdir -p $(FLAT_DIR)
	@failed=""; \
	for corner in $(3); do for mode in $(FLAT_MODES); do \
	  case $$corner in slow) spef=SS;; fast) spef=FF;; *) spef=TT;; esac; \
	  log=$(FLAT_DIR)/$(2)_$${corner}_$${mode}.log; \
	  echo "sta $(1) $$corner $$mode"; \
	  timeout 3600 env $(FLAT_ENV) $(call flat_inputs,$$corner) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	    $(FLAT_STA) $(1) > $$log 2>&1; status=$$?; \
	  grep -E '^(FAIL|    |corner|parasitics|no clock|clock|bus skew|$(2):)' $$log | grep -v '^    $$' || true; \
	  grep -q '^$(2): PASS$$' $$log && [ $$status -eq 0 ] || failed="$$failed $$corner/$$mode"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "$(2) FAIL:$$failed"; exit 1; fi; echo "$(2) PASS"
endef

flat-timing:
	$(call flat_runs,scripts/flat_timing.tcl,flat_timing,$(FLAT_CORNERS))

clock-tree:
	$(call flat_runs,scripts/clock_tree.tcl,clock_tree,$(CLOCK_CORNERS))

# ============================================================================
# Self-tests
# ============================================================================
# Each runs one corner and mode on a bad input. The inputs are the estimated
# ones, so flat-estimate must have run.
FLAT_CASE_ENV = $(FLAT_ENV) FLAT_ENGINE=$(FLAT_ESTIMATED)/fse_engine.v \
                FLAT_SUBTABLE=$(FLAT_ESTIMATED)/fse_subtable.v FLAT_PARASITICS="self-test"

flat-selftest: flat-timing-selftest clock-tree-selftest clock-gate-selftest flat-input-selftest flat-budget-selftest scan-hop-selftest

# One request net's capacitance times 50 breaks its driver's limit
flat-timing-selftest:
	@mkdir -p $(FLAT_DIR)/selftest
	python3 tests/cases/spef_heavy_net.py $(FLAT_ESTIMATED)/fse_engine.spef \
	  $(FLAT_DIR)/selftest/heavy_net.spef 'u_subtable0:req_in_key[5]' 50
	@$(EXPECT_FAIL) flat_timing $(FLAT_DIR)/selftest/flat_timing.log \
	  '^FAIL request +u_subtable0 ' '^ +capacitance .*/' '^flat_timing: FAIL' -- \
	  env $(FLAT_CASE_ENV) FLAT_ENGINE_SPEF=$(FLAT_DIR)/selftest/heavy_net.spef \
	  FLAT_CORNER=slow FLAT_MODE=func $(FLAT_STA) scripts/flat_timing.tcl

# A 5 ps clock-path transition limit in a copy of the constraints
clock-tree-selftest:
	@$(EXPECT_FAIL) clock_tree $(FLAT_DIR)/selftest/clock_tree.log \
	  '^clock-path transition limit 5\.0 ps, from the constraints' '^FAIL u_subtable0 ' '^clock_tree: FAIL' -- \
	  env $(FLAT_CASE_ENV) FLAT_SDC=tests/cases/clock_slew_tight.sdc \
	  FLAT_CORNER=slow FLAT_MODE=func $(FLAT_STA) scripts/clock_tree.tcl

# The clock gates of u_subtable0 held open in a copy of the constraints
clock-gate-selftest:
	@$(EXPECT_FAIL) clock_gate $(FLAT_DIR)/selftest/clock_gate.log \
	  '^FAIL u_subtable0 +[0-9]+ clock pins get no clock in func' '^clock_tree: FAIL' -- \
	  env $(FLAT_CASE_ENV) FLAT_SDC=tests/cases/clock_gate_held.sdc \
	  FLAT_CORNER=slow FLAT_MODE=func $(FLAT_STA) scripts/clock_tree.tcl

# A missing netlist fails, never passes
flat-input-selftest:
	@$(EXPECT_FAIL) flat_input $(FLAT_DIR)/selftest/flat_input.log \
	  '^FAIL input: no file tests/cases/no_such_netlist.v' '^flat_timing: FAIL' -- \
	  env $(FLAT_CASE_ENV) FLAT_ENGINE=tests/cases/no_such_netlist.v \
	  FLAT_CORNER=slow FLAT_MODE=func $(FLAT_STA) scripts/flat_timing.tcl

# The reset's budget left out of a copy of the partition's configuration
flat-budget-selftest:
	@mkdir -p $(FLAT_DIR)/selftest
	grep -v '"rst_n"' signoff/fse_subtable.toml > $(FLAT_DIR)/selftest/no_reset_budget.toml
	@$(EXPECT_FAIL) flat_budget $(FLAT_DIR)/selftest/flat_budget.log \
	  '^FAIL budgets: no port budget for "rst_n"' '^flat_timing: FAIL' -- \
	  env $(FLAT_CASE_ENV) FLAT_BUDGETS=$(FLAT_DIR)/selftest/no_reset_budget.toml \
	  FLAT_CORNER=slow FLAT_MODE=func $(FLAT_STA) scripts/flat_timing.tcl

# ============================================================================
# Func cut on the far scan hop
# ============================================================================
# The one false path inside clk, through u_subtable3/scan_out in func, is
# proved on the sign-off's netlists: every scan flop that the hop reaches has
# SE at a constant 0 under the mode's case analysis.
scan-hop:
	@mkdir -p $(FLAT_DIR)
	spef=SS; timeout 3600 env $(FLAT_ENV) $(call flat_inputs,slow) FLAT_CORNER=slow FLAT_MODE=func \
	  $(FLAT_STA) scripts/scan_hop.tcl > $(FLAT_DIR)/scan_hop.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|    |scan_hop)' $(FLAT_DIR)/scan_hop.log; \
	  grep -q '^scan_hop: PASS$$' $(FLAT_DIR)/scan_hop.log && [ $$status -eq 0 ]

# scan_en left free in a copy of the constraints, so that SE is unknown
scan-hop-selftest:
	@mkdir -p $(FLAT_DIR)/selftest
	@$(EXPECT_FAIL) scan_hop $(FLAT_DIR)/selftest/scan_hop.log \
	  '^FAIL .*/SE is X in func' '^scan_hop: FAIL' -- \
	  env $(FLAT_CASE_ENV) FLAT_SDC=tests/cases/scan_enable_free.sdc \
	  FLAT_CORNER=slow FLAT_MODE=func $(FLAT_STA) scripts/scan_hop.tcl

# ============================================================================
# Sign-off of both levels
# ============================================================================
# Cores that each sign-off run uses (signoff run -j), and its other flags:
# SIGNOFF_FLAGS=--record writes a new build's figures to runs/signoff.csv,
# which the sign-off's record check compares every later run with
SIGNOFF_JOBS  ?= 14
SIGNOFF_FLAGS ?=

# The partition is signed off whole before the top. The top's supply feed
# points, which its sign-off reads from signoff/fse_engine.power.toml, must
# be those that its pdn stage wrote. Every later step runs
# even when an earlier one fails, and the target fails if any did.
# The top's make reads the partition's views when it starts, so the
# partition is built by a make of its own first. The checks run with -k, so
# that a failing check does not hide the figures of the ones after it.
signoff:
	$(MAKE) subtable-final subtable-abstract
	$(MAKE) engine-final
	@failed=""; \
	{ test -f build/fse_engine/power_sources.toml && grep -v '^#' signoff/fse_engine.power.toml > build/power_sources.committed \
	  && grep -v '^#' build/fse_engine/power_sources.toml | cmp -s - build/power_sources.committed; } \
	  || { echo "signoff/fse_engine.power.toml differs from build/fse_engine/power_sources.toml of the pdn stage"; \
	       failed="$$failed power-sources"; }; \
	signoff run signoff/fse_subtable.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed fse_subtable"; \
	signoff run signoff/fse_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed fse_engine"; \
	$(MAKE) -k checks OUTLINE_FROZEN=1 \
	  SUB_CHECK_DB=build/fse_subtable/final.odb SUB_CHECK_NETLIST=build/fse_subtable/final.v \
	  ENGINE_CHECK_DB=build/fse_engine/eco_final.odb ENGINE_CHECK_NETLIST=build/fse_engine/eco_final.v \
	                          || failed="$$failed checks"; \
	$(MAKE) ir-sum            || failed="$$failed ir-sum"; \
	$(MAKE) ir-cells          || failed="$$failed ir-cells"; \
	test -f build/fse_engine/reports/reserved_bands.txt && ! test -s build/fse_engine/reports/reserved_bands.txt \
	                          || failed="$$failed reserved-bands"; \
	$(MAKE) flat-timing       || failed="$$failed flat-timing"; \
	$(MAKE) clock-tree        || failed="$$failed clock-tree"; \
	$(MAKE) scan-hop          || failed="$$failed scan-hop"; \
	$(MAKE) flat-selftest     || failed="$$failed flat-selftest"; \
	if [ -n "$$failed" ]; then echo "signoff FAIL:$$failed"; exit 1; fi; echo "signoff PASS"

# ============================================================================
# Bus segments
# ============================================================================
# Routed lengths come from the final databases and delays from the flat
# timing at each corner: the buses, clock and test_mode in func, the scan
# chains in shift.
BUS_ENGINE_DB   ?= build/fse_engine/eco_final.odb
BUS_SUBTABLE_DB ?= build/fse_subtable/final.odb
BUS_OPENROAD    := openroad -no_init -no_splash -exit -threads 1

.PHONY: bus-segments bus-segments-selftest bus-segments-test-mode-selftest

bus-segments: export BUS_LENGTHS = $(FLAT_DIR)/bus_lengths.txt
bus-segments:
	@mkdir -p $(FLAT_DIR)
	BUS_ENGINE_DB=$(BUS_ENGINE_DB) BUS_SUBTABLE_DB=$(BUS_SUBTABLE_DB) \
	  $(BUS_OPENROAD) scripts/bus_lengths.tcl > $(FLAT_DIR)/bus_lengths.log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/bus_lengths.log; exit 1; }
	@grep '^lengths' $(FLAT_DIR)/bus_lengths.log
	$(call flat_runs,scripts/bus_segments.tcl,bus_segments,$(FLAT_CORNERS))

# One request bit left open inside the partition, at the slow corner
BUS_CASE = $(FLAT_DIR)/selftest
bus-segments-selftest:
	@mkdir -p $(BUS_CASE)
	python3 tests/cases/port_open.py build/signoff/fse_subtable/layout/final.v \
	  $(BUS_CASE)/req_in_open.v 'req_in_key[3]'
	BUS_ENGINE_DB=$(BUS_ENGINE_DB) BUS_SUBTABLE_DB=$(BUS_SUBTABLE_DB) BUS_LENGTHS=$(BUS_CASE)/bus_lengths.txt \
	  $(BUS_OPENROAD) scripts/bus_lengths.tcl > $(BUS_CASE)/bus_lengths.log 2>&1 \
	  || { tail -5 $(BUS_CASE)/bus_lengths.log; exit 1; }
	@$(EXPECT_FAIL) bus_segments $(BUS_CASE)/bus_segments.log \
	  '^FAIL ports: u_subtable0/req_in_key\[3\] reaches no cell inside the partition' '^bus_segments: FAIL' -- \
	  env $(FLAT_ENV) FLAT_ENGINE=build/signoff/fse_engine/layout/final.v \
	  FLAT_ENGINE_SPEF=build/signoff/fse_engine/parasitics/SS.spef \
	  FLAT_SUBTABLE=$(BUS_CASE)/req_in_open.v FLAT_SUBTABLE_SPEF=build/signoff/fse_subtable/parasitics/SS.spef \
	  FLAT_PARASITICS="self-test" BUS_LENGTHS=$(BUS_CASE)/bus_lengths.txt \
	  FLAT_CORNER=slow FLAT_MODE=func $(FLAT_STA) scripts/bus_segments.tcl

# test_mode on a partition pin past the bypass, and a partition's rst_n
# without its station, each in a copy of the top's netlist
BUS_TOP_NETLIST ?= build/signoff/fse_engine/layout/final.v
bus-segments-test-mode-selftest:
	@mkdir -p $(BUS_CASE)
	BUS_ENGINE_DB=$(BUS_ENGINE_DB) BUS_SUBTABLE_DB=$(BUS_SUBTABLE_DB) BUS_LENGTHS=$(BUS_CASE)/bus_lengths.txt \
	  $(BUS_OPENROAD) scripts/bus_lengths.tcl > $(BUS_CASE)/bus_lengths.log 2>&1 \
	  || { tail -5 $(BUS_CASE)/bus_lengths.log; exit 1; }
	python3 tests/cases/pin_rewire.py $(BUS_TOP_NETLIST) $(BUS_CASE)/test_mode_scan_en.v u_subtable1 scan_en test_mode
	@$(EXPECT_FAIL) bus_segments $(BUS_CASE)/test_mode_scan_en.log \
	  '^FAIL test_mode reaches u_subtable1/scan_en ahead of the core reset bypass' '^bus_segments: FAIL' -- \
	  env $(FLAT_ENV) FLAT_ENGINE=$(BUS_CASE)/test_mode_scan_en.v \
	  FLAT_ENGINE_SPEF=build/signoff/fse_engine/parasitics/SS.spef \
	  FLAT_SUBTABLE=build/signoff/fse_subtable/layout/final.v FLAT_SUBTABLE_SPEF=build/signoff/fse_subtable/parasitics/SS.spef \
	  FLAT_PARASITICS="self-test" BUS_LENGTHS=$(BUS_CASE)/bus_lengths.txt \
	  FLAT_CORNER=slow FLAT_MODE=func $(FLAT_STA) scripts/bus_segments.tcl
	python3 tests/cases/pin_rewire.py $(BUS_TOP_NETLIST) $(BUS_CASE)/test_mode_no_station.v u_subtable2 rst_n core_rst_n
	@$(EXPECT_FAIL) bus_segments $(BUS_CASE)/test_mode_no_station.log \
	  '^FAIL u_subtable2/rst_n from rst_n, test_mode, u_core_reset.stage2_reg$$' '^bus_segments: FAIL' -- \
	  env $(FLAT_ENV) FLAT_ENGINE=$(BUS_CASE)/test_mode_no_station.v \
	  FLAT_ENGINE_SPEF=build/signoff/fse_engine/parasitics/SS.spef \
	  FLAT_SUBTABLE=build/signoff/fse_subtable/layout/final.v FLAT_SUBTABLE_SPEF=build/signoff/fse_subtable/parasitics/SS.spef \
	  FLAT_PARASITICS="self-test" BUS_LENGTHS=$(BUS_CASE)/bus_lengths.txt \
	  FLAT_CORNER=slow FLAT_MODE=func $(FLAT_STA) scripts/bus_segments.tcl
