source flow/settings.tcl
set out $build_dir/fences
file mkdir $out

# Placement fences over their ceiling, on the routed layout of the clock ECO. The flow drops
# the lane fences after placement, and the slew repairs and the route stage's setup repair
# leave their buffers where the nets run, so a lane block can fill beyond its share: on
# layout-89 lane 3's fence held 60.6% against the floorplan check's ceiling of 60%, with
# 1,944 repair cells (rebuffer*, load_slew*) in it against 1,095 in lane 2's, and 817 of its
# buffers stood on paths with 2 ns or more of setup slack and 0.3 ns or more of hold slack
# on the extracted wires. In a fence whose cells exceed fence_aim, 2 points under the
# ceiling, this stage takes out the repair buffers whose paths keep about a fifth of the
# period of setup slack and 0.3 ns of hold slack, routes the nets that they joined, and
# then repairs slew, load, setup and hold on the extracted wires, in rounds like those of
# the last repairs. A layout whose fences all stand within the aim passes through unchanged.
set fence_aim [expr {$utilization + $utilization_tolerance - 0.02}]
set repair_buffer_pattern {^(rebuffer|load_slew)[0-9]+$}
# the setup repair's pairs of inverters carry the same names and stay
set buffer_master_pattern {__(clk)?buf(buf)?_[0-9]+$}
set thin_setup_slack 2.0
set thin_hold_slack 0.3

define_corners slow fast typical
read_liberty -corner slow $lib_slow
read_liberty -corner slow $sram_lib
read_liberty -corner fast $lib_fast
read_liberty -corner fast $sram_lib
read_liberty -corner typical $lib_typical
read_liberty -corner typical $sram_lib
read_db $build_dir/clock_eco/clock_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_max_transition $eco_max_slew [current_design]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/route_rules.tcl
source flow/eco_rules.tcl
set test_pins [get_ports {test_mode scan_en scan_in*}]

foreach {corner suffix} {slow max fast min typical nom} {
  read_spef -corner $corner $build_dir/clock_eco/clock_eco.$suffix.spef
}

# the fences of the floorplan, which the flow drops after placement, as boxes in microns
proc floorplan_fences {} {
  set file $::build_dir/floorplan/floorplan.def
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+)} $text -> units] ||
      ![regexp {\nREGIONS [0-9]+ ;(.*?)\nEND REGIONS} $text -> regions]} {
    error "no fences in $file"
  }
  set fences [dict create]
  foreach line [split $regions \n] {
    if {[regexp {^\s*- (\S+) (.*) \+ TYPE FENCE} $line -> name points]} {
      set boxes {}
      foreach {x0 y0 x1 y1} [regexp -all -inline {[-0-9]+} $points] {
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
      }
      dict set fences $name $boxes
    }
  }
  if {[dict size $fences] == 0} {
    error "no fences in $file"
  }
  return $fences
}

proc cell_area {inst} {
  set box [$inst getBBox]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

# cells by fence, each counted where its centre stands, as the floorplan check counts them;
# returns a dict of fence name to {share cells}
proc fence_contents {fences} {
  set used [dict create]
  set members [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    dict for {name boxes} $fences {
      set inside 0
      foreach fence $boxes {
        lassign $fence x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        dict set used $name [expr {([dict exists $used $name] ? [dict get $used $name] : 0.0) + [cell_area $inst]}]
        dict lappend members $name $inst
        break
      }
    }
  }
  set result [dict create]
  dict for {name boxes} $fences {
    set area 0.0
    foreach fence $boxes {
      lassign $fence x0 y0 x1 y1
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    dict set result $name [list [expr {([dict exists $used $name] ? [dict get $used $name] : 0.0) / $area}] \
      [expr {[dict exists $members $name] ? [dict get $members $name] : {}}]]
  }
  return $result
}

# the repair buffers to take out of the fences over the aim
proc crowded_fence_buffers {fences} {
  set buffers {}
  dict for {name content} [fence_contents $fences] {
    lassign $content share members
    if {$share <= $::fence_aim} {
      continue
    }
    set count 0
    set area 0.0
    foreach inst $members {
      if {![regexp $::repair_buffer_pattern [$inst getName]] || [$inst isDoNotTouch] ||
          ![regexp $::buffer_master_pattern [[$inst getMaster] getName]]} {
        continue
      }
      set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      if {[get_property $output slack_max] < $::thin_setup_slack || [get_property $output slack_min] < $::thin_hold_slack} {
        continue
      }
      lappend buffers $inst
      incr count
      set area [expr {$area + [cell_area $inst]}]
    }
    puts [format "fence %s at %.1f%%, over the aim of %.0f%%: %d repair buffers to take out, %.0f um2" \
      $name [expr {100 * $share}] [expr {100 * $::fence_aim}] $count $area]
  }
  return $buffers
}

proc report_fences {fences label} {
  dict for {name content} [fence_contents $fences] {
    puts [format "%s: fence %s at %.1f%%" $label $name [expr {100 * [lindex $content 0]}]]
  }
}

set fences [floorplan_fences]
report_fences $fences before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set buffers [crowded_fence_buffers $fences]

proc report_round {label file} {
  set misses [electrical_misses $file]
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  puts [format "%s: electrical misses %d, setup %.3f ns, hold %.3f ns" $label $misses $setup $hold]
  return [expr {$misses == 0 && $setup >= 0 && $hold >= 0}]
}

# The buffers go, and the nets that they joined are routed and extracted before any repair,
# since until then the timer would read each joined net with the wires of one of its pieces.
set clean [expr {[llength $buffers] == 0}]
if {!$clean} {
  set pins {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach pin [$net getITerms] {
        if {[$pin getInst] ne $inst} {
          lappend pins [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
        }
      }
    }
  }
  global_route -start_incremental
  remove_buffers [get_cells [lmap inst $buffers {$inst getName}]]
  set joined [dict create]
  foreach pin $pins {
    lassign $pin name mterm
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst findITerm $mterm] ne "NULL" && [[$inst findITerm $mterm] getNet] ne "NULL"} {
      dict set joined [[$inst findITerm $mterm] getNet] 1
    }
  }
  route_nets [dict keys $joined] "buffers out"
  extract_corners fences
  set clean [report_round "buffers out" $out/electrical_0.txt]
}

# repairs of slew, load, setup and hold on the extracted wires, in rounds; the cells that
# change and their nets are routed again, and every other wire stays (route_nets stops the
# stage if a route does not close)
for {set round 1} {!$clean && $round <= $eco_rounds} {incr round} {
  set before [snapshot]
  global_route -start_incremental
  unset_case_analysis $test_pins
  repair_design
  set_case_analysis 0 $test_pins
  repair_timing -setup {*}$setup_repair_options
  repair_timing -hold -hold_margin $hold_margin

  legalize_changed $before
  route_nets [changed_nets $before] "round $round"
  extract_corners fences
  set clean [report_round "round $round" $out/electrical_$round.txt]
}
if {!$clean} {
  error "the fences' repairs did not close in $eco_rounds rounds"
}

check_antennas -report_file $out/antenna.rpt
report_fences $fences after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $out/fences.odb
write_def $out/fences.def
