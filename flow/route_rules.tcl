# global route capacity
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The macros' views leave gaps in their met3 and met4 obstructions, and wires squeezed
# through them over the macros left the detailed route with violations it could not
# clear. No signal wire crosses a macro.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
    foreach layer {met3 met4} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
  }
}

# The router stops a call once its count of violations no longer falls, and a further
# call goes on from those wires. In the crowded mouths of the pair's strips one call of
# the last repairs left 2,851 violations.
proc route_again {report} {
  for {set call 1} {$call < $::route_calls} {incr call} {
    set handle [open $report]
    set count [llength [regexp -all -inline -line {^violation type} [read $handle]]]
    close $handle
    if {$count == 0} {
      return
    }
    puts "detailed route call [expr {$call + 1}]: $count violations left"
    detailed_route -output_drc $report -droute_end_iter $::route_iterations -verbose 1
  }
}

# A route that does not close after the router's calls takes the nets of the violations off
# the routes and routes them again, up to three times. On layouts 74 and 75 the calls of the
# last repairs' rounds 2 and 3 left 4 to 7 shorts at the south-west corner of the pair's west
# macro, a gcell that the congestion report already puts over its capacity (18 tracks, 30 to
# 31 used), and layout-84's route stage left 5 there, so no layout could be extracted. Its
# two attempts on the nets of the shorts alone left 3 and then 1, since those nets came back
# to the same full gcells, so every net whose global route passes within a gcell of a
# violation is routed again with them. A route that still does not close stops the stage.
proc reroute_violations {report label} {
  for {set attempt 1} {1} {incr attempt} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set count [llength [regexp -all -inline -line {^violation type} $text]]
    if {$count == 0} {
      return
    }
    if {$attempt > 3} {
      error "$label: the route does not close, $count violations left in $report"
    }
    set nets {}
    foreach entry [lsort -unique [regexp -all -inline {net:\S+} $text]] {
      set name [string range $entry 4 end]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "$label: no net $name of the route's violations"
      }
      dict set nets [$net getName] $net
    }
    set reach [expr {round(7.0 * [$::block getDbUnitsPerMicron])}]
    set boxes {}
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * [$::block getDbUnitsPerMicron])}}]
    }
    foreach net [$::block getNets] {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set near 0
        foreach area $boxes {
          lassign $area x0 y0 x1 y1
          if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach &&
              [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
            set near 1
            break
          }
        }
        if {$near} {
          dict set nets [$net getName] $net
          break
        }
      }
    }
    global_route -start_incremental
    set cleared 0
    foreach net [dict values $nets] {
      if {[$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "$label: $count violations left; $cleared nets at them routed again (attempt $attempt)"
    global_route -end_incremental -allow_congestion {*}$::route_options
    detailed_route -output_drc $report -droute_end_iter $::route_iterations -verbose 1
  }
}
