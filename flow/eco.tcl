# Metal-only fix: a logic patch mapped onto spares of the released layout, routed and timed

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir eco_spares.tcl]

read_db [file join $::env(BUILD_DIR) $::env(PREVIOUS) $design.odb]
define_corners {*}$timing_corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner [lindex $timing_corners 0] $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner [lindex $timing_corners 1] $lib
}
set ::clock_tree_built 1
read_timing

set block [ord::get_db_block]

# Patch
set patch_script [file join $stage_dir patch.tcl]
exec python3 [file join $flow_dir .. scripts eco_json.py] --patch $::env(ECO_PATCH) --output $patch_script
source $patch_script
puts "Patch from $patch_generator: [llength $patch_gates] gates, [llength $patch_flops] flops,\
  [llength $patch_drives] drives"
set patch_empty [expr {[llength $patch_gates] + [llength $patch_flops] + [llength $patch_drives] == 0}]

# Cells and connections of the base
# Only the pins that this script moves may differ at the end, and no cell may be added, moved or resized.
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $table
}
set base_cells [cell_table]

# Names
# The patch gives names as the netlist prints them, and the database keeps bus brackets escaped.
proc find_object {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [[ord::get_db_block] find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] $name in the base layout"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_places {net {skip ""}} {
  set places {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $skip} {
      lappend places [place_of [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $places
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# Spares, by bank, and those still free
set bank_of [dict create]
set free_spares [dict create]
set spare_names {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(b\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> bank kind]
      && ![string match tie* $kind]} {
    lappend spare_names [list [$inst getName] $bank $kind]
  }
}
foreach spare [lsort -index 0 $spare_names] {
  lassign $spare name bank kind
  dict set bank_of $name $bank
  set inst [$block findInst $name]
  if {[as_placed $inst $bank $kind]} {
    dict lappend free_spares [[$inst getMaster] getName] $name
  }
}
if {[dict size $bank_of] == 0} {
  error "no spares in the base layout"
}

proc spare_master {kind} {
  foreach {name master count} $::spare_bank {
    if {$name eq $kind} {
      return $master
    }
  }
  error "no spare kind $kind"
}
set flop_master [spare_master flop]

proc take_spare {master bank} {
  foreach name [dict get $::free_spares $master] {
    if {[dict get $::bank_of $name] eq $bank} {
      dict set ::free_spares $master [lsearch -all -inline -not -exact [dict get $::free_spares $master] $name]
      return [[ord::get_db_block] findInst $name]
    }
  }
  return NULL
}

proc bank_tie_high {bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}${bank}_tiehi_*" [$inst getName]]} {
      return [[$inst findITerm [lindex $::tie_cells 3]] getNet]
    }
  }
  error "bank $bank has no tie-high cell"
}

# Copies of a net through buffers and inverter pairs of the logic, the net itself included
proc is_copy_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])
    && ![string match $::spare_prefix* [$inst getName]]}]
}

