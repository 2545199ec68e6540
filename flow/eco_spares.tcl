# Spares and the clock nets that their flops may join, for the spare map and the fix

# The kit's fanout limit, which binds clock and signal nets alike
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

proc input_pins {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The root of a clock net: the first root gate or clock port above it, whether a gate other than a
# root gate lies on the way, and whether an odd number of inverters does
proc net_root {net} {
  set gated 0
  set inverted 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gated $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master in $::clock_gate_cells} {
      if {[dict exists $::root_gates $name]} {
        return [list [dict get $::root_gates $name] $gated $inverted]
      }
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_tree_cell $master]} {
      if {[string match *inv* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex [input_pins $inst] 0] getNet]
    } else {
      return [list "" $gated $inverted]
    }
  }
  return [list "" $gated $inverted]
}

# Clock nets that a spare gate may join, by root: {net root load_places}, with a free load or full.
# Trunk nets are left out, since a fix wire on them would need the trunk rule.
proc clock_leaves {} {
  set free {}
  set full {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    lassign [net_root $net] root gated inverted
    if {$gated || $inverted || $root eq ""} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getLocation]
      }
    }
    if {[llength $loads] > 0 && [llength $loads] < $::fanout_limit} {
      lappend free [list $net $root $loads]
    } elseif {[llength $loads] > 0} {
      lappend full [list $net $root $loads]
    }
  }
  return [list $free $full]
}

# The nearest net of a root among leaves, by its nearest load: {net loads distance}, or empty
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

# A spare as the spare step left it: each input on a tie of its own bank (none for a diode) and
# each output open
proc as_placed {inst bank kind} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$kind in $::spare_open_kinds || [$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![regexp "^${::spare_prefix}${bank}_(lo|hi)_\[0-9\]+\$" [$net getName]]} {
      return 0
    }
  }
  return 1
}
