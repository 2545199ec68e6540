# Setup slack by path class, slack histogram and SRAM clock arrivals, one corner in func mode

set design $::env(DESIGN)
set corner $::env(CLASS_CORNER)
set output $::env(CLASS_OUTPUT)
set kit_dir $::env(KIT_DIR)

# Libraries of the corner
# The kit ships SRAM fast views only at -55 C, and they serve the fast corners.
set fresh_corner [string map {_aged ""} $corner]
set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $fresh_corner]
read_liberty [file join $kit_dir lib sg13g2_stdcell_$fresh_corner.lib]
foreach macro $::env(MACROS) {
  read_liberty [file join $kit_dir lib ${macro}_$macro_corner.lib]
}
read_verilog $::env(CLASS_NETLIST)
link_design $design

set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(CLASS_SPEF)

# Path classes
# A path takes the first class that matches it, in this order.
set macro_names {u_lb_hg.u_bank_0 u_lb_hg.u_bank_1 u_lb_lg.u_bank_0 u_lb_lg.u_bank_1 u_wb_0 u_wb_1 u_fb_lg u_fb_ov u_rt_0 u_rt_1}
set root_gates {u_lane_gate u_seq.u_root_gate u_fetch.u_root_gate u_fitter.u_root_gate u_solver.u_root_gate u_cfg.u_root_gate}

proc unit_of {pin} {
  foreach {pattern unit} {g_lane* lanes u_wf.* weight_filter u_fitter.* fitter u_solver.* solver
    u_fetch.* fetch u_seq.* sequencer u_cfg.* configuration u_regs.* registers} {
    if {[string match $pattern $pin]} {
      return $unit
    }
  }
  return other
}

proc path_class {start end} {
  global macro_names root_gates
  if {[llength [get_ports -quiet $start]] > 0} {
    return "port in [regsub {\[.*} $start ""]"
  }
  if {[llength [get_ports -quiet $end]] > 0} {
    return "port out [regsub {\[.*} $end ""]"
  }
  if {[string match */RESET_B $end]} {
    return "reset recovery"
  }
  foreach macro $macro_names {
    if {[string match $macro.u_mem/* $start]} {
      return "sram read $macro"
    }
  }
  foreach macro $macro_names {
    if {[string match $macro.u_mem/* $end]} {
      return "sram input $macro"
    }
  }
  if {[string match */GATE $end]} {
    set gate [file dirname $end]
    foreach root $root_gates {
      if {[string match $root* $gate]} {
        return "root gate enable"
      }
    }
    foreach macro $macro_names {
      if {[string match $macro.* $gate]} {
        return "sram gate enable"
      }
    }
    return "register gate enable"
  }
  return "unit [unit_of $end]"
}

# Every setup endpoint with its worst path, and the worst path of each crossing endpoint
# The timer's output capture does not work inside a procedure, so its redirection is used.
proc summary_paths {args} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format summary -digits 4 {*}$args
  set summary [sta::redirect_string_end]
  set paths {}
  foreach line [split $summary "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$} $line -> start end slack]} {
      lappend paths [list $start $end $slack]
    }
  }
  return $paths
}

set crossing {}
foreach {from to} {pix_clk hclk hclk pix_clk} {
  foreach path [summary_paths -from [get_clocks $from] -to [get_clocks $to]] {
    dict set crossing [lindex $path 1] "crossing $from to $to"
  }
}

set classes {}
set histogram {}
set endpoints 0
foreach path [summary_paths] {
  lassign $path start end slack
  incr endpoints
  if {[dict exists $crossing $end]} {
    set class [dict get $crossing $end]
  } else {
    set class [path_class $start $end]
  }
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0 1e9 "" ""]
  }
  lassign [dict get $classes $class] count failing worst worst_start worst_end
  incr count
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set classes $class [list $count $failing $worst $worst_start $worst_end]
  set bin [expr {max(-5, min(12, int(floor($slack / 0.1))))}]
  dict incr histogram $bin
}
if {$endpoints == 0} {
  error "no setup endpoint was read from the timing summary"
}

set file [open $output w]
puts $file "# corner $corner, pix_clk [get_property [get_clocks pix_clk] period] ns, $endpoints setup endpoints"
puts $file [format "%-32s %9s %8s %10s  %s" class endpoints failing worst_ns "worst path"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count failing worst worst_start worst_end
  puts $file [format "%-32s %9d %8d %10.3f  %s -> %s" $class $count $failing $worst $worst_start $worst_end]
}

