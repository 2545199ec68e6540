# Spare map of the routed block: banks, their places and contents, and the clock nets near each

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir eco_spares.tcl]

# The released layout, or a fix's with the table of the spares it uses
set layout_stage final
if {[info exists ::env(SPARE_MAP_LAYOUT)]} {
  set layout_stage $::env(SPARE_MAP_LAYOUT)
}
read_db [file join $::env(BUILD_DIR) $layout_stage $design.odb]
set block [ord::get_db_block]

# Registers by clock root, and the clock nets below each root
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

lassign [clock_leaves] leaves full_nets

# The nearest net of a root with a free load, or else the nearest full one, which a fix splits
proc nearest_leaf {x y root} {
  set best [nearest_net $::leaves $x $y $root]
  if {$best eq {}} {
    set best [nearest_net $::full_nets $x $y $root]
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
  error "no spare banks in the $layout_stage layout"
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
  error "$placed_banks banks were placed, [dict size $banks] are in the $layout_stage layout"
}
set ties 0
dict for {bank cells} $banks {
  incr ties [llength [lsearch -all -regexp [lmap cell $cells {lindex $cell 2}] {^tie}]]
}
if {$ties != $placed_ties} {
  error "$placed_ties spare ties were placed, $ties are in the $layout_stage layout"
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
      if {![string match ${spare_prefix}${bank}_* [[$iterm getInst] getName]]} {
        puts "Tie $name also holds [[$iterm getInst] getName]"
        incr short
        break
      }
    }
  }
}

# Spares in use by a fix are exactly those that the fix's table lists, and every other spare is as
# the spare step left it.
set used [dict create]
if {[info exists ::env(SPARE_MAP_USED)]} {
  set table [open $::env(SPARE_MAP_USED)]
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign [split $line "\t"] name master bank role function
    dict set used $name [list $master $bank $function]
  }
  close $table
  if {[dict size $used] == 0} {
    error "no spare in use in $::env(SPARE_MAP_USED)"
  }
}

set free [dict create]
dict for {bank cells} $banks {
  foreach cell $cells {
    lassign $cell x y kind master name
    if {[string match tie* $kind]} {
      continue
    }
    set placed [as_placed [$block findInst $name] $bank $kind]
    if {[dict exists $used $name]} {
      lassign [dict get $used $name] used_master used_bank
      if {$used_master ne $master || $used_bank ne $bank} {
        puts "Spare $name is listed as $used_master of $used_bank, but is $master of $bank"
        incr short
      } elseif {$placed} {
        puts "Spare $name is listed in use, but is connected as the spare step left it"
        incr short
      }
    } elseif {!$placed} {
      puts "Spare $name is not connected as the spare step left it"
      incr short
    } else {
      dict lappend free $bank $kind
    }
  }
}
foreach name [dict keys $used] {
  if {![regexp "^${spare_prefix}(b\[0-9\]+)_" $name -> bank] || ![dict exists $banks $bank]
      || [lsearch -exact -index 4 [dict get $banks $bank] $name] < 0} {
    puts "Spare $name is listed in use but is not in the layout"
    incr short
  }
}
if {$short > 0} {
  error "$short spare banks, ties or spares differ from the spare step and the fix"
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
  set kinds {}
  foreach {kind master count} $spare_bank {
    set left [llength [lsearch -all -exact [expr {[dict exists $free $bank] ? [dict get $free $bank] : {}}] $kind]]
    if {$left > 0} {
      lappend kinds "$kind $left"
    }
  }
  puts $detail "  free: [join $kinds {, }]"
  set in_use {}
  foreach cell $cells {
    set name [lindex $cell 4]
    if {[dict exists $used $name]} {
      set short_name [string range $name [string length ${spare_prefix}${bank}_] end]
      lappend in_use [list $short_name [lindex [dict get $used $name] 2]]
      puts $detail "  in use: $name ([lindex [dict get $used $name] 2])"
    }
  }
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
  set free_count [expr {[dict exists $free $bank] ? [llength [dict get $free $bank]] : 0}]
  lappend rows [list $bank [microns $x] [microns $y] [llength $cells] $main $main_leaf $trunk_leaf $hclk_leaf \
    $free_count [lsort -index 0 $in_use]]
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

# A fix's map adds the free spares of each bank and those in use, with their function in the fix
set map [open [file join $stage_dir spare_map.rst] w]
if {[dict size $used] == 0} {
  puts $map ".. Generated by make spare_map (flow/spare_map.tcl) from the routed layout; not edited by hand."
} else {
  puts $map ".. Generated by flow/spare_map.tcl from the fix's routed layout and its table of used spares;\
    not edited by hand."
}
puts $map ""
puts $map ".. list-table::"
puts $map "   :header-rows: 1"
puts $map ""
set titles {bank "x, y (um)" cells "clock root with most registers within reach" \
  "its nearest clock net with a free load, or a full one to split (loads), distance" "nearest on the ungated pix_clk tree" \
  "nearest on the ungated hclk tree"}
if {[dict size $used] > 0} {
  lappend titles "free spares" "in use by the fix"
}
foreach title $titles {
  puts $map [format "   %s %s" [expr {$title eq "bank" ? "* -" : "  -"}] $title]
}
foreach row $rows {
  lassign $row bank x y cells main main_leaf trunk_leaf hclk_leaf free_count in_use
  puts $map [format "   * - %s" $bank]
  puts $map [format "     - %.0f, %.0f" $x $y]
  puts $map [format "     - %d" $cells]
  puts $map [format "     - %s" $main]
  puts $map [format "     - %s" [leaf_text $main_leaf]]
  puts $map [format "     - %s" [leaf_text $trunk_leaf]]
  puts $map [format "     - %s" [leaf_text $hclk_leaf]]
  if {[dict size $used] > 0} {
    puts $map [format "     - %d" $free_count]
    set cells_in_use [join [lmap item $in_use {format "%s (%s)" {*}$item}] ", "]
    puts $map [format "     - %s" [expr {[llength $in_use] == 0 ? "none" : $cells_in_use}]]
  }
}
close $map
puts "Spare map: [dict size $banks] banks, [llength $leaves] clock nets with a free load, [llength $full_nets] full"
if {[dict size $used] > 0} {
  set used_banks [lsort -unique [lmap {name item} $used {lindex $item 1}]]
  puts "Spares in use by the fix: [dict size $used] in [llength $used_banks] banks"
}
