# hdr_merge timing constraints for the func and shift modes

# Mode and corner
# Sign-off names the mode and corner. Synthesis and layout leave the mode unset and get the func
# clocks with scan_en free, so that hold is also repaired on the shift paths.
set mode ""
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {"" func shift}} {
  error "unknown mode $mode"
}

set corner slow_1p08V_125C_aged
if {[info exists ::SIGNOFF_CORNER]} {
  set corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner $::env(SIGNOFF_CORNER)
}

# Synthesis reads the func clocks like layout, with one exception left out (see the pixel reset)
set synthesis [expr {[info exists ::env(SDC_SYNTHESIS)] && $::env(SDC_SYNTHESIS)}]

set kit_dir build/kit
if {[info exists ::env(KIT_DIR)]} {
  set kit_dir $::env(KIT_DIR)
}

# Clocks
if {$mode eq "shift"} {
  set pix_period 40.0
  set hclk_period 40.0
} else {
  set pix_period 8.00
  set hclk_period 20.0
}

# Synthesis, placement and the tree builder keep 8.70 ns, and the layout closes the last 0.70 ns from
# the clock tree on. Placement at 8.00 ns moved the units, and the tree over them then came out one
# level deeper (ten against nine, run speed-2). Half of the idle power is the ungated tree (run
# power-1), so a deeper tree costs power in every blanking cycle. Synthesis at 8.00 ns also grew the
# cell area by 3.3% (run speed-1).
set placement [expr {[info exists ::env(SDC_PLACEMENT)] && $::env(SDC_PLACEMENT)}]
if {$synthesis || $placement} {
  set pix_period 8.70
}

# The 115 MHz grade is timed on the same layout with the period given here
if {$mode ne "shift" && !$synthesis && !$placement && [info exists ::env(PIX_PERIOD_NS)]} {
  set pix_period $::env(PIX_PERIOD_NS)
}

create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
  # Functional mode holds scan and test mode off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode keeps the reset synchronizer and SRAM clocks in use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode selects the scan inputs of every flop
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode bypasses the reset synchronizer and stops the SRAM clocks
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Layout keeps test mode off, as it stays through a whole test, and leaves scan_en free
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# A session that reads the kit's aged libraries has the aging in their tables already
if {[string match *_aged $corner] && ![info exists ::aged_libraries]} {
  source $kit_dir/aged_derate.tcl
}

# Drive, load and transition
# A timing view for the parent is written without the driving cell, because the parent's own
# drivers come in front of the view and would otherwise count twice.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set hclk_outside [at_mean_arrival hclk]

if {$mode eq "shift"} {
  set readout_delay [expr {0.25 * $pix_period}]
  set merged_delay [expr {0.25 * $pix_period}]
  set ahb_delay [expr {0.25 * $hclk_period}]
} else {
  set readout_delay 3.5
  set merged_delay 3.9
  set ahb_delay 10.0
}

# Readout interface
set readout [get_ports rd_*]
set_input_delay {*}$pix_outside -max $readout_delay $readout
set_input_delay {*}$pix_outside -min 0.0 $readout

# Merged output
set merged [get_ports px_*]
set_output_delay {*}$pix_outside -max $merged_delay $merged
set_output_delay {*}$pix_outside -min 0.0 $merged

# AHB-Lite slave
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$hclk_outside -max $ahb_delay $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_delay $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Scan chains 0 to 6 on pix_clk, chain 7 on hclk
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set pix_test [get_ports {scan_en test_mode}]
set pix_test_delay [expr {0.25 * $pix_period}]
set_input_delay {*}$pix_outside -max $pix_test_delay [concat $pix_scan_in $pix_test]
set_input_delay {*}$pix_outside -min 0.0 [concat $pix_scan_in $pix_test]
set_output_delay {*}$pix_outside -max $pix_test_delay $pix_scan_out
set_output_delay {*}$pix_outside -min 0.0 $pix_scan_out

set hclk_test_delay [expr {0.25 * $hclk_period}]
set_input_delay {*}$hclk_outside -max $hclk_test_delay [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max $hclk_test_delay [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# Pixel reset
set crossing_bound [expr {min($pix_period, $hclk_period)}]

if {$mode eq "shift"} {
  set_input_delay {*}$pix_outside -max [expr {0.25 * $pix_period}] [get_ports pix_rst_n]
  set_input_delay {*}$pix_outside -min 0.0 [get_ports pix_rst_n]
} else {
  # The zero delay only keeps the timer from listing the port as unconstrained. The bound decides.
  set_input_delay -clock pix_clk 0.0 [get_ports pix_rst_n]
  # pix_rst_n asserts asynchronously into the reset synchronizer alone, so it is bounded, not budgeted.
  # Synthesis leaves the bound out. Its timer carries an exception on this port through the clear pin of
  # every register behind the reset, and each enable that such a register drives then stays a multiplexer
  # instead of becoming a clock gate.
  if {!$synthesis} {
    set_max_delay -ignore_clock_latency -from [get_ports pix_rst_n] $crossing_bound
  }
  if {$mode eq "func"} {
    # Reset assertion has no hold relation to pix_clk in functional mode
    set_false_path -hold -from [get_ports pix_rst_n]
  }
  # Layout keeps the removal check that shift mode times at the synchronizer, so that repair covers it
}

# Clock domain crossings
# Crossings between the asynchronous clocks are bounded to the shorter period, so that qualified data
# settles before the synchronized request or acknowledge that releases it
set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk] $crossing_bound
# Same bound from hclk to pix_clk
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pix_clk] $crossing_bound
# Two-flop synchronizers and held data make hold between the clocks meaningless
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
# Same reason from hclk to pix_clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
