# ----------------------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints as the timer holds them
# ----------------------------------------------------------------------------
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff_sdc: $name is not set" }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} { error "handoff_sdc: no file $path" }
  return $path
}

set design  [setting HANDOFF_DESIGN]
set mode    [setting HANDOFF_MODE]
set netlist [input_file [setting HANDOFF_NETLIST]]
set sdc     [input_file [setting HANDOFF_SDC]]
set out     [setting HANDOFF_OUT]
set lib_dir [file join [setting PLATFORM_DIR] lib NLDM]
if {$mode ni {func shift}} { error "handoff_sdc: HANDOFF_MODE is $mode, not func or shift" }

# ----------------------------------------------------------------------------
# Cells at three corners
# ----------------------------------------------------------------------------
# The reference register of each port budget is the one nearest the mean
# clock arrival at every corner, so all three are loaded with their own
# extraction.
set corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner [input_file $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release]
    }
  }
  read_liberty -corner $corner [input_file $lib_dir/fakeram_256x128.lib]
  if {[info exists ::env(HANDOFF_PART_LIBS)]} {
    read_liberty -corner $corner [input_file [dict get $::env(HANDOFF_PART_LIBS) $corner]]
  }
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
read_verilog $netlist
link_design $design

set spef_dir [setting HANDOFF_SPEF_DIR]
dict for {corner process} $corners {
  read_spef -corner $corner [input_file $spef_dir/$process.spef]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
source $sdc

# The constraints give times in ps, as the cells do
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 6 $out
puts "handoff_sdc: $design $mode written to $out"
