source flow/settings.tcl
set out $build_dir/route
file mkdir $out

define_corners slow fast
read_liberty -corner slow $lib_slow
read_liberty -corner slow $sram_lib
read_liberty -corner fast $lib_fast
read_liberty -corner fast $sram_lib
read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $layer_rc
set_wire_rc -signal -layer $wire_rc_signal
set_wire_rc -clock -layer $wire_rc_clock
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
set block [ord::get_db_block]

source flow/route_rules.tcl

global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose {*}$route_options

# repair on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
set test_pins [get_ports {test_mode scan_en scan_in*}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt -allow_congestion {*}$route_options

# antennas, on the SRAM pins too, whose run-time view gives their gate area
repair_antennas -ratio_margin $antenna_margin
check_placement

# detailed route
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_iterations -verbose 1
route_again $out/drc.rpt
reroute_violations $out/drc.rpt route
check_antennas -report_file $out/antenna.rpt

write_db $out/route.odb
write_def $out/route.def

# timing on the routes, at the slow corner's wires
extract_parasitics -ext_model_file $rc_rules_max
write_spef $out/route.spef
read_spef -corner slow $out/route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $out/endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out/endpoints.txt
report_design_area
