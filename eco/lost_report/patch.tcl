source flow/settings.tcl
set work $::env(ECO_DIR)
set out $work/patch
file mkdir $out

define_corners slow fast
read_liberty -corner slow $lib_slow
read_liberty -corner slow $sram_lib
read_liberty -corner fast $lib_fast
read_liberty -corner fast $sram_lib
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $sdc_func
set_max_transition $slew_limit [current_design]
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
set block [ord::get_db_block]
set db [ord::get_db]
source flow/route_rules.tcl

# released timing, on the final stage's wires
set start_dir [file dirname $::env(ECO_START)]
read_spef -corner slow $start_dir/final.max.spef
read_spef -corner fast $start_dir/final.min.spef
set test_pins [get_ports {test_mode scan_en scan_in*}]

proc timing_summary {label} {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set path [find_timing_paths -from [get_ports cfg_out_ready] -path_delay max -corner slow]
  set port [get_property $path slack]
  unset_case_analysis $::test_pins
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $::out/electrical_$label.txt
  set_case_analysis 0 $::test_pins
  set handle [open $::out/electrical_$label.txt]
  set misses [llength [regexp -all -inline -line {VIOLATED} [read $handle]]]
  close $handle
  puts [format "%s: setup %.3f ns, hold %.3f ns, cfg_out_ready setup %.3f ns, electrical misses %d" \
    $label $setup $hold $port $misses]
  return [list $setup $hold $misses]
}
set released [timing_summary released]

proc snapshot {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}
set before [snapshot]

# fill comes back in the final stage, so the placer sees the free sites
remove_fillers
global_route -start_incremental

# boundary nets of the cone
# A register or port output reaches its loads through buffers and inverter pairs that
# repair added, and a gate hung on the far end of such a net saw 2.1 ns of slew on the
# first trial. The cone reads each signal from the copy with the least distance from its
# driver to the registers that it feeds, over that driver's strength, since the delay that
# the new load adds grows with its wire and falls with the drive. The nearest copy of
# cfg_out_ready, behind a drive-2 inverter on the port's critical path, took its setup
# slack from 0.255 to 0.047 ns on the third trial. A port's own net keeps its one buffer.
proc copies {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__buf_[0-9]+$} $master]} {
        set next [list [output_net $inst]]
      } elseif {[regexp {__inv_[0-9]+$} $master]} {
        set next {}
        foreach second [[output_net $inst] getITerms] {
          if {[$second isInputSignal] && [regexp {__inv_[0-9]+$} [[[$second getInst] getMaster] getName]]} {
            lappend next [output_net [$second getInst]]
          }
        }
      } else {
        continue
      }
      foreach copy $next {
        if {$copy ne "NULL" && [lsearch -exact $found $copy] < 0} {
          lappend found $copy
          lappend pending $copy
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set drive 1
      regexp {_([0-9]+)$} [[[$iterm getInst] getMaster] getName] -> drive
      return [list [$box xMin] [$box yMin] [expr {max($drive, 1)}]]
    }
  }
  return {}
}

