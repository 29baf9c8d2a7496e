# ----------------------------------------------------------------------------
# checks.mk : project checks beyond the sign-off command
# ----------------------------------------------------------------------------
CHECK_DIR      := build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 4
CHECK_PYTHON   := python3
CHECK_CELLS    := $(CHECK_DIR)/cells/asap7_cells.v
CHECK_SRAM     := rtl/macros/fakeram_256x128.v
EXPECT_FAIL    := sh scripts/expect_fail.sh

# Inputs of each level. Any of them can be set on the command line, for
# example SUB_CHECK_DB=build/fse_subtable/final.odb.
SUB_CHECK_DB         ?= build/fse_subtable/placed.odb
SUB_CHECK_NETLIST    ?= build/fse_subtable/synth.v
ENGINE_CHECK_DB      ?= build/fse_engine/placed.odb
ENGINE_CHECK_NETLIST ?= build/fse_engine/synth.v

# Set to 1 once the outline is frozen, so that utilization is held to the plan
OUTLINE_FROZEN ?= 0

.PHONY: checks checks-ci checks-selftest \
        check-floorplan-subtable check-floorplan-engine check-floorplan-selftest \
        check-vt-subtable check-vt-engine check-vt-selftest \
        check-reset-subtable check-reset-engine check-reset-selftest \
        check-scan-subtable check-scan-engine check-scan-selftest \
        check-floorplan-engine-selftest check-reset-engine-selftest ir-sum ir-sum-selftest \
        ir-cells ir-cells-selftest

checks-selftest: check-floorplan-selftest check-vt-selftest check-reset-selftest check-scan-selftest \
                 ir-sum-selftest ir-cells-selftest handoff-selftest

checks-ci: check-floorplan-subtable check-vt-subtable check-reset-subtable check-scan-subtable vt-models-selftest \
           checks-selftest

checks: checks-ci check-floorplan-engine check-vt-engine check-reset-engine check-scan-engine \
        check-floorplan-engine-selftest check-reset-engine-selftest

