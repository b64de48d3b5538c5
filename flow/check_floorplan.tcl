source flow/settings.tcl
set def_file $build_dir/place/placed.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
if {[info exists ::env(CHECK_PIN_ORDER)]} {
  set pin_order_file $::env(CHECK_PIN_ORDER)
}
foreach file [list $tech_lef $cell_lef $sram_lef $def_file $pin_order_file] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no design in $def_file"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set sram [[ord::get_db] findMaster $sram_master]
set macro_w [expr {double([$sram getWidth]) / $dbu}]
set macro_h [expr {double([$sram getHeight]) / $dbu}]
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# outline
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_w die_h
set aspect [expr {$die_w / $die_h}]
check outline [expr {$aspect >= [lindex $aspect_limits 0] && $aspect <= [lindex $aspect_limits 1] && $die_w * $die_h <= $die_area_limit}] \
  [format "%.2f x %.2f um, %.0f um2, aspect %.3f, long side east-west" $die_w $die_h [expr {$die_w * $die_h}] $aspect]

# The rows under the edge-row macros are removed, so the core is taken from the die and
# the margins, and the rows must lie inside it and reach its west and east sides.
set core_x0 [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
set core_x1 [expr {$die_w - $core_x0}]
set core_y1 [expr {$die_h - $core_y0}]
lassign [box_um [$block getCoreArea]] rows_x0 rows_y0 rows_x1 rows_y1
check core_margin [expr {[near $rows_x0 $core_x0] && [near $rows_x1 $core_x1] && $rows_y0 >= $core_y0 - 0.01 && $rows_y1 <= $core_y1 + 0.01}] \
  [format "core %.2f %.2f %.2f %.2f, rows %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1 $rows_x0 $rows_y0 $rows_x1 $rows_y1]

# macros: five on the north and south edges and a pair at the east end of the centre,
# unrotated, at the places of the plan
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
check macro_count [expr {[llength $macros] == [dict size $macro_places]}] "[llength $macros] macros"

set macro_at [dict create]
foreach inst $macros {
  if {[regexp $sram_pattern [string map {\\ {}} [$inst getName]] -> branch]} {
    dict set macro_at $branch $inst
  }
}
set north_y [expr {$die_h - $macro_edge_margin}]
set column_x {}
set row_y [dict create]
set place_ok 1
set detail ""
foreach column {0 1 2 3 4} {
  lappend column_x {}
}
dict for {branch place} $macro_places {
  lassign $place row column orient
  if {![dict exists $macro_at $branch]} {
    set place_ok 0
    append detail "no macro for branch $branch; "
    continue
  }
  set inst [dict get $macro_at $branch]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] ne $orient || ![$inst isFixed]} {
    set place_ok 0
    append detail "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]; "
  }
  if {$branch == $middle_pair_west} {
    set pair_west_x $x0
  } elseif {[lindex $column_x $column] eq ""} {
    lset column_x $column $x0
  } elseif {![near [lindex $column_x $column] $x0]} {
    set place_ok 0
    append detail "branch $branch off column $column; "
  }
  if {![dict exists $row_y $row]} {
    dict set row_y $row $y0
  } elseif {![near [dict get $row_y $row] $y0]} {
    set place_ok 0
    append detail "branch $branch off the $row row; "
  }
}
check macro_places $place_ok [expr {$detail eq "" ? "north row of five R0, south row of five MX, pair at the east end of the centre, at the places of the plan" : $detail}]

set gap_ok [expr {[llength [lsearch -all $column_x {}]] == 0}]
set gaps {}
if {$gap_ok} {
  foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
    set gap [expr {$right - $left - $macro_w}]
    lappend gaps [format %.2f $gap]
    if {abs($gap - $macro_gap) > $site_width} {
      set gap_ok 0
    }
  }
}
check macro_gaps $gap_ok "gaps of [join $gaps {, }] um between columns, $macro_gap um planned"
set pair_gap [expr {[lindex $column_x end] - $pair_west_x - $macro_w}]
check pair_gap [expr {abs($pair_gap - $middle_pair_gap) <= $site_width}] \
  [format "%.2f um between the pair's macros, %.1f um planned" $pair_gap $middle_pair_gap]

