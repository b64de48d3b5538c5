set top nadir_demod
set build_dir build/$top

# kit
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set track_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set lib_slow $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site unithd
set row_height 2.72
set site_width 0.46

# run-time copies of the macro views
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef build/views/$sram_master.lef
set sram_lib build/views/${sram_master}_TT_1p8V_25C.lib

set dont_use {
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__macro_*
}

set sdc_func constraints/$top.func.sdc

# floorplan: outline
# Utilization is a ceiling in every region. The bands are sized by their wires, so the
# design as a whole stays below it.
set utilization 0.55
set aspect_limits {1.8 2.2}
set core_margin 10.0
set macro_edge_margin 20.0
set macro_halo 10.0
# Channels between the macro columns, from west to east, sized for the wires that cross
# between the bands at 80% of the 2.5 vertical tracks per um that met2 and met4 leave after
# the route adjustments. The first carries the corrected slots, weights and pilot sums of
# lanes 2 and 3 to the combiner, about 270 wires with the deinterleaver's, the middle one
# the core clock and the south row's address, write and read data, and the last only tie-offs.
set macro_gaps_x {140.0 100.0 60.0}
set macro_columns 4
set macro_rows 3

# Cell area grows after synthesis by the scan twins, which are counted exactly, and by port
# buffers, the scan enable tree and repair, which the growth covers. Measured on a full
# placement, the west region, mostly flops, grew 8% and the bands 11%. Taps and end caps
# take 2% of every row.
set placement_growth {west 1.08 bands 1.11}
set physical_share 0.02

# Once the fences are dropped after placement, the clock trees and the hold and repair
# buffers add to the regions again, most where the trees end. The factors bring each
# region's demand up to the cell area that routed layouts held there against its netlist
# (lane strips 1.24 to 1.27, cfg 1.21, output up to 1.40, the gain fences of no lower
# ceiling 1.18), so that it ends within the ceiling. The read strips keep their fences
# through the repairs, so their late cells stand beside them. Without, a strip ended at up to
# 67% (layout-26), and a larger strip (a factor of 1.6) made the core tree 0.26 ns later at
# its late end (layout-21).
set tree_growth {lane* 1.17 cfg 1.17 deskew 1.17 read* 1.18 output 1.25 gain0 1.06 gain2 1.06}

set tap_distance 14.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_master sky130_fd_sc_hd__decap_3

# floorplan: macros
# branch j sits in row j / 4 (north first) and column j % 4 (west first); every row faces
# its port-0 data pins into the band below (north row) or above (middle and south rows)
set sram_pattern {\.g_branch\[([0-9]+)\]\.}
set macro_row_orient {R0 MX MX}
set macro_row_band {1 1 2}

# floorplan: placement regions, first match wins
set region_members {
  cfg       {^u_cfg\.}
  deskew    {^u_receive\.(deskew|timing)\.}
  lane0     {^(u_receive\.g_lane|g_lane_clock|g_lane_reset)\[0\]\.}
  lane1     {^(u_receive\.g_lane|g_lane_clock|g_lane_reset)\[1\]\.}
  lane2     {^(u_receive\.g_lane|g_lane_clock|g_lane_reset)\[2\]\.}
  lane3     {^(u_receive\.g_lane|g_lane_clock|g_lane_reset)\[3\]\.}
  gain0     {^u_combine\.g_lane\[0\]\.}
  gain1     {^u_combine\.g_lane\[1\]\.}
  gain2     {^u_combine\.g_lane\[2\]\.}
  gain3     {^u_combine\.g_lane\[3\]\.}
  combine   {^u_combine\.(u_combiner|u_divider)\.}
  output    {^u_output\.}
}
set west_order {cfg lane0 lane1 deskew lane2 lane3}
set west_centre deskew
# Each lane's gain loop and pilot energy is a box of its own at the west end of its band, so
# that its logic stays compact. The combiner follows in band 1, and lanes 2 and 3 reach it
# through the first channel. The demapper and the deinterleaver control have no fence.
set band_spans {1 {gain0 gain1 combine} 2 {gain2 gain3}}

# floorplan: band heights
# A band is as tall as its cells need, or as its wires need where that is more. The count is
# the most nets across any north-south cut of the band, from the global route of the placed
# design, and they may fill 80% of the horizontal tracks that met1 and met3 leave after the
# route adjustments. The gain loops and the combiner set it: their wires run along the band,
# so their use of those tracks falls with the band's height and not with a lower fill.
set band_crossings {1 780 2 600}
set track_usage 0.8

# At those heights the wires left over after the clock tree lay in the combiner's fence and
# in the second gain fence of each band, which also carries the first one's outputs and the
# read data of the west macros. These fences are filled to a lower ceiling so that their
# wires have room, in band length that is otherwise left nearly empty.
set wire_bound_utilization {gain1 0.50 gain3 0.50 combine 0.42}

