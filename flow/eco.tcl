source flow/settings.tcl
set out $build_dir/eco
file mkdir $out

# The typical corner is loaded for the clock pins' slew, which sign-off limits there.
define_corners slow fast typical
read_liberty -corner slow $lib_slow
read_liberty -corner slow $sram_lib
read_liberty -corner fast $lib_fast
read_liberty -corner fast $sram_lib
read_liberty -corner typical $lib_typical
read_liberty -corner typical $sram_lib
read_db $build_dir/route/route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_max_transition $eco_max_slew [current_design]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

set block [ord::get_db_block]

source flow/eco_rules.tcl
extract_corners route
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $out/electrical_before.txt

# The clock trees are evened out on the extracted wires: the routes leave some leaf drivers
# with far more load than the tree builder estimated, which spreads the arrivals and slows
# the late end of each tree. OpenROAD has no such step, so it stands with the tools.
if {[llength [info procs even_clock_trees]]} {
  even_clock_trees
}
extract_corners route
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Last repairs of slew, load, setup and hold on the extracted wires, in rounds. The cells
# that change and their nets are routed again, and every other wire stays. A round's new
# wires are only estimated while it repairs, so the next round reads them extracted; the
# rounds end once no slew or load limit is broken in either mode.
source flow/route_rules.tcl
set test_pins [get_ports {test_mode scan_en scan_in*}]

# Sign-off's extraction read long clock wires up to a third slower than the flow's (0.59
# against 0.445 ns at the clock copy of one macro, 0.503 against 0.458 ns at one leaf buffer,
# in layouts 22 and 25), and repair leaves clock nets alone. So each tree cell whose loads see
# more than clock_net_slew grows one size, up to 16. Returns the cells still over that can
# grow.
proc clock_nets_over {resize} {
  set over 0
  foreach cell [get_cells -quiet {clkbuf_* macro_clock_feed_*}] {
    set master [get_property $cell ref_name]
    if {![regexp {__(clk)?(buf|inv)_([0-9]+)$} $master -> clock kind drive]} {
      continue
    }
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set slew 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    # a tree cell at its largest size whose loads break the repairs' slew aim is split
    if {$drive >= 16} {
      if {$slew > $::eco_max_slew} {
        incr over
        if {$resize} {
          puts [format "clock net of %s: %.3f ns at its loads" [get_full_name $cell] $slew]
          split_driver [$::block findInst [get_full_name $cell]]
        }
      }
      continue
    }
    if {$clock eq "" || $slew <= $::clock_net_slew} {
      continue
    }
    incr over
    if {$resize} {
      set bigger [regsub {_[0-9]+$} $master _[expr {$drive * 2}]]
      puts [format "clock net of %s: %.3f ns at its loads, %s to %s" [get_full_name $cell] $slew $master $bigger]
      replace_cell $cell $bigger
    }
  }
  return $over
}

# pins over the specification's slew limit in either mode, above the repairs' own aim
proc limit_misses {} {
  set_max_transition $::slew_limit [current_design]
  set count [electrical_misses $::out/electrical_limit.txt]
  set_max_transition $::eco_max_slew [current_design]
  return $count
}

# scores compare element by element, larger is better
proc better {score other} {
  foreach value $score against $other {
    if {$value > $against} {
      return 1
    } elseif {$value < $against} {
      return 0
    }
  }
  return 0
}

# A copy of a clock driver on its input net takes the half of its sinks farthest from it.
proc split_driver {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set dbu [$::block getDbUnitsPerMicron]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm]
    }
  }
  if {[llength $sinks] < 2} {
    puts "$name drives one sink and is not split"
    return
  }
  # the sinks farthest from the driver go to the copy
  set box [$inst getBBox]
  set dbu [$::block getDbUnitsPerMicron]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set order [lsort -real -index 3 [lmap sink $sinks {
    linsert $sink end [expr {abs([lindex $sink 0] - $x0) + abs([lindex $sink 1] - $y0)}]
  }]]
  set far [lrange $order [expr {[llength $order] / 2}] end]
  set copy_name ${name}_split
  for {set index 1} {[$::block findInst $copy_name] ne "NULL"} {incr index} {
    set copy_name ${name}_split$index
  }
  set copy [odb::dbInst_create $::block $master $copy_name]
  set net [odb::dbNet_create $::block ${copy_name}_net]
  $net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach sink $far {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  set x [expr {([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 0}]]) / [llength $far]}]
  set y [expr {([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]]) / [llength $far]}]
  $copy setLocation [expr {round($x * [$::block getDbUnitsPerMicron])}] [expr {round($y * [$::block getDbUnitsPerMicron])}]
  $copy setPlacementStatus PLACED
  puts "[llength $far] of [llength $sinks] sinks of $name to $copy_name"
}

# Sign-off limits the slew at register clock pins at the typical corner. A leaf driver whose
# pins see more there grows to drive 16, or once at 16 is split. Returns the drivers over the
# aim.
proc clock_pins_over {split} {
  set sinks [dict create]
  foreach pin [concat [all_registers -edge_triggered -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] -filter "lib_pin_name == clk0"]] {
    dict set sinks [get_full_name $pin] $pin
  }
  set_max_transition -clock_path $::clock_pin_slew_typical [all_clocks]
  report_check_types -max_slew -corner typical -violators -digits 3 > $::out/clock_pins_typical.txt
  set_max_transition -clock_path $::slew_limit [all_clocks]
  set drivers [dict create]
  set handle [open $::out/clock_pins_typical.txt]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> name] && [dict exists $sinks $name]} {
      set pin [dict get $sinks $name]
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  close $handle
  if {!$split} {
    return [dict size $drivers]
  }
  foreach name [dict keys $drivers] {
    set inst [$::block findInst $name]
    set master [$inst getMaster]
    if {![regexp {_16$} [$master getName]]} {
      set bigger [regsub {_[0-9]+$} [$master getName] _16]
      puts "clock pins of $name over the typical aim: [$master getName] to $bigger"
      replace_cell [get_cells $name] $bigger
      continue
    }
    split_driver $inst
  }
  global_connect
  return [dict size $drivers]
}