set margins [list [expr {$die_h - [dict get $row_y north] - $macro_h}] [dict get $row_y south] \
  [lindex $column_x 0] [expr {$die_w - [lindex $column_x end] - $macro_w}]]
check macro_edges [expr {[tcl::mathfunc::min {*}$margins] >= $macro_edge_margin - 0.01 &&
  [tcl::mathfunc::max {*}$margins] < $macro_edge_margin + $row_height}] \
  [format "north %.2f, south %.2f, west %.2f, east %.2f um from the die edge" {*}$margins]

set centre_y0 [expr {[dict get $row_y south] + $macro_h + $macro_halo}]
set centre_y1 [expr {[dict get $row_y north] - $macro_halo}]
set pair_x0 [expr {$pair_west_x - $macro_halo}]
set pair_y0 [expr {[dict get $row_y middle] - $macro_halo}]
set pair_y1 [expr {[dict get $row_y middle] + $macro_h + $macro_halo}]
set centre_ok [expr {$pair_y0 > $centre_y0 + $span_min_width && $pair_y1 < $centre_y1 - $span_min_width}]
check centre $centre_ok [format "centre %.2f to %.2f um high, pair from x %.2f um with strips of %.2f and %.2f um" \
  $centre_y0 $centre_y1 $pair_x0 [expr {$pair_y0 - $centre_y0}] [expr {$centre_y1 - $pair_y1}]]

# every macro faces its read data pins into the centre or a strip beside the pair, never
# towards the die edge
set facing_ok 1
set detail ""
dict for {branch inst} $macro_at {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set pin_y [um [[[$inst findITerm {dout0[0]}] getBBox] yMin]]
  set side [expr {abs($pin_y - $y0) < abs($pin_y - $y1) ? "south" : "north"}]
  set row [lindex [dict get $macro_places $branch] 0]
  if {($row eq "north" && $side ne "south") || ($row eq "south" && $side ne "north")} {
    set facing_ok 0
    append detail "branch $branch faces $side; "
  }
}
check macro_data_pins $facing_ok [expr {$detail eq "" ? "edge rows face the centre, the pair faces its strips" : $detail}]

# halos and the gaps between edge-row macros
set halo_ok 1
set halo_boxes {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set halo_ok 0
    continue
  }
  foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
    if {![near [um $side] $macro_halo]} {
      set halo_ok 0
    }
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend halo_boxes [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
check macro_halos $halo_ok "$macro_halo um on every side of every macro"

# cells that overlap any of the boxes
proc cells_in {boxes} {
  set count 0
  foreach inst $::cells {
    set box [box_um [$inst getBBox]]
    foreach other $boxes {
      if {[overlap $box $other] > 0} {
        incr count
        break
      }
    }
  }
  return $count
}

set intruders [cells_in $halo_boxes]
check keep_out [expr {$intruders == 0}] "$intruders cells inside macro halos"

set blocked {}
foreach blockage [$block getBlockages] {
  lappend blocked [box_um [$blockage getBBox]]
}
set gap_boxes {}
if {[llength [lsearch -all $column_x {}]] == 0} {
  foreach row {north south} {
    set y [dict get $row_y $row]
    foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
      lappend gap_boxes [list [expr {$left + $macro_w + $macro_halo}] $y [expr {$right - $macro_halo}] [expr {$y + $macro_h}]]
    }
  }
}
set open_gaps 0
foreach gap $gap_boxes {
  lassign $gap x0 y0 x1 y1
  set covered 0.0
  foreach box $blocked {
    set covered [expr {$covered + [overlap $gap $box]}]
  }
  if {$x1 > $x0 && $covered < 0.99 * ($x1 - $x0) * ($y1 - $y0)} {
    incr open_gaps
  }
}
set gap_cells [cells_in $gap_boxes]
check gap_blockages [expr {[llength $gap_boxes] == 2 * ($macro_columns - 1) && $open_gaps == 0 && $gap_cells == 0}] \
  "[llength $gap_boxes] gaps, $open_gaps without a blockage, $gap_cells cells in them"