proc net_copies {net} {
  set inverted 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_copy_cell [$driver getInst]]} {
      break
    }
    set above [[lindex [input_pins [$driver getInst]] 0] getNet]
    if {$above eq "NULL"} {
      break
    }
    if {[string match *_inv_* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net $above
  }
  set copies {}
  set seen {}
  set queue [list [list $net $inverted]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    if {!$inverted} {
      lappend copies $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_copy_cell $inst]} {
        continue
      }
      set flip [string match *_inv_* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return $copies
}

# The copy of a base net nearest to a place that can take one more load
proc nearest_copy {name place} {
  set best NULL
  set best_distance Inf
  foreach net [net_copies [find_object Net $name]] {
    if {[load_count $net] >= $::fanout_limit} {
      continue
    }
    foreach other [net_places $net] {
      if {[distance $place $other] < $best_distance} {
        set best $net
        set best_distance [distance $place $other]
      }
    }
  }
  if {$best eq "NULL"} {
    error "every copy of $name already drives $::fanout_limit loads"
  }
  return $best
}

# Patch nets
# A patch net that drives a base net is that base net, and its old driver moves to a new net.
set drive_targets [dict create]
set moved_drivers [dict create]
foreach drive $patch_drives {
  lassign $drive base_name by instance pin old_net
  dict set drive_targets $by $base_name
  dict set moved_drivers $old_net [find_object Inst $instance]
}

set patch_cells {}
set net_users [dict create]
foreach flop $patch_flops {
  lassign $flop id register d q reset clock enable
  lappend patch_cells [list $id $flop_master [list D $d Q $q]]
}
foreach gate [lsort -dictionary -index 0 $patch_gates] {
  lassign $gate id master function pins
  if {![dict exists $free_spares $master]} {
    error "gate $id needs $master, which no bank holds free"
  }
  lappend patch_cells [list $id $master $pins]
}
foreach cell $patch_cells {
  lassign $cell id master pins
  foreach {pin name} $pins {
    dict lappend net_users $name $id
  }
}

# Places a patch net is anchored at: its base pins, and the spares already chosen for its other cells
proc anchors {name self chosen} {
  set places {}
  if {[dict exists $::drive_targets $name]} {
    set net [find_object Net [dict get $::drive_targets $name]]
    set places [net_places $net [[$net getFirstOutput] getInst]]
  } elseif {[dict exists $::moved_drivers $name]} {
    lappend places [place_of [dict get $::moved_drivers $name]]
  } elseif {![string match eco_* $name]} {
    set places [net_places [find_object Net $name]]
  }
  foreach id [dict get $::net_users $name] {
    if {$id ne $self && [dict exists $chosen $id]} {
      lappend places [place_of [[ord::get_db_block] findInst [dict get $chosen $id]]]
    }
  }
  return $places
}

# Clock roots of the flops
# A spare clock gate takes its clock below the root that the flops' enable belongs to: the ungated
# tree for a constant or plain enable, the root of the register-level gate whose enable it is, or a
# unit's own tree when it is the enable of that unit's root gate. In the last case the gate stays
# open, because an enable launched on the trunk races a clock that has already passed the root gate,
# and the ungated tree with the root enable is the fallback.
proc root_clock {root} {
  if {$root in $::clock_ports} {
    return $root
  }
  dict for {name unit} $::root_gates {
    if {$unit eq $root} {
      return [lindex [net_root [[[find_object Inst $name] findITerm CLK] getNet]] 0]
    }
  }
  error "no clock root $root"
}

proc enable_root {clock enable} {
  if {$enable eq "1" || [string match eco_* $enable]} {
    return [list $clock $enable {}]
  }
  set net [find_object Net $enable]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $::clock_gate_cells || [[$iterm getMTerm] getName] ne "GATE"} {
      continue
    }
    set name [plain [$inst getName]]
    if {[dict exists $::root_gates $name]} {
      return [list [dict get $::root_gates $name] 1 [list $clock $enable]]
    }
    lassign [net_root [[$inst findITerm CLK] getNet]] root gated inverted
    if {$gated || $inverted || $root eq ""} {
      error "enable $enable belongs to $name, which sits below another gate"
    }
    return [list $root $enable {}]
  }
  return [list $clock $enable {}]
}

lassign [clock_leaves] free_leaves full_leaves
set cell_keys [dict create]
set clock_anchors [dict create]
foreach flop $patch_flops {
  lassign $flop id register d q reset clock enable
  set key [list $clock $enable]
  dict set cell_keys $id $key
  lassign [enable_root $clock $enable] root gate_enable fallback
  if {[root_clock $root] ne $clock} {
    error "enable $enable of $register belongs to $root, not to $clock"
  }
  set places {}
  foreach leaf $free_leaves {
    if {[lindex $leaf 1] eq $root || [lindex $leaf 1] eq [lindex $fallback 0]} {
      lappend places {*}[lindex $leaf 2]
    }
  }
  dict set clock_anchors $key $places
}