proc best_copy {net x y} {
  set best ""
  set best_cost ""
  foreach copy [copies $net] {
    if {[llength [$copy getBTerms]]} {
      continue
    }
    lassign [driver_place $copy] copy_x copy_y drive
    set cost [expr {(abs($copy_x - $x) + abs($copy_y - $y)) / double($drive)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $copy
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no net to read [$net getName] from"
  }
  return $best
}

source $::env(ECO_CONE)

# the registers that the cone feeds
set x 0
set y 0
foreach output $cone_outputs {
  set inst [$block findInst [lindex $output 0]]
  if {$inst eq "NULL"} {
    error "no register [lindex $output 0]"
  }
  set box [$inst getBBox]
  set x [expr {$x + [$box xMin] / double([llength $cone_outputs])}]
  set y [expr {$y + [$box yMin] / double([llength $cone_outputs])}]
}

set nets [dict create]
foreach input $cone_inputs {
  lassign $input key kind name pin
  if {$kind eq "port"} {
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "no net on $name/$pin"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  set copy [best_copy $net $x $y]
  puts "cone input $name: [$copy getName]"
  dict set nets $key $copy
}

# the cone's cells, beside the registers and ports that they read
set added {}
foreach cell $cone_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend added $inst
  foreach {pin net_name} $connections {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
}

# each changed register takes its new next state; the logic of the old one goes
proc sweep {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver isDoNotTouch] || [regexp {__(s?df|s?edf|dl|sdl|dlclkp|sdlclkp)} [$master getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
foreach output $cone_outputs {
  lassign $output name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  sweep $old
}
global_connect

# Only new and resized cells move in legalization; every other cell is locked.
proc legalize_changes {before} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# The new cells start at the registers that they feed, whose neighbours give most of the
# cone's inputs. Started at the mean of all its drivers on the fourth trial, the cone
# left cfg_out_ready 0.241 ns of setup slack in the flow's timing, against 0.254 ns.
foreach inst $added {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
legalize_changes $before

# Only the nets whose pins were added or moved are routed again.
proc touched_nets {before} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match *__fill_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc route_changes {before round} {
  set touched [touched_nets $before]
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "round $round: nets routed again: [dict size $touched]"
  global_route -end_incremental -allow_congestion {*}$::route_options
  detailed_route -output_drc $::out/drc.rpt -droute_end_iter $::route_iterations -verbose 1
  route_again $::out/drc.rpt

  # Antennas are judged on the routed wires. Repair on the global routes of the whole
  # block flagged 64 nets of the released layout, which is clean on its wires, and hung
  # diodes and buffers on them.
  set antennas [check_antennas -report_file $::out/antenna_round$round.rpt]
  puts "round $round: antenna violations $antennas"
  if {$antennas} {
    repair_antennas -ratio_margin $::antenna_margin
    detailed_route -output_drc $::out/drc.rpt -droute_end_iter $::route_iterations -verbose 1
    route_again $::out/drc.rpt
  }
  set handle [open $::out/drc.rpt]
  set count [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
  if {$count} {
    error "round $round: $count routing violations left in $::out/drc.rpt"
  }
  return [dict keys $touched]
}

proc extract_corners {} {
  foreach {corner rules suffix} [list slow $::rc_rules_max max fast $::rc_rules_min min] {
    extract_parasitics -ext_model_file $rules
    write_spef $::out/patch.$suffix.spef
    read_spef -corner $corner $::out/patch.$suffix.spef
  }
}

set rerouted [route_changes $before 1]
extract_corners
set figures [timing_summary round1]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3 > $out/paths_round1.txt

# Repairs on the extracted wires fix only what breaks a limit, so that they stay with the
# cone's neighbourhood while the rest of the block meets its limits as released.
for {set round 2} {$round <= 3} {incr round} {
  lassign $figures setup hold misses
  if {$setup >= 0 && $hold >= 0 && $misses == 0} {
    break
  }
  set state [snapshot]
  global_route -start_incremental
  unset_case_analysis $test_pins
  repair_design
  set_case_analysis 0 $test_pins
  repair_timing -setup -setup_margin 0 {*}$setup_repair_options
  repair_timing -hold -hold_margin 0
  legalize_changes $state
  set rerouted [lsort -unique [concat $rerouted [route_changes $state $round]]]
  extract_corners
  set figures [timing_summary round$round]
}
lassign $figures setup hold misses
if {$setup < 0 || $hold < 0 || $misses} {
  error [format "the patch leaves setup %.3f ns, hold %.3f ns and %d electrical misses" $setup $hold $misses]
}
check_antennas -report_file $out/antenna.rpt

# what changed against the released layout
set after [snapshot]
set handle [open $out/changes.txt w]
foreach name [lsort [dict keys $after]] {
  if {![dict exists $before $name]} {
    puts $handle "added $name [lindex [dict get $after $name] 1]"
  } elseif {[lindex [dict get $before $name] 1] ne [lindex [dict get $after $name] 1]} {
    puts $handle "resized $name [lindex [dict get $before $name] 1] [lindex [dict get $after $name] 1]"
  } elseif {[lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} {
    puts $handle "moved $name"
  }
}
foreach name [lsort [dict keys $before]] {
  if {![dict exists $after $name] && ![string match *__fill_* [lindex [dict get $before $name] 1]]} {
    puts $handle "removed $name [lindex [dict get $before $name] 1]"
  }
}
foreach net $rerouted {
  puts $handle "rerouted $net"
}
close $handle

write_db $out/patch.odb
