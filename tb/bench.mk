# ----------------------------------------------------------------------------
# bench.mk : build the testbench and run every run
# ----------------------------------------------------------------------------
# A run is written as test[:seed]. Every run must end on the line BENCH PASS.

BENCH_DIR    ?= build/tb2
BENCH_PERIOD ?= 0.84
BENCH_RUNS   ?= workload:1 collide same_key counter saturate gaps registers \
                core_reset:2 apb_reset:3 both_reset:4 random:5 ordering

BENCH_RTL    := rtl/lib/fse_pkg.sv \
                $(filter-out rtl/lib/fse_pkg.sv,$(wildcard rtl/lib/*.sv)) \
                rtl/macros/fakeram_256x128.v \
                $(wildcard rtl/part/*.sv) \
                $(wildcard rtl/top/*.sv)
BENCH_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TB     := tb/fse_tb_pkg.sv tb/fse_tb.sv
BENCH_BIN    := $(BENCH_DIR)/obj/fse_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

# The clock gate wrapper instantiates the kit's ICG, read in place
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	TMPDIR=/tmp verilator --binary --timing -Wno-fatal -O2 -j 8 \
	  -Mdir $(BENCH_DIR)/obj -o fse_tb --top-module fse_tb \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=1; \
	  case $$run in *:*) seed=$${run##*:};; esac; \
	  log=$(BENCH_DIR)/$$test.$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  [ "$$verdict" = "BENCH PASS" ] || { failed=1; verdict=$${verdict:-no verdict}; }; \
	  printf '%-12s seed %-3s %6.2f s  %s\n' $$test $$seed $$(awk "BEGIN { print $$end - $$start }") "$$verdict"; \
	done; \
	exit $$failed
