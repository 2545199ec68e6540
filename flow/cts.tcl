# Clock tree: trunks on Metal4 and Metal5 under the graded routing rule, leaf trees below

source [file join [file dirname [info script]] common.tcl]

read_db [file join $::env(BUILD_DIR) $::env(PREVIOUS) $design.odb]

# The tree builder weighs the data paths, so it is built against the placement's 8.70 ns, where the
# tree comes out shallower and the ungated part draws less idle power. Everything after the tree times 8.00 ns.
set ::env(SDC_PLACEMENT) 1
define_corners {*}$timing_corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner [lindex $timing_corners 0] $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner [lindex $timing_corners 1] $lib
}
read_timing

set block [ord::get_db_block]

# Port buffers
# Sign-off wants a buffer at every port that switches. Constant ports and clocks get none.
buffer_ports -inputs -outputs

# Lone buffers of inputs
# Timing-driven placement can leave an input driving one repair buffer deep in the block, and
# buffer_ports skips a port that drives a buffer, so its pin net ran 560 to 790 um in release 2.2
# and the timing view read that input's hold optimistic. Each such buffer moves beside its pin.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$bterm getName] in $constant_ports
      || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  lassign [$buffer getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > [dbu 20.0]} {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
}
puts "Lone input buffers moved beside their pins: $moved"

# Port buffers held
# Repair after the tree swapped eight hwdata port buffers for rebuffers 300 to 780 um inside the
# block (run banks-3), so every input's buffer is held from here on, and hold repair puts its
# delay cells behind the buffer instead of resizing it.
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$bterm getName] in $constant_ports
      || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      $buffer setDoNotTouch 1
      incr held_ports
    }
  }
}
puts "Input port buffers held: $held_ports"

# Pin access
# The row along each SRAM's pin edge is kept free, because the router cannot reach the address
# pins (0.51 um apart) past cells that stand right below them. The other edges keep a narrow
# clearance, since the macros' Metal1 obstruction runs to their outline.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set access_depth [dbu [expr {$pin_access_rows * $row_height}]]
set clearance [dbu $macro_clearance]
dict for {wrapper inst} [find_macros] {
  set box [$inst getBBox]
  set below $clearance
  set above $clearance
  if {[$inst getOrient] eq "R0"} {
    set below $access_depth
  } else {
    set above $access_depth
  }
  odb::dbBlockage_create $block [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $above}]
}
detailed_placement

# Trunk layers and rule
# The clock layer range holds clock nets that reach no register, macro or clock gate. Nets into
# clock gates are routed like leaf nets, so a few short trunk pieces may lie below Metal4.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
source [file join $::env(KIT_DIR) clock_ndr.tcl]

# Trees
# The rule goes on by hand below, because the tree builder would pick its own.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -apply_ndr none

# Root buffers at the clock ports
# The tree builder puts each root buffer where its fan-out balances, over 100 um from the port,
# and the port net then runs tapered along the die edge. Moving the root shifts every sink of its
# clock alike, so skew stays as built.
set core [$block getCoreArea]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set root [$iterm getInst]
    set height [[$root getMaster] getHeight]
    $root setLocation [$core xMin] [expr {$pin_y - $height / 2}]
    puts "Root buffer [$root getName] moved beside port $port"
  }
}

# The pixel clock's own period from here on
unset ::env(SDC_PLACEMENT)

# SRAM clocks
# A read takes most of the period while the SRAM inputs have nanoseconds to spare, so each SRAM's
# clock gates take their clock from higher up the tree, where the macro's clock arrives
# sram_clock_lead ahead of the mean arrival at the registers that capture its read data. The gate
# moves to the gate's own branch, at the load nearest its old place, and a new buffer behind it
# drives the long wire to the macro. The branch sees one small load, and the buffer and its wire
# stop whenever the macro is idle. The tap is the latest net of the branch that gives the lead, and
# buffers left without a load are removed.
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

proc late_arrival {pin_name} {
  with_output_to_variable text { report_arrival -scene $::timing_corner -digits 4 $pin_name }
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising arrival at $pin_name"
  }
  return $late
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_tree_cell {inst} {
  foreach pattern $::clock_tree_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Clock pins of the registers behind a net, through any buffers that repair put in and through the
# gates of a bank select, up to sram_select_depth of them
proc capture_clock_pins {net {depth 0}} {
  set pins {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend pins [iterm_name $clock]
      }
      continue
    }
    set next $depth
    if {![is_tree_cell $inst]} {
      incr next
      if {$next > $::sram_select_depth} {
        continue
      }
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[capture_clock_pins [$output getNet] $next]
      }
    }
  }
  return [lsort -unique $pins]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Tree buffers sized down
