# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ----------------------------------------------------------------------------
yosys -import

set top        $::env(DESIGN_NAME)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(REPORT_DIR)
set period     $::env(SYNTH_PERIOD)
set map_libs   $::env(SYNTH_LIBS)
set flop_lib   $::env(SYNTH_FLOP_LIB)

# Cells barred from mapping
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $pattern }

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach model $::env(BLACKBOX_MODELS) { read_verilog -lib $model }
foreach lib [concat $map_libs $flop_lib $::env(SYNTH_CELL_LIBS)] { read_liberty -lib $lib }
read_slang --top $top {*}$::env(SYNTH_SOURCES)
hierarchy -check -top $top

# Assertions are for simulation only
chformal -remove

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
set keep $::env(SYNTH_KEEP)
foreach module $keep { setattr -mod -set keep_hierarchy 1 $module }
set flatten [expr {[llength $keep] ? {} : {-flatten}}]
synth -top $top {*}$flatten -run :fine
synth -top $top {*}$flatten -noabc -run fine:check
opt_clean -purge

# Registers are named after the wire that they drive, which keeps the RTL's
# names for the equivalence check.
yosys rename -wire -suffix _reg {t:$_DFF*} {t:$_SDFF*}

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use

set liberty_args {}
foreach lib $map_libs { lappend liberty_args -liberty $lib }
set constraint_file [file join $report_dir abc.constr]
set file [open $constraint_file w]
puts $file "set_driving_cell $::env(SYNTH_DRIVER)"
puts $file "set_load $::env(SYNTH_LOAD)"
close $file
abc {*}$liberty_args {*}$dont_use -constr $constraint_file -D $period

# Constants from tie cells, no assign statements
setundef -zero
hilomap -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
opt_clean -purge
insbuf -buf {*}$::env(MIN_BUFFER)
check -assert

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
tee -o [file join $report_dir synth_stat.txt] stat {*}$liberty_args -liberty $flop_lib
write_verilog -noattr -noexpr -nohex -nodec $netlist
