# Placement picture of one stage with the standard cells coloured by unit

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def [file join $::env(BUILD_DIR) $::env(STAGE) $::env(DESIGN).def]
set block [ord::get_db_block]

# Units by instance name prefix, each with a highlight group and that group's colour
set units {
  {sequencer         0 #00ff00 {u_seq.}}
  {{merge lanes}     1 #ffff00 {g_lane[0]. g_lane[1]. g_lane[2]. g_lane[3].}}
  {{weight filter}   2 #00ffff {u_wf.}}
  {{ratio fetch}     3 #ff00ff {u_fetch.}}
  {{ratio fitter}    4 #ff0000 {u_fitter.}}
  {{ratio solver}    8 #ffa500 {u_solver.}}
  {{registers, cfg} 12 #ffc0cb {u_regs. u_cfg.}}
  {{spare cells}     7 #0000ff {spare_}}
}

proc unit_of {name} {
  foreach unit $::units {
    foreach prefix [lindex $unit 3] {
      if {[string first $prefix $name] == 0} {
        return $unit
      }
    }
  }
  return {}
}

# Units of the standard cells
# Synthesis renames the logic cells, so only registers keep their unit's prefix. Each round gives an
# unnamed cell the unit that most of its named neighbours belong to, over signal nets of a few pins,
# so that reset, scan enable and clock nets join nothing.
set neighbour_pins 16
set rounds 4
array set unit_of_inst {}
set unnamed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  # Names keep the escapes of the DEF before brackets (g_lane\[0\]), so these are dropped for matching
  set unit [unit_of [string map {\\ {}} [$inst getName]]]
  if {$unit ne {}} {
    set unit_of_inst($inst) $unit
  } elseif {![string match clk* [$inst getName]]} {
    lappend unnamed $inst
  }
}
for {set round 0} {$round < $rounds} {incr round} {
  set joined {}
  foreach inst $unnamed {
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $neighbour_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [info exists unit_of_inst($neighbour)]} {
          incr votes([lindex $unit_of_inst($neighbour) 0])
        }
      }
    }
    set best {}
    set best_votes 0
    foreach title [lsort [array names votes]] {
      if {$votes($title) > $best_votes} {
        set best $title
        set best_votes $votes($title)
      }
    }
    if {$best ne {}} {
      lappend joined $inst [lsearch -inline -index 0 $units $best]
    }
  }
  foreach {inst unit} $joined {
    set unit_of_inst($inst) $unit
  }
  set unnamed [lmap inst $unnamed {expr {[info exists unit_of_inst($inst)] ? [continue] : $inst}}]
}

# Colour the standard cells
foreach unit $units {
  set count([lindex $unit 0]) 0
}
set others 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  if {![info exists unit_of_inst($inst)]} {
    incr others
    continue
  }
  lassign $unit_of_inst($inst) title group
  gui::highlight_inst [$inst getName] $group
  incr count($title)
}
foreach unit $units {
  lassign $unit title group color prefixes
  puts [format "%-14s %6d cells  %s  %s" $title $count($title) $color $prefixes]
  if {$count($title) == 0} {
    error "no cell matches the prefixes of unit $title"
  }
}
puts [format "%-14s %6d cells  grey" other $others]

# Show cell outlines and labels only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Labels" visible true

# Macro names
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    add_label -position [list $x $y] -color white -size 9 [$inst getName]
  }
}

# Legend in a strip below the die
set picture_width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set picture_width $::env(PICTURE_WIDTH)
}
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $microns}]
set bottom [expr {double([$die yMin]) / $microns}]
set right [expr {double([$die xMax]) / $microns}]
set top [expr {double([$die yMax]) / $microns}]
set microns_per_pixel [expr {($right - $left) / $picture_width}]
set strip [expr {24 * $microns_per_pixel}]
set entries [concat $units {{other -1 #a0a0a4 {}}}]
set pitch [expr {($right - $left) / [llength $entries]}]
set x [expr {$left + $pitch / 2}]
foreach entry $entries {
  lassign $entry title group color
  add_label -position [list $x [expr {$bottom - $strip / 2}]] -color $color -size 9 $title
  set x [expr {$x + $pitch}]
}

# save_image only warns when it cannot write, so a picture left from an earlier run is removed first
file delete $::env(PICTURE)
save_image -area [list $left [expr {$bottom - $strip}] $right $top] -resolution $microns_per_pixel $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
