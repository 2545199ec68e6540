# Detailed route, once the global route has room and nearly meets timing

source [file join [file dirname [info script]] common.tcl]

# Global route results
set global_results [dict create]
set report [open [file join $::env(BUILD_DIR) $::env(PREVIOUS) reports $::env(PREVIOUS).rpt]]
foreach line [split [read $report] "\n"] {
  if {[llength $line] == 2} {
    dict set global_results {*}$line
  }
}
close $report
set refusals {}
if {[dict get $global_results overflow_tracks] > 0} {
  lappend refusals "global route overflows by [dict get $global_results overflow_tracks] tracks"
}
dict for {key value} $global_results {
  if {[string match *_wns_ns_* $key] && $value < $route_slack_floor} {
    lappend refusals "$key is $value"
  }
}
if {[llength $refusals] > 0} {
  puts "Detailed route not started: [join $refusals {, }]"
  puts "Paths and congestion: [file join $::env(BUILD_DIR) $::env(PREVIOUS) reports]"
  error "global route is not ready for detailed routing"
}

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

# Route
proc route_in_detail {} {
  detailed_route -output_drc [file join $::report_dir route_drc.rpt] \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
    -droute_end_iter $::route_iterations -verbose 1
}

route_in_detail

# Hold on extracted wires
# Extraction reads some hold paths (SRAM inputs, scan inputs from the ports) 0.1 to 0.15 ns lower
# than the global-route estimate, so hold is repaired once more on the routed wires.
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) $extraction_rules] -for_timing
foreach corner $timing_corners {
  puts [format "Routed, %s: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
unset_case_analysis [get_ports $constant_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_timing
detailed_placement
global_route -end_incremental
route_in_detail

# Antennas left by the router get diodes and one more pass
set antenna_count [check_antennas -report_file [file join $report_dir antennas.rpt]]
if {$antenna_count > 0} {
  repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
  route_in_detail
  set antenna_count [check_antennas -report_file [file join $report_dir antennas.rpt]]
}

# Results
set drc_count 0
if {[file exists [file join $report_dir route_drc.rpt]]} {
  set report [open [file join $report_dir route_drc.rpt]]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr drc_count
    }
  }
  close $report
}
set summary [open [file join $report_dir route_detail.rpt] w]
puts $summary "router_violations $drc_count"
puts $summary "antenna_violations $antenna_count"
close $summary
puts "Detailed route: $drc_count router violations, $antenna_count antenna violations"

save_stage
