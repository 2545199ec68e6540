# Global route, timing repair on its wires and antenna repair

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

# Trunk nets into clock gates count as leaf nets for the layer range above, so the hook holds
# every trunk net to the trunk layers by name.
layout_hook route_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc report_corners {label} {
  foreach corner $::timing_corners {
    puts [format "%s, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Route
# Overflow is counted from the congestion report below rather than stopping the router, so that
# the report and the database are kept for a look at the crowded places. The router writes that
# report only where it finds overflow, so an old one goes first.
set congestion_report [file join $report_dir congestion.rpt]
file delete $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_corners "Global route"

# Repair on the routed wires
global_route -start_incremental
unset_case_analysis [get_ports $constant_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_timing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $congestion_report
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_corners "Repaired"

# Antennas
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose -report_file_name [file join $report_dir placement_faults.rpt]
set antenna_count [check_antennas -report_file [file join $report_dir antennas.rpt]]

# Results
estimate_parasitics -global_routing
report_corners "Final"
report_mean_arrivals "Global route"
report_clock_tree "Global route"
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  foreach line [split [read $report] "\n"] {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
      incr overflow $tracks
    }
  }
  close $report
}

set summary [open [file join $report_dir route_global.rpt] w]
puts $summary "overflow_tracks $overflow"
puts $summary "antenna_violations $antenna_count"
foreach corner $timing_corners {
  puts $summary "setup_wns_ns_$corner [format %.3f [worst_slack -max -corner $corner]]"
  puts $summary "setup_tns_ns_$corner [format %.3f [total_negative_slack -max -corner $corner]]"
  puts $summary "hold_wns_ns_$corner [format %.3f [worst_slack -min -corner $corner]]"
}
close $summary
foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded > [file join $report_dir setup_$corner.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded > [file join $report_dir hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir electrical.rpt]

set summary [open [file join $report_dir route_global.rpt]]
puts [read $summary]
close $summary

save_stage
