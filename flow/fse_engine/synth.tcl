# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of the engine top
# ----------------------------------------------------------------------------
yosys -import

source $::env(ENGINE_FLOW)/settings.tcl

set build $::env(ENGINE_BUILD)
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Logic is mapped in the primary Vt alone. Placement repair may move
# critical cells to SLVT within the share that the limits allow.
set map_libs [engine_libs slow $synth_vt]
set seq_lib  [engine_seq_lib slow [lindex $synth_vt 0]]

foreach lib [engine_libs slow $all_vt] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib

set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partition is hardened on its own, so the top reads its port list alone
set rtl_files {}
foreach file $::env(ENGINE_RTL) {
  if {[file tail $file] ne "fse_subtable.sv"} {
    lappend rtl_files $file
    continue
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set header_end [string first "\n);" $text]
  if {$header_end < 0} {
    error "no port list found in $file"
  }
  set stub $build/fse_subtable_ports.sv
  set handle [open $stub w]
  puts $handle "[string range $text 0 [expr {$header_end + 3}]]\nendmodule"
  close $handle
  lappend rtl_files $stub
}

read_slang -D SYNTHESIS --top fse_engine --keep-hierarchy \
  --blackboxed-module fse_subtable {*}$rtl_files
setattr -unset init
hierarchy -check -top fse_engine

# Carry chains as Kogge-Stone trees
synth -top fse_engine -flatten -extra-map $platform_dir/../common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Registers take the names of the wires they drive, which the SDC uses
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load"
close $handle

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
# Delay mapping with SOP balancing: the default script leaves the statistics
# counters' increments as ripple chains, about 60 ps short at zero wire load.
abc -script $::env(ENGINE_FLOW)/abc_speed.script -D $clock_period_ps {*}$liberty_args {*}$dont_use -constr $constraints

splitnets
opt_clean -purge

# One tie cell for each constant pin, so that each can be placed at its pin
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------
tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
