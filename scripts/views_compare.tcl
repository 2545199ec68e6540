# Port timing of the routed block at one corner, or of a parent that holds the block's timing view

set design $::env(DESIGN)
set corner $::env(COMPARE_CORNER)
set session $::env(COMPARE_SESSION)
set final_dir [file join $::env(BUILD_DIR) $::env(RELEASE_STAGE)]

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

set aged [string match *_aged $corner]
set fresh_corner [regsub {_aged$} $corner ""]

# Sessions
# signoff reads the fresh libraries, to which the constraints add the aged derate at an aged corner, as
# in sign-off. aged reads the kit step's aged copies for late timing in place of the derate, as the aged
# views were written. view times a parent that holds only the view, with the cell libraries for its drivers.
switch $session {
  signoff {
    foreach library [corner_libraries $fresh_corner] {
      read_liberty $library
    }
  }
  aged {
    if {!$aged} {
      error "$corner has no aged libraries"
    }
    foreach library [corner_libraries $corner] {
      read_liberty -max $library
    }
    foreach library [corner_libraries $fresh_corner] {
      read_liberty -min $library
    }
    set ::aged_libraries 1
  }
  view {
    read_liberty -max [file join $::env(KIT_DIR) lib sg13g2_stdcell_$corner.lib]
    read_liberty -min [file join $::env(KIT_DIR) lib sg13g2_stdcell_$fresh_corner.lib]
    read_liberty $::env(COMPARE_VIEW)
  }
  default {
    error "unknown session $session"
  }
}

# Parent of the view
# One instance of the block, each port on a parent port of its name
proc write_parent {cell path} {
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections "    .$name\($name\)"
    lappend names $name
  }
  $ports finish
  set file [open $path w]
  puts $file "module [get_name $cell]_parent ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  [get_name $cell] u_block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
}

if {$session eq "view"} {
  set parent [file rootname $::env(COMPARE_OUTPUT)]_parent.v
  write_parent [lindex [get_lib_cells */$design] 0] $parent
  read_verilog $parent
  link_design ${design}_parent

  # The parent keeps sign-off's port driver and load, its OCV and nothing of the block's budgets.
  # Port delays only start the paths, since every value is taken from their start.
  create_clock -name pix_clk -period $::env(PIX_PERIOD_NS) [get_ports pix_clk]
  create_clock -name hclk -period 20.0 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -late -net_delay 1.05
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.020 [all_outputs]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name in {pix_clk hclk}} {
      continue
    }
    set clock pix_clk
    if {[string match h* $name] || $name in {scan_in[7] scan_out[7]}} {
      set clock hclk
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
} else {
  read_verilog [file join $final_dir $design.v]
  link_design $design
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) $corner
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef [file join $final_dir $design.spef]
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc slews {port min_max} {
  return [list [get_property $port slew_${min_max}_rise] [get_property $port slew_${min_max}_fall]]
}

# Values are taken from the ideal clock edge and from the input delay, ahead of the port drivers, so
# that the block and the parent count the same driver delay.

# Setup and hold of an input: its data delay against the clock's, over the worst path to a register
proc check_value {port path_delay} {
  # A path to an output has no capturing clock path, so the worst path to a register is taken
  set path_end ""
  foreach candidate [find_timing_paths -from $port -path_delay $path_delay -sort_by_slack -group_path_count 16] {
    if {[$candidate target_clk_path] ne "NULL"} {
      set path_end $candidate
      break
    }
  }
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

# Clock to output, late for setup and early for hold, from the launching edge at time 0
proc output_value {port path_delay} {
  set path_end [lindex [find_timing_paths -to $port -path_delay $path_delay -sort_by_slack] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [list [ns [$path_end data_arrival_time]] [ns [$path_end slack]] [get_name [$path_end target_clk]]]
}

# One line a port and check: check, direction, port, value, slack, clock, clock slew, port slews (ns)
proc write_values {output} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    foreach {check path_delay} {setup max hold min} {
      set found [check_value $port $path_delay]
      if {$found ne ""} {
        lassign $found value slack clock_port
        set clock_slew [get_property [get_ports $clock_port] slew_${path_delay}_rise]
        puts $output "$check input [get_full_name $port] $value $slack $clock_port $clock_slew [slews $port $path_delay]"
      }
    }
  }

  # The clocks take the names of their ports
  foreach port [all_outputs] {
    foreach {check path_delay} {setup max hold min} {
      set found [output_value $port $path_delay]
      if {$found ne ""} {
        lassign $found value slack clock
        set clock_slew [get_property [get_ports $clock] slew_${path_delay}_rise]
        puts $output "$check output [get_full_name $port] $value $slack $clock $clock_slew [slews $port $path_delay]"
      }
    }
  }
  foreach path_delay {max min} {
    puts $output "worst_slack $path_delay [ns [sta::worst_slack_cmd $path_delay]]"
  }
}

set output [open $::env(COMPARE_OUTPUT) w]
write_values $output
close $output
