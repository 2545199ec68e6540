# Clock tree: trunks on Metal4 and Metal5 under the graded routing rule, leaf trees below

source [file join [file dirname [info script]] common.tcl]

read_db [file join $::env(BUILD_DIR) $::env(PREVIOUS) $design.odb]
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
foreach corner $timing_corners {
  report_clock_latency -corner $corner > [file join $report_dir clock_latency_$corner.rpt]
  report_clock_skew -corner $corner > [file join $report_dir clock_skew_$corner.rpt]
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

save_stage
