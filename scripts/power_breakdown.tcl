# Power of every instance of the routed netlist over one window, for scripts/power_breakdown.py

set corner typ_1p20V_25C

# Design and parasitics, as scripts/power.tcl reads them
foreach lib $::env(POWER_LIBS) {
  if {![string match *_${corner}.lib $lib]} {
    error "$lib is not a $corner view"
  }
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN)

set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(POWER_SPEF)

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Instances, largest first
report_power -instances [get_cells *] -digits 7 > $::env(POWER_INSTANCES)
