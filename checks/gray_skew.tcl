source flow/settings.tcl

set def_file $::env(GRAY_DEF)
set spef_file [expr {[info exists ::env(GRAY_SPEF)] ? $::env(GRAY_SPEF) : ""}]
set report_file $::env(GRAY_REPORT)
set delay_limit 8.0
set skew_limit 1.0
set lanes {0 1 2 3}
set bits 6

foreach file [list $tech_lef $cell_lef $sram_lef $lib_slow $sram_lib $sdc_func $def_file] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  puts "FAIL cannot read $spef_file"
  exit 1
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $lib_slow
read_liberty $sram_lib
read_def $def_file

# One clock on every functional clock pin puts all launches at time zero, so a clock pin's
# arrival is its latency alone. The derates are those of the constraints.
create_clock -name gray_measure -period 100.0 [get_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set propagated [expr {$spef_file ne ""}]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set sdc [open $sdc_func]
foreach line [split [read $sdc] \n] {
  if {[string match set_timing_derate* $line]} {
    eval $line
  }
}
close $sdc

if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF [file tail $spef_file]"
} else {
  set_wire_rc -signal -layer $wire_rc_signal
  set_wire_rc -clock -layer $wire_rc_clock
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# data delay from the launching clock pin to the capturing D pin, as set_max_delay
# -ignore_clock_latency counts it. The path's points begin at Q, so the clock pin's
# arrival of the same side is taken off. With ideal clocks every launch is at zero, and
# the pin's own arrival, which counts the untreed clock net, is not used.
proc bit_delay {from to kind} {
  set ends [find_timing_paths -from $from -to $to -path_delay $kind -group_path_count 1]
  if {[llength $ends] != 1} {
    return ""
  }
  set clock_arrival 0.0
  if {$::propagated} {
    set clock_arrival [get_property $from arrival_${kind}_rise]
  }
  set data_arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
  if {![string is double -strict $clock_arrival] || ![string is double -strict $data_arrival]} {
    return ""
  }
  return [expr {$data_arrival - $clock_arrival}]
}

proc register_pin {pattern pin} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    return ""
  }
  return [get_pins -of_objects $cells -filter "lib_pin_name == $pin"]
}

set pointers {
  write lane-to-core write_gray  write_sync.stage1
  free  core-to-lane free_gray   free_sync.stage1
}
set rows {}
set bit_rows {}
set failed 0
foreach lane $lanes {
  foreach {pointer direction source sink} $pointers {
    set worst ""
    set best ""
    set missing {}
    for {set bit 0} {$bit < $bits} {incr bit} {
      set prefix "u_receive.g_lane?${lane}?.buffer"
      set from [register_pin "$prefix.${source}?${bit}?*" CLK]
      set to [register_pin "$prefix.[string map {. ?} $sink]?${bit}?*" D]
      if {$from eq "" || $to eq ""} {
        lappend missing $bit
        continue
      }
      set late [bit_delay $from $to max]
      set early [bit_delay $from $to min]
      if {$late eq "" || $early eq ""} {
        lappend missing $bit
        continue
      }
      lappend bit_rows [list $lane $direction $bit [get_full_name $from] [get_full_name $to] \
        [format %.3f $late] [format %.3f $early]]
      if {$worst eq "" || $late > $worst} {
        set worst $late
      }
      if {$best eq "" || $early < $best} {
        set best $early
      }
    }
    if {[llength $missing]} {
      lappend rows [list $lane $direction - - - "FAIL (no path for bit [join $missing ,])"]
      incr failed
      continue
    }
    set skew [expr {$worst - $best}]
    set result pass
    if {$worst > $delay_limit || $skew > $skew_limit} {
      set result FAIL
      incr failed
    }
    lappend rows [list $lane $direction [format %.3f $worst] [format %.3f $best] [format %.3f $skew] $result]
  }
}

set report [open $report_file w]
puts $report "Gray pointer crossings of [file tail $def_file], parasitics from $parasitics"
puts $report "slow corner ([file tail $lib_slow]), derates of [file tail $sdc_func], clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts $report "bit delay from the launching clock pin to the first synchronizer stage's D, limit $delay_limit ns"
puts $report "skew is the latest bit's late delay less the earliest bit's early delay, limit $skew_limit ns"
puts $report ""
puts $report [format "%-5s %-13s %10s %10s %9s  %s" lane direction "worst (ns)" "best (ns)" "skew (ns)" result]
foreach row $rows {
  puts $report [format "%-5s %-13s %10s %10s %9s  %s" {*}$row]
}
close $report

