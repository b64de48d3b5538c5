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
