# Port timing of the routed block at one aged corner, in a session like sign-off's

set design $::env(DESIGN)
set corner $::env(COMPARE_CORNER)
set final_dir [file join $::env(BUILD_DIR) final]

# Libraries of the corner
# The kit ships SRAM fast views only at -55 C, and they serve the fast corners.
proc corner_libraries {corner} {
  set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
  set libraries [list [file join $::env(KIT_DIR) lib sg13g2_stdcell_$corner.lib]]
  foreach lef $::env(MACRO_LEFS) {
    lappend libraries [file join $::env(KIT_DIR) lib [file rootname [file tail $lef]]_$macro_corner.lib]
  }
  return $libraries
}

set fresh_corner [string range $corner 0 end-5]
if {$::env(COMPARE_LIBRARIES) eq "aged"} {
  foreach library [corner_libraries $corner] {
    read_liberty -max $library
  }
  foreach library [corner_libraries $fresh_corner] {
    read_liberty -min $library
  }
  set ::aged_libraries 1
} else {
  foreach library [corner_libraries $fresh_corner] {
    read_liberty $library
  }
}

# Routed netlist, func constraints at the aged corner, extracted parasitics
read_verilog [file join $final_dir $design.v]
link_design $design
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef [file join $final_dir $design.spef]

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc slews {port min_max} {
  return [list [get_property $port slew_${min_max}_rise] [get_property $port slew_${min_max}_fall]]
}

# Setup and hold of an input as a timing view holds them: from the port's own arrival against the
# clock at its pin, over the worst path to a register
proc check_value {port path_delay} {
  set path_end [lindex [find_timing_paths -from $port -path_delay $path_delay -sort_by_slack] 0]
  if {$path_end eq ""} {
    return ""
  }
  set clock_path [$path_end target_clk_path]
  set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
  set clock [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
  if {$path_delay eq "max"} {
    set value [expr {$data - $clock + [$path_end margin]}]
  } else {
    set value [expr {$clock - $data + [$path_end margin]}]
  }
  set clock_port [get_full_name [[$clock_path start_path] pin]]
  return [list [ns $value] [ns [$path_end slack]] $clock_port]
}

# Clock to output, from the launching edge at time 0
proc output_value {port} {
  set path_end [lindex [find_timing_paths -to $port -path_delay max -sort_by_slack] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [list [ns [$path_end data_arrival_time]] [ns [$path_end slack]] [get_name [$path_end target_clk]]]
}

# One line a port and check: label, check, port, value, slack, clock pin, clock slew, port slews (ns)
proc write_values {output label} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set ahb_inputs [lmap port [get_ports -filter "direction == input" {h*}] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  foreach port [concat [get_ports rd_*] $ahb_inputs] {
    foreach {check path_delay} {setup max hold min} {
      set found [check_value $port $path_delay]
      if {$found ne ""} {
        lassign $found value slack clock_port
        set clock_slew [get_property [get_ports $clock_port] slew_${path_delay}_rise]
        puts $output "$label $check [get_full_name $port] $value $slack $clock_port $clock_slew [slews $port $path_delay]"
      }
    }
  }

  # The clocks take the names of their ports
  foreach port [get_ports px_*] {
    set found [output_value $port]
    if {$found ne ""} {
      lassign $found value slack clock
      set clock_slew [get_property [get_ports $clock] slew_max_rise]
      puts $output "$label output [get_full_name $port] $value $slack $clock $clock_slew 0 0"
    }
  }
  foreach path_delay {max min} {
    puts $output "$label worst_slack $path_delay [ns [sta::worst_slack_cmd $path_delay]]"
  }
}

set output [open $::env(COMPARE_OUTPUT) w]
write_values $output constrained

# The view holds no derate, so the same values are also written without one
if {$::env(COMPARE_LIBRARIES) eq "aged"} {
  unset_timing_derate
  write_values $output underated
}
close $output
