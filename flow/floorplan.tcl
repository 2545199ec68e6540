# Floorplan: outline from the measured area, SRAM rows and column, keep-outs and pins

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_timing

set block [ord::get_db_block]
set db [ord::get_db]

# Measured area
# Flops are still plain here, so each one counts with the area of its scan twin.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flop_count
  }
}
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_target [expr {$placed_area / ($core_utilization / 100.0)}]

# Outline
# The die is 2:1, so the core is that less its margin on every side.
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set a $outline_aspect
set m $core_margin
set die_height [expr {(2.0 * $m * ($a + 1.0) \
  + sqrt(4.0 * $m * $m * ($a + 1.0) ** 2 - 4.0 * $a * (4.0 * $m * $m - $core_target))) / (2.0 * $a)}]
set core_height [expr {$die_height - 2.0 * $m}]
set core_width [expr {$a * $die_height - 2.0 * $m}]
set margin_x [expr {ceil($m / $site_width) * $site_width}]
set margin_y [expr {ceil($m / $row_height) * $row_height}]
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {int(round($core_height / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

# Frozen outline
# The die stays as the area gave it at RTL freeze, and the utilization follows later netlists.
if {[llength $frozen_outline] == 2} {
  lassign $frozen_outline frozen_width frozen_height
  set sites [expr {int(round(($frozen_width - 2.0 * $margin_x) / $site_width))}]
  set rows [expr {int(round(($frozen_height - 2.0 * $margin_y) / $row_height))}]
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  puts [format "Measured area gives %.2f x %.2f um; outline frozen at %.2f x %.2f um" \
    $die_width $die_height $frozen_width $frozen_height]
  set die_width [expr {$core_width + 2.0 * $margin_x}]
  set die_height [expr {$core_height + 2.0 * $margin_y}]
  if {abs($die_width - $frozen_width) > 0.005 || abs($die_height - $frozen_height) > 0.005} {
    error "frozen outline $frozen_outline is off the site and row grid"
  }
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Cells %.0f um2 (%d flops, scan adds %.0f um2), macros %.0f um2" \
  $cell_area $flop_count $scan_growth $macro_area]
puts [format "Outline %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
lassign $plan_min_core min_width min_height
if {$core_width < $min_width || $core_height < $min_height} {
  puts [format "WARNING: core %.0f x %.0f um is below the macro arrangement's %.0f x %.0f um" \
    $core_width $core_height $min_width $min_height]
}

# Tracks
foreach {layer pitches} $tracks {
  lassign $pitches x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal [join $signal_layers -]

# Macro places
# Each line buffer is a pair of banks stacked on the north edge, bank 0 facing down and bank 1 up
# across their shared channel. The HG pair takes the north-west corner and the LG pair stands a data
# channel west of the fitter column, so the rd channel between the pairs takes the slack in width. The first
# ratio table sits in the north-east corner above the fitter banks, which stack in the east between
# it and the south row, one facing down and one up across their own channel, and the slack in height
# goes evenly into the three pin channels of that column.
set macros [find_macros]
foreach {wrapper row orient} $macro_plan {
  set master [[dict get $macros $wrapper] getMaster]
  set width($wrapper) [microns [$master getWidth]]
  set height($wrapper) [microns [$master getHeight]]
}
set left $margin_x
set bottom $margin_y
set right [expr {$margin_x + $core_width}]
set top [expr {$margin_y + $core_height}]

set x(u_rt_0) [expr {$right - $macro_halo - $width(u_rt_0)}]
set y(u_rt_0) [expr {$top - $macro_halo - $height(u_rt_0)}]
set x(u_fb_lg) [expr {$right - $macro_halo - $width(u_fb_lg)}]
set x(u_fb_ov) [expr {$right - $macro_halo - $width(u_fb_ov)}]
set x(u_lb_hg.u_bank_0) [expr {$left + $macro_halo}]
set x(u_lb_lg.u_bank_0) [expr {$x(u_fb_lg) - $pair_side_gap - $width(u_lb_lg.u_bank_0)}]
foreach buffer {u_lb_hg u_lb_lg} {
  set x($buffer.u_bank_1) $x($buffer.u_bank_0)
  set y($buffer.u_bank_0) [expr {$top - $macro_halo - $height($buffer.u_bank_0)}]
  # One row more, since bank 0 may snap down by up to a row toward the middle of the core
  set y($buffer.u_bank_1) [expr {$y($buffer.u_bank_0) - $pair_channel - $row_height - $height($buffer.u_bank_1)}]
}
set rd_channel [expr {$x(u_lb_lg.u_bank_0) - $x(u_lb_hg.u_bank_0) - $width(u_lb_hg.u_bank_0)}]

set x(u_rt_1) [expr {$right - $macro_halo - $width(u_rt_1)}]
set x(u_wb_1) [expr {$x(u_rt_1) - $side_gap - $width(u_wb_1)}]
set px_room [expr {$x(u_wb_1) - $left - $macro_halo - $width(u_wb_0)}]
set px_channel [expr {min($rd_channel, $px_room)}]
set x(u_wb_0) [expr {$x(u_wb_1) - $px_channel - $width(u_wb_0)}]
foreach wrapper {u_wb_0 u_wb_1 u_rt_1} {
  set y($wrapper) [expr {$bottom + $macro_halo}]
}

set column_room [expr {$y(u_rt_0) - $y(u_wb_1) - $height(u_wb_1)}]
set column_need [expr {3.0 * $pin_channel + $height(u_fb_lg) + $height(u_fb_ov)}]
set column_slack [expr {($column_room - $column_need) / 3.0}]
set x(u_fb_lg) [expr {$right - $macro_halo - $width(u_fb_lg)}]
set x(u_fb_ov) [expr {$right - $macro_halo - $width(u_fb_ov)}]
set y(u_fb_lg) [expr {$y(u_rt_0) - $pin_channel - $column_slack - $height(u_fb_lg)}]
set y(u_fb_ov) [expr {$y(u_fb_lg) - $pin_channel - $column_slack - $height(u_fb_ov)}]

puts [format "Channels: rd %.1f um, px %.1f um, east column %.1f um each" \
  $rd_channel $px_channel [expr {$pin_channel + $column_slack}]]
if {$rd_channel < $data_channel || $px_channel < $data_channel || $column_slack < 0} {
  error "the macros do not fit this core with their channels"
}

# Macros go on the row and site grid, rounded toward the middle of the core so that no halo
# shrinks, and FIRM so that placement leaves them.
set orientation_name {N R0 FS MX}
set middle_x [expr {($left + $right) / 2.0}]
set middle_y [expr {($bottom + $top) / 2.0}]
foreach {wrapper row orient} $macro_plan {
  set inst [dict get $macros $wrapper]
  set sites_in [expr {($x($wrapper) - $left) / $site_width}]
  set rows_in [expr {($y($wrapper) - $bottom) / $row_height}]
  if {$x($wrapper) + $width($wrapper) / 2.0 < $middle_x} {
    set sites_in [expr {ceil($sites_in)}]
  } else {
    set sites_in [expr {floor($sites_in)}]
  }
  if {$y($wrapper) + $height($wrapper) / 2.0 < $middle_y} {
    set rows_in [expr {ceil($rows_in)}]
  } else {
    set rows_in [expr {floor($rows_in)}]
  }
  set x($wrapper) [expr {$left + $sites_in * $site_width}]
  set y($wrapper) [expr {$bottom + $rows_in * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x($wrapper) $y($wrapper)] \
    -orientation [dict get $orientation_name $orient] -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-8s %-40s %-3s at %8.2f %8.2f" $wrapper [$inst getName] $orient $x($wrapper) $y($wrapper)]
}

# Rows stop at the macros; cut before the blockages go in, which would cut rows too
cut_rows -halo_width_x $row_cut_halo -halo_width_y $row_cut_halo -row_min_width [expr {10.0 * $site_width}]

# Keep-outs
# Each macro keeps its halo as a soft blockage, so that repair may still put buffers there: the
# full width on closed edges and a narrow strip along the pin edge, where the interface registers
# sit close to the pins. Every channel between macros faces a pin edge or lies within halos, so
# no other blockage is needed.
set core_box [$block getCoreArea]
foreach {wrapper row orient} $macro_plan {
  set inst [dict get $macros $wrapper]
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  set pin_halo [dbu $pin_edge_halo]
  if {$orient eq "N"} {
    set halo_bottom $pin_halo
    set halo_top $halo
  } else {
    set halo_bottom $halo
    set halo_top $pin_halo
  }
  set x0 [expr {max([$box xMin] - $halo, [$core_box xMin])}]
  set y0 [expr {max([$box yMin] - $halo_bottom, [$core_box yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core_box xMax])}]
  set y1 [expr {min([$box yMax] + $halo_top, [$core_box yMax])}]
  foreach {bx0 by0 bx1 by1} [list \
      $x0 $y0 $x1 [$box yMin] \
      $x0 [$box yMax] $x1 $y1 \
      $x0 [$box yMin] [$box xMin] [$box yMax] \
      [$box xMax] [$box yMin] $x1 [$box yMax]] {
    if {$bx1 > $bx0 && $by1 > $by0} {
      set blockage [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1]
      $blockage setSoft
    }
  }
}

# Pins
# Buses are spread evenly over their span in bit order, each pin on its own track.
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set members {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend members [list -1 $port]
      } elseif {[string first "$name\[" $port] == 0
                && [scan [string range $port [string length $name] end] {[%d]} index] == 1} {
        lappend members [list $index $port]
      }
    }
    if {$members eq ""} {
      error "no port matches $name"
    }
    foreach member [lsort -integer -index 0 $members] {
      lappend bits [lindex $member 1]
    }
  }
  return $bits
}

proc place_edge_pins {edge names from to} {
  set bits [port_bits $names]
  set count [llength $bits]
  set die [[ord::get_db_block] getDieArea]
  if {$edge eq "west"} {
    set edge_layer $::pin_layer_horizontal
  } else {
    set edge_layer $::pin_layer_vertical
  }
  set step [expr {($to - $from) / $count}]
  set half_depth [expr {$::pin_depth / 2.0}]
  for {set index 0} {$index < $count} {incr index} {
    set layer $edge_layer
    if {[lindex $bits $index] in $::clock_ports} {
      set layer $::clock_pin_layer
    }
    set size [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    lassign [dict get $::tracks $layer] x_offset x_pitch y_offset y_pitch
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set along [expr {$x_offset + round(($along - $x_offset) / $x_pitch) * $x_pitch}]
        set location [list $along [expr {[microns [$die yMax]] - $half_depth}]]
        set pin_size [list $size $::pin_depth]
      }
      south {
        set along [expr {$x_offset + round(($along - $x_offset) / $x_pitch) * $x_pitch}]
        set location [list $along [expr {[microns [$die yMin]] + $half_depth}]]
        set pin_size [list $size $::pin_depth]
      }
      west {
        set along [expr {$y_offset + round(($along - $y_offset) / $y_pitch) * $y_pitch}]
        set location [list [expr {[microns [$die xMin]] + $half_depth}] $along]
        set pin_size [list $::pin_depth $size]
      }
    }
    place_pin -pin_name [lindex $bits $index] -layer $layer -location $location -pin_size $pin_size
  }
  puts [format "  %-5s %3d pins from %.1f to %.1f um" $edge $count $from $to]
}

place_edge_pins north $pins_north [expr {$x(u_lb_hg.u_bank_0) + $width(u_lb_hg.u_bank_0)}] $x(u_lb_lg.u_bank_0)
place_edge_pins south $pins_south [expr {$x(u_wb_0) + $width(u_wb_0)}] $x(u_wb_1)
place_edge_pins west $pins_west [expr {$bottom + $macro_halo}] [expr {$y(u_lb_hg.u_bank_1) - $macro_halo}]

save_stage