# Allocation
# Each cell takes the free spare of its master nearest to the places of its nets, and a flop also
# nearest to a clock net that its bank's clock gate may join. A first pass places the cells that
# have a base net, then those next to them; later passes move one cell at a time to a better spare,
# given where all the others are, until none moves. A bank that no other cell uses costs half a bank
# pitch more, so that a fix gathers in few banks. Flops share a bank only with the same clock and
# enable, since they share its clock gate.
set bank_penalty [dbu [expr {$spare_bank_pitch / 2}]]

proc net_anchors {cell assignment} {
  lassign $cell id master pins
  set result {}
  foreach {pin name} $pins {
    set places [anchors $name $id $assignment]
    if {[llength $places] > 0} {
      lappend result $places
    }
  }
  return $result
}

proc spare_cost {name anchors others} {
  set place [place_of [[ord::get_db_block] findInst $name]]
  set cost 0
  foreach places $anchors {
    set nearest Inf
    foreach other $places {
      set nearest [expr {min($nearest, [distance $place $other])}]
    }
    set cost [expr {$cost + $nearest}]
  }
  set bank [dict get $::bank_of $name]
  if {$bank ni [lmap other [dict values $others] {dict get $::bank_of $other}]} {
    set cost [expr {$cost + $::bank_penalty}]
  }
  return $cost
}

proc best_spare {cell assignment} {
  lassign $cell id master pins
  set others [dict remove $assignment $id]
  set anchors [net_anchors $cell $others]
  set key ""
  if {[dict exists $::cell_keys $id]} {
    set key [dict get $::cell_keys $id]
    lappend anchors [dict get $::clock_anchors $key]
  }
  set bank_keys [dict create]
  dict for {other name} $others {
    if {[dict exists $::cell_keys $other]} {
      dict set bank_keys [dict get $::bank_of $name] [dict get $::cell_keys $other]
    }
  }
  set best ""
  set best_cost Inf
  foreach name [dict get $::free_spares $master] {
    set bank [dict get $::bank_of $name]
    if {$name in [dict values $others]
        || ($key ne "" && [dict exists $bank_keys $bank] && [dict get $bank_keys $bank] ne $key)} {
      continue
    }
    set cost [spare_cost $name $anchors $others]
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free $master for $id"
  }
  return [list $best $best_cost]
}

set chosen [dict create]
set waiting $patch_cells
while {[llength $waiting] > 0} {
  set later {}
  foreach cell $waiting {
    if {[llength [net_anchors $cell $chosen]] == 0} {
      lappend later $cell
      continue
    }
    dict set chosen [lindex $cell 0] [lindex [best_spare $cell $chosen] 0]
  }
  if {[llength $later] == [llength $waiting]} {
    error "no net of [join [lmap cell $later {lindex $cell 0}] {, }] reaches the base layout"
  }
  set waiting $later
}
for {set pass 1} {$pass <= 8} {incr pass} {
  set moves 0
  foreach cell $patch_cells {
    set id [lindex $cell 0]
    lassign [best_spare $cell $chosen] best cost
    if {$best ne [dict get $chosen $id]} {
      dict set chosen $id $best
      incr moves
    }
  }
  if {$moves == 0} {
    break
  }
}
if {$moves > 0} {
  puts "Allocation still moved $moves cells in its last pass"
}
puts "Allocation: [join [lmap {id name} $chosen {string cat $id " " $name}] {, }]"
dict for {id name} $chosen {
  set master [[[$block findInst $name] getMaster] getName]
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $name]
}

# Edits
# Routing opens an incremental session first, so that the edits below are routed at its end. Every
# pin moved is logged, and the nets on both sides are routed anew. An empty patch opens no session,
# so that the database reaches the checks below exactly as the base left it.
if {!$patch_empty} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
  layout_hook route_layers
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

