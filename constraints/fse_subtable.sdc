# ----------------------------------------------------------------------------
# fse_subtable.sdc : partition constraints, func and shift modes
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$SIGNOFF_MODE ni {func shift}} {
  error "fse_subtable.sdc: SIGNOFF_MODE must be func or shift, not $SIGNOFF_MODE"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clock_period [expr {$SIGNOFF_MODE eq "func" ? 840 : 10000}]

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set scan_ports [get_ports {scan_in[*] scan_out[*]}]

# scan_en holds its mode's value. The implementation flow sets scan_en_free
# instead, so that repair sees the shift paths and the capture paths at once.
if {[info exists ::scan_en_free] && $::scan_en_free} {
  set scan_enable_free 1
} else {
  set scan_enable_free 0
  # scan_en is a static mode pin: 0 in func, 1 in shift
  set_case_analysis [expr {$SIGNOFF_MODE eq "shift"}] [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Every port faces a buffer of the abutting partition or of the top across a
# 10 um channel: a BUFx4 drives each input, and each port carries about 4 fF.
set data_inputs [all_inputs -no_clocks]

if {![info exists ::sdc_no_driving_cell] || !$::sdc_no_driving_cell} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 4 $data_inputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# A request leaves the top's launch register about 120 ps after the edge,
# crosses four 10 um channels (8 ps each) and three partitions ahead of
# u_subtable3 (160 ps each): 120 + 4 x 8 + 3 x 160 = 632 ps at its west edge.
# Each feed-through gets its bound from the output budgets alone, 160 ps for
# the request and 170 ps for a result lane. An output budget must stay above
# zero, which sets the request's bound:
#   req_out:                840 - 25 - 632 - 160 = 23 ps
#   rsp_out lanes 1 to 3:   840 - 25 - 580 - 170 = 65 ps
# where 580 ps reach u_subtable0's rsp_in: 240 ps from u_subtable3's result
# register and two feed-throughs. The own lane leaves its register within
# 240 ps: 840 - 25 - 240 = 575 ps. (Until run E17 the own lane had 230 ps;
# flat timing of E17 with S13 showed it leave 231.3 to 235.5 ps after the
# mean at the four positions, so the budget is 240 ps.)
#
# Hold: both ends of every port path are clocked from one balanced tree. An
# input changes no earlier than the fastest clock-to-output of the register
# across the channel, about 30 ps at FF, less 10 ps of skew: 20 ps. Every
# output must stay 20 ps after the edge, so that the neighbour's 20 ps holds.
# The reset comes from a register of the top instead: in flat timing of E17
# with S13 at FF it reached each position 3.6 to 5.5 ps after the mean, so
# its floor is 0 ps. The request keeps 20 ps: with a floor of 0 the
# partition of run S14b misses hold by 15.3 ps at its request capture
# registers (in_bucket), so the top must deliver it 20 ps after the mean.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set request_in  [get_ports {req_in_*}]
set request_out [get_ports {req_out_*}]
set result_in   [get_ports {rsp_in_lanes[*]}]
set lane_width  31
set result_own  {}
set result_pass {}
foreach port [get_ports {rsp_out_lanes[*]}] {
  regexp {\[([0-9]+)\]} [get_full_name $port] -> bit
  if {$bit < $lane_width} { lappend result_own $port } else { lappend result_pass $port }
}

set_input_delay  {*}$outside -max 632 $request_in
set_input_delay  {*}$outside -min 20  $request_in
set_input_delay  {*}$outside -max 580 $result_in
set_input_delay  {*}$outside -min 20  $result_in

set_output_delay {*}$outside -max 23  $request_out
set_output_delay {*}$outside -min -20 $request_out
set_output_delay {*}$outside -max 65  $result_pass
set_output_delay {*}$outside -min -20 $result_pass
set_output_delay {*}$outside -max 575 $result_own
set_output_delay {*}$outside -min -20 $result_own

# rst_n comes from a register of the top's reset distribution
set_input_delay  {*}$outside -max 400 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan chains pass from partition to partition like the request bus
set_input_delay  {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 20  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[*]}]

# A free scan_en settles long before a capture edge in test, so its budget
# only keeps repair from sizing the enable tree for the func clock.
if {$scan_enable_free} {
  set_input_delay {*}$outside -max 100 [get_ports scan_en]
  set_input_delay {*}$outside -min 20  [get_ports scan_en]
}
