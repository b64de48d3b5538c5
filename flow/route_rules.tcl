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

