# ----------------------------------------------------------------------------
# fse_engine.sdc : engine top constraints, modes func and shift
# ----------------------------------------------------------------------------
# Units are ps and fF.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "fse_engine.sdc: SIGNOFF_MODE must be func or shift, not $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  set clk_period 840
} else {
  set clk_period 10000
}
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The partitions' timing views carry no OCV: write_timing_model gives their
# setup and hold checks at the pins from nominal delays, while the derates
# below move the partition's own clock tree (256.7 ps at SS, run S26) and
# input paths (up to 66 ps) apart by 5% each way. The checks at the
# partitions' pins take that share as uncertainty at the partition clock
# pin, 17 ps for setup and 16 ps for hold, so that the top's timing of the
# request stays within flat timing (run E31, global route: 7.6 ps on the
# safe side on the far request, 9.4 ps optimistic without it).
# Flat timing reads the partitions' netlists with their own derates, and
# keeps the clock's uncertainty alone.
if {![get_property [get_cells u_subtable0] is_hierarchical]} {
  set_clock_uncertainty -setup [expr {25 + 17}] [get_pins u_subtable*/clk]
  set_clock_uncertainty -hold  [expr {8 + 16}]  [get_pins u_subtable*/clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The implementation flow sets scan_en_free, so that repair sees the shift
# and capture paths at once.
set scan_enable_free [expr {[info exists ::scan_en_free] && $::scan_en_free}]
if {$mode eq "func"} {
  if {!$scan_enable_free} {
    # Functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
  }
  # Functional mode: the reset pins reach the domains only through their synchronizers
  set_case_analysis 0 [get_ports test_mode]
} else {
  if {!$scan_enable_free} {
    # Shift mode: every scan flop shifts and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
  }
  # Shift mode: the tester drives the domains' resets straight from the pins
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: the tester holds both resets released while the chains shift
  set_case_analysis 1 [get_ports {rst_n presetn}]
}

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Lookup and update ports (clk)
# ----------------------------------------------------------------------------
# The budgets are the same in both modes.
set lookup_inputs  [get_ports {lkp_valid lkp_key* lkp_tag*}]
set result_outputs [get_ports res_*]
set update_inputs  [get_ports {upd_valid upd_op* upd_key* upd_state* upd_flow*}]
set update_outputs [get_ports {upd_ready sts_*}]

set_input_delay  {*}$core -min 0   $lookup_inputs
set_input_delay  {*}$core -max 336 $lookup_inputs
set_output_delay {*}$core -min 0   $result_outputs
set_output_delay {*}$core -max 378 $result_outputs
set_input_delay  {*}$core -min 0   $update_inputs
set_input_delay  {*}$core -max 420 $update_inputs
set_output_delay {*}$core -min 0   $update_outputs
set_output_delay {*}$core -max 420 $update_outputs

# ----------------------------------------------------------------------------
# APB ports (pclk)
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

set_input_delay  {*}$apb -min 0    $apb_inputs
set_input_delay  {*}$apb -max 5000 $apb_inputs
set_output_delay {*}$apb -min 0    $apb_outputs
set_output_delay {*}$apb -max 5000 $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 6 shift on clk and chain 7 on pclk. Half the period is left
# outside in shift. In func the chains hold functional data and get the
# update port's budget.
if {$mode eq "shift"} {
  set scan_budget 5000
} else {
  set scan_budget 420
}
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -min 0            $core_scan_in
set_input_delay  {*}$core -max $scan_budget $core_scan_in
set_output_delay {*}$core -min 0            $core_scan_out
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_input_delay  {*}$apb  -min 0            [get_ports {scan_in[7]}]
set_input_delay  {*}$apb  -max $scan_budget [get_ports {scan_in[7]}]
set_output_delay {*}$apb  -min 0            [get_ports {scan_out[7]}]
set_output_delay {*}$apb  -max $scan_budget [get_ports {scan_out[7]}]

# Scan hop back from the far partition
if {$mode eq "func"} {
  # u_subtable3's scan outputs feed only the heads of chains 0 and 1, about
  # 700 um west in the top's region. In func scan_en is held at 0, so those
  # heads capture D and never SI, and the shift mode times the hop at 10 ns.
  # The SI setup check stays in the Liberty in every mode, so it is cut here.
  set_false_path -setup -through [get_pins {u_subtable3/scan_out[*]}]
}

# With scan_en free in the flow, every scan flop's SI is timed at the core
# clock for setup as well as hold, as the func mode of the sign-off times it
# (the SI setup check stays in the Liberty under the case analysis). The
# flow cut SI from setup up to run E26, whose hold repair then put two hold
# buffers on scan_in[3] unseen, and the sign-off missed setup there by
# 23.0 ps. The hop from u_subtable3, the one SI path that func must not
# time, is cut above in both.

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set core_reset_flops [get_cells u_core_reset.*]
set apb_reset_flops  [get_cells u_apb_reset.*]

# rst_n is asynchronous to clk: its wire to the synchronizer is bounded to
# one core period, and the synchronizer takes care of the release.
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_flops
# rst_n is asynchronous to clk, so it has no hold relation to it
set_false_path -hold -from [get_ports rst_n] -to $core_reset_flops

# Each partition's reset is its last station ANDed with core_rst_n. At a clock
# edge core_rst_n only rises, while every station is 0 on both sides of that
# edge, so no edge passes through the AND from it (tb/fse_reset_check.sv).
set_false_path -from [get_cells u_core_reset.stage2_reg] -through [get_pins u_subtable*/rst_n]
# The fall through the synchronizer's clear starts at rst_n, which has no
# input delay, so it is left untimed as at every other load of core_rst_n.

# presetn is asynchronous to pclk: bounded alike, to one core period
set_max_delay 840 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_flops
# presetn is asynchronous to pclk, so it has no hold relation to it
set_false_path -hold -from [get_ports presetn] -to $apb_reset_flops

# ----------------------------------------------------------------------------
# Crossings in the APB registers
# ----------------------------------------------------------------------------
# The request and the engine's ready flag cross to the other clock through
# two-flop synchronizers. Each first stage is bounded to one core period so
# that the synchronizer keeps its full settling time.
set request_sync  [get_pins u_apb_regs.u_req_sync.stage1_reg/D]
set response_sync [get_pins {u_apb_regs.u_ack_sync.stage1_reg/D u_apb_regs.u_ready_sync.stage1_reg/D}]

# pclk to clk: request into its synchronizer
set_max_delay 840 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
# pclk to clk: the synchronizer resolves the request, so no hold relation
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# clk to pclk: acknowledge and ready flag into their synchronizers
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to $response_sync
# clk to pclk: the synchronizers resolve them, so no hold relation
set_false_path -hold -from [get_clocks clk] -to $response_sync

# The command is held from before the request rises until the acknowledge
# returns, so the core samples it settled. Bounded to one core period.
set command_flops [get_cells u_apb_regs.command*_reg]
set_max_delay 840 -ignore_clock_latency -from $command_flops -to [get_clocks clk]
# The held command is stable around every core edge that samples it
set_false_path -hold -from $command_flops -to [get_clocks clk]

# The core loads the snapshot once a request, one core cycle before the
# acknowledge, and not again before the next request, because the request
# synchronizer and the acknowledge stay out of the core reset. The read data
# register takes it only after the acknowledge has passed its two-flop
# synchronizer, at least two APB periods later. Bounded to one APB period.
set snapshot_flops [get_cells u_apb_regs.snapshot*_reg]
set read_data_flops [get_cells u_apb_regs.data_q*_reg]
set_max_delay $pclk_period -ignore_clock_latency -from $snapshot_flops -to $read_data_flops
# The held snapshot is stable around every APB edge that reads it
set_false_path -hold -from $snapshot_flops -to $read_data_flops
