# ----------------------------------------------------------------------------
# handoff_readback.tcl : a level's hand-off views read back at SS in func
# ----------------------------------------------------------------------------
# Reads the hand-off's netlist, SS extraction and func SDC of DESIGN from
# build/handoff (the top with the partition's SS Liberty) with the kit's SS
# cells, and prints the worst setup and hold slack, for comparison with the
# sign-off's figures of the same run (doc/integration.rst, section 2).
#   PLATFORM_DIR=... DESIGN=fse_subtable|fse_engine sta -no_splash -exit scripts/handoff_readback.tcl
set lib_dir [file join $::env(PLATFORM_DIR) lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
if {$::env(DESIGN) eq "fse_engine"} { read_liberty build/handoff/fse_subtable/fse_subtable_SS.lib }
read_verilog build/handoff/$::env(DESIGN)/$::env(DESIGN).v
link_design $::env(DESIGN)
read_spef build/handoff/$::env(DESIGN)/$::env(DESIGN)_SS.spef
read_sdc build/handoff/$::env(DESIGN)/$::env(DESIGN)_func.sdc
puts "readback $::env(DESIGN) func SS setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