# placement regions: fences, their places, and their cells. The flow drops the fences after
# placement, so a later layout is held to those of the floorplan.
set region_boxes [dict create]
foreach region [$block getRegions] {
  dict set region_boxes [$region getName] [lmap box [$region getBoundaries] {box_um $box}]
  check fence_[$region getName] [expr {[$region getRegionType] eq "EXCLUSIVE"}] "type [$region getRegionType]"
}
if {[dict size $region_boxes] == 0} {
  set floorplan_def [file join [file dirname $def_file] .. floorplan floorplan.def]
  if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
    set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
  }
  if {![file readable $floorplan_def]} {
    puts "FAIL cannot read $floorplan_def for the fences"
    exit 1
  }
  set handle [open $floorplan_def]
  set text [read $handle]
  close $handle
  regexp {\nUNITS DISTANCE MICRONS ([0-9]+)} $text -> def_units
  regexp {\nREGIONS [0-9]+ ;(.*?)\nEND REGIONS} $text -> regions_text
  foreach line [split $regions_text \n] {
    if {![regexp {^\s*- (\S+) (.*) \+ TYPE (\S+)} $line -> name points type]} {
      continue
    }
    set boxes {}
    foreach {x0 y0 x1 y1} [regexp -all -inline {[-0-9]+} $points] {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $def_units}}]
    }
    dict set region_boxes $name $boxes
    check fence_$name [expr {$type eq "FENCE"}] "type $type in [file tail $floorplan_def]"
  }
}
set expected [concat $lane_regions output]
foreach branch [dict keys $macro_places] {
  lappend expected read$branch
}
set missing {}
foreach region $expected {
  if {![dict exists $region_boxes $region]} {
    lappend missing $region
  }
}
check regions [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "missing: $missing" : "[llength $expected] fences"}]
if {[llength $missing]} {
  puts "$passed passed, [incr failed] failed"
  exit 1
}