set edits {}
set touched {}
set new_nets {}
set used [dict create]
proc join_net {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_name ""
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    lappend ::touched $old
    set old_name [$old getName]
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  lappend ::touched $net
  lappend ::edits [list [$inst getName] [[$iterm getMTerm] getName] $old_name [$net getName]]
}

proc new_net {name {type SIGNAL}} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType $type
    lappend ::new_nets $net
  }
  return $net
}

# The net that a patch pin joins. An input on a base net takes that net's nearest copy with a free load.
proc patch_net {name iterm} {
  if {[dict exists $::drive_targets $name]} {
    return [find_object Net [dict get $::drive_targets $name]]
  }
  if {[string match eco_* $name]} {
    return [new_net $name]
  }
  if {[$iterm isInputSignal]} {
    return [nearest_copy $name [place_of [$iterm getInst]]]
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] would drive base net $name"
}

# Old drivers of the nets that the patch now drives
foreach drive $patch_drives {
  lassign $drive base_name by instance pin old_net
  set iterm [[find_object Inst $instance] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne [find_object Net $base_name]} {
    error "$instance/$pin does not drive $base_name"
  }
  join_net $iterm [new_net $old_net]
}

# Gates
foreach gate $patch_gates {
  lassign $gate id master function pins
  set inst [$block findInst [dict get $chosen $id]]
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin (gate $id)"
    }
    join_net $iterm [patch_net $name $iterm]
  }
  dict set used [$inst getName] [list $id "$id $function"]
}

# Flops, with the clock from their bank's spare clock gate
set bank_flops [dict create]
foreach flop $patch_flops {
  lassign $flop id register d q reset clock enable
  set inst [$block findInst [dict get $chosen $id]]
  set bank [dict get $bank_of [$inst getName]]
  dict lappend bank_flops $bank $flop
  join_net [$inst findITerm D] [patch_net $d [$inst findITerm D]]
  join_net [$inst findITerm Q] [patch_net $q [$inst findITerm Q]]
  if {$reset ne "-"} {
    join_net [$inst findITerm RESET_B] [nearest_copy $reset [place_of $inst]]
  }
  join_net [$inst findITerm CLK] [new_net eco_clock_[string range $bank 1 end] CLOCK]
  dict set used [$inst getName] [list $id "$id register $register"]
}

