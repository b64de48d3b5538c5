source flow/settings.tcl
set out $build_dir/cts
file mkdir $out

define_corners slow fast
read_liberty -corner slow $lib_slow
read_liberty -corner slow $sram_lib
read_liberty -corner fast $lib_fast
read_liberty -corner fast $sram_lib
read_db $build_dir/place/place.odb
read_sdc $sdc_func
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $layer_rc
set_wire_rc -signal -layer $wire_rc_signal
set_wire_rc -clock -layer $wire_rc_clock

set block [ord::get_db_block]

# The fences go once the cells are placed. The tree builder keeps its buffers out of every
# region, guides too, so with fenced lane regions the lane trees were built outside them,
# 0.7 mm from their registers, with 2 ns more insertion and 0.9 ns of skew.
# The fences stay in the floorplan's database, where the floorplan check reads them.
set read_strips {}
foreach region [$block getRegions] {
  if {[string match read* [$region getName]]} {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set members [concat {*}[lmap group [$region getGroups] {$group getInsts}]]
    lappend read_strips [list [$region getName] $boxes $members]
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
  }
  odb::dbRegion_destroy $region
}

# The macros' clock pins leave the register tree's sinks for the time it is built, and
# join the net of their own read registers after it, so that each macro is clocked with
# the registers that talk to it and not by a tree of its own.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk0]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# A tie cell beside some cells breaks the implant spacing rule, so it keeps a site clear
# on each side through every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# The five clock muxes stand as the wrappers put them: the tree builder would otherwise
# copy them and resize them, and the scan checks find each domain by its mux.
set clock_muxes [get_cells -quiet -filter "ref_name == $clock_mux_cell" *clock_mux.mux_cell]
if {[llength $clock_muxes] != 5} {
  error "expected five clock muxes, found [llength $clock_muxes]"
}
set_dont_touch $clock_muxes

# Clock trees. The upper levels run up to 2 mm from the root, so every level above the
# leaves gets wide wires.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -apply_ndr $clock_ndr -sink_clustering_size $clock_sink_cluster {*}$clock_tree_options