proc extent {region} {
  set boxes [dict get $::region_boxes $region]
  return [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
    [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
}

# lane blocks: lanes 0 and 1 in the north half of the centre, 2 and 3 in the south half,
# the first of each pair at the west edge and the second beside it
set block_ok 1
set detail ""
foreach {west east} $lane_regions {
  lassign [extent $west] wx0 wy0 wx1 wy1
  lassign [extent $east] ex0 ey0 ex1 ey1
  if {![near $wx0 $core_x0] || ![near $ex0 $wx1] || ![near $wy0 $ey0] || ![near $wy1 $ey1] || $ex1 > $pair_x0} {
    set block_ok 0
  }
  append detail [format "%s and %s %.1f to %.1f um high, to x %.1f um; " $west $east $wy0 $wy1 $ex1]
}
lassign [extent [lindex $lane_regions 0]] -> north_y0 -> north_y1
lassign [extent [lindex $lane_regions 2]] -> south_y0 -> south_y1
check lane_blocks [expr {$block_ok && [near $north_y0 $south_y1] && $north_y1 > $centre_y1 - $row_height && $south_y0 < $centre_y0 + $row_height}] \
  [string trimright $detail "; "]

lassign [extent output] x0 y0 x1 y1
check output_region [expr {[near $x1 $core_x1] && $y0 >= $pair_y1 - 0.01 && $y1 <= $centre_y1 + 0.01}] \
  [format "east end of the strip above the pair, %.1f um wide" [expr {$x1 - $x0}]]

set read_ok 1
set detail ""
foreach branch [dict keys $macro_places] {
  lassign [extent read$branch] x0 y0 x1 y1
  set best 1e9
  foreach inst $macros {
    set pin [box_um [[$inst findITerm {dout0[0]}] getBBox]]
    set last [box_um [[$inst findITerm {dout0[31]}] getBBox]]
    if {[lindex $pin 0] > $x0 && [lindex $last 2] < $x1} {
      set best [expr {min($best, abs([lindex $pin 1] - $y0), abs([lindex $pin 3] - $y1))}]
    }
  }
  if {$best > 2 * $row_height + $macro_halo} {
    set read_ok 0
    append detail "read$branch [format %.1f $best] um off; "
  }
}
check read_registers $read_ok [expr {$detail eq "" ? "each along its macro's read data pins" : $detail}]

# utilization: cell area over the free area of each fence and of the open core outside the
# fences, each at most the ceiling, and overall over the core less the macros and halos
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set kept_out 0.0
foreach halo $halo_boxes {
  set kept_out [expr {$kept_out + [overlap $halo [list $core_x0 $core_y0 $core_x1 $core_y1]]}]
}
set free [expr {$core_area - $kept_out}]
set gap_area 0.0
foreach gap $gap_boxes {
  set gap_area [expr {$gap_area + [overlap $gap [list $core_x0 $core_y0 $core_x1 $core_y1]]}]
}
set region_area [dict create]
set fenced 0.0
dict for {region boxes} $region_boxes {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  dict set region_area $region $area
  set fenced [expr {$fenced + $area}]
}
dict set region_area open [expr {$free - $gap_area - $fenced}]

set used [dict create]
set total_cells 0.0
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set total_cells [expr {$total_cells + $area}]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set where ""
  dict for {region boxes} $region_boxes {
    foreach box $boxes {
      if {[inside $x $y $box]} {
        set where $region
        break
      }
    }
    if {$where ne ""} {
      break
    }
  }
  if {$where eq ""} {
    set where open
  }
  if {![dict exists $used $where]} {
    dict set used $where 0.0
  }
  dict set used $where [expr {[dict get $used $where] + $area}]
}
check placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

dict for {region area} $region_area {
  set share [expr {([dict exists $used $region] ? [dict get $used $region] : 0.0) / $area}]
  set name [expr {$region eq "open" ? "open centre and strips outside the fences" : $region}]
  check utilization_$region [expr {$share <= $utilization + $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2 (%s)" [expr {100 * $share}] $area $name]
}

# The placed layout lacks the clock trees and the repairs, so only the ceiling holds there;
# the final layout is held within the overall tolerance of the target.
set final_layout [expr {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT) eq "final"}]
set overall [expr {$total_cells / $free}]
set low [expr {$final_layout ? $utilization - $utilization_overall_tolerance : 0.0}]
check utilization_overall [expr {$overall >= $low && $overall <= $utilization + $utilization_overall_tolerance}] \
  [format "%.1f%% of the %.0f um2 of the core less macros and halos, %s" [expr {100 * $overall}] $free \
    [expr {$final_layout ? "within [expr {round(100 * $utilization_overall_tolerance)}] points of [expr {round(100 * $utilization)}]%" : "placed, at most [expr {round(100 * ($utilization + $utilization_overall_tolerance))}]%"}]]

# grouped cells stand in their own fence
set strays 0
foreach inst $cells {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set home 0
  foreach box [dict get $region_boxes [[$group getRegion] getName]] {
    if {[inside [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $box]} {
      set home 1
    }
  }
  if {!$home} {
    incr strays
  }
}
check fence_members [expr {$strays == 0}] "$strays grouped cells outside their fence"

# pins: sides and places; north and south pins enter through the gaps of the edge rows
set gap_spans {}
foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
  if {$left ne "" && $right ne ""} {
    lappend gap_spans [list [expr {$left + $macro_w}] $right]
  }
}
set root_gap [lindex $gap_spans $clock_root_gap]
set pin_ok 1
set detail ""
set signal_pin_layers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    set pin_ok 0
    append detail "$name unplaced; "
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  dict set signal_pin_layers [[$shape getTechLayer] getName] 1
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set side [expr {$x0 <= 0.01 ? "west" : $x1 >= $die_w - 0.01 ? "east" : $y1 >= $die_h - 0.01 ? "north" : $y0 <= 0.01 ? "south" : "inside"}]
  set wanted ""
  set span {}
  if {[regexp {^lane(_clk)?([0-9])} $name -> clock lane]} {
    set wanted west
    lassign [extent lane$lane] ax0 ay0 ax1 ay1
    set span [list $ay0 $ay1 $y]
  } elseif {[string match cfg_* $name] || $name eq "core_rst_n"} {
    set wanted north
  } elseif {$name eq "core_clk"} {
    set wanted north
    set span [list {*}$root_gap $x]
  } elseif {[string match dec_* $name]} {
    set wanted east
    lassign [extent output] ax0 ay0 ax1 ay1
    set span [list $ay0 $ay1 $y]
  } elseif {[string match scan_* $name] || $name in {test_mode test_clk}} {
    set wanted south
  }
  if {$side in {north south}} {
    set in_gap 0
    foreach gap $gap_spans {
      if {$x > [lindex $gap 0] + 1.0 && $x < [lindex $gap 1] - 1.0} {
        set in_gap 1
      }
    }
    if {!$in_gap} {
      set pin_ok 0
      append detail "$name not in a gap of the $side row; "
    }
  }
  if {$side ne $wanted} {
    set pin_ok 0
    append detail "$name on $side, not $wanted; "
  } elseif {[llength $span] && ([lindex $span 2] < [lindex $span 0] || [lindex $span 2] > [lindex $span 1])} {
    set pin_ok 0
    append detail "$name outside its stretch of edge; "
  }
}
check pin_sides $pin_ok [expr {$detail eq "" ? "lanes west by block, cfg and core_clk north in gaps, core_clk above the core clock root, dec east beside the output registers, scan and test_clk south in gaps" : $detail}]

set handle [open $pin_order_file]
set listed 0
set mismatched {}
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [llength $line] != 5} {
    continue
  }
  lassign $line edge name layer x y
  incr listed
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend mismatched $name
    continue
  }
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  if {![near $x [expr {($x0 + $x1) / 2}] 0.002] || ![near $y [expr {($y0 + $y1) / 2}] 0.002]} {
    lappend mismatched $name
  }
}
close $handle
set signal_ports [llength [lsearch -all -inline -not [lmap b [$block getBTerms] {$b getSigType}] {[PG]*}]]
check pin_order [expr {$listed == $signal_ports && [llength $mismatched] == 0}] \
  "$listed pins listed for $signal_ports ports, [llength $mismatched] elsewhere in the layout"

