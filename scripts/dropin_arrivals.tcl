# Mean clock arrival at the registers of the routed block, at one corner in func mode

set design $::env(DESIGN)
set corner $::env(DROPIN_CORNER)
set library_dir $::env(DROPIN_LIBS)
set netlist $::env(DROPIN_NETLIST)
set spef $::env(DROPIN_SPEF)
set clocks {pix_clk hclk}

# The constraints read the aged derate from the kit, and would fall back to build/kit without this
if {![info exists ::env(KIT_DIR)]} {
  error "KIT_DIR names no kit"
}
if {$corner ni {slow_1p08V_125C slow_1p08V_125C_aged typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m40C_aged}} {
  error "unknown corner $corner"
}

# Libraries of the corner
# An aged corner reads the fresh libraries, to which the constraints add the aged derate, as in sign-off.
# The kit ships SRAM fast views only at -55 C, and they serve the fast corners.
set fresh_corner [regsub {_aged$} $corner ""]
set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $fresh_corner]
set libraries [list [file join $library_dir sg13g2_stdcell_$fresh_corner.lib]]
set macro_libraries [lsort [glob -nocomplain -directory $library_dir RM_IHPSG13_*_$macro_corner.lib]]
if {![llength $macro_libraries]} {
  error "$library_dir has no SRAM library for $macro_corner"
}
foreach library [concat $libraries $macro_libraries] {
  if {![file readable $library]} {
    error "$library is missing"
  }
  read_liberty $library
}
set_cmd_units -time ns

# Design and parasitics
foreach path [list $netlist $spef] {
  if {![file readable $path]} {
    error "$path is missing"
  }
}
read_verilog $netlist
link_design $design
set unlinked {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances have no library cell, first [lindex $unlinked 0]"
}
read_spef $spef

# Constraints
# The mode and corner come from the environment, and the clocks are propagated once the tree is built
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Parasitics of every driven net
# Unused inputs and the unconnected outputs of spare cells and SRAMs have no wire, so only a driver
# with a load counts.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $annotation] "\n"]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
  error "unexpected annotation report: [lindex $lines 0]"
}
set partial ""
set loaded {}
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} {
    if {$partial != 0} {
      error "$partial drivers are partly without parasitics in $spef"
    }
    continue
  }
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set own 1
  } else {
    set net [get_nets -quiet $name]
    set own 0
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > $own} {
    lappend loaded $name
  }
}
if {$partial eq ""} {
  error "the annotation report gives no count of partly annotated drivers"
}
if {[llength $loaded]} {
  error "[llength $loaded] drivers with loads have no parasitics in $spef, first [lindex $loaded 0]"
}

# Arrivals
foreach clock $clocks {
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} {
    error "$clock reaches no register through a propagated tree"
  }
  puts [format "arrival %s %s %.4f" $clock $corner $mean]
}
