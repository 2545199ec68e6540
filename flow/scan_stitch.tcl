# Scan stitching by location, after global placement

source [file join [file dirname [info script]] common.tcl]

open_stage

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# Clock domains
# A flop's clock is traced back through gates and buffers to its port.
proc clock_port {net} {
  global clock_of_net
  set path {}
  while {$net ne "NULL"} {
    if {[info exists clock_of_net($net)]} {
      set port $clock_of_net($net)
      break
    }
    lappend path $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port ""
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::clock_gate_cells $master] >= 0} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [input_pins $inst]] == 1} {
      set net [[lindex [input_pins $inst] 0] getNet]
    } else {
      set port ""
      break
    }
  }
  foreach visited $path {
    set clock_of_net($visited) $port
  }
  return $port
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

# Spare flops stay out of the chains
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend flops $port $inst
  set domain($inst) $port
}

# Chain ends
# A chain must not end on the first stage of a synchronizer, nor on a flop that already drives a
# port. First stages are known by name, or by a data input straight from another clock's flop
# or from a tie cell.
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[llength [input_pins $source]] == 1 && [[$source getMaster] getName] ni $::scan_masters} {
      set net [[lindex [input_pins $source] 0] getNet]
      continue
    }
    return $source
  }
  return ""
}

proc may_end_chain {inst} {
  if {[regexp $::synchronizer_first_stage [string map {\\ {}} [$inst getName]]]} {
    return 0
  }
  set q [[$inst findITerm Q] getNet]
  if {$q ne "NULL" && [llength [$q getBTerms]] > 0} {
    return 0
  }
  set source [data_source $inst]
  if {$source eq ""} {
    return 1
  }
  set master [[$source getMaster] getName]
  if {[llength [input_pins $source]] == 0} {
    return 0
  }
  if {$master in $::scan_masters && $::domain($source) ne $::domain($inst)} {
    return 0
  }
  return 1
}

# Order by location
# Each chain takes a band of rows. It runs east through the lower half of its band and back west
# through the upper half, in columns that alternate up and down, so both ends lie near the west
# edge where the scan ports are.
proc serpentine {insts eastward} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int([microns $x] / $::scan_column)}]
    if {!$eastward} {
      set column [expr {-$column}]
    }
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $inst]
  }
  set ordered {}
  foreach item [lsort -command compare_columns $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc compare_columns {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return 0
}

proc by_height {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 1] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

set chains [dict create]
foreach clock [lsort -unique [dict values $scan_chains]] {
  set indexes {}
  dict for {index chain_clock} $scan_chains {
    if {$chain_clock eq $clock} {
      lappend indexes $index
    }
  }
  if {![dict exists $flops $clock]} {
    error "no flop on $clock"
  }
  set members [by_height [dict get $flops $clock]]
  set count [llength $members]
  set bands [llength $indexes]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set band_members [lrange $members $first $last]
    set half [expr {[llength $band_members] / 2}]
    set order [concat \
      [serpentine [lrange $band_members 0 [expr {$half - 1}]] 1] \
      [serpentine [lrange $band_members $half end] 0]]
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && ![may_end_chain [lindex $order $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "no flop may end chain [lindex $indexes $band]"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    dict set chains [lindex $indexes $band] $order
  }
}
dict for {clock members} $flops {
  if {$clock ni [dict values $scan_chains]} {
    error "[llength $members] flops on $clock have no chain"
  }
}

# Stitching
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set report [open [file join $report_dir scan_chains.rpt] w]
puts $report [format "%-6s %-8s %6s  %-40s %s" chain clock flops first last]
dict for {index order} [lsort -stride 2 -integer -index 0 $chains] {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $order {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set previous [output_net $inst Q]
  }

  # The port leaves its tie cell for the last flop
  set old [$scan_out getNet]
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts $report [format "%-6d %-8s %6d  %-40s %s" $index [dict get $scan_chains $index] \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report "spare flops outside the chains: $spare_flops"
close $report

set orders [open [file join $report_dir scan_chains.txt] w]
dict for {index order} [lsort -stride 2 -integer -index 0 $chains] {
  foreach inst $order {
    puts $orders "$index [$inst getName]"
  }
}
close $orders

set report [open [file join $report_dir scan_chains.rpt]]
puts [read $report]
close $report

check_design

save_stage