# Clock gates
# Where no net has a free load within reach, the bank's clock buffer splits the nearest full one.
set reach [dbu $spare_reach]
set clock_joins [dict create]
set clock_moved {}
foreach bank [lsort [dict keys $bank_flops]] {
  set flops [dict get $bank_flops $bank]
  lassign [lindex $flops 0] id register d q reset clock enable
  set gate [take_spare [spare_master clkgate] $bank]
  if {$gate eq "NULL"} {
    error "bank $bank has no free clock gate"
  }
  lassign [place_of $gate] x y
  lassign [enable_root $clock $enable] root gate_enable fallback

  # Free nets within reach, the fallback's, then full ones to split, then the nearest at any distance
  lassign [clock_leaves] free_leaves full_leaves
  set choices [list [list $root $gate_enable free 1]]
  if {$fallback ne ""} {
    lappend choices [list {*}$fallback free 1]
  }
  lappend choices [list $root $gate_enable full 1]
  if {$fallback ne ""} {
    lappend choices [list {*}$fallback full 1]
  }
  lappend choices [list $root $gate_enable free 0]
  if {$fallback ne ""} {
    lappend choices [list {*}$fallback free 0]
  }
  set leaf {}
  foreach choice $choices {
    lassign $choice leaf_root leaf_enable kind within
    set leaf [nearest_net [expr {$kind eq "free" ? $free_leaves : $full_leaves}] $x $y $leaf_root]
    if {$leaf ne {} && (!$within || [lindex $leaf 2] <= $reach)} {
      break
    }
    set leaf {}
  }
  if {$leaf eq {}} {
    error "no clock net of $root for bank $bank"
  }
  set clock_net [$block findNet [lindex $leaf 0]]
  if {$kind eq "full"} {
    set buffer [take_spare [spare_master clkbuf] $bank]
    if {$buffer eq "NULL"} {
      error "bank $bank has no free clock buffer to split [$clock_net getName]"
    }
    set split [new_net eco_split_[string range $bank 1 end] CLOCK]
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [distance [list $x $y] [place_of [$iterm getInst]]] $iterm]
      }
    }
    foreach load [lrange [lsort -real -index 0 $loads] 0 1] {
      join_net [lindex $load 1] $split
      lappend clock_moved [[[lindex $load 1] getInst] getName]
    }
    join_net [$buffer findITerm A] $clock_net
    join_net [$buffer findITerm X] $split
    dict set used [$buffer getName] [list clock "split of [plain [$clock_net getName]] for the clock gate"]
    set clock_net $split
  }
  join_net [$gate findITerm CLK] $clock_net
  if {$leaf_enable eq "1"} {
    join_net [$gate findITerm GATE] [bank_tie_high $bank]
  } else {
    join_net [$gate findITerm GATE] [patch_net $leaf_enable [$gate findITerm GATE]]
  }
  join_net [$gate findITerm GCLK] [new_net eco_clock_[string range $bank 1 end] CLOCK]
  dict set clock_joins $bank [list [plain [$clock_net getName]] $leaf_root \
    [format %.1f [microns [lindex $leaf 2]]] $kind]
  dict set used [$gate getName] [list clock "clock gate of [join [lmap flop $flops {lindex $flop 0}] {, }]"]
  puts [format "Bank %s: clock gate on %s (%s, %.0f um%s), enable %s" $bank [plain [$clock_net getName]] \
    $leaf_root [microns [lindex $leaf 2]] [expr {$kind eq "full" ? ", split" : ""}] $leaf_enable]
}

# Every net that the fix touched within the fanout limit, with exactly one driver where it has loads
proc check_nets {nets} {
  foreach net [lsort -unique $nets] {
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      }
    }
    if {[load_count $net] > $::fanout_limit} {
      error "[$net getName] has [load_count $net] loads, over the limit of $::fanout_limit"
    }
    if {[load_count $net] > 0 && $drivers != 1} {
      error "[$net getName] has $drivers drivers"
    }
    if {[load_count $net] == 0 && [string match eco_* [$net getName]]} {
      puts "Warning: new net [$net getName] has no load"
    }
  }
}
check_nets $touched
puts "Fix: [dict size $used] spares used, [llength $edits] pins moved, [llength $new_nets] new nets"

# Route
# Only the touched nets lose their wires, though the router may still move neighbours to make room.
# The fix may add no cell, so the hook keeps the router's own antenna cure to metal bridges.
set detail_route_options {}
layout_hook eco_route
proc route_in_detail {} {
  detailed_route -output_drc [file join $::report_dir route_drc.rpt] \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
    -droute_end_iter $::route_iterations -verbose 1 {*}$::detail_route_options
}

proc reroute {nets} {
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_in_detail
}

# The free spare of a master nearest to any of some places, in a bank already in use where one
# has it if asked
proc nearest_spare {master places {banks_in_use {1 0}}} {
  set used_banks [lmap name [dict keys $::used] {dict get $::bank_of $name}]
  foreach in_use $banks_in_use {
    set best ""
    set best_distance Inf
    foreach name [dict get $::free_spares $master] {
      if {$in_use && [dict get $::bank_of $name] ni $used_banks} {
        continue
      }
      foreach place $places {
        set gap [distance $place [place_of [[ord::get_db_block] findInst $name]]]
        if {$gap < $best_distance} {
          set best $name
          set best_distance $gap
        }
      }
    }
    if {$best ne ""} {
      dict set ::free_spares $master [lsearch -all -inline -not -exact [dict get $::free_spares $master] $best]
      return [[ord::get_db_block] findInst $best]
    }
  }
  error "no free $master left"
}