# tree cells
proc tree_cell {inst} {
  return [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The lane trees lie within their lane regions, where the 32 gated trees of each elastic
# buffer radiate from the region's middle. With the wide-wire rule their wires overflowed
# the global route by 31,026 tracks after this stage, and by 12,509 without it (lanes in
# slices of a quarter of the centre), so every net of the lane trees, behind the clock gates
# too, keeps the kit's own wire.
set lane_tree_nets 0
foreach mux [$block getInsts] {
  if {![string match *g_lane_clock*lane_clock_mux.mux_cell [$mux getName]]} {
    continue
  }
  set frontier [list [[output_pin $mux] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr lane_tree_nets
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([tree_cell $inst] || [lsearch -exact $clock_gate_cells [[$inst getMaster] getName]] >= 0)} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
}
puts "lane trees: wide-wire rule taken off $lane_tree_nets nets"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc new_clock_cell {master name location input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [output_pin $inst] connect $net
  lassign $location x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set dbu [$block getDbUnitsPerMicron]

# read registers' leaf nets, by branch
set leaf_of_branch [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $read_register_pattern $name -> branch] && [regexp $read_word_pattern $name]} {
    dict set leaf_of_branch $branch [[$inst findITerm CLK] getNet]
  }
}

# Each macro gets a copy of its read registers' leaf cell at its clock pin, so that it is
# clocked with the registers that talk to it. The copy hangs from a small copy of the
# leaf's parent, beside that parent: on the parent's own net, the wire to the pin had
# pushed the slew of all its leaves over the limit, and a full-size copy led the leaves
# by 0.6 ns.
foreach iterm $macro_clock_pins {
  set macro [$iterm getInst]
  regexp $sram_pattern [string map {\\ {}} [$macro getName]] -> branch
  set leaf_cell [driver_of [dict get $leaf_of_branch $branch]]
  set parent_cell [driver_of [[$leaf_cell findITerm A] getNet]]
  if {$parent_cell eq "NULL" || ![tree_cell $parent_cell]} {
    error "leaf [$leaf_cell getName] of branch $branch has no tree cell above it"
  }
  set box [$iterm getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set parent_box [$parent_cell getBBox]
  set beside [list [expr {[$parent_box xMin] / double($dbu)}] [expr {[$parent_box yMin] / double($dbu)}]]
  set feed_master [regsub {_[0-9]+$} [[$parent_cell getMaster] getName] _$macro_feed_drive]
  set feed [new_clock_cell $feed_master macro_clock_feed_$branch $beside [[$parent_cell findITerm A] getNet]]
  set copy [new_clock_cell [[$leaf_cell getMaster] getName] macro_clock_$branch $pin [[output_pin $feed] getNet]]
  $iterm connect [[output_pin $copy] getNet]
}
global_connect

# The read strips' fences come back once the trees stand, so that repair and hold cells are
# placed beside the strips, and the legalizer moves the trees' cells out of them. Without
# them such cells filled four strips to 60.6 to 67.4% (layout-26). Kept while the trees
# were built, they left the core tree 0.32 ns later at its late end (layout-29).
foreach strip $read_strips {
  lassign $strip name boxes members
  set fence [odb::dbRegion_create $block $name]
  $fence setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $fence {*}$box
  }
  # the group outlives its region
  set group [$block findGroup $name]
  $fence addGroup $group
  foreach inst $members {
    $group addInst $inst
  }
}

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func

# repair at the slow corner for setup and at both for hold
estimate_parasitics -placement
set test_pins [get_ports {test_mode scan_en scan_in*}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin

# trees and timing after the repair
estimate_parasitics -placement
report_clock_skew -digits 3 > $out/skew.txt
report_clock_latency -digits 3 >> $out/skew.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $out/endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out/endpoints.txt

# Shift mode, whose constraints override the functional ones from here on. test_clk is
# brought to the five muxes from a port buffer at the head of the pin's gap. The earlier
# stages saw that net as a signal and put buffers and inverter pairs on it, the port
# buffer among them, so every such cell goes and the test nets are built again.
read_sdc constraints/$top.shift.sdc
set port [$block findBTerm test_clk]
set port_net [$port getNet]
set mux_pins {}
set stale {}
set frontier [list $port_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *clock_mux.mux_cell [$inst getName]] && [[$iterm getMTerm] getName] eq "A1"} {
        lappend mux_pins $iterm
      } elseif {[tree_cell $inst] || [regexp {__(clk)?(buf|inv|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend stale $inst
        lappend next [[output_pin $inst] getNet]
      } else {
        error "test_clk reaches [$inst getName] besides the clock muxes"
      }
    }
  }
  set frontier $next
}
if {[llength $mux_pins] != 5} {
  error "test_clk reaches [llength $mux_pins] clock muxes"
}
foreach inst $stale {
  set net [[output_pin $inst] getNet]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "test tree: [llength $stale] old buffers and inverters removed"

set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] test_clk_port_buffer]
set test_root [odb::dbNet_create $block test_clk_root]
[$port_buffer findITerm A] connect $port_net
[output_pin $port_buffer] connect $test_root
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set nearest ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} {
    continue
  }
  set distance [expr {abs([$box yMin] - $pin_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance [$box yMin]]
  }
}
$port_buffer setLocation [expr {$pin_x - [[$port_buffer getMaster] getWidth] / 2}] [lindex $nearest 1]
$port_buffer setPlacementStatus PLACED
lassign [$port_buffer getLocation] port_buffer_x port_buffer_y

# The core multiplexer, 0.35 mm north of the port buffer, takes its test input straight
# from it. A lane multiplexer takes it by one of three feeds, after its distance from the
# port buffer:
# - nearer than test_feed_near: a full-size buffer on the pin's net, beside the port
#   buffer, one stage ahead of the others;
# - up to test_feed_reach: an inverter of its own, beside the port buffer, behind a root
#   inverter on the port buffer's output;
# - beyond it: a full-size buffer on the pin's net and an inverter pair half way along
#   its wire.
# Built as one balanced tree (layout-72) the test tree put its root among the lane
# multiplexers, 0.7 mm west, and every input arrived with the farthest, the core
# multiplexer's at 1.605 ns against 1.056 ns unbalanced (layout-70). Every lane on a buffer
# of its own behind the port buffer left lane 0, the farthest, last at the tree stage
# (3.448 ns), and with all four on the pin's net that net's slew reached 0.474 ns
# (layout-73). With lane 0 alone on the pin's net (layout-77) lane 3, the nearest, came last
# on the routes (3.529 ns): its tree behind the multiplexer is the deepest (2.25 ns at the
# tree stage, against 2.06 to 2.09 ns for the others), and its feed passed two buffers.
# Rebuilt on layout-77's tree stage database (scripts/test_feed_probe.tcl, variant
# mix_pin16_inv16, against base), the present feeds put every lane's latest sink at
# 3.115 to 3.277 ns and the core's at 3.341 ns (against 3.254 to 3.364 ns and 3.305 ns), with
# three buffers on the pin's net at a slew of 0.395 ns: an inverter stage drives a long wire
# faster than a buffer, whose small first stage is slow at the slow corner, and the root
# inverter keeps the port buffer's load light. The feeds keep an even number of
# inversions. The test nets take the core tree's wide-wire rule.
set core_tree_ndr NULL
foreach iterm $mux_pins {
  if {[string match *core_clock_mux* [[$iterm getInst] getName]]} {
    set net [[output_pin [$iterm getInst]] getNet]
    # the multiplexer's own net or, where the tree builder left that one plain, its root's
    foreach level {0 1} {
      set core_tree_ndr [$net getNonDefaultRule]
      if {$core_tree_ndr ne "NULL"} {
        break
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [tree_cell [$load getInst]]} {
          set net [[output_pin [$load getInst]] getNet]
        }
      }
    }
  }
}
if {$core_tree_ndr eq "NULL"} {
  error "the core tree's root net has no wide-wire rule to give the test nets"
}
proc test_cell {name input location {master ""}} {
  if {$master eq ""} {
    set master $::clock_root_buffer
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block [string map {clkbuf_ {} clkinv_ {}} $name]]
  $net setSigType CLOCK
  $net setNonDefaultRule $::core_tree_ndr
  [$inst findITerm A] connect $input
  [output_pin $inst] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}
