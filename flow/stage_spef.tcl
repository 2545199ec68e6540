# Parasitics of a global-routed stage as the router estimates them, for power ahead of extraction

source [file join [file dirname [info script]] common.tcl]

read_db [file join $::env(BUILD_DIR) $::env(PREVIOUS) $design.odb]
read_libraries
set ::clock_tree_built 1
read_timing
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
estimate_parasitics -global_routing -spef_file [file join $stage_dir $design.spef]
file copy -force [file join $::env(BUILD_DIR) $::env(PREVIOUS) $design.v] [file join $stage_dir $design.v]