# The tree builder picks large buffers for many short nets high in the tree, where a smaller one gives
# nearly the same arrival for half the power, and the ungated ones run in every idle cycle. Each rule
# of clock_resize sizes that clock's buffers of one size down in turn. A buffer keeps the smaller
# size where it moves its clock's mean arrival at the registers by no more than clock_resize_step at
# either corner and the other clock's not at all beyond that, and where all of them together keep the
# clock within the rule's total, since the top level is balanced to the mean arrivals.
proc mean_arrivals {} {
  set means {}
  foreach clock $::clock_ports {
    foreach corner $::timing_corners {
      dict set means $clock $corner [mean_clock_arrival $clock $corner]
    }
  }
  return $means
}

# The clock port at the top of a tree cell's branch, followed up through tree cells and clock gates
# alone. A data buffer gets none, since the way up from it can run round a register loop forever.
proc tree_clock {inst} {
  while {1} {
    if {[[$inst getMaster] getName] in $::clock_gate_cells} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_tree_cell $inst]} {
      set net [input_net $inst]
    } else {
      return ""
    }
    if {$net eq "" || $net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
  }
}

set start_means [mean_arrivals]
set last_means $start_means
set tree_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[is_tree_cell $inst] ? $inst : [continue]}}]]
foreach {clock from to total} $clock_resize {
  set smaller_master [[ord::get_db] findMaster $to]
  set resized 0
  foreach inst $tree_cells {
    set master [$inst getMaster]
    if {[$master getName] ne $from || [tree_clock $inst] ne $clock} {
      continue
    }
    $inst swapMaster $smaller_master
    estimate_parasitics -placement
    set means [mean_arrivals]
    set keep 1
    dict for {other corners} $means {
      dict for {corner mean} $corners {
        set step [expr {abs($mean - [dict get $last_means $other $corner])}]
        set moved [expr {abs($mean - [dict get $start_means $other $corner])}]
        if {$step > $clock_resize_step || ($other eq $clock && $moved > $total)} {
          set keep 0
        }
      }
    }
    if {$keep} {
      set last_means $means
      incr resized
    } else {
      $inst swapMaster $master
      estimate_parasitics -placement
    }
  }
  puts "Tree buffers of $clock sized from $from to $to: $resized"
}
dict for {clock corners} $last_means {
  dict for {corner mean} $corners {
    puts [format "Mean arrival of %s at %s: %.4f ns before sizing down, %.4f ns after" $clock $corner \
      [dict get $start_means $clock $corner] $mean]
  }
}

