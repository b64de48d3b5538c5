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
# Utilization is a ceiling in every fence and in the open centre.
set utilization 0.55
set aspect_limits {1.8 2.2}
set die_area_limit 5750000.0
set core_margin 10.0
set macro_edge_margin 20.0
set macro_halo 10.0
# Gap between the macros of an edge row: the halos, and between them the vertical tracks
# for the pins that enter there and the macros' control and tie-off wires.
set macro_gap 24.2
set macro_columns 5

# Cell area grows after synthesis by the scan twins, which are counted exactly, and by port
# buffers, the scan enable tree and repair, which the growth covers. Measured on a full
# placement, the lane strips, mostly flops, grew 8% and the rest 11%. Taps and end caps
# take 2% of every row.
set placement_growth {lanes 1.08 open 1.11}
set physical_share 0.02

# Once the fences are dropped after placement, the clock trees and the hold and repair
# buffers add to the regions again, most where the trees end. The factors bring each
# region's demand up to the cell area that routed layouts held there against its netlist
# (lane strips 1.24 to 1.27, output up to 1.40), so that it ends within the ceiling. The
# read strips keep their fences through the repairs, so their late cells stand beside them.
set tree_growth {lane* 1.17 read* 1.18 output 1.25}

set tap_distance 14.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_master sky130_fd_sc_hd__decap_3

# floorplan: macros
# Five macros along the north edge and five along the south edge face their port-0 data
# pins into the centre, and a pair at the east end of the centre faces them south. The read
# select chains of the RTL run 0 to 3 along the north row, 4 to 7 from the south-east
# corner through the pair to the north-east corner, and 8 to 11 along the south row, so that
# two chains end in the strip above the pair beside the output registers and the third
# crosses to them through the open centre. Chains that crossed the pair itself, with the
# pair facing both strips, overflowed its gap and detoured 2 mm round it.
set sram_pattern {\.g_branch\[([0-9]+)\]\.}
set macro_places {
  0 {north 0 R0}   1 {north 1 R0}   2 {north 2 R0}   3 {north 3 R0}   7 {north 4 R0}
  6 {middle 3 R0}  5 {middle 4 R0}
  8 {south 0 MX}   9 {south 1 MX}  10 {south 2 MX}  11 {south 3 MX}   4 {south 4 MX}
}
set middle_pair_west 6
# The pair's own gap carries the east macro's port-0 controls, the west macro's tie-offs
# and the trees between the strips. At the edge rows' 24.2 um the centre's east end was
# the narrower and the routed design missed setup by 0.42 ns (layout-51, against +0.03 ns).
set middle_pair_gap 70.0

# floorplan: placement regions, first match wins
set region_members {
  lane0     {^(u_receive\.g_lane|g_lane_clock|g_lane_reset)\[0\]\.}
  lane1     {^(u_receive\.g_lane|g_lane_clock|g_lane_reset)\[1\]\.}
  lane2     {^(u_receive\.g_lane|g_lane_clock|g_lane_reset)\[2\]\.}
  lane3     {^(u_receive\.g_lane|g_lane_clock|g_lane_reset)\[3\]\.}
  output    {^u_output\.}
}
# Lane blocks, west then east in the north half, then in the south half. The gain loops,
# pilot energy, combiner, deskew, configuration, demapper and deinterleaver control have no
# fence: they follow their wires in the open centre east of the lane blocks.
set lane_regions {lane0 lane1 lane2 lane3}

# cells of no unit (top level and the receive and combine levels) follow their neighbours
set glue_pattern {^((u_receive|u_combine)\.)?[^.]+$}
set glue_fanout 32

