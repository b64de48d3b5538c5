set top nadir_demod
set out build/nadir_demod/synth
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out

# the make include passes its thread count down
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# libraries, slow corner first for the units
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# wires from the technology, so no wire-load model is used
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__max.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Clock gates and clock muxes come only from the wrappers, so that the back end finds
# them by cell name. Delay cells are left to hold repair and scan flops to scan
# insertion. Enable flops are barred because their scan twin costs twice the delay of
# a flop and a mux.
set_dont_use {
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__macro_*
  sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__sdlclkp_*
  sky130_fd_sc_hd__mux2_4
  sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__dlygate4sd*
  sky130_fd_sc_hd__dlymetal6s*
  sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
}

# sources as design.json lists them
set handle [open design.json]
set design [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
  error "design.json has no file list"
}
set sources {}
foreach {quoted name} [regexp -all -inline {"([^"]+)"} $listed] {
  lappend sources $name
}
read_rtl -top $top -ignore_assertions {*}$sources

# Registers keep their RTL names and values: the gain copies are equal by design and
# must stay apart, and the equivalence checks pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cells grouped by module, written flat with their module paths
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# Wrapper cells stay as instantiated. An always-enabled clock gate would be removed otherwise.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__mux2_4"]

# Layout loses time that the estimate does not see (repair, detours, the derated tree),
# so the paths between registers are built with 5% beyond the SDC's derate.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages

# netlist and constraints for the flow
write_netlist -flat -paths $out/$top.v
file copy -force constraints/$top.func.sdc $out/$top.sdc
write_register_record -flat $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types > $out/checks.txt

# cells and area per top-level instance
set count [dict create]
set area [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp {^([^./]+)[./]} $name -> instance]} {
    set instance "(top)"
  }
  dict incr count $instance
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0
  }
  if {![dict exists $area $instance]} {
    dict set area $instance 0.0
  }
  dict set area $instance [expr {[dict get $area $instance] + $cell_area}]
}
set handle [open $out/instances.txt w]
puts $handle [format "%-24s %8s %12s" instance cells area_um2]
foreach instance [lsort [dict keys $count]] {
  puts $handle [format "%-24s %8d %12.1f" $instance [dict get $count $instance] [dict get $area $instance]]
}
close $handle