# cells of no unit (top level and the receive and combine levels) follow their neighbours
set glue_pattern {^((u_receive|u_combine)\.)?[^.]+$}
set glue_fanout 32

# each branch's read strip: its read register, select flags and OR stage
set read_register_pattern {^u_deinterleaver\.g_branch\[([0-9]+)\]\.strip\.}
set read_word_pattern {\.strip\.read_word\[}
set read_register_pad 6.0

# A span is never narrower than this, so that the widest scan flip-flop (about 20 um)
# always finds a place in it; the output registers' span came to 19.8 um by their area.
set span_min_width 30.0

# floorplan: pins
set pin_order_file flow/pin_order.txt
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_pitch_tracks 4

# power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set strap_met4 {width 1.6 pitch 27.6 offset 13.8}
set strap_met5 {width 1.6 pitch 27.2 offset 13.6}

# scan
set scan_twin {^sky130_fd_sc_hd__(e?df)}
set scan_enable_port scan_en
set scan_chains {lane_clk0 2 lane_clk1 2 lane_clk2 2 lane_clk3 2 core_clk 8}
set scan_column 50.0
set clock_mux_cell sky130_fd_sc_hd__mux2_4
# The core clock root: the channel it stands in, counted from the west, and whether it
# stands at the middle of the middle macro row or at the top of band 1.
set clock_root_channel 0
set clock_root_place middle_row
# The routed database's clock muxes grow to this cell in the last repairs (flow/eco.tcl).
set clock_mux_routed_cell sky130_fd_sc_hd__mux2_8
set clock_gate_cells {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__dlclkp_4}
set sync_first_stage {\.stage1(\[[0-9]+\])?(\$|$)}
set scan_enable_buffer sky130_fd_sc_hd__buf_8
set scan_enable_fanout 24

# placement
# just over the fill of every region, so the cells of no fence spread over both bands
set place_density 0.56
# new cells join a fence up to the upper bound of the floorplan check
set join_fill_limit 0.60
# The read strips take only the cells that placement adds, and repair later resizes their
# own, so new cells join them only to this.
set read_join_fill_limit 0.45
set join_reach 30.0
set signal_layers {met1 met4}
set clock_layers {met3 met4}
# Wire estimates take the platform's layer values, fitted to extraction. The technology
# LEF's own left the clock trees 1.2 ns short of their extracted insertion.
set layer_rc $platform/setRC.tcl
set wire_rc_signal met2
set wire_rc_clock met3

# clock tree
# No skew on purpose, so that repair keeps the trees as built. Skew spent on setup had
# pushed the late end of the core tree out by 0.3 ns.
set lib_fast $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_skew_aim 0
# Non-default rules on every level but the leaves: on the netlist of df6298f the routed
# core tree then ended 0.11 ns earlier at its late end, with 0.05 ns less skew, than with
# rules on the upper half only.
set clock_ndr full
# drive of the copy of a leaf's parent that feeds a macro's clock copy
set macro_feed_drive 4
# slew aim on the routed clock nets above the registers, in the flow's extraction
set clock_net_slew 0.35

set hold_margin 0.05
# evening out the routed trees, on the extracted wires. The slew aim is that of the built
# trees at the slow corner: an aim of 0.4 ns let clock pins reach 0.29 ns there and 0.19 ns
# at the typical corner in the flow's extraction (168 ps in sign-off's), over the 150 ps that
# sign-off allows at clock pins (layout-22).
set clock_even_slew 0.2
set clock_even_skew 0.3
set clock_even_rounds 3
# most rounds of the last repairs on the routed design
set eco_rounds 5
# Sign-off read 15 repaired signal pins at up to 0.511 ns that the flow had read under 0.5 ns
# (layout-22), so the last repairs work to a slew limit below the specification's 0.5 ns.
set eco_max_slew 0.47
# margin kept on the scan inputs' shift hold
set scan_hold_margin 0.3
set scan_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set tie_padding 1

# global route
# met1 loses most to the rails and the vias down to the cells' pins. met4 has no pins, so
# the channels' long north-south wires go there.
set route_adjustment {met1 0.5 met2 0.3 met3 0.2 met4 0.1}

# detailed route and extraction
set port_buffer sky130_fd_sc_hd__buf_2
set antenna_margin 30
set route_iterations 64
set rc_rules_max $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_min $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# fill; the netlist leaves out the cells that have no function
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set physical_only {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*}

# floorplan check
# Repair adds buffers unevenly, most at the small fences whose nets leave them, so each
# region is held within 5 points of the target.
set utilization_tolerance 0.05