# the same figures as a record for runs/, bit by bit
set record_file [expr {[info exists ::env(GRAY_RECORD)] ? $::env(GRAY_RECORD) : ""}]
if {$record_file ne ""} {
  set run [expr {[info exists ::env(LAYOUT_RUN)] ? $::env(LAYOUT_RUN) : ""}]
  set status [expr {[info exists ::env(RECORD_STATUS)] ? $::env(RECORD_STATUS) : "draft"}]
  set record [open $record_file w]
  puts $record "Gray pointer skew"
  puts $record "================="
  puts $record ""
  puts $record "This file is generated from the layout of run [expr {$run eq "" ? "(unnamed)" : $run}] by this command::"
  puts $record ""
  puts $record "    make check-gray GRAY_DEF=$def_file GRAY_SPEF=$spef_file LAYOUT_RUN=$run"
  puts $record ""
  if {$status eq "draft"} {
    puts $record "It is a draft and will be generated again from the release layout."
  } else {
    puts $record "It is the record of the $status layout."
  }
  puts $record ""
  puts $record "Every Gray pointer crosses through a two-stage synchronizer: the write pointer"
  puts $record "of each lane into the core, and the free pointer of the core into each lane. A"
  puts $record "bit's delay runs from the clock pin of the flip-flop that launches it to the D pin"
  puts $record "of the synchronizer's first stage, at the slow corner"
  puts $record "(``[file tail $lib_slow]``) with the derates of the functional constraints and"
  puts $record "[expr {$propagated ? "propagated" : "ideal"}] clocks. The late delay takes the late derate and the early delay the"
  puts $record "early one. A pointer's skew is its latest late delay less its earliest early"
  puts $record "delay. Each bit must arrive within $delay_limit ns and each pointer's skew stay"
  puts $record "within $skew_limit ns (the Nadir-DEMOD requirements, section Targets)."
  puts $record ""
  puts $record "Pointers"
  puts $record "--------"
  puts $record ""
  set line "==== ============ ========== ========== ========== ======"
  puts $record $line
  puts $record [format "%-4s %-12s %-10s %-10s %-10s %s" lane pointer "late (ns)" "early (ns)" "skew (ns)" result]
  puts $record $line
  foreach row $rows {
    lassign $row lane direction worst best skew result
    set name [dict get {lane-to-core write core-to-lane free} $direction]
    puts $record [format "%-4s %-12s %-10s %-10s %-10s %s" $lane $name $worst $best $skew $result]
  }
  puts $record $line
  puts $record ""
  puts $record "Bits"
  puts $record "----"
  puts $record ""
  puts $record "The write pointer is launched by ``write_gray`` in the lane clock and captured by"
  puts $record "``write_sync.stage1`` in the core clock, the free pointer by ``free_gray`` in the"
  puts $record "core clock and ``free_sync.stage1`` in the lane clock, both in"
  puts $record "``u_receive.g_lane\[k\].buffer``."
  puts $record ""
  set line "==== ======= === ========== =========="
  puts $record $line
  puts $record [format "%-4s %-7s %-3s %-10s %s" lane pointer bit "late (ns)" "early (ns)"]
  puts $record $line
  foreach row $bit_rows {
    lassign $row lane direction bit from to late early
    set name [dict get {lane-to-core write core-to-lane free} $direction]
    puts $record [format "%-4s %-7s %-3s %-10s %s" $lane $name $bit $late $early]
  }
  puts $record $line
  puts $record ""
  if {[llength $rows] == 2 * [llength $lanes] && !$failed} {
    puts $record "All [llength $rows] pointers are within both limits."
  } else {
    puts $record "$failed of [expr {2 * [llength $lanes]}] pointers fail or were not measured."
  }
  close $record
}

set text [open $report_file]
puts -nonewline [read $text]
close $text
if {[llength $rows] != [expr {2 * [llength $lanes]}] || $failed} {
  puts "FAIL $failed of [llength $rows] pointers"
  exit 1
}
puts "PASS [llength $rows] pointers"
