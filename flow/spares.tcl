# Spare cells for metal-only fixes, in banks placed among the registers after global placement

source [file join [file dirname [info script]] common.tcl]

open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Registers of the logic
set scan_masters [dict values $scan_twins]
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters
      && ![string match $spare_prefix* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y]
  }
}
if {[llength $registers] == 0} {
  error "no registers found"
}

# One bank in every square of the grid that holds registers
set pitch [dbu $spare_bank_pitch]
set squares [dict create]
foreach register $registers {
  lassign $register x y
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  dict lappend squares $key $register
}

proc nearest_to {points x y} {
  set best ""
  set best_distance Inf
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

set banks {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $squares]]] {
  set members [dict get $squares $key]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  set count [llength $members]
  lappend banks [nearest_to $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set grid_banks [llength $banks]

# More banks where a register is still out of reach, each at the register furthest from any bank
set nearest {}
foreach register $registers {
  lassign [nearest_to $banks {*}$register] x y
  lappend nearest [expr {hypot([lindex $register 0] - $x, [lindex $register 1] - $y)}]
}
set reach [dbu $spare_reach]
while 1 {
  set worst -1
  set worst_distance 0.0
  set index 0
  foreach distance $nearest {
    if {$distance > $worst_distance} {
      set worst $index
      set worst_distance $distance
    }
    incr index
  }
  if {$worst_distance <= $reach} {
    break
  }
  set bank [lindex $registers $worst]
  lappend banks $bank
  set updated {}
  foreach register $registers distance $nearest {
    lappend updated [expr {min($distance, hypot([lindex $register 0] - [lindex $bank 0], [lindex $register 1] - [lindex $bank 1]))}]
  }
  set nearest $updated
}
puts [format "Spare banks: %d on the grid, %d added for reach, worst register distance %.1f um" \
  $grid_banks [expr {[llength $banks] - $grid_banks}] [microns $worst_distance]]

# Banks are numbered from the south-west, row by row
set banks [lsort -command {apply {{a b} {
  set row_a [expr {[lindex $a 1] / [dbu $::spare_bank_pitch]}]
  set row_b [expr {[lindex $b 1] / [dbu $::spare_bank_pitch]}]
  if {$row_a != $row_b} {
    return [expr {$row_a < $row_b ? -1 : 1}]
  }
  return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : ([lindex $a 0] > [lindex $b 0])}]
}}} $banks]

# Cells of a bank
# They start in rows of the bank's width east of its point, and detailed placement makes them
# legal. Inputs are tied in groups within the fanout limit, the flops' apart from the gates'.
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set bank_width [dbu $spare_bank_width]
set tie_low [$db findMaster [lindex $tie_cells 0]]
set tie_high [$db findMaster [lindex $tie_cells 2]]
set tie_low_pin [lindex $tie_cells 1]
set tie_high_pin [lindex $tie_cells 3]

proc signal_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc place_in_bank {inst} {
  global cursor_x cursor_y bank_left bank_width row_height site_width core
  set width [[$inst getMaster] getWidth]
  if {$cursor_x + $width > $bank_left + $bank_width} {
    set cursor_x $bank_left
    incr cursor_y $row_height
  }
  $inst setLocation $cursor_x $cursor_y
  $inst setPlacementStatus PLACED
  incr cursor_x $width
}

# Tie groups: a tie cell each, with at most spare_tie_fanout inputs on its net
proc tie_pin {bank level group iterm} {
  global tie_groups tie_insts block tie_low tie_high tie_low_pin tie_high_pin spare_prefix spare_tie_fanout
  set key "$level $group"
  if {![dict exists $tie_groups $key] || [lindex [dict get $tie_groups $key] 1] >= $spare_tie_fanout} {
    set index [llength $tie_insts]
    set tie [odb::dbInst_create $block [expr {$level eq "hi" ? $tie_high : $tie_low}] \
      [format "%s%s_tie%s_%d" $spare_prefix $bank $level $index]]
    place_in_bank $tie
    set net [odb::dbNet_create $block [format "%s%s_%s_%d" $spare_prefix $bank $level $index]]
    [$tie findITerm [expr {$level eq "hi" ? $tie_high_pin : $tie_low_pin}]] connect $net
    lappend tie_insts [list $tie $group]
    dict set tie_groups $key [list $net 0]
  }
  lassign [dict get $tie_groups $key] net count
  $iterm connect $net
  dict set tie_groups $key [list $net [expr {$count + 1}]]
}

proc add_area {kind master} {
  global kind_count kind_area
  dict incr kind_count $kind
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[dict exists $kind_area $kind]} {
    set area [expr {$area + [dict get $kind_area $kind]}]
  }
  dict set kind_area $kind $area
}

set spare_insts {}
set flop_insts {}
set kind_count [dict create]
set kind_area [dict create]
set bank_index 0
set bank_report [open [file join $report_dir spare_banks.rpt] w]
puts $bank_report [format "%-6s %10s %10s %6s" bank x_um y_um cells]
foreach bank $banks {
  set bank_name [format "b%02d" $bank_index]
  incr bank_index
  lassign $bank x y
  set bank_left [expr {min(max($x, [$core xMin]), [$core xMax] - $bank_width)}]
  set bank_left [expr {[$core xMin] + ($bank_left - [$core xMin]) / $site_width * $site_width}]
  set cursor_x $bank_left
  set cursor_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set cursor_y [expr {min($cursor_y, [$core yMax] - 8 * $row_height)}]
  set tie_groups [dict create]
  set tie_insts {}
  set cells 0
  foreach {kind master_name count} $spare_bank {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for spare $kind"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master [format "%s%s_%s_%d" $spare_prefix $bank_name $kind $copy]]
      place_in_bank $inst
      incr cells
      add_area $kind $master
      if {$kind eq "flop"} {
        lappend flop_insts $inst
      } else {
        lappend spare_insts $inst
      }
      if {$kind in $spare_open_kinds} {
        continue
      }
      set group [expr {$kind eq "flop" ? "flop" : "gate"}]
      foreach pin [signal_inputs $master] {
        set level [expr {$pin in $spare_high_pins ? "hi" : "lo"}]
        tie_pin $bank_name $level $group [$inst findITerm $pin]
      }
    }
  }
  foreach item $tie_insts {
    lassign $item tie group
    incr cells
    add_area tie [$tie getMaster]
    lappend spare_insts $tie
  }
  puts $bank_report [format "%-6s %10.1f %10.1f %6d" $bank_name [microns $x] [microns $y] $cells]
}
close $bank_report

# Spares are held from resizing, buffering and removal, and their tie nets with them, since
# electrical repair otherwise merges tie nets across the core. The flops stay free until the tree
# is built, because the tree builder stops on a held flop.
foreach inst $spare_insts {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
}
global_connect

# Summary
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set summary [open [file join $report_dir spares.rpt] w]
puts $summary [format "banks %d" [llength $banks]]
puts $summary [format "worst_register_distance_um %.1f" [microns $worst_distance]]
puts $summary [format "%-8s %6s %10s" kind cells area_um2]
set total_cells 0
set total_area 0.0
dict for {kind count} $kind_count {
  puts $summary [format "%-8s %6d %10.1f" $kind $count [dict get $kind_area $kind]]
  incr total_cells $count
  set total_area [expr {$total_area + [dict get $kind_area $kind]}]
}
puts $summary [format "%-8s %6d %10.1f" total $total_cells $total_area]
puts $summary [format "core_share_pct %.2f" [expr {100.0 * $total_area / $core_area}]]
close $summary
set summary [open [file join $report_dir spares.rpt]]
puts [read $summary]
close $summary

check_design

save_stage
