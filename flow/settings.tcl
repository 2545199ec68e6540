# Layout settings, by stage

# Timing views
set timing_corner slow_1p08V_125C_aged

# Floorplan
set core_utilization 53.0
set outline_aspect 2.0
set core_margin 10.0
set site CoreSite
set plan_min_core {2298 1102}

# Release 3.0's outline, frozen at its RTL freeze as the first synthesis of the banked line buffers
# gave it at 53% (releases 2.0 to 2.2 used 2694.24 x 1349.46 um, releases 1.0 to 1.2 2742.72 x 1375.92 um)
set frozen_outline {2684.16 1345.68}
set signal_layers {Metal1 Metal5}

# Tracks on the cells' own grid, which the kit's defaults miss
set tracks {
  Metal1    {0.0 0.48 0.0 0.42}
  Metal2    {0.0 0.48 0.0 0.42}
  Metal3    {0.0 0.48 0.0 0.42}
  Metal4    {0.0 0.48 0.0 0.42}
  Metal5    {0.0 0.48 0.0 0.42}
  TopMetal1 {1.46 2.28 1.46 2.28}
  TopMetal2 {2.0 4.0 2.0 4.0}
}

# Macros: wrapper instance, row, orientation
# Every SRAM has its signal pins on the bottom edge, so N faces them south and FS north. Bank 1 of
# each line buffer sits in the pair row, below its bank 0 and facing it across their shared channel.
set macro_plan {
  u_lb_hg.u_bank_0 north N
  u_lb_hg.u_bank_1 pair  FS
  u_lb_lg.u_bank_0 north N
  u_lb_lg.u_bank_1 pair  FS
  u_rt_0           north N
  u_fb_lg          east  N
  u_fb_ov          east  FS
  u_wb_0           south FS
  u_wb_1           south FS
  u_rt_1           south FS
}
set macro_cell_name u_mem
set macro_halo 40.0
set pin_edge_halo 10.0
set pin_channel 100.0
set side_gap 50.0
# The LG pair's lower bank stands beside the top of the fitter column, and the 50 um slot between
# them overflowed in Metal2 and Metal4 at global route (run banks-2), so that gap is a data channel.
set pair_side_gap 120.0
set data_channel 120.0
set pair_channel 120.0

# Rows stop this far from every macro, so that no rail, tap or filler meets its well and Metal1
# edge (M1.b, NW.b1 and NBL markers and Metal1 shorts in LVS with rows cut flush).
set row_cut_halo 4.0

# Pins, in bus order along each edge (west runs south to north, the others west to east)
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_depth 1.0

# Clock ports enter on the lower trunk layer of the west edge, so that the trunk starts at the pin
set clock_ports {pix_clk hclk}
set clock_pin_layer Metal5
set pins_north {rd_valid rd_capture rd_sol rd_eol rd_sof rd_eof rd_data}
set pins_south {px_valid px_sol px_eol px_sof px_eof px_data}
set pins_west {
  scan_in scan_out scan_en test_mode
  hresetn hclk hsel htrans hwrite hsize hburst hprot hmastlock hready haddr
  pix_rst_n pix_clk
  hwdata hreadyout hresp hrdata
}

# Scan
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set clock_gate_cells {sg13g2_slgcp_1}
set scan_chains {
  0 pix_clk
  1 pix_clk
  2 pix_clk
  3 pix_clk
  4 pix_clk
  5 pix_clk
  6 pix_clk
  7 hclk
}
set scan_column 20.0
set synchronizer_first_stage {\.meta(\[[0-9]+\])?(\$.*)?$}

# Power grid
set rail_width 0.44
set top1_width 2.2
set top1_pitch 75.6
set top1_offset 13.6
set top2_width 2.2
set top2_pitch 75.6
set top2_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 30.0
set macro_strap_offset 10.0