$test_root setSigType CLOCK
$test_root setNonDefaultRule $core_tree_ndr
set test_feeds 0
set direct_feeds {}
set here [list $port_buffer_x $port_buffer_y]
set test_inverter [lsearch -inline -glob $clock_buffers *clkinv*]
set test_root_inverter ""
foreach iterm $mux_pins {
  set mux [$iterm getInst]
  set name [string map {\\ {}} [$mux getName]]
  lassign [$mux getLocation] mux_x mux_y
  set reach [expr {(abs($mux_x - $port_buffer_x) + abs($mux_y - $port_buffer_y)) / double($dbu)}]
  if {[string match *core_clock_mux* $name]} {
    set net $test_root
  } elseif {[regexp {g_lane_clock\[(\d+)\]} $name -> lane]} {
    incr test_feeds
    if {$reach > $test_feed_reach} {
      set net [test_cell clkbuf_test_clk_lane$lane $port_net $here]
      set half_way [list [expr {($mux_x + $port_buffer_x) / 2}] [expr {($mux_y + $port_buffer_y) / 2}]]
      set net [test_cell clkinv_test_clk_lane${lane}_half $net $half_way $test_inverter]
      set net [test_cell clkinv_test_clk_lane${lane}_half_out $net $half_way $test_inverter]
      lappend direct_feeds $lane
    } elseif {$reach < $test_feed_near} {
      set net [test_cell clkbuf_test_clk_lane$lane $port_net $here]
      lappend direct_feeds $lane
    } else {
      if {$test_root_inverter eq ""} {
        set test_root_inverter [test_cell clkinv_test_clk_root_inv $test_root $here $test_inverter]
      }
      set net [test_cell clkinv_test_clk_lane$lane $test_root_inverter $here $test_inverter]
    }
  } else {
    error "test_clk reaches the multiplexer $name, neither the core's nor a lane's"
  }
  puts [format "test tree: %s at %.0f um from the port buffer" $name $reach]
  $mux setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $mux setDoNotTouch 1
}
if {$test_feeds != 4} {
  error "expected four lane feeds of test_clk, built $test_feeds"
}
puts "test tree: lanes fed from the pin's net: $direct_feeds"
global_connect
detailed_placement

# The functional constraints do not define test_clk, so the later repairs would take the
# test tree for signal nets and buffer them (three such buffers cost 1.0 ns in layout-30).
# Its nets are kept from them.
set test_tree_nets {}
foreach mux $clock_muxes {
  set net [get_nets -of_objects [get_pins -of_objects $mux -filter "lib_pin_name == A1"]]
  while {1} {
    lappend test_tree_nets [get_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {__(clk)?(buf|inv)} [get_property $cell ref_name]]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
set test_tree_nets [lsort -unique $test_tree_nets]
set_dont_touch [get_nets $test_tree_nets]
puts "test tree: [llength $test_tree_nets] nets kept from repair"

# hold along the scan chains
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
report_clock_latency -digits 3 >> $out/skew.txt

detailed_placement
check_placement -verbose

write_db $out/cts.odb
write_def $out/cts.def
estimate_parasitics -placement -spef_file $out/cts.spef
file rename -force $out/cts_slow.spef $out/cts.spef
file delete $out/cts_fast.spef
report_design_area