# Antennas
# A fix net that still breaks the antenna rule takes the free diode of a bank in use that lies
# nearest to one of its loads.
proc repair_fix_antennas {} {
  for {set round 1} {1} {incr round} {
    set failing {}
    foreach net [lsort -unique $::touched] {
      if {[$net getSigType] eq "SIGNAL" && [check_antennas -net [$net getName]] > 0} {
        lappend failing $net
      }
    }
    if {[llength $failing] == 0} {
      return
    }
    if {$round > 3} {
      error "antenna violations left on [join [lmap net $failing {plain [$net getName]}] {, }]"
    }
    global_route -start_incremental
    set first_touched [llength $::touched]
    foreach net $failing {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [place_of [$iterm getInst]]
        }
      }
      set diode [nearest_spare [spare_master diode] $loads {1}]
      join_net [lindex [input_pins $diode] 0] $net
      dict set ::used [$diode getName] [list antenna "diode on [plain [$net getName]]"]
      puts "Antenna: [plain [$net getName]] takes [$diode getName]"
    }
    reroute [lrange $::touched $first_touched end]
  }
}

if {$patch_empty} {
  puts "Empty patch: no spare used and no net routed"
} else {
  reroute $touched
  repair_fix_antennas
}

# Nothing but the moved pins may differ from the base
proc check_cells {} {
  set moved_pins [dict create]
  foreach edit $::edits {
    lassign $edit inst_name pin old_net new_net
    dict set moved_pins [list $inst_name $pin] $new_net
  }
  set changes 0
  set final_cells [cell_table]
  foreach name [lsort -unique [concat [dict keys $::base_cells] [dict keys $final_cells]]] {
    if {![dict exists $final_cells $name] || ![dict exists $::base_cells $name]} {
      puts "Cell $name was [expr {[dict exists $::base_cells $name] ? "removed" : "added"}]"
      incr changes
      continue
    }
    lassign [dict get $::base_cells $name] master x y orient pins
    lassign [dict get $final_cells $name] final_master final_x final_y final_orient final_pins
    if {$master ne $final_master || $x != $final_x || $y != $final_y || $orient ne $final_orient} {
      puts "Cell $name changed from $master at $x $y $orient to $final_master at $final_x $final_y $final_orient"
      incr changes
      continue
    }
    foreach {pin net} $pins {final_pin final_net} $final_pins {
      if {$net ne $final_net && (![dict exists $moved_pins [list $name $pin]]
          || [dict get $moved_pins [list $name $pin]] ne $final_net)} {
        puts "Pin $name/$pin moved from $net to $final_net"
        incr changes
      }
    }
  }
  if {$changes > 0} {
    error "$changes cells or pins differ from the base beyond the fix"
  }
}

