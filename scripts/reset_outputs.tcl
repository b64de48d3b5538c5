# How soon after core_rst_n falls the block's outputs are low: the latest arrival from
# the pin, through the core reset synchronizer's asynchronous clear and the reset tree,
# at each output of the decoder and configuration ports, at the slow corner on the
# layout's maximum extraction with the functional constraints and their late derate.
# Writes RESET_OUT_REPORT and exits nonzero when an output port has no such path or a
# file is missing.
source flow/settings.tcl
source scripts/read_layout.tcl

set def_file $::env(RESET_OUT_DEF)
set spef_file $::env(RESET_OUT_SPEF)
set report_file $::env(RESET_OUT_REPORT)
set sdc_file constraints/$top.func.sdc
read_slow_layout $def_file $spef_file $sdc_file
# the asynchronous clear arcs of the flip-flops carry the reset
set sta_preset_clear_arcs_enabled 1

set rows {}
set failed 0
foreach group {dec_* cfg_*} {
  set latest 0
  set latest_port ""
  set missing {}
  foreach port [get_ports -filter "direction == output" $group] {
    set paths [find_timing_paths -from [get_ports core_rst_n] -to $port -path_delay max]
    if {[llength $paths] == 0} {
      lappend missing [get_full_name $port]
      continue
    }
    set arrival [get_property [lindex $paths 0] arrival]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_port [get_full_name $port]
    }
  }
  if {[llength $missing]} {
    incr failed
    lappend rows [format "%-8s FAIL no path from core_rst_n to %s" $group [join $missing " "]]
  } else {
    lappend rows [format "%-8s %8.3f ns  %s" $group $latest $latest_port]
  }
}

set report [open $report_file w]
puts $report "Outputs after core_rst_n falls, [file tail $def_file] with [file tail $spef_file]"
puts $report "slow corner ([file tail $lib_slow]), late derate of [file tail $sdc_file]"
puts $report "group    latest arrival from the pin's fall"
foreach row $rows {
  puts $report $row
}
close $report
exit [expr {$failed ? 1 : 0}]