# layers: signals on met1 to met4, met5 for the supplies only
set top_signal [lindex $signal_layers end]
set top_level [[[$block getTech] findLayer $top_signal] getRoutingLevel]
check signal_layers [expr {[lindex $signal_layers 0] eq "met1" && $top_signal eq "met4" &&
  [[[$block getTech] findLayer [lindex $clock_layers end]] getRoutingLevel] <= $top_level}] \
  "signal [join $signal_layers -], clock [join $clock_layers -] in the flow's settings"
set high {}
dict for {layer -} $signal_pin_layers {
  if {[[[$block getTech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high $layer
  }
}
set handle [open $def_file]
set text [read $handle]
close $handle
if {[regexp {\nNETS [0-9]+ ;(.*?)\nEND NETS} $text -> nets]} {
  foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $nets] {
    if {[[[$block getTech] findLayer $layer] getRoutingLevel] > $top_level} {
      lappend high $layer
    }
  }
}
check signal_routing [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "[llength $high] wires or pins above $top_signal: [lsort -unique $high]" : "pins on [join [dict keys $signal_pin_layers] {, }], no signal wire above $top_signal"}]

set supply_ok 1
set detail ""
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    set supply_ok 0
    append detail "$name missing; "
    continue
  }
  set on_met5 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "met5"} {
        incr on_met5
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {$on_met5 == 0 || [lsort -unique $pin_layers] ne "met5"} {
    set supply_ok 0
    append detail "$name: $on_met5 met5 straps, pins on [lsort -unique $pin_layers]; "
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    set supply_ok 0
    append detail "special signal net [$net getName]; "
  }
}
check supply_layers $supply_ok [expr {$detail eq "" ? "$power_net and $ground_net straps and pins on met5" : $detail}]

