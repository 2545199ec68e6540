# Setup and hold repair on the built tree, at the aged slow and fast corners

source [file join [file dirname [info script]] common.tcl]

read_db [file join $::env(BUILD_DIR) $::env(PREVIOUS) $design.odb]
define_corners {*}$timing_corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner [lindex $timing_corners 0] $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner [lindex $timing_corners 1] $lib
}
set ::clock_tree_built 1
read_timing

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
estimate_parasitics -placement

proc report_corners {label} {
  foreach corner $::timing_corners {
    puts [format "%s, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_corners "Before repair"

# Electrical limits
unset_case_analysis [get_ports $constant_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_timing

# Setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_corners "After repair"

# Legal placement
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir placement_faults.rpt]

# Results
estimate_parasitics -placement
report_corners "Placed"
foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded > [file join $report_dir setup_$corner.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded > [file join $report_dir hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir electrical.rpt]
report_design_area

save_stage
