# Trace of the latest and the earliest sink of one clock: every stage from the clock
# port to the sink's clock pin, with its cell, the rising and falling arrival at its
# input and output, the fanout of the net it drives and its location (database units).
# Late arrivals at the slow corner on the given extraction, with the mode's constraints.
# TRACE_FILTER (a glob over pin names) narrows the sinks. Exits nonzero when a file is
# missing or the clock reaches no sink.
source flow/settings.tcl
source scripts/read_layout.tcl

foreach name {TRACE_DEF TRACE_SPEF TRACE_MODE TRACE_CLOCK} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
read_slow_layout $::env(TRACE_DEF) $::env(TRACE_SPEF) constraints/$top.$::env(TRACE_MODE).sdc

set clock $::env(TRACE_CLOCK)
set filter [expr {[info exists ::env(TRACE_FILTER)] ? $::env(TRACE_FILTER) : "*"}]
set pins [concat [all_registers -edge_triggered -clock_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "lib_pin_name == clk0"]]
set latest ""
set latest_arrival -1
set earliest ""
set earliest_arrival 1e9
foreach pin $pins {
  if {[lsearch [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} {
    continue
  }
  if {![string match $filter [get_full_name $pin]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest_arrival} {
    set latest_arrival $arrival
    set latest $pin
  }
  if {$arrival < $earliest_arrival} {
    set earliest_arrival $arrival
    set earliest $pin
  }
}
if {$latest eq ""} {
  puts "FAIL $clock reaches no sink matching $filter"
  exit 1
}

set block [ord::get_db_block]
proc stage_line {pin} {
  set cell [get_cells -of_objects $pin]
  set inst [$::block findInst [get_name $cell]]
  set place -
  if {$inst ne "NULL"} {
    set place [join [$inst getLocation] " "]
  }
  set net [get_nets -of_objects $pin]
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  return [format "%-64s %-34s %8.3f %8.3f  fanout %-3d at %s" [get_full_name $pin] \
    [get_property $cell ref_name] [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] $fanout $place]
}
proc trace {pin} {
  set lines {}
  while {1} {
    lappend lines [stage_line $pin]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 0} {
      lappend lines "port [get_full_name [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]"
      break
    }
    lappend lines [stage_line $driver]
    set next ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0 && [string is double -strict [get_property $input arrival_max_rise]]} {
        set next $input
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  foreach line [lreverse $lines] {
    puts $line
  }
}
puts "TRACE latest $clock sink [get_full_name $latest] [format %.3f $latest_arrival] ns"
trace $latest
puts "TRACE earliest $clock sink [get_full_name $earliest] [format %.3f $earliest_arrival] ns"
trace $earliest
