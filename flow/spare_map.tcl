# Spare map of the routed block: banks, their places and contents, and the clock nets near each

source [file join [file dirname [info script]] common.tcl]

read_db [file join $::env(BUILD_DIR) final $design.odb]
set block [ord::get_db_block]
set fanout_limit 8

# Clock roots that a spare flop may join: the ungated trunk of each clock port, or one unit's
# root gate. A net below any other gate is enabled with its own registers and is not offered.
set root_gates {
  u_seq.u_root_gate.u_cell    sequencer
  u_lane_gate.u_cell          {merge lanes}
  u_fetch.u_root_gate.u_cell  {ratio fetch}
  u_fitter.u_root_gate.u_cell {ratio fitter}
  u_solver.u_root_gate.u_cell {ratio solver}
  u_cfg.u_root_gate.u_cell    {configuration shadow}
}

proc is_tree_cell {master} {
  foreach pattern $::clock_tree_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# The root of a clock net: the first root gate or clock port above it, and whether a gate other
# than a root gate lies on the way
proc net_root {net} {
  set gated 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master in $::clock_gate_cells} {
      if {[dict exists $::root_gates $name]} {
        return [list [dict get $::root_gates $name] $gated]
      }
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_tree_cell $master]} {
      set net [[lindex [input_pins $inst] 0] getNet]
    } else {
      return [list "" $gated]
    }
  }
  return [list "" $gated]
}

proc input_pins {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Registers by clock root, and the clock nets with a free load below each root. Trunk nets are
# left out, since a fix wire on them would need the trunk rule.
set scan_masters [dict values $scan_twins]
set register_roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ni $scan_masters || [string match $spare_prefix* $name]} {
    continue
  }
  lassign [net_root [[$inst findITerm CLK] getNet]] root gated
  lappend register_roots [list {*}[$inst getLocation] $root]
}

set leaves {}
set full_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  lassign [net_root $net] root gated
  if {$gated || $root eq ""} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getLocation]
    }
  }
  if {[llength $loads] > 0 && [llength $loads] < $fanout_limit} {
    lappend leaves [list $net $root $loads]
  } elseif {[llength $loads] > 0} {
    lappend full_nets [list $net $root $loads]
  }
}

# The nearest net of a root with a free load, or else the nearest full one, which a fix splits
proc nearest_leaf {x y root} {
  set best [nearest_net $::leaves $x $y $root]
  if {$best eq {}} {
    set best [nearest_net $::full_nets $x $y $root]
  }
  return $best
}