set best_score ""
set best_round 0
puts "electrical misses before the rounds: [electrical_misses $out/electrical_0.txt]"
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before [snapshot]
  global_route -start_incremental

  if {$round == 1} {
    # Every input that switches in some mode drives one buffer, which repairs keep.
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      # Antenna diodes that the router's repair hung on the pin's net are no load of its
      # own: on layout-53 and layout-67 the diode on core_clk drew a drive-2 port buffer
      # ahead of the core clock's root buffer, 0.32 ns of insertion.
      set bare 0
      foreach iterm [$net getITerms] {
        if {![regexp {__(clk)?buf_|__diode_} [[[$iterm getInst] getMaster] getName]]} {
          set bare 1
        }
      }
      if {$bare} {
        # bracketed names would not match their nets in the parasitics
        set name port_[string map {[ _ ] _} [$bterm getName]]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
          -buffer_name $name -net_name $name
      }
    }
  }

  if {$round == 1} {
    # Each clock mux stands at the head of its tree, and the wrapper's drive-4 cell took
    # 0.37 ns rising and 0.58 ns falling on the core clock at the slow corner. On layout-26's
    # routed trees drive 8 brought the core clock's late end 54 ps earlier. The muxes are
    # freed for the legalizer, since the wider cell may cover a tap, and stay untouchable by
    # repair.
    set routed_mux_master [[ord::get_db] findMaster $clock_mux_routed_cell]
    foreach inst [$block getInsts] {
      if {[string match *clock_mux.mux_cell [$inst getName]] && [[$inst getMaster] getName] eq $clock_mux_cell} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        $inst swapMaster $routed_mux_master
        $inst setDoNotTouch 1
      }
    }
  }

  clock_nets_over 1
  clock_pins_over 1
  # Repair leaves nets under case analysis alone, but the test pins are constant only within
  # a mode, so their nets are repaired with it lifted.
  unset_case_analysis $test_pins
  repair_design
  set_case_analysis 0 $test_pins
  repair_timing -setup {*}$setup_repair_options
  repair_timing -hold -hold_margin $hold_margin

  if {$round == 1} {
    # Shift mode times scan_in against the mean arrival of test_clk, so a chain head clocked
    # late misses hold at the fast corner. Repair under the functional constraints cannot
    # see it, and padded the cfg inputs instead, so these paths alone get delay cells, ahead
    # of the head's scan input, with the shift constraints loaded. The functional
    # constraints' case analysis on scan_in outlasts the shift constraints read over them,
    # so it is lifted. The margin is wide because a session with both corners reads these
    # paths 0.08 ns better than sign-off, which times one corner at a time.
    read_sdc constraints/$top.shift.sdc
    unset_case_analysis [get_ports scan_in*]
    set scan_pads 0
    for {set pass 0} {$pass < 8} {incr pass} {
      set paths [find_timing_paths -path_delay min -from [get_ports scan_in*] -slack_max $scan_hold_margin \
        -group_path_count 100 -endpoint_path_count 1]
      if {![llength $paths]} {
        break
      }
      foreach path $paths {
        set pin [get_property $path endpoint]
        puts [format "shift hold %.3f ns at %s" [get_property $path slack] [get_full_name $pin]]
        insert_buffer -buffer_cell $scan_delay_cell -load_pins $pin \
          -buffer_name scan_hold_$scan_pads -net_name scan_hold_$scan_pads
        incr scan_pads
      }
    }
    puts "scan input delay cells: $scan_pads"
    report_worst_slack -min -digits 3
    read_sdc $sdc_func
    set_max_transition $eco_max_slew [current_design]
  }

  legalize_changed $before
  route_nets [changed_nets $before] "round $round"

  extract_corners eco
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set misses [expr {[electrical_misses $out/electrical_$round.txt] + [clock_nets_over 0] + [clock_pins_over 0]}]
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set over_limit [limit_misses]
  puts [format "round %d: electrical misses %d, %d over the limit, setup %.3f ns, hold %.3f ns" \
    $round $misses $over_limit $setup $hold]

  # A round can lose setup on wires that the router sent round the crowded strip mouths, so
  # the best round is kept: one without slews over the limit, then by setup, then by
  # fewer misses.
  set score [list [expr {$over_limit == 0 && $hold >= 0}] [expr {min($setup, 0.0)}] [expr {-$misses}] $setup]
  if {$best_score eq "" || [better $score $best_score]} {
    set best_score $score
    set best_round $round
    check_antennas -report_file $out/antenna.rpt
    file copy -force $out/drc.rpt $out/drc_kept.rpt
    foreach suffix {max min nom} {
      file copy -force $out/eco.$suffix.spef $out/eco_kept.$suffix.spef
    }
    write_db $out/eco.odb
    write_def $out/eco.def
  }
  if {$misses == 0 && $setup >= 0} {
    break
  }
}
file rename -force $out/drc_kept.rpt $out/drc.rpt
foreach suffix {max min nom} {
  file rename -force $out/eco_kept.$suffix.spef $out/eco.$suffix.spef
}
puts [format "kept round %d of %d: setup %.3f ns, %d misses" $best_round [expr {min($round, $eco_rounds)}] [lindex $best_score 3] [expr {-[lindex $best_score 2]}]]