set tap_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_clock_report [open [file join $report_dir sram_clocks.rpt] w]
puts $sram_clock_report [format "%-28s %8s %8s %8s %8s  %s" gate capture wanted before after tap]
set tap_count 0
dict for {wrapper macro} [find_macros] {
  set capture {}
  set gates {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {[string match *_DOUT* $name]} {
      lappend capture {*}[capture_clock_pins $net]
    } elseif {[regexp {^[A-Z]_CLK$} $name]} {
      set driver [net_driver $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_gate_cells} {
        error "[$macro getName]/$name is not driven by a clock gate"
      }
      lappend gates [$driver getInst]
    }
  }
  if {[llength $capture] == 0 || [llength $gates] == 0} {
    error "[$macro getName]: [llength $capture] read data registers, [llength $gates] clock gates"
  }
  set capture_mean [expr {[tcl::mathop::+ {*}[lmap pin $capture {late_arrival $pin}]] / [llength $capture]}]
  set wanted [expr {$capture_mean - $sram_clock_lead}]

  foreach gate [lsort -unique $gates] {
    set gate_name [$gate getName]
    set clock_iterm [$gate findITerm CLK]
    set old_net [$clock_iterm getNet]
    set macro_net [[$gate findITerm GCLK] getNet]
    set before [late_arrival $gate_name/GCLK]
    lassign [$gate getLocation] gate_x gate_y

    # Branch nets above the gate, latest first
    set branch {}
    set net $old_net
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![is_tree_cell [$driver getInst]]} {
        break
      }
      set net [input_net [$driver getInst]]
      lappend branch $net
    }

    # The gate and a tap buffer behind it, at the branch net's load nearest the gate
    incr tap_count
    set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$tap_count]
    set tap_net [odb::dbNet_create $block sram_clock_tap_net_$tap_count]
    $tap_net setSigType CLOCK
    set gate_output [$gate findITerm GCLK]
    $gate_output disconnect
    $gate_output connect $tap_net
    [$tap findITerm A] connect $tap_net
    [$tap findITerm X] connect $macro_net
    set tap_input $clock_iterm
    set chosen ""
    set after ""
    foreach net $branch {
      if {[llength [net_loads $net]] >= $clock_cluster_size} {
        continue
      }
      set nearest ""
      foreach load [net_loads $net] {
        if {$nearest eq "" || [distance [$load getInst] $gate_x $gate_y] < [distance $nearest $gate_x $gate_y]} {
          set nearest [$load getInst]
        }
      }
      foreach inst [list $gate $tap] {
        $inst setLocation {*}[$nearest getLocation]
        $inst setPlacementStatus PLACED
      }
      if {[$tap_input getNet] ne "NULL"} {
        $tap_input disconnect
      }
      $tap_input connect $net
      estimate_parasitics -placement
      set chosen $net
      set after [late_arrival [$tap getName]/X]
      if {$after <= $wanted} {
        break
      }
    }
    if {$chosen eq ""} {
      error "no clock net above $gate_name has a load to spare"
    }

    while {[llength [net_loads $old_net]] == 0} {
      set driver [net_driver $old_net]
      if {$driver eq "" || ![is_tree_cell [$driver getInst]]} {
        break
      }
      set buffer [$driver getInst]
      set next [input_net $buffer]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      set old_net $next
    }
    puts $sram_clock_report [format "%-28s %8.3f %8.3f %8.3f %8.3f  %s" $gate_name $capture_mean $wanted \
      $before $after [$chosen getName]]
  }
}
estimate_parasitics -placement
close $sram_clock_report
puts [exec cat [file join $report_dir sram_clocks.rpt]]
report_mean_arrivals "Tree"

# Trunk nets
# A clock net is trunk when each of its loads is a buffer, an inverter or the clock pin of a
# clock gate. Nets into registers, macros or any other pin are leaf nets.
proc tree_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master in $::clock_gate_cells} {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      return ""
    }
    return [[$inst findITerm GCLK] getNet]
  }
  foreach pattern $::clock_tree_masters {
    if {[string match $pattern $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return ""
}

set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set trunk_nets {}
set leaf_count 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set next [tree_output $iterm]
    if {$next eq ""} {
      set leaf 1
    } elseif {$next ne "NULL"} {
      lappend pending $next
    }
  }
  if {$leaf} {
    incr leaf_count
  } else {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr $clock_trunk_rule -net [$net getName]
}
puts "Clock nets: [llength $trunk_nets] trunk nets under $clock_trunk_rule, $leaf_count leaf nets"

# Trunk drivers
# The tree builder sizes its buffers before the rule widens the trunk wires, and a single-strength
# buffer then drove a 330 um hclk trunk net at 0.45 ns, over the 0.4 ns clock slew limit. Buffers
# that drive a trunk net are raised to the trunk buffer where they are weaker.
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set resized 0
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* $master]
        && [string map {sg13g2_buf_ ""} $master] < [string map {sg13g2_buf_ ""} $clock_trunk_buffer]} {
      $inst swapMaster $trunk_master
      incr resized
    }
  }
}
puts "Trunk drivers raised to $clock_trunk_buffer: $resized"

# Spare flops and their ties are held from here on, like the other spares
set held 0
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
  incr held
}
puts "Spare cells held after the tree: $held"

# Constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_timing

# Legal placement of the tree
estimate_parasitics -placement
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir placement_faults.rpt]

# Results
estimate_parasitics -placement
report_cts -out_file [file join $report_dir cts.rpt]
report_clock_tree "Tree"
foreach corner $timing_corners {
  report_clock_latency -corner $corner > [file join $report_dir clock_latency_$corner.rpt]
  report_clock_skew -corner $corner > [file join $report_dir clock_skew_$corner.rpt]
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

save_stage