# scan chains: trace each from its input to an output
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set clock_cache [dict create]
proc clock_port {net} {
  set start $net
  if {[dict exists $::clock_cache $start]} {
    return [dict get $::clock_cache $start]
  }
  set port ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} {
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {$master in [list $::clock_mux_cell $::clock_mux_routed_cell]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[string match *clock_mux.mux_cell [$inst getName]] && [$inst findITerm B2] ne "NULL"} {
      # the clock ECO's AND-OR-invert multiplexer, functional clock on A1
      set net [[$inst findITerm A1] getNet]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::clock_cache $start $port
  return $port
}

# output net of a buffer or inverter: a cell whose only input is A
proc follower {inst} {
  set inputs {}
  set output ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  if {$inputs ne "A" || $output eq ""} {
    return NULL
  }
  return [[$inst findITerm $output] getNet]
}

# scan inputs and ports on a net, through the buffers that repair may have put on it
proc scan_loads {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      } elseif {[set next [follower $inst]] ne "NULL"} {
        lappend pending $next
      }
    }
  }
  return [list $loads $ports]
}

set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set lengths [dict create]
set chained 0
set chain_ok 1
set detail ""
set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set chain_ok 0
    append detail "scan_in\[$chain\] unconnected; "
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domain_ports {}
  set last ""
  set end ""
  while {$length <= $scan_flops} {
    lassign [scan_loads $net] loads ports
    if {[llength $loads] == 0} {
      foreach out $ports {
        if {[string match scan_out* $out]} {
          set end $out
        }
      }
      break
    }
    if {[llength $loads] > 1} {
      append detail "chain $chain forks; "
      set chain_ok 0
      break
    }
    set flop [lindex $loads 0]
    set clock [$flop findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$flop findITerm CLK_N]
    }
    lappend domain_ports [clock_port [$clock getNet]]
    set last $flop
    set net [[$flop findITerm Q] getNet]
    incr length
  }
  incr chained $length
  set domain_ports [lsort -unique $domain_ports]
  if {$end ne "scan_out\[$chain\]"} {
    set chain_ok 0
    append detail "scan_in\[$chain\] ends at '$end'; "
  }
  if {[llength $domain_ports] != 1} {
    set chain_ok 0
    append detail "chain $chain spans [join $domain_ports {, }]; "
  } else {
    dict lappend lengths [lindex $domain_ports 0] $length
  }
  if {$last ne "" && [regexp $sync_first_stage [string map {\\ {}} [$last getName]]]} {
    set chain_ok 0
    append detail "chain $chain ends on synchronizer stage [$last getName]; "
  }
}
check scan_chains $chain_ok [expr {$detail eq "" ? "$chain_count chains from scan_in to scan_out, one clock domain each" : $detail}]
check scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains"

set plan_ok 1
set detail ""
foreach {port count} $scan_chains {
  set list [expr {[dict exists $lengths $port] ? [dict get $lengths $port] : {}}]
  if {[llength $list] != $count} {
    set plan_ok 0
  } elseif {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 2} {
    set plan_ok 0
  }
  append detail "$port [join $list /]; "
}
check scan_domains $plan_ok [string trimright $detail "; "]

# a synchronizer's first stage feeds only its own second stage
set sync_ok 1
foreach inst $cells {
  if {![regexp $sync_first_stage [string map {\\ {}} [$inst getName]]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set loads [lsort -unique [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [list]}}]]
  set loads [lsearch -all -inline -not $loads {}]
  if {[llength $loads] != 1} {
    set sync_ok 0
  }
}
check synchronizer_stages $sync_ok "first stages drive their second stage alone, data and scan input"

# scan enable reaches every flop through a tree of bounded fanout
set enable_port [$block findBTerm $scan_enable_port]
set tree_ok [expr {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"}]
set reached 0
set widest 0
set buffers 0
if {$tree_ok} {
  set pending [list [$enable_port getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      # an antenna diode is no load of the tree
      if {![$iterm isInputSignal] || [string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCE" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr reached
      } elseif {[set next [follower $inst]] ne "NULL"} {
        incr buffers
        lappend pending $next
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
}
check scan_enable_tree [expr {$tree_ok && $reached == $scan_flops && $buffers > 0 && $widest <= $scan_enable_fanout}] \
  "$reached of $scan_flops flops through $buffers buffers, widest fanout $widest"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
