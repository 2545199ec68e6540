# Scan swap: every flop becomes its scan twin, and the test enables join scan_en

source [file join [file dirname [info script]] common.tcl]

open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# A twin has two more pins, so the flop is made anew under its own name and joins the same nets.
# Scan data stays open until the chains are stitched.
set swapped 0
set spares 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spares
    continue
  }
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# Clock gates open in shift, but for those of the SRAMs, which the RTL holds shut in test mode
proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
      return 1
    }
  }
  return 0
}

set opened 0
set kept_shut 0
set freed_nets {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_gate_cells [[$inst getMaster] getName]] < 0
      || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [drives_macro $gated]} {
    incr kept_shut
    continue
  }
  set test_enable [$inst findITerm SCE]
  set old [$test_enable getNet]
  if {$old eq $scan_enable} {
    incr opened
    continue
  }
  if {$old ne "NULL"} {
    $test_enable disconnect
    lappend freed_nets $old
  }
  $test_enable connect $scan_enable
  incr opened
}

# Tie cells left without a load go
set removed 0
foreach net [lsort -unique $freed_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

puts "Scan swap: $swapped flops, $opened clock gates on $scan_enable_port, $kept_shut SRAM gates left shut, $removed tie cells removed, $spares spare cells left as they are"
report_design_area

save_stage