# Inputs of the used spares, but for ties and clocks
proc fix_inputs {} {
  set pins {}
  foreach name [lsort [dict keys $::used]] {
    foreach iterm [input_pins [[ord::get_db_block] findInst $name]] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![string match $::spare_prefix* [$net getName]] && [$net getSigType] ne "CLOCK"} {
        lappend pins [plain $name]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# Endpoints of the fix: register and clock gate inputs on the nets it touched, and those of the cells
# whose clock a split moved
proc is_endpoint {inst} {
  set master [[$inst getMaster] getName]
  return [expr {$master in [dict values $::scan_twins] || $master in $::clock_gate_cells
    || [[$inst getMaster] getType] eq "BLOCK"}]
}

proc fix_endpoints {} {
  set pins {}
  foreach net [lsort -unique $::touched] {
    if {[$net getSigType] ne "SIGNAL" || [string match $::spare_prefix* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_endpoint [$iterm getInst]]} {
        lappend pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  foreach name $::clock_moved {
    foreach iterm [input_pins [[ord::get_db_block] findInst $name]] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        lappend pins [plain $name]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [lsort -unique $pins]
}

# Electrical violators among the nets of the fix, from the timer's own report
proc fix_violators {} {
  set file [file join $::report_dir electrical.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set report [open $file]
  set nets {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin_name]} {
      set inst [find_object Inst $inst_name]
      set net [[$inst findITerm $pin_name] getNet]
      if {$net in $::touched && ![string match $::spare_prefix* [$net getName]]} {
        lappend nets $net
      }
    }
  }
  close $report
  return [lsort -unique $nets]
}

# Checks, views and timing, mended with spare buffers
# An endpoint of the fix short of the routed hold margin at any corner gets a free spare buffer in
# front of it, nearest to it in a bank in use. A fix net over a slew, load or fanout limit gets one
# halfway between its driver and its loads, which then take their signal from it. Each round is
# routed and timed again.
set spare_buffers 0
for {set round 1} {1} {incr round} {
  set antenna_count [check_antennas -report_file [file join $report_dir antennas.rpt]]
  drt::check_drc -output_file [file join $report_dir drc.rpt]
  set drc_count 0
  set report [open [file join $report_dir drc.rpt]]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr drc_count
    }
  }
  close $report
  check_cells

  # Sign-off views
  # They are written before extraction, which drops the router's patches.
  save_stage

  extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) $extraction_rules]
  set spef [file join $stage_dir $design.spef]
  write_spef $spef
  read_spef $spef

  set early {}
  foreach pin [fix_endpoints] {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack < $routed_hold_margin} {
      lappend early [list $pin $slack]
    }
  }
  set weak [fix_violators]
  foreach corner $timing_corners {
    puts [format "Round %d, %s: setup WNS %.3f ns, hold WNS %.3f ns" $round $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts "Round $round: [llength $early] fix endpoints short of hold, [llength $weak] fix nets over a limit"
  if {[llength $early] == 0 && [llength $weak] == 0} {
    break
  }
  if {$round > 3} {
    puts "Warning: left short of hold: [join [lmap item $early {lindex $item 0}] {, }]"
    puts "Warning: left over a limit: [join [lmap net $weak {plain [$net getName]}] {, }]"
    break
  }

  global_route -start_incremental
  set first_touched [llength $touched]
  foreach item $early {
    lassign $item pin slack
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[find_object Inst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    set buffer [nearest_spare [spare_master buf] [list [place_of [$iterm getInst]]]]
    set buffered [new_net eco_buffer_[incr spare_buffers]]
    join_net $iterm $buffered
    join_net [$buffer findITerm A] $net
    join_net [$buffer findITerm X] $buffered
    dict set used [$buffer getName] [list buffer "hold delay before $pin"]
    puts [format "Hold: %s (%.3f ns) behind %s" $pin $slack [$buffer getName]]
  }
  foreach net $weak {
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      incr sum_x [lindex [place_of [$load getInst]] 0]
      incr sum_y [lindex [place_of [$load getInst]] 1]
    }
    if {$driver eq "NULL"} {
      lassign [lindex [net_places $net] end] x y
    } else {
      lassign [place_of [$driver getInst]] x y
    }
    set middle [list [expr {($x + $sum_x / [llength $loads]) / 2}] [expr {($y + $sum_y / [llength $loads]) / 2}]]
    set buffer [nearest_spare [spare_master buf] [list $middle] 0]
    set buffered [new_net eco_buffer_[incr spare_buffers]]
    foreach load $loads {
      join_net $load $buffered
    }
    join_net [$buffer findITerm A] $net
    join_net [$buffer findITerm X] $buffered
    dict set used [$buffer getName] [list buffer "drive on [plain [$net getName]]"]
    puts "Drive: [plain [$net getName]] through [$buffer getName]"
  }
  set nets [lrange $touched $first_touched end]
  check_nets $nets
  reroute $nets
  repair_fix_antennas
}
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  puts "Warning: the fix misses timing, see [file join $report_dir fix_paths_*.rpt]"
}