# The banks of a line buffer share their read registers, so each read endpoint above takes the worse
# bank's class. Paths from each macro's data outputs are counted here as well, bank by bank.
puts $file "\n# SRAM reads by macro, from its data outputs"
puts $file [format "%-32s %9s %8s %10s  %s" macro endpoints failing worst_ns "worst path"]
foreach macro $macro_names {
  set outputs [get_pins -quiet $macro.u_mem/*DOUT*]
  if {[llength $outputs] == 0} {
    error "no data output pins on $macro.u_mem"
  }
  set count 0
  set failing 0
  set worst 1e9
  set worst_path ""
  foreach path [summary_paths -from $outputs] {
    lassign $path start end slack
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_path "$start -> $end"
    }
  }
  if {$count == 0} {
    error "no setup path from $macro.u_mem"
  }
  puts $file [format "%-32s %9d %8d %10.3f  %s" $macro $count $failing $worst $worst_path]
}

puts $file "\n# setup slack histogram (ns, lower bound of each 0.1 ns bin; the ends take everything beyond)"
foreach bin [lsort -integer [dict keys $histogram]] {
  puts $file [format "%6.1f %8d" [expr {$bin * 0.1}] [dict get $histogram $bin]]
}

# Clock arrival at each SRAM against its registers
# Arrivals are the late rising-edge arrival at the clock pin, as the setup check uses them.
proc late_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(pix_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

proc register_clock_pins {pin_names} {
  set clock_pins {}
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property [$pin instance] is_macro]} {
      continue
    }
    foreach candidate [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
      if {[sta::is_clock $candidate]} {
        lappend clock_pins [get_full_name $candidate]
      }
    }
  }
  return [lsort -unique $clock_pins]
}

proc arrival_stats {pins} {
  set values {}
  foreach pin $pins {
    set value [late_arrival [get_pins $pin]]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return [list 0 "" "" ""]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

puts $file "\n# clock arrival (ns): SRAM clock pin, registers capturing its read data, registers launching its inputs"
puts $file [format "%-8s %-6s %8s  %-30s  %-30s" macro pin sram "capture n min/mean/max" "launch n min/mean/max"]
foreach macro $macro_names {
  set inst [get_cells $macro.u_mem]
  foreach clock_pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![sta::is_clock $clock_pin]} {
      continue
    }
    set port [string index [get_name $clock_pin] 0]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set outputs [lsearch -all -inline -glob [lmap pin $outputs {get_full_name $pin}] */${port}_DOUT*]
    set capture {}
    if {[llength $outputs] > 0} {
      set capture [register_clock_pins [lmap path [summary_paths -from [get_pins $outputs]] {lindex $path 1}]]
    }
    set inputs [lsearch -all -inline -glob [lmap pin [get_pins -of_objects $inst -filter "direction == input"] \
      {get_full_name $pin}] */${port}_\[ADMW\]*]
    set launch [register_clock_pins [lmap path [summary_paths -to [get_pins $inputs]] {lindex $path 0}]]
    lassign [arrival_stats $capture] capture_count capture_min capture_mean capture_max
    lassign [arrival_stats $launch] launch_count launch_min launch_mean launch_max
    puts $file [format "%-8s %-6s %8s  %4d %s  %4d %s" $macro [get_name $clock_pin] [late_arrival $clock_pin] \
      $capture_count [expr {$capture_count ? [format "%.3f/%.3f/%.3f" $capture_min $capture_mean $capture_max] : "-"}] \
      $launch_count [expr {$launch_count ? [format "%.3f/%.3f/%.3f" $launch_min $launch_mean $launch_max] : "-"}]]
  }
}
close $file

# Clock arrival by root
# Each register is grouped by unit and by the root clock gate above it, or the trunk where it hangs
# from the ungated tree directly or through register-level gates only, so that the
# gated branches can be held against their ungated neighbours.
set output_file [open $output a]
set root_of_net {}
proc clock_root {net} {
  global root_of_net root_gates
  set start $net
  set path {}
  set root trunk
  while {1} {
    set name [get_full_name $net]
    if {[dict exists $root_of_net $name]} {
      set root [dict get $root_of_net $name]
      break
    }
    lappend path $name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set inst [get_full_name [$driver instance]]
    set matched 0
    foreach gate $root_gates {
      if {$inst eq "$gate.u_cell"} {
        set root $gate
        set matched 1
      }
    }
    if {$matched} {
      break
    }
    set next ""
    foreach pin [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set next [get_nets -quiet -of_objects $pin]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  foreach name $path {
    dict set root_of_net $name $root
  }
  return $root
}

set groups {}
foreach pin [all_registers -rise_clock [get_clocks pix_clk] -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set root [clock_root [get_nets -of_objects $pin]]
  set unit [unit_of [get_full_name $pin]]
  set arrival [late_arrival $pin]
  if {$arrival ne ""} {
    dict lappend groups "$unit $root" $arrival
  }
}
puts $output_file "\n# pix_clk arrival at the registers by unit and root gate (ns, late rising edge)"
puts $output_file [format "%-44s %6s %8s %8s %8s" "unit and root" registers min mean max]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  puts $output_file [format "%-44s %6d %8.3f %8.3f %8.3f" $key [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
close $output_file
