# ----------------------------------------------------------------------------
# load.tcl : OpenROAD libraries, corners and checkpoints
# ----------------------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      [file join $platform_dir lib NLDM]
set lef_dir      [file join $platform_dir lef]

set_thread_count $::env(FLOW_THREADS)

# Liberty files of one process corner (SS, TT, FF) in every threshold voltage
proc corner_libs {process} {
  global lib_dir
  set files {}
  foreach vt $::env(VT_LIST) {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files [file join $lib_dir asap7sc7p5t_${group}_${vt}_${process}_nldm_${stamp}.lib.gz]
    }
    lappend files [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
  }
  return [concat $files $::env(MACRO_LIBS)]
}

# Technology, cells and macros; corners given as {name process ...}
proc read_platform {corners} {
  global lef_dir
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach vt $::env(VT_LIST) {
    set tag [string map {VT {}} $vt]
    read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }

  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach lib [corner_libs $process] { read_liberty -corner $corner $lib }
  }
}

# Cells that no repair may use. Hold repair takes the HB delay cells, which
# the platform's *xp* pattern would bar.
proc set_flow_dont_use {} {
  set cells {}
  foreach pattern $::env(DONT_USE_CELLS) {
    foreach cell [get_lib_cells -quiet */$pattern] {
      if {![string match HB* [get_name $cell]]} { lappend cells $cell }
    }
  }
  set_dont_use $cells
}

# Supply pins of every cell, new ones too, on VDD and VSS
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Wire parasitics for estimates before extraction
proc set_flow_rc {} {
  source [file join $::platform_dir setRC.tcl]
  # Clock nets are routed on M5, far below the platform's blended 51 ohm/um
  set_wire_rc -clock -layer M5
}

# Constraints of the func mode. In the flow scan_en stays free, so that
# shift paths get hold repair as well.
proc read_constraints {{tree_built 0} {scan_free 1}} {
  set ::SIGNOFF_MODE func
  set ::scan_en_free $scan_free
  set ::clock_tree_built $tree_built
  source $::env(SDC_FILE)
}

# A stage's starting point
proc load_checkpoint {odb {tree_built 0}} {
  read_platform $::env(FLOW_CORNERS)
  read_db $odb
  set_flow_dont_use
  set_flow_rc
  read_constraints $tree_built
}