# each branch's read strip: its read register, select flags and OR stage
set read_register_pattern {^u_deinterleaver\.g_branch\[([0-9]+)\]\.strip\.}
set read_word_pattern {\.strip\.read_word\[}
set read_register_pad 6.0
# Each branch's address and control registers join its read strip, so that they stand near
# the macro's pins. Left open, they followed the commutator to the centre's east end, 2.1 mm
# from branch 0. The pointer bits of all branches form one flat vector, 9 to a branch.

# A fence is never narrower than this, so that the widest scan flip-flop (about 20 um)
# always finds a place in it.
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
# The core clock root stands below this gap of the north row, counted from the west.
set clock_root_gap 1
# The routed database's clock muxes grow to this cell in the last repairs (flow/eco.tcl).
set clock_mux_routed_cell sky130_fd_sc_hd__mux2_8
set clock_gate_cells {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__dlclkp_4}
set sync_first_stage {\.stage1(\[[0-9]+\])?(\$|$)}
set scan_enable_buffer sky130_fd_sc_hd__buf_8
set scan_enable_fanout 24
set reset_tree_buffer sky130_fd_sc_hd__buf_8
set reset_tree_fanout 24
set reset_tree_trunk_buffer sky130_fd_sc_hd__buf_16
set reset_tree_split_gap 100.0

# placement
# just over the fill of every region, so the cells of no fence spread over the open centre
set place_density 0.70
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
# The trees are built from full-size cells alone: on layout-70 the core tree's second and
# third levels were drive-8 inverters, and without the drive-8 cells the tree stage put
# the core tree's latency at 2.75 to 2.78 ns where it had been 3.36 to 3.43 ns (layout-71).
set clock_buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_skew_aim 0
# Sinks per leaf cluster. The default gave about 25 and a tree one level deeper. The tree
# builder's depth jumps with the number of clusters: on layout-85's placement the core tree
# had 11 levels and 3.29 to 3.34 ns of latency at 48, 10 at 44 and 50, and 9 levels and 2.85
# to 2.88 ns at 46, with about the same largest slew at a register (181 and 184 ps).
set clock_sink_cluster 46
# Non-default rules on every level but the leaves: on the netlist of df6298f the routed
# core tree then ended 0.11 ns earlier at its late end, with 0.05 ns less skew, than with
# rules on the upper half only.
set clock_ndr full
# A lane multiplexer farther than test_feed_reach from test_clk's port buffer (Manhattan,
# um) takes its test input from a buffer on the pin's net, with an inverter pair half way.
# On one wire of 1.62 mm lane 0's multiplexer saw a rising slew of 0.463 ns on the routes
# of layout-74, and the pin's net 0.476 ns with all four lane buffers on it, against the
# 0.5 ns limit. One nearer than test_feed_near takes it from a buffer on the pin's net
# alone; those in between from an inverter of their own behind an inverter on the port
# buffer's output (flow/cts.tcl gives the figures).
set test_feed_reach 1400
set test_feed_near 800
# drive of the copy of a leaf's parent that feeds a macro's clock copy
set macro_feed_drive 4
# slew aim on the routed clock nets above the registers, in the flow's extraction
set clock_net_slew 0.35

set hold_margin 0.05
# Setup repair before the last stage aims this far beyond zero, since the routed and
# extracted wires take back 0.4 to 0.8 ns on the paths that cross the lane blocks and the
# strips' mouths.
set setup_margin 0.3
# evening out the routed trees, on the extracted wires. The slew aim is that of the built
# trees at the slow corner: an aim of 0.4 ns let clock pins reach 0.29 ns there and 0.19 ns
# at the typical corner in the flow's extraction (168 ps in sign-off's), over the 150 ps that
# sign-off allows at clock pins (layout-22).
set clock_even_slew 0.2
set clock_even_skew 0.3
set clock_even_rounds 3
# most rounds of the last repairs on the routed design
set eco_rounds 8
# Sign-off read 15 repaired signal pins at up to 0.511 ns that the flow had read under 0.5 ns
# (layout-22), and an antenna buffer's input at 0.504 ns that the flow had read under 0.47 ns
# (layout-80), so the last repairs work to a slew limit well below the specification's 0.5 ns.
set eco_max_slew 0.46
set slew_limit 0.5
# Sign-off allows 150 ps at register clock pins at the typical corner, and read up to 3 ps
# more there than the flow's extraction (layout-53).
set clock_pin_slew_typical 0.14
# margin kept on the scan inputs' shift hold
set scan_hold_margin 0.3
set scan_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set tie_padding 1

# global route
# met1 loses most to the rails and the vias down to the cells' pins. met4 has no pins, so
# the long north-south wires through the gaps go there.
set route_adjustment {met1 0.5 met2 0.3 met3 0.2 met4 0.1}

# detailed route and extraction
set port_buffer sky130_fd_sc_hd__buf_2
set antenna_margin 30
set route_iterations 64
set route_calls 4
set rc_rules_max $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_min $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set rc_rules_nom $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set lib_typical $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# fill; the netlist leaves out the cells that have no function
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set physical_only {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*}

# floorplan check
# Repair adds buffers unevenly, most at the small fences whose nets leave them, so each
# region is held within 5 points of the target.
set utilization_tolerance 0.05
# the whole core less macros and halos, on a layout with its clock trees
set utilization_overall_tolerance 0.03

# the router's own options and steps, from the tools' hooks; without them every script
# runs on OpenROAD's commands alone
set clock_tree_options {}
set setup_repair_options {}
set route_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
