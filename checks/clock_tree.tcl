source flow/settings.tcl

set def_file $::env(CLOCK_DEF)
set spef_file $::env(CLOCK_SPEF)
set mode $::env(CLOCK_MODE)
set report_file $::env(CLOCK_REPORT)
set sdc_file constraints/$top.$mode.sdc
set insertion_limit 3.5
set skew_limits {core_clk 0.7 lane_clk0 0.5 lane_clk1 0.5 lane_clk2 0.5 lane_clk3 0.5 test_clk 0.7}
set untreed_fanout 100

foreach file [list $tech_lef $cell_lef $sram_lef $lib_slow $sram_lib $sdc_file $def_file $spef_file] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file (the clock check needs a layout after the clock tree and its SPEF)"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $lib_slow
read_liberty $sram_lib
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

# sinks: register and macro clock pins, grouped by the clock that reaches them
set sinks [dict create]
set pins [concat [all_registers -edge_triggered -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "lib_pin_name == clk0"]]
foreach pin $pins {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}

set rows {}
set failed 0
set notes {}
foreach clock [lsort [dict keys $skew_limits]] {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    continue
  }
  if {![dict exists $sinks $clock]} {
    lappend rows [list $clock 0 - - - "FAIL (no sinks)"]
    incr failed
    continue
  }
  set late {}
  set widest 0
  foreach pin [dict get $sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend notes "$clock: no arrival at [get_full_name $pin]"
      incr failed
      continue
    }
    lappend late $arrival
    set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    if {$fanout > $widest} {
      set widest $fanout
    }
  }
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  set skew [expr {$high - $low}]
  set result pass
  if {$widest > $untreed_fanout} {
    set result "FAIL (no tree: one net drives $widest clock pins)"
    incr failed
  } elseif {$high > $insertion_limit || $skew > [dict get $skew_limits $clock]} {
    set result FAIL
    incr failed
  }
  lappend rows [list $clock [llength $late] [format %.3f $low] [format %.3f $high] [format %.3f $skew] $result]
}

set report [open $report_file w]
puts $report "Clocks of [file tail $def_file] in mode $mode, parasitics from [file tail $spef_file]"
puts $report "slow corner ([file tail $lib_slow]), derates and propagated clocks of [file tail $sdc_file]"
puts $report "insertion is the late arrival at each sink, limit $insertion_limit ns; skew is its spread"
puts $report ""
puts $report [format "%-10s %7s %13s %13s %9s  %s" clock sinks "min (ns)" "max (ns)" "skew (ns)" result]
foreach row $rows {
  puts $report [format "%-10s %7s %13s %13s %9s  %s" {*}$row]
}
foreach note $notes {
  puts $report $note
}
close $report

set text [open $report_file]
puts -nonewline [read $text]
close $text
if {[llength $rows] == 0 || $failed} {
  puts "FAIL $failed problems in mode $mode"
  exit 1
}
puts "PASS [llength $rows] clocks in mode $mode"
