source flow/settings.tcl
set out $build_dir/place
file mkdir $out

read_liberty $lib_slow
read_liberty $sram_lib
read_db $build_dir/scan_swap/scan_swap.odb
read_sdc $sdc_func
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $layer_rc
set_wire_rc -signal -layer $wire_rc_signal
set_wire_rc -clock -layer $wire_rc_clock

# Repairs leave the wire between the two stages of every synchronizer alone, so the pair
# keeps its settling time and the stitching finds the second stage on the first's output.
set synchronizer_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $sync_first_stage [string map {\\ {}} [$inst getName]]]} {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
    incr synchronizer_nets
  }
}
puts "synchronizer nets kept: $synchronizer_nets"

# Cells swell where the global routes crowd: the route stage's overflow fell from 19,921 to
# 12,288 tracks (layout-53 against layout-60), most of it in the lane blocks.
global_placement -density $place_density -routability_driven

source flow/scan_stitch.tcl

# Each reset is a buffer tree as well, split in four along the longer sides of its sinks
# down to clusters of reset_tree_fanout pins, with a buffer at every split, and its
# synchronizer and test-mode mux stand at the root. Left to repair, the core reset became
# a chain of 45 buffers after routing, 11.8 ns from the synchronizer to the last macro's
# read strip, and its recovery check failed by 3.5 ns. A tree clustered in location order
# fared little better (10 ns), since its upper levels zigzagged along the die.
# A cluster splits where its sinks leave an empty stretch wider than the split gap, as
# between the strips above and below the middle pair, and otherwise at the median of its
# longer side. A split across the pair left the tree's nodes on the pair and its paths
# crossing it four times.
proc halves {sinks} {
  set best {}
  foreach axis {0 1} {
    set order [lsort -real -index $axis $sinks]
    for {set i 1} {$i < [llength $order]} {incr i} {
      set gap [expr {[lindex $order $i $axis] - [lindex $order [expr {$i - 1}] $axis]}]
      if {$gap > $::reset_tree_split_gap && ($best eq "" || $gap > [lindex $best 0])} {
        set best [list $gap $axis $i]
      }
    }
  }
  if {$best ne ""} {
    lassign $best gap axis split
    set order [lsort -real -index $axis $sinks]
    return [list [lrange $order 0 [expr {$split - 1}]] [lrange $order $split end]]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -index $along $sinks]
  set half [expr {[llength $order] / 2}]
  return [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]
}

proc reset_node {sinks prefix} {
  set x [expr {([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]]) / [llength $sinks]}]
  set y [expr {([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]) / [llength $sinks]}]
  if {[llength $sinks] <= $::reset_tree_fanout} {
    set master $::reset_tree_buffer
    set loads $sinks
  } else {
    set loads {}
    foreach half [halves $sinks] {
      if {[llength $half] <= $::reset_tree_fanout} {
        lappend loads [reset_node $half $prefix]
        continue
      }
      foreach quarter [halves $half] {
        lappend loads [reset_node $quarter $prefix]
      }
    }
    set master $::reset_tree_trunk_buffer
  }
  set buffer [tree_buffer [[ord::get_db] findMaster $master] ${prefix}_$::reset_tree_count $x $y $loads]
  incr ::reset_tree_count
  lappend ::reset_tree_buffers $buffer
  return [list $x $y [$buffer findITerm A]]
}

# Buffers and inverters that only re-drive a reset pin stand at the pin, so that each path
# to a synchronizer or its test-mode mux starts there. On layout-79 synthesis put an inverter
# pair between core_rst_n and both the core's test-mode mux and lane 0's reset gate, placement
# left it beside lane 0, and the core's path ran west and back east: 8.2 ns against 8.
set core_box [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![string match *_rst_n [$bterm getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
      }
      $inst setLocation $x $y
      puts "reset re-driver [$inst getName] moved to [$bterm getName]"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

set reset_trees {}
foreach net [$block getNets] {
  set pins 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      incr pins
    }
  }
  if {$pins > $reset_tree_fanout} {
    lappend reset_trees $net
  }
}
set reset_tree_count 0
set reset_tree_buffers {}
foreach net $reset_trees {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [centre [$iterm getInst]] [list $iterm]]
    }
  }
  set first $reset_tree_count
  set root [reset_node $sinks reset_tree]
  [lindex $root 2] connect $net

  # the net's driver and the synchronizer behind it move to the root
  lassign $root x y
  set source [driver $net]
  set moved {}
  while {$source ne "NULL"} {
    set inst [$source getInst]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lappend moved [$inst getName]
    set source NULL
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [driver $input] ne "NULL" &&
          [string match *reset_sync* [[[driver $input] getInst] getName]] && [[[driver $input] getInst] getName] ni $moved} {
        set source [driver $input]
      }
    }
  }
  puts "reset tree on [$net getName]: [expr {$reset_tree_count - $first}] buffers, root at [format "%.0f %.0f" $x $y] with [join $moved {, }]"
}
# the tree's buffers are kept, its nets stay open to repair
foreach buffer $reset_tree_buffers {
  $buffer setDoNotTouch 1
}
global_connect