proc nearest_net {nets x y root} {
  set best {}
  set best_distance Inf
  foreach leaf $nets {
    lassign $leaf net leaf_root loads
    if {$leaf_root ne $root} {
      continue
    }
    foreach load $loads {
      set distance [expr {hypot([lindex $load 0] - $x, [lindex $load 1] - $y)}]
      if {$distance < $best_distance} {
        set best [list [$net getName] [llength $loads] $distance]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Banks
set banks [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(b\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> bank kind]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend banks $bank [list $x $y $kind [[$inst getMaster] getName] [$inst getName]]
}
if {[dict size $banks] == 0} {
  error "no spare banks in the final layout"
}

# Every bank must still hold what the spare step put in, ties included, each tie on its own spares
set planned 0
foreach {kind master count} $spare_bank {
  incr planned $count
}
set spares_report [file join $::env(BUILD_DIR) spares reports spares.rpt]
set report [open $spares_report]
set text [read $report]
close $report
if {![regexp -line {^banks (\d+)$} $text -> placed_banks] || ![regexp -line {^tie +(\d+) } $text -> placed_ties]} {
  error "no bank or tie count in $spares_report"
}
if {$placed_banks != [dict size $banks]} {
  error "$placed_banks banks were placed, [dict size $banks] are in the final layout"
}
set ties 0
dict for {bank cells} $banks {
  incr ties [llength [lsearch -all -regexp [lmap cell $cells {lindex $cell 2}] {^tie}]]
}
if {$ties != $placed_ties} {
  error "$placed_ties spare ties were placed, $ties are in the final layout"
}
set short 0
dict for {bank cells} $banks {
  set kinds [lmap cell $cells {lindex $cell 2}]
  set spares [llength [lsearch -all -inline -not -regexp $kinds {^tie}]]
  if {$spares != $planned} {
    puts "Bank $bank holds $spares spares, planned $planned"
    incr short
  }
  foreach cell $cells {
    lassign $cell x y kind master name
    if {![string match tie* $kind]} {
      continue
    }
    set net [[[$block findInst $name] findITerm [expr {$kind eq "tiehi" ? [lindex $tie_cells 3] : [lindex $tie_cells 1]}]] getNet]
    foreach iterm [$net getITerms] {
      if {![string match $spare_prefix* [[$iterm getInst] getName]]} {
        puts "Tie $name also holds [[$iterm getInst] getName]"
        incr short
        break
      }
    }
  }
}
if {$short > 0} {
  error "$short spare banks or ties differ from the spare step"
}

set detail [open [file join $stage_dir spare_leaves.rpt] w]
set rows {}
foreach bank [lsort [dict keys $banks]] {
  set cells [dict get $banks $bank]
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set sum_x [expr {$sum_x + [lindex $cell 0]}]
    set sum_y [expr {$sum_y + [lindex $cell 1]}]
  }
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells]}]

  # The root with the most registers within reach
  set near [dict create]
  foreach register $register_roots {
    lassign $register rx ry root
    if {$root ne "" && hypot($rx - $x, $ry - $y) <= [dbu $spare_reach]} {
      dict incr near $root
    }
  }
  set main ""
  set main_count 0
  foreach root [lsort [dict keys $near]] {
    if {[dict get $near $root] > $main_count} {
      set main $root
      set main_count [dict get $near $root]
    }
  }

  puts $detail [format "%s at %.1f %.1f um, %d cells" $bank [microns $x] [microns $y] [llength $cells]]
  foreach root [lsort -unique [concat [dict keys $near] [list pix_clk hclk]]] {
    set leaf [nearest_leaf $x $y $root]
    if {$leaf eq {}} {
      puts $detail [format "  %-22s no clock net" $root]
    } else {
      puts $detail [format "  %-22s %-40s %d loads %7.1f um" $root [lindex $leaf 0] [lindex $leaf 1] \
        [microns [lindex $leaf 2]]]
    }
  }
  set main_leaf [nearest_leaf $x $y $main]
  set trunk_leaf [nearest_leaf $x $y pix_clk]
  set hclk_leaf [nearest_leaf $x $y hclk]
  lappend rows [list $bank [microns $x] [microns $y] [llength $cells] $main $main_leaf $trunk_leaf $hclk_leaf]
}
close $detail

# Reach of the banks in the final layout
set worst 0.0
foreach register $register_roots {
  lassign $register rx ry
  set nearest Inf
  foreach row $rows {
    set nearest [expr {min($nearest, hypot($rx - [dbu [lindex $row 1]], $ry - [dbu [lindex $row 2]]))}]
  }
  set worst [expr {max($worst, $nearest)}]
}
puts [format "Worst distance from a register to the centre of its nearest bank: %.1f um" [microns $worst]]

# The map, as a table for the integration notes
proc leaf_text {leaf} {
  if {$leaf eq {}} {
    return "none, so the ungated tree with the root gate's enable"
  }
  set split [expr {[lindex $leaf 1] >= $::fanout_limit ? ", to split" : ""}]
  return [format "``%s`` (%d%s), %.0f um" [lindex $leaf 0] [lindex $leaf 1] $split [microns [lindex $leaf 2]]]
}

set map [open [file join $stage_dir spare_map.rst] w]
puts $map ".. Generated by make spare_map (flow/spare_map.tcl) from the routed layout; not edited by hand."
puts $map ""
puts $map ".. list-table::"
puts $map "   :header-rows: 1"
puts $map ""
foreach title {bank "x, y (um)" cells "clock root with most registers within reach" \
    "its nearest clock net with a free load, or a full one to split (loads), distance" "nearest on the ungated pix_clk tree" \
    "nearest on the ungated hclk tree"} {
  puts $map [format "   %s %s" [expr {$title eq "bank" ? "* -" : "  -"}] $title]
}
foreach row $rows {
  lassign $row bank x y cells main main_leaf trunk_leaf hclk_leaf
  puts $map [format "   * - %s" $bank]
  puts $map [format "     - %.0f, %.0f" $x $y]
  puts $map [format "     - %d" $cells]
  puts $map [format "     - %s" $main]
  puts $map [format "     - %s" [leaf_text $main_leaf]]
  puts $map [format "     - %s" [leaf_text $trunk_leaf]]
  puts $map [format "     - %s" [leaf_text $hclk_leaf]]
}
close $map
puts "Spare map: [dict size $banks] banks, [llength $leaves] clock nets with a free load, [llength $full_nets] full"