# Placement
set tie_cells {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set place_density 0.60
set dont_use_cells {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# Spare cells
# Banks of spares for metal-only fixes go in after global placement, one bank in each 200 um square
# that holds registers, at the register nearest their centre, and more banks where any register
# would still lie over 150 um from one. Every spare input is held by a tie cell, low but for the
# flops' reset, and the diodes stay unconnected.
set spare_prefix spare_
set spare_bank_pitch 200.0
set spare_reach 150.0
set spare_bank {
  inv     sg13g2_inv_2      2
  buf     sg13g2_buf_2      2
  nand2   sg13g2_nand2_1    2
  nor2    sg13g2_nor2_1     2
  and2    sg13g2_and2_1     1
  or2     sg13g2_or2_1      1
  xor2    sg13g2_xor2_1     1
  xnor2   sg13g2_xnor2_1    1
  mux2    sg13g2_mux2_1     1
  aoi21   sg13g2_a21oi_1    1
  oai21   sg13g2_o21ai_1    1
  flop    sg13g2_sdfrbpq_1  2
  clkgate sg13g2_slgcp_1    1
  clkbuf  sg13g2_buf_4      1
  diode   sg13g2_antennanp  2
}
set spare_open_kinds {diode}
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
set spare_bank_width 40.0

# Corners after placement
# Both are timed with the aged derate, which the constraints take from timing_corner.
set timing_corners {slow_1p08V_125C_aged fast_1p32V_m40C_aged}

# Clock tree
# The fanout limit of 8 in the cell library binds the clock tree as well.
set clock_cluster_size 8
set clock_max_skew 0.30
set clock_trunk_layers {Metal4 Metal5}
set clock_trunk_rule clock_2w2s
set clock_tree_masters {sg13g2_buf_* sg13g2_inv_*}
set clock_trunk_buffer sg13g2_buf_4

# Lead of each SRAM clock over the mean clock arrival at the registers that capture its read data.
# Release 2.0 clocked the macros 0.14 to 0.25 ns ahead, and its worst read missed 8.00 ns by 0.07 ns
# (run speed-1). A lead of 0.40 ns leaves about 0.2 ns on every read, and the inputs, with over 4 ns
# of setup to spare, lose the same.
set sram_clock_lead 0.40
set sram_clock_buffer sg13g2_buf_8
# Gates between a macro and its read register that the tap search follows (the line buffers' bank select)
set sram_select_depth 3

# Tree buffers sized down after the tree is built: clock, size, smaller size, and the most that the
# clock's mean arrival may move in all at the tree stage's estimate. Sign-off's extraction reads
# nearly three times the tree stage's move for pix_clk (8 ps became 22 ps in run power-4). Release
# 3.0 is a new integration whose arrivals are given anew, so pix_clk may move 30 ps, about 85 ps
# extracted, against +0.298 ns of setup at global route in run banks-2.
set clock_resize {
  pix_clk sg13g2_buf_16 sg13g2_buf_8 0.030
  hclk    sg13g2_buf_16 sg13g2_buf_8 0.020
  hclk    sg13g2_buf_8  sg13g2_buf_4 0.020
}
set clock_resize_step 0.002

set pin_access_rows 1
set macro_clearance 1.0

# Repair after the tree and on global routes
# Extraction reads hold on SRAM inputs up to 0.12 ns lower than the global-route estimate at the
# fast corner, so repairs keep 0.15 ns in hand.
set setup_margin 0.0
# Sign-off extracts 1.12 times the nominal wire capacitance at the slow corners, where the flow
# reads nominal wires, so electrical repair keeps 10% of slew and capacitance in hand.
set slew_margin 10
set cap_margin 10
set hold_margin 0.15

# Ports that the constraints hold constant in layout. The timer gives the nets behind a constant no
# slew, but sign-off holds them to the limits too, so electrical repair runs with these ports free.
set constant_ports {test_mode}

# Global route
# Routing capacity held back by layer, so that detailed routing finds room on the crowded lower
# layers. Metal2 gives up less than the 0.65 that suits most blocks, because the 50 um strip east
# of u_fb_lg carries most vertical wires that pass the east column, and it overflowed at 0.65.
# Metal4 and Metal5 carry the trunk's double-width wires, and the SRAM clock taps add ten long ones
# past the east column's west corners, where 0.15 overflowed by one to four tracks (run speed-2).
set route_layer_adjustments {
  Metal2 0.30
  Metal3 0.50
  Metal4 0.10
  Metal5 0.10
}
set diode_cell sg13g2_antennanp
set antenna_ratio_margin 10

# Detailed route
# It starts only from a global route without overflow and with setup and hold within the floor.
set route_slack_floor -0.10
set route_iterations 64
set routed_hold_margin 0.05

# Finish
# Plain fill only, since decap cells break the kit's Metal1 spacing rule.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules IHP_rcx_patterns.rules
