# Steps that every layout stage shares

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set design $::env(DESIGN)
set stage $::env(STAGE)
set stage_dir [file join $::env(BUILD_DIR) $stage]
set report_dir [file join $stage_dir reports]
file mkdir $stage_dir $report_dir
set_thread_count $::env(THREADS)

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_libraries
}

proc read_libraries {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# The constraints take the corner from the environment. Without a mode they leave scan_en free,
# so that repairs see the shift paths too.
proc read_timing {} {
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::env(SIGNOFF_CORNER) $::timing_corner
  read_sdc $::env(SDC_FILE)
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set_dont_use $::dont_use_cells
}

proc open_stage {} {
  read_db [file join $::env(BUILD_DIR) $::env(PREVIOUS) $::design.odb]
  read_libraries
  read_timing
}

proc save_stage {} {
  write_db [file join $::stage_dir $::design.odb]
  write_def [file join $::stage_dir $::design.def]
  write_verilog [file join $::stage_dir $::design.v]
}

# Nets that the clock tree stage put under the trunk rule
proc trunk_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::clock_trunk_rule} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Tool hooks
# A hook gives the installed tools what their own commands can add to a stage. A stage without
# its hook says so and goes on, and the checks after layout judge the result.
proc layout_hook {name} {
  set file ""
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
  }
  if {$file eq "" || ![file exists $file]} {
    puts "No hook $name for this stage"
    return
  }
  uplevel #0 [list source $file]
}

# Macro instances by wrapper name, found by master class and name pattern
proc find_macros {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    foreach {wrapper row orient} $::macro_plan {
      if {[string match "*${wrapper}*$::macro_cell_name*" $name]} {
        if {[dict exists $found $wrapper]} {
          error "two macros match $wrapper: [[dict get $found $wrapper] getName] and $name"
        }
        dict set found $wrapper $inst
      }
    }
  }
  foreach {wrapper row orient} $::macro_plan {
    if {![dict exists $found $wrapper]} {
      error "no macro instance matches $wrapper"
    }
  }
  return $found
}

# Design checks that every landing must pass: constrained endpoints, legal macros, supplies.
# A scan data pin without a net only waits for its chain, and spare cells have no clock.
proc check_design {} {
  set block [ord::get_db_block]
  set report_file [file join $::report_dir check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints -no_clock > $report_file
  set report [open $report_file]
  set open_endpoints 0
  set spare_endpoints 0
  foreach line [split [read $report] "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} {
      continue
    }
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    if {[string match $::spare_prefix* $inst_name]} {
      incr spare_endpoints
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {$pin_name eq "SCD" && [$iterm getNet] eq "NULL"} {
      continue
    }
    puts "Unconstrained endpoint $pin"
    incr open_endpoints
  }
  close $report
  if {$spare_endpoints > 0} {
    puts "Spare cell pins without a clock, left out: $spare_endpoints"
  }
  if {$open_endpoints > 0} {
    error "$open_endpoints endpoints are unconstrained"
  }

  set core [$block getCoreArea]
  set boxes {}
  dict for {wrapper inst} [find_macros] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] is not inside the core"
    }
    set orient [lindex $::macro_plan [expr {[lsearch -exact $::macro_plan $wrapper] + 2}]]
    if {[$inst getOrient] ne [dict get {N R0 FS MX} $orient]} {
      error "[$inst getName] is [$inst getOrient], planned $orient"
    }
    if {![$inst isFixed]} {
      error "[$inst getName] is not fixed"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "[$inst getName] is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "[$inst getName] overlaps $other"
      }
    }
    lappend boxes [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_supplies
      }
    }
  }
  if {$open_supplies > 0} {
    error "$open_supplies supply pins are not connected"
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Mean clock arrival at the registers of each clock and corner, which the drop-in holds within 50 ps
proc report_mean_arrivals {label} {
  set report [open [file join $::report_dir arrivals.rpt] w]
  foreach clock $::clock_ports {
    foreach corner $::timing_corners {
      set line [format "%s: mean arrival %s %s %.4f ns" $label $clock $corner [mean_clock_arrival $clock $corner]]
      puts $line
      puts $report $line
    }
  }
  close $report
}

# Clock tree figures
# For each clock and corner: the mean arrival at its registers, the spread of their late arrivals,
# and the largest slew at a register clock pin and anywhere in the tree. The ungated tree runs from
# the port through buffers and inverters to the first clock gate or register, and it is the part
# that switches in every idle cycle, so its levels, cells and wire length are counted apart.
proc report_clock_tree {label} {
  set block [ord::get_db_block]
  set report [open [file join $::report_dir clock_tree.rpt] w]
  foreach clock $::clock_ports {
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    foreach corner $::timing_corners {
      set late {}
      foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_full_name $pin] }
        if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> time]} {
          lappend late $time
        }
      }
      if {[llength $late] != [llength $pins]} {
        error "$clock at $corner: [expr {[llength $pins] - [llength $late]}] register clock pins without a rising arrival"
      }
      set late [lsort -real $late]
      set line [format "%s: %s %s registers %d mean %.4f ns late arrival %.4f to %.4f ns spread %.4f ns" \
        $label $clock $corner [llength $pins] [mean_clock_arrival $clock $corner] \
        [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
      puts $line
      puts $report $line
    }

    set register_slew 0.0
    foreach pin $pins {
      set register_slew [expr {max($register_slew, [get_property $pin slew_max])}]
    }

    # Ungated tree, breadth first from the port
    set cells {}
    set wire 0.0
    set tree_slew 0.0
    set gate_levels {}
    set pending [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net level
      set pending [lrange $pending 1 end]
      set box [$net getTermBBox]
      set wire [expr {$wire + [microns [expr {[$box dx] + [$box dy]}]]}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set tree_slew [expr {max($tree_slew, [get_property $pin slew_max])}]
        if {$master in $::clock_gate_cells} {
          lappend gate_levels $level
          continue
        }
        set tree_cell 0
        foreach pattern $::clock_tree_masters {
          if {[string match $pattern $master]} {
            set tree_cell 1
          }
        }
        if {!$tree_cell} {
          continue
        }
        dict incr cells $master
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$level + 1}]]
          }
        }
      }
    }
    set gate_levels [lsort -integer $gate_levels]
    set count [tcl::mathop::+ 0 {*}[dict values $cells]]
    set line [format "%s: %s ungated tree %d cells (%s), %d to %d levels to %d clock gates, %.0f um of wire by bounding box" \
      $label $clock $count [join [lmap {master number} [lsort -stride 2 $cells] {list $master $number}] ", "] \
      [lindex $gate_levels 0] [lindex $gate_levels end] [llength $gate_levels] $wire]
    puts $line
    puts $report $line
    set line [format "%s: %s largest slew %.4f ns at a register clock pin, %.4f ns in the ungated tree" \
      $label $clock $register_slew $tree_slew]
    puts $line
    puts $report $line
  }
  close $report
}