# ============================================================================
# Floorplan, pins and scan structure
# ============================================================================
check-floorplan-subtable: $(SUB_CHECK_DB)
	CHECK_DB=$(SUB_CHECK_DB) OUTLINE_FROZEN=$(OUTLINE_FROZEN) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-engine: $(ENGINE_CHECK_DB)
	CHECK_DB=$(ENGINE_CHECK_DB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-selftest: $(SUB_CHECK_DB)
	@mkdir -p $(CHECK_DIR)/selftest
	CASE_IN=$(SUB_CHECK_DB) CASE_OUT=$(CHECK_DIR)/selftest/floorplan_bad.odb \
	  $(CHECK_OPENROAD) tests/cases/floorplan_bad.tcl > $(CHECK_DIR)/selftest/floorplan_bad.log 2>&1
	@$(EXPECT_FAIL) floorplan $(CHECK_DIR)/selftest/floorplan_check.log \
	  '^FAIL sram pairs .* is R0, not R180' '^FAIL pin sides .*scan_en on the north edge' -- \
	  env CHECK_DB=$(CHECK_DIR)/selftest/floorplan_bad.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-engine-selftest: $(ENGINE_CHECK_DB)
	@mkdir -p $(CHECK_DIR)/selftest
	CASE_IN=$(ENGINE_CHECK_DB) CASE_OUT=$(CHECK_DIR)/selftest/floorplan_engine_bad.odb \
	  $(CHECK_OPENROAD) tests/cases/floorplan_engine_bad.tcl > $(CHECK_DIR)/selftest/floorplan_engine_bad.log 2>&1
	@$(EXPECT_FAIL) floorplan_engine $(CHECK_DIR)/selftest/floorplan_engine_check.log \
	  '^FAIL channels .*14\.[0-9]+ um' '^FAIL pin sides .*lkp_valid on the east edge' -- \
	  env CHECK_DB=$(CHECK_DIR)/selftest/floorplan_engine_bad.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# ============================================================================
# SLVT share
# ============================================================================
check-vt-subtable: $(SUB_CHECK_DB)
	CHECK_INPUT=$(SUB_CHECK_DB) $(CHECK_OPENROAD) scripts/vt_share.tcl

check-vt-engine: $(ENGINE_CHECK_DB)
	CHECK_INPUT=$(ENGINE_CHECK_DB) $(CHECK_OPENROAD) scripts/vt_share.tcl

check-vt-selftest:
	@$(EXPECT_FAIL) vt_share $(CHECK_DIR)/selftest/vt_share.log '^FAIL slvt share +37\.5%' -- \
	  env CHECK_INPUT=tests/cases/vt_share_bad.v $(CHECK_OPENROAD) scripts/vt_share.tcl

# ============================================================================
# Four-state reset
# ============================================================================
$(CHECK_CELLS): scripts/sim_cells.py
	$(CHECK_PYTHON) scripts/sim_cells.py $@

check-reset-subtable: $(SUB_CHECK_NETLIST) $(CHECK_CELLS)
	$(CHECK_PYTHON) scripts/reset_x.py --design fse_subtable --netlist $(SUB_CHECK_NETLIST) \
	  --cells $(CHECK_CELLS) --macro $(CHECK_SRAM) --work $(CHECK_DIR)/reset_subtable

# The top's netlist holds the partitions as instances of the partition's own
check-reset-engine: $(ENGINE_CHECK_NETLIST) $(SUB_CHECK_NETLIST) $(CHECK_CELLS)
	$(CHECK_PYTHON) scripts/reset_x.py --design fse_engine --netlist $(ENGINE_CHECK_NETLIST) \
	  --netlist $(SUB_CHECK_NETLIST) --cells $(CHECK_CELLS) --macro $(CHECK_SRAM) \
	  --work $(CHECK_DIR)/reset_engine

check-reset-selftest: $(SUB_CHECK_NETLIST) $(CHECK_CELLS)
	@mkdir -p $(CHECK_DIR)/selftest
	$(CHECK_PYTHON) tests/cases/reset_drop.py $(SUB_CHECK_NETLIST) \
	  $(CHECK_DIR)/selftest/reset_drop.v 'rsp_out_lanes[30]'
	@$(EXPECT_FAIL) reset_x $(CHECK_DIR)/selftest/reset_x.log '^FAIL rsp_out_lanes\[30\] +unknown' -- \
	  $(CHECK_PYTHON) scripts/reset_x.py --design fse_subtable --netlist $(CHECK_DIR)/selftest/reset_drop.v \
	  --cells $(CHECK_CELLS) --macro $(CHECK_SRAM) --work $(CHECK_DIR)/selftest/reset_x

check-reset-engine-selftest: $(ENGINE_CHECK_NETLIST) $(SUB_CHECK_NETLIST) $(CHECK_CELLS)
	@mkdir -p $(CHECK_DIR)/selftest
	$(CHECK_PYTHON) tests/cases/reset_drop.py $(ENGINE_CHECK_NETLIST) $(CHECK_DIR)/selftest/reset_drop_engine.v res_valid
	@$(EXPECT_FAIL) reset_x_engine $(CHECK_DIR)/selftest/reset_x_engine.log '^FAIL res_valid +unknown' -- \
	  $(CHECK_PYTHON) scripts/reset_x.py --design fse_engine --netlist $(CHECK_DIR)/selftest/reset_drop_engine.v \
	  --netlist $(SUB_CHECK_NETLIST) --cells $(CHECK_CELLS) --macro $(CHECK_SRAM) \
	  --work $(CHECK_DIR)/selftest/reset_x_engine

# ============================================================================
# Scan shift
# ============================================================================
check-scan-subtable: $(SUB_CHECK_DB) $(CHECK_CELLS)
	$(CHECK_PYTHON) scripts/scan_flush.py --design fse_subtable --db $(SUB_CHECK_DB) \
	  --cells $(CHECK_CELLS) --macro $(CHECK_SRAM) --work $(CHECK_DIR)/scan_subtable

check-scan-engine: $(ENGINE_CHECK_DB) $(SUB_CHECK_DB) $(CHECK_CELLS)
	$(CHECK_PYTHON) scripts/scan_flush.py --design fse_engine --db $(ENGINE_CHECK_DB) \
	  --partition-db $(SUB_CHECK_DB) --cells $(CHECK_CELLS) --macro $(CHECK_SRAM) \
	  --work $(CHECK_DIR)/scan_engine

# A swap of two SI pins breaks the chains' structure, and a clock gate whose
# SE is open stops the shift itself
check-scan-selftest: $(SUB_CHECK_DB) $(CHECK_CELLS)
	@mkdir -p $(CHECK_DIR)/selftest
	CASE_IN=$(SUB_CHECK_DB) CASE_OUT=$(CHECK_DIR)/selftest/scan_swap.odb \
	  $(CHECK_OPENROAD) tests/cases/scan_swap.tcl > $(CHECK_DIR)/selftest/scan_swap_case.log 2>&1
	@$(EXPECT_FAIL) scan_swap $(CHECK_DIR)/selftest/scan_swap.log '^FAIL trace +chain 0 ends on scan_out\[1\]' -- \
	  $(CHECK_PYTHON) scripts/scan_flush.py --design fse_subtable --db $(CHECK_DIR)/selftest/scan_swap.odb \
	  --cells $(CHECK_CELLS) --macro $(CHECK_SRAM) --work $(CHECK_DIR)/selftest/scan_swap
	CASE_IN=$(SUB_CHECK_DB) CASE_OUT=$(CHECK_DIR)/selftest/scan_gate_open.odb \
	  $(CHECK_OPENROAD) tests/cases/scan_gate_open.tcl > $(CHECK_DIR)/selftest/scan_gate_case.log 2>&1
	@$(EXPECT_FAIL) scan_gate_open $(CHECK_DIR)/selftest/scan_gate_open.log '^FAIL chain [01] +[0-9]+ of [0-9]+ bits wrong' -- \
	  $(CHECK_PYTHON) scripts/scan_flush.py --design fse_subtable --db $(CHECK_DIR)/selftest/scan_gate_open.odb \
	  --cells $(CHECK_CELLS) --macro $(CHECK_SRAM) --work $(CHECK_DIR)/selftest/scan_gate_open

# ============================================================================
# Static drop of both levels together
# ============================================================================
# The sum of the two sign-off runs' drops, net by net, against 3%
IR_SUM_REPORTS := build/signoff/fse_subtable/report.json build/signoff/fse_engine/report.json

ir-sum:
	python3 scripts/ir_sum.py $(IR_SUM_REPORTS)

# Each level within its share and the sum over 3% fails
# Stands in for the top's sign-off drop at the partitions (README, pending)
ir-cells:
	PYTHONPATH=scripts python3 scripts/ir_cells.py build/signoff/fse_subtable/report.json \
	  build/signoff/fse_engine/ir 'u_subtable*'

# A top cell at 2.8% of VDD drop, with the partition's 0.45%, goes over 3%
ir-cells-selftest:
	@$(EXPECT_FAIL) ir_cells $(CHECK_DIR)/selftest/ir_cells.log '^VDD .* 3\.250% .*FAIL' '^ir_cells: FAIL' -- \
	  env PYTHONPATH=scripts python3 scripts/ir_cells.py tests/cases/ir_sum/partition.json tests/cases/ir_cells 'u_subtable*'

ir-sum-selftest:
	@$(EXPECT_FAIL) ir_sum $(CHECK_DIR)/selftest/ir_sum.log '^VDD .* 3\.050% .*FAIL' '^ir_sum: FAIL' -- \
	  python3 scripts/ir_sum.py tests/cases/ir_sum/partition.json tests/cases/ir_sum/top_over.json
