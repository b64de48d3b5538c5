# Procedures of the stages that edit the routed layout: the last repairs, the clock ECO and
# the fence stage. Each stage sets ::block and ::out, sources flow/route_rules.tcl for the
# router's procedures, and sets ::test_pins before it counts electrical misses.

# place and master of every cell, to tell later which cells an edit changed
proc snapshot {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

proc unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name] &&
    [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Legalization moves only the new and changed cells, and those named in free. With every
# cell free, the legalizer moved thousands of neighbours in the open centre, whose fill
# reaches 0.70, the last repairs' rounds routed up to 11,000 nets again, and setup fell from
# -0.004 to -2.479 ns over five rounds.
proc legalize_changed {before {free {}}} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $before $inst] &&
        ![dict exists $free [$inst getName]]} {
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

# the signal nets of the cells that are new or changed since the snapshot
proc changed_nets {before} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {[unchanged $before $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# The given nets lose their wires and are routed again, every other wire kept; the route
# must close (reroute_violations stops the stage otherwise).
proc route_nets {nets label} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label: nets routed again: [llength $nets]"
  global_route -end_incremental -allow_congestion {*}$::route_options
  repair_antennas -ratio_margin $::antenna_margin
  detailed_route -output_drc $::out/drc.rpt -droute_end_iter $::route_iterations -verbose 1
  route_again $::out/drc.rpt
  reroute_violations $::out/drc.rpt $label
}

# timing on the extracted routes; the timer takes them from SPEF, each corner its own wires
proc extract_corners {name} {
  foreach {corner rules suffix} [list slow $::rc_rules_max max fast $::rc_rules_min min typical $::rc_rules_nom nom] {
    extract_parasitics -ext_model_file $rules
    write_spef $::out/$name.$suffix.spef
  }
  foreach {corner suffix} {slow max fast min typical nom} {
    read_spef -corner $corner $::out/$name.$suffix.spef
  }
}

# pins with slew or load misses over the current limits, with the test pins free, as
# sign-off reads both modes
proc electrical_misses {file} {
  unset_case_analysis $::test_pins
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $file
  set_case_analysis 0 $::test_pins
  set pins [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  close $handle
  return [dict size $pins]
}
