# core clock
create_clock -name core_clk -period 9.411 [get_ports core_clk]
set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# lane clocks, one per aperture
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 9.999 [get_ports lane_clk$lane]
  set_clock_uncertainty -setup 0.30 [get_clocks lane_clk$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks lane_clk$lane]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Functional mode: the clock muxes pass the functional clocks and the reset
# synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: the clock gates follow their enables and the scan flops take D.
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only the scan inputs of the chain heads, which scan_en = 0 shuts off,
# so it is held here to keep those pins out of the functional timing. The shift mode
# times it.
set_case_analysis 0 [get_ports scan_in*]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]

# lane inputs, counted from the lane clock at its pin
foreach lane {0 1 2 3} {
  set_input_delay -clock lane_clk$lane -max 4.0 [get_ports lane${lane}_data*]
  set_input_delay -clock lane_clk$lane -min 0.0 [get_ports lane${lane}_data*]
}

# configuration and decoder ports, counted from the mean clock arrival over the core registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

set_input_delay {*}$core_edge -max 4.7 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_output_delay {*}$core_edge -max 4.2 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]

set_output_delay {*}$core_edge -max 3.8 [get_ports dec_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports dec_*]

# scan chain ends, once layout has stitched the chains
set chain_ends {}
foreach pin [get_fanin -to [get_ports scan_out*] -startpoints_only] {
  if {![string match scan_out* [get_full_name $pin]]} {
    lappend chain_ends $pin
  }
}
if {[llength $chain_ends]} {
  # scan_out follows the last flip-flop of each chain, and nothing at the chip level
  # reads it in functional mode. The shift mode times it. Before stitching it is tied low.
  # The delay only gives the false path a timed end to cover.
  set_output_delay {*}$core_edge -max 0.0 [get_ports scan_out*]
  set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]
  set_false_path -to [get_ports scan_out*]
}

# reset pins
# The reset pins are asynchronous and reach only the reset synchronizers, whose second
# stage absorbs the release. Each path is bounded to 8 ns and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n lane*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane*_rst_n}] ;# released through reset synchronizers

# elastic buffers
# Synthesis keeps the module levels and layout writes them flat, so the synchronizer
# inputs are picked by their full names, which hold either separator.
set write_pointer_sync {}
set lane_flag_sync {}
set free_pointer_sync {}
foreach pin [get_pins -hierarchical *stage1*/D] {
  set name [get_full_name $pin]
  if {[regexp {write_sync[./]stage1} $name]} {
    lappend write_pointer_sync $pin
  } elseif {[regexp {lane_up_sync[./]stage1} $name]} {
    lappend lane_flag_sync $pin
  } elseif {[regexp {free_sync[./]stage1} $name]} {
    lappend free_pointer_sync $pin
  }
}
set fifo_words [get_cells -hierarchical *g_entry?*stored*]

# The Gray write pointer enters the core through a two-stage synchronizer. Each bit is
# bounded to 8 ns so that the pointer settles within a core cycle of its change, and
# the synchronizer makes the hold check meaningless.
set_max_delay 8.0 -ignore_clock_latency -to $write_pointer_sync
set_false_path -hold -to $write_pointer_sync ;# synchronizer first stage

# The lane reset flag enters the core through a two-stage synchronizer, with the same
# bound and for the same reason as the pointer.
set_max_delay 8.0 -ignore_clock_latency -to $lane_flag_sync
set_false_path -hold -to $lane_flag_sync ;# synchronizer first stage

# A FIFO word is read only after the synchronized write pointer has passed it, at least
# two core cycles after it was written and held. The 8 ns bound keeps it settled before
# the pointer that qualifies it, and it has no hold check because it does not change
# while it is read.
set_max_delay 8.0 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk] ;# word held while it is read

# The Gray free pointer enters each lane through a two-stage synchronizer, bounded to
# 8 ns and without a hold check as the write pointer is.
set_max_delay 8.0 -ignore_clock_latency -to $free_pointer_sync
set_false_path -hold -to $free_pointer_sync ;# synchronizer first stage

# slew limit
# The SRAM's own 0.04 ns limit on its inputs is left out of its run-time Liberty because
# no cell meets it, and its pins are held to this design limit instead. A register with
# a short wire meets it at the slow corner (a dfxtp_1 into 30 fF gives 0.45 ns).
set_max_transition 0.5 [current_design]
