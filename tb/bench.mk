# ----------------------------------------------------------------------------
# bench.mk : build the testbench and run every run
# ----------------------------------------------------------------------------
# A run is written as test[:seed]. Every run must end on the line BENCH PASS.

BENCH_DIR    ?= build/tb2
BENCH_PERIOD ?= 0.84
BENCH_JOBS   ?= 8
BENCH_RUNS   ?= workload:1 collide same_key counter saturate gaps registers \
                core_reset:2 apb_reset:3 both_reset:4 random:5 ordering \
                inflight_lap:6 same_key_rate:7 same_key_lookup:7 apb_core_reset:8 \
                clear_hold:9 way_reuse:10 decrement_order:11

BENCH_RTL    := rtl/lib/fse_pkg.sv \
                $(filter-out rtl/lib/fse_pkg.sv,$(wildcard rtl/lib/*.sv)) \
                rtl/macros/fakeram_256x128.v \
                $(wildcard rtl/part/*.sv) \
                $(wildcard rtl/top/*.sv)
BENCH_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TB     := tb/fse_tb_pkg.sv tb/fse_tb.sv
BENCH_BIN    := $(BENCH_DIR)/obj/fse_tb

# The reset and APB checks read registers inside the engine, which the
# sign-off's bench may not, so only this build binds them
BENCH_CHECKS := tb/fse_reset_check.sv tb/fse_apb_check.sv

.PHONY: bench bench-build bench-reset-selftest bench-lanes bench-lanes-selftest

bench-build: $(BENCH_BIN)

# The clock gate wrapper instantiates the kit's ICG, read in place
define bench_build
mkdir -p $(1)
TMPDIR=/tmp verilator --binary --timing -Wno-fatal -O2 -j $(BENCH_JOBS) \
	  -Mdir $(1)/obj -o fse_tb --top-module fse_tb \
	  $(2) $(BENCH_CELLS) $(BENCH_TB) $(BENCH_CHECKS) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_CHECKS)
	$(call bench_build,$(BENCH_DIR),$(BENCH_RTL))

# One run per bench run, given the binary
define bench_runs
@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=1; \
	  case $$run in *:*) seed=$${run##*:};; esac; \
	  log=$(2)/$$test.$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(1) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  [ "$$verdict" = "BENCH PASS" ] || { failed=1; verdict=$${verdict:-no verdict}; }; \
	  printf '%-15s seed %-3s %6.2f s  %s\n' $$test $$seed $$(awk "BEGIN { print $$end - $$start }") "$$verdict"; \
	done; \
	exit $$failed
endef

bench: $(BENCH_BIN)
	$(call bench_runs,$(BENCH_BIN),$(BENCH_DIR))

# Self-test of the reset check: core_rst_n pulled low for one cycle by a
# register, and the stations without their clear, must each fail a run
RESET_BAD_RTL = $(filter-out rtl/top/fse_engine.sv,$(BENCH_RTL)) $(BENCH_DIR)/reset_$(1)/fse_engine.sv

define reset_case
mkdir -p $(BENCH_DIR)/reset_$(1)
python3 tests/cases/reset_station.py $(1) rtl/top/fse_engine.sv $(BENCH_DIR)/reset_$(1)/fse_engine.sv
$(call bench_build,$(BENCH_DIR)/reset_$(1),$(RESET_BAD_RTL))
@sh scripts/expect_fail.sh reset_$(1) $(BENCH_DIR)/reset_$(1)/core_reset.log $(2) -- \
	  $(BENCH_DIR)/reset_$(1)/obj/fse_tb +test=core_reset +seed=2 +period_ns=$(BENCH_PERIOD)
endef

bench-reset-selftest:
	$(call reset_case,glitch,'^BENCH FAIL cycle [0-9]+: core_rst_n fell while rst_n was high')
	$(call reset_case,no_clear,'^BENCH FAIL cycle [0-9]+: core_rst_n rose with reset stations 11111 before')

# ============================================================================
# Result lane check
# ============================================================================
# The lane check reads the partitions' ports, which the sign-off's bench may
# not, so it has a build of its own. LANE_DESIGN can name netlists in place of
# the RTL, with the cell models they need.
LANE_DIR    ?= $(BENCH_DIR)/lanes
LANE_DESIGN ?= $(BENCH_RTL) $(BENCH_CELLS)
LANE_BIN    := $(LANE_DIR)/obj/fse_tb

define lane_build
mkdir -p $(1)
TMPDIR=/tmp verilator --binary --timing -Wno-fatal -O2 -j $(BENCH_JOBS) \
	  -Mdir $(1)/obj -o fse_tb --top-module fse_tb \
	  $(2) $(BENCH_TB) tb/fse_lane_check.sv > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

$(LANE_BIN): $(filter-out $(BENCH_CELLS),$(LANE_DESIGN)) $(BENCH_TB) tb/fse_lane_check.sv
	$(call lane_build,$(LANE_DIR),$(LANE_DESIGN))

bench-lanes: $(LANE_BIN)
	$(call bench_runs,$(LANE_BIN),$(LANE_DIR))

# Self-test: u_subtable2's lane one cycle late must fail the workload run
LANE_BAD_DIR := $(BENCH_DIR)/lane_delay
LANE_BAD_RTL := $(filter-out rtl/top/fse_engine.sv,$(BENCH_RTL)) $(LANE_BAD_DIR)/fse_engine.sv

bench-lanes-selftest:
	mkdir -p $(LANE_BAD_DIR)
	python3 tests/cases/lane_delay.py rtl/top/fse_engine.sv $(LANE_BAD_DIR)/fse_engine.sv
	$(call lane_build,$(LANE_BAD_DIR),$(LANE_BAD_RTL) $(BENCH_CELLS))
	@sh scripts/expect_fail.sh lane_delay $(LANE_BAD_DIR)/workload.log \
	  '^BENCH FAIL cycle [0-9]+: result lane 2 at the merge' -- \
	  $(LANE_BAD_DIR)/obj/fse_tb +test=workload +seed=1 +period_ns=$(BENCH_PERIOD)

# ============================================================================
# Result lane check on the final netlists
# ============================================================================
LANE_NET_DIR    ?= build/lanes_netlist
LANE_NET_TOP    ?= build/fse_engine/eco_final.v
LANE_NET_PART   ?= build/fse_subtable/final.v
LANE_NET_SRAM   ?= rtl/macros/fakeram_256x128.v
# apb_core_reset is left out on the netlists: its 1.2 million cycles would take
# hours at gate level, and the APB check that judges it is bound only in the
# RTL build
LANE_NET_RUNS   ?= $(filter-out apb_core_reset:%,$(BENCH_RUNS))
LANE_NET_CELLS  := $(LANE_NET_DIR)/models/cells.f
LANE_NET_DESIGN := $(LANE_NET_TOP) $(LANE_NET_PART) $(LANE_NET_SRAM)
LANE_NET_BIN    := $(LANE_NET_DIR)/obj/fse_tb

.PHONY: bench-lanes-netlist bench-lanes-netlist-selftest vt-models-selftest

# The kit's sequential models are built on primitives that Verilator updates at
# once, so a flop could take the new value of another flop on the same edge.
# The sequential cells are therefore generated from the SEQ Liberty with
# nonblocking state updates, and the combinational cells keep the kit's models.
$(LANE_NET_CELLS): scripts/vt_models.py $(LANE_NET_DESIGN)
	python3 scripts/vt_models.py --output $(LANE_NET_DIR)/models $(LANE_NET_DESIGN)

$(LANE_NET_BIN): $(LANE_NET_CELLS) $(LANE_NET_DESIGN) $(BENCH_TB) tb/fse_lane_check.sv
	$(call lane_build,$(LANE_NET_DIR),$(LANE_NET_DESIGN) -f $(LANE_NET_CELLS))

bench-lanes-netlist: BENCH_RUNS := $(LANE_NET_RUNS)
bench-lanes-netlist: $(LANE_NET_BIN)
	$(call bench_runs,$(LANE_NET_BIN),$(LANE_NET_DIR))

# Self-test: every generated sequential model against the kit's model in Icarus
vt-models-selftest:
	python3 tests/cases/seq_models.py --work $(LANE_NET_DIR)/seq_models

# Self-test: u_subtable2's lane registered once more in a copy of the top's
# netlist must fail the workload run. The register is transparent until
# u_subtable2 leaves reset, so the failure comes from live traffic.
LANE_NET_BAD_DIR := $(LANE_NET_DIR)/lane_delay
LANE_NET_BAD_TOP := $(LANE_NET_BAD_DIR)/fse_engine.v

bench-lanes-netlist-selftest: $(LANE_NET_CELLS)
	mkdir -p $(LANE_NET_BAD_DIR)
	python3 tests/cases/lane_delay_netlist.py $(LANE_NET_TOP) $(LANE_NET_BAD_TOP)
	$(call lane_build,$(LANE_NET_BAD_DIR),$(LANE_NET_BAD_TOP) $(LANE_NET_PART) $(LANE_NET_SRAM) -f $(LANE_NET_CELLS))
	@sh scripts/expect_fail.sh lane_delay_netlist $(LANE_NET_BAD_DIR)/workload.log \
	  '^BENCH FAIL cycle [1-9][0-9]{2,}: result lane 2 at the merge' -- \
	  $(LANE_NET_BAD_DIR)/obj/fse_tb +test=workload +seed=1 +period_ns=$(BENCH_PERIOD)