# every tied pin gets a tie cell of its own beside it, the macros' unused port too
repair_tie_fanout -separation 1

# port buffers and electrical repair
set netlist_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set netlist_cells [$inst getName] 1
}
estimate_parasitics -placement
buffer_ports
# Repair leaves nets under case analysis alone, and the test pins are constant only within a
# mode, so the scan enable tree's long wires are repaired with it lifted.
set test_pins [get_ports {test_mode scan_en scan_in*}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins

# Cell moves of the setup repair ignore the fences, so it only sizes and buffers here.
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options

# Buffers that repair puts on a net join the driver's group or none. The legalizer would
# pull the first into a far fence and push the second out of a near one, so every new cell,
# and every cell outside its fence, joins the fence that it stands in or, once that is full,
# the nearest one within reach that has room.
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# taps and end caps inside a box
proc physical_area {box} {
  set area 0.0
  foreach {x y cell} $::physical_cells {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set area [expr {$area + $cell}]
    }
  }
  return $area
}

proc join_fences {} {
  set ::physical_cells {}
  foreach inst [$::block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend ::physical_cells {*}[$inst getLocation] [cell_area $inst]
    }
  }
  set fences {}
  set room [dict create]
  foreach region [$::block getRegions] {
    set group [lindex [$region getGroups] 0]
    set area 0.0
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
    set used 0.0
    foreach inst [$group getInsts] {
      if {[dict exists $::netlist_cells [$inst getName]]} {
        set used [expr {$used + [cell_area $inst]}]
      }
    }
    foreach box [$region getBoundaries] {
      set used [expr {$used + [physical_area $box]}]
    }
    set limit [expr {[string match read* [$group getName]] ? $::read_join_fill_limit : $::join_fill_limit}]
    dict set room $group [expr {$limit * $area - $used}]
  }
  set joined 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set group [$inst getGroup]
    if {$group ne "NULL" && ![dict exists $::netlist_cells [$inst getName]]} {
      $group removeInst $inst
    } elseif {$group ne "NULL"} {
      set home 0
      foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set home 1
        }
      }
      if {$home} {
        continue
      }
      $group removeInst $inst
    }
    set reach [expr {round($::join_reach * [$::block getDbUnitsPerMicron])}]
    set near {}
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      set distance [expr {max(0, $x0 - $x, $x - $x1 + 1) + max(0, $y0 - $y, $y - $y1 + 1)}]
      if {$distance <= $reach} {
        lappend near [list $distance $group]
      }
    }
    if {[llength $near] == 0 || [lindex [lsort -integer -index 0 $near] 0 0] > 0} {
      continue
    }
    foreach candidate [lsort -integer -index 0 $near] {
      set group [lindex $candidate 1]
      if {[dict get $room $group] > [cell_area $inst]} {
        $group addInst $inst
        dict set room $group [expr {[dict get $room $group] - [cell_area $inst]}]
        incr joined
        break
      }
    }
  }
  return $joined
}
puts "cells joined to fences: [join_fences]"

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/place.odb
write_def $out/placed.def
write_verilog $out/$top.v

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

set handle [open $out/timing.txt w]
puts $handle [format "%-12s %9s %11s %9s" clock wns_ns tns_ns failing]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set wns [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
  puts $handle [format "%-12s %9.3f %11.3f %9d" $name $wns $tns [llength $paths]]
}

# worst paths by module: the cell's path less its own name
proc module_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)/[^/]+$} $name -> cell]} {
    return [expr {[regexp {^(.*)\.[^.]+$} $cell -> parent] ? $parent : "(top)"}]
  }
  return "(port $name)"
}
puts $handle ""
puts $handle [format "%8s  %-44s %-44s" slack from to]
set worst [lrange [lsort -real -index 0 [lmap path [find_timing_paths -path_delay max \
  -group_path_count 20 -endpoint_path_count 1] {list [get_property $path slack] $path}]] 0 19]
foreach entry $worst {
  lassign $entry slack path
  puts $handle [format "%8.3f  %-44s %-44s" $slack [module_of [get_property $path startpoint]] \
    [module_of [get_property $path endpoint]]]
}
close $handle
report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {fanout cap slew} -digits 3 > $out/paths.txt
report_design_area

# congestion of a global route on met1 to met4; the database above stays unrouted
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
