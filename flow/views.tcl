# Hand-off views of the routed block
# A run writes one of them: the timing view of one corner, the abstract with the func constraints,
# or the shift constraints. Each timing view has a session of its own, because with several
# corners loaded a fast view takes clock-to-output delays of the slow one.

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set final_dir [file join $::env(BUILD_DIR) final]
read_db [file join $final_dir $design.odb]

# Libraries of one corner
# The kit ships SRAM fast views only at -55 C, and they serve the fast corners.
proc corner_libraries {corner} {
  set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
  set libraries [list [file join $::env(KIT_DIR) lib sg13g2_stdcell_$corner.lib]]
  foreach lef $::env(MACRO_LEFS) {
    lappend libraries [file join $::env(KIT_DIR) lib [file rootname [file tail $lef]]_$macro_corner.lib]
  }
  return $libraries
}

set corner $::env(VIEW_CORNER)
if {[string match *_aged $corner]} {
  # The aged copies carry the aging in their delay tables, because the model writer keeps the
  # derates on checks but drops them on delays. Aging slows late delays only, as in sign-off, so
  # the fresh libraries stay the early ones, and the constraints leave their aged derate out.
  foreach library [corner_libraries $corner] {
    read_liberty -max $library
  }
  foreach library [corner_libraries [string range $corner 0 end-5]] {
    read_liberty -min $library
  }
  set ::aged_libraries 1
} else {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
}

# Constraints of the view's mode at that corner, with the tree built
set mode func
if {$view eq "shift"} {
  set mode shift
}
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef [file join $final_dir $design.spef]

switch $view {
  liberty {
    write_timing_model -library_name ${design}_$corner [file join $stage_dir ${design}_$corner.lib]
    report_checks -path_delay min_max -format end -group_path_count 1 \
      > [file join $report_dir timing_$corner.rpt]
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers [file join $stage_dir $design.lef]
    write_sdc -no_timestamp [file join $stage_dir ${design}_func.sdc]
  }
  shift {
    write_sdc -no_timestamp [file join $stage_dir ${design}_shift.sdc]
  }
  default {
    error "unknown view $view"
  }
}