# Results
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set summary [open [file join $report_dir final.rpt] w]
puts $summary "cells $cell_count"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "router_violations $drc_count"
puts $summary "antenna_violations $antenna_count"
foreach corner $timing_corners {
  puts $summary [format "setup_wns_ns_%s %.3f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_ns_%s %.3f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_ns_%s %.3f" $corner [worst_slack -min -corner $corner]]
  puts $summary [format "hold_tns_ns_%s %.3f" $corner [total_negative_slack -min -corner $corner]]
}
close $summary

foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded > [file join $report_dir setup_$corner.rpt]
  report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded > [file join $report_dir hold_$corner.rpt]
  report_clock_latency -corner $corner > [file join $report_dir clock_latency_$corner.rpt]
  report_clock_skew -corner $corner > [file join $report_dir clock_skew_$corner.rpt]
}

# Paths of the fix: through every used spare's inputs and out of the new flops, at each corner
set flop_clocks {}
foreach name [lsort [dict keys $used]] {
  if {[[[$block findInst $name] getMaster] getName] eq $flop_master} {
    lappend flop_clocks [plain $name]/CLK
  }
}
# The timer stops with an error on an empty pin list, so a fix without spare inputs or without
# flops leaves the matching reports out.
set fix_pins [fix_inputs]
foreach corner $timing_corners {
  set file [file join $report_dir fix_paths_$corner.rpt]
  close [open $file w]
  foreach delay {max min} {
    if {[llength $fix_pins] > 0} {
      report_checks -corner $corner -path_delay $delay -through [get_pins $fix_pins] -group_path_count 100 \
        -endpoint_path_count 1 -format end >> $file
    }
    if {[llength $flop_clocks] > 0} {
      report_checks -corner $corner -path_delay $delay -from [get_pins $flop_clocks] -group_path_count 100 \
        -endpoint_path_count 1 -format end >> $file
    }
    if {[llength $fix_pins] > 0} {
      report_checks -corner $corner -path_delay $delay -through [get_pins $fix_pins] -group_path_count 3 \
        -format full_clock_expanded >> $file
    }
  }
}

# Tables for the fix's report
# Each used spare with its role and every pin's net, each pin moved, and each touched net with its
# routed length.
set table [open [file join $report_dir eco_spares.tsv] w]
puts $table "# Generated by flow/eco.tcl: used spares (instance, master, bank, role, function, pins)"
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [plain [$net getName]]}]"
    }
  }
  lassign [dict get $used $name] role function
  puts $table [join [list $name [[$inst getMaster] getName] [dict get $bank_of $name] $role $function \
    [join $pins " "]] "\t"]
}
close $table

set table [open [file join $report_dir eco_edits.tsv] w]
puts $table "# Generated by flow/eco.tcl: pins moved (instance, pin, old net, new net)"
foreach edit $edits {
  puts $table [join [lmap field $edit {plain $field}] "\t"]
}
close $table

set table [open [file join $report_dir eco_nets.tsv] w]
puts $table "# Generated by flow/eco.tcl: nets of the fix (net, new or base, loads, routed length in um)"
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lsort -unique $touched]] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
  puts $table [join [list [plain [$net getName]] [expr {$net in $new_nets ? "new" : "base"}] [load_count $net] \
    [format %.1f $length]] "\t"]
}
close $table

set table [open [file join $report_dir eco_clocks.tsv] w]
puts $table "# Generated by flow/eco.tcl: clock of each bank's spare flops\
  (bank, net joined, root, distance um, free or split)"
dict for {bank join} $clock_joins {
  puts $table [join [list $bank {*}$join] "\t"]
}
close $table

set summary [open [file join $report_dir final.rpt]]
puts [read $summary]
close $summary
