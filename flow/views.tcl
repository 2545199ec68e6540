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
set corner $::env(VIEW_CORNER)
set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty [file join $::env(KIT_DIR) lib sg13g2_stdcell_$corner.lib]
foreach lef $::env(MACRO_LEFS) {
  read_liberty [file join $::env(KIT_DIR) lib [file rootname [file tail $lef]]_$macro_corner.lib]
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
