# test clock, the only clock in shift
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.30 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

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

# Scan shift: every clock mux passes test_clk to its domain, and the reset synchronizers
# pass their pins straight through.
set_case_analysis 1 [get_ports test_mode]

# Scan shift: every clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset pin inactive during shift, so that no flip-flop is
# cleared while the chains move.
set_case_analysis 1 [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]

# tester ports, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tester_edge [at_mean_arrival test_clk]

# The scan budget gives the tester and the chip-level wiring 10 ns of the 40 ns period on
# each side, which leaves the block 30 ns for its first and last scan flops. The functional
# pins are held or ignored by the tester in shift, and take the same budget so that no
# port path is left untimed.
set shift_inputs [get_ports {scan_in* lane*_data* cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$tester_edge -max 10.0 $shift_inputs
set_input_delay {*}$tester_edge -min 0.0 $shift_inputs
set_output_delay {*}$tester_edge -max 10.0 [all_outputs]
set_output_delay {*}$tester_edge -min 0.0 [all_outputs]

# elastic buffers
# The synchronizer inputs and read registers are picked by their full names, which
# hold either separator.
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
set read_registers {}
foreach pin [get_pins -hierarchical *rd_data*/D] {
  if {[regexp {buffer[./]rd_data} [get_full_name $pin]]} {
    lappend read_registers $pin
  }
}
set fifo_words [get_cells -hierarchical *g_entry?*stored*]

# With scan_en = 1 every flip-flop takes its scan input, so the functional paths that
# cross between the lane and core trees capture nothing in shift. Their hold checks are
# left out, because delay cells on them would eat into the functional 8 ns bound and the
# Gray skew. Only the D pins are named, so the scan paths into the same flip-flops keep
# their hold checks.
# check-scan asserts that these flip-flops take their scan input at every shift edge
set_false_path -hold -to $write_pointer_sync
set_false_path -hold -to $lane_flag_sync ;# functional D pins, idle in shift
set_false_path -hold -to $free_pointer_sync ;# functional D pins, idle in shift
set_false_path -hold -from $fifo_words -to $read_registers ;# functional D pins, idle in shift

# slew limit
# The SRAM's own 0.04 ns limit on its inputs is left out of its run-time Liberty because
# no cell meets it, and its pins are held to this design limit instead. A register with
# a short wire meets it at the slow corner (a dfxtp_1 into 30 fF gives 0.45 ns).
set_max_transition 0.5 [current_design]
