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
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set aspect [expr {$die_w / $die_h}]
check outline [expr {$aspect >= [lindex $aspect_limits 0] && $aspect <= [lindex $aspect_limits 1]}] \
  [format "%.1f x %.1f um, aspect %.2f, long side east-west" $die_w $die_h $aspect]
set margins [list $core_x0 $core_y0 [expr {$die_w - $core_x1}] [expr {$die_h - $core_y1}]]
check core_margin [expr {[tcl::mathfunc::min {*}$margins] >= $core_margin && [tcl::mathfunc::max {*}$margins] < $core_margin + $row_height}] \
  [format "core %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]

# macros: three rows of four, unrotated, 20 um from the north, east and south edges
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
check macro_count [expr {[llength $macros] == $macro_rows * $macro_columns}] "[llength $macros] macros"
set rows [dict create]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict lappend rows [format %.3f $y0] [list $x0 $y0 $x1 $y1 $inst]
}
set row_keys [lsort -real -decreasing [dict keys $rows]]
check macro_rows [expr {[llength $row_keys] == $macro_rows}] "[llength $row_keys] rows of macros"

set field {}
set halo_boxes {}
set macro_ok 1
set detail ""
foreach key $row_keys {
  lappend field [lsort -real -index 0 [dict get $rows $key]]
}
for {set row 0} {$row < [llength $field]} {incr row} {
  set entries [lindex $field $row]
  set orient [lindex $macro_row_orient $row]
  if {[llength $entries] != $macro_columns} {
    set macro_ok 0
    append detail "row $row has [llength $entries] macros; "
  }
  set previous ""
  set gaps $macro_gaps_x
  foreach entry $entries {
    lassign $entry x0 y0 x1 y1 inst
    if {[$inst getOrient] ne $orient || ![$inst isFixed]} {
      set macro_ok 0
      append detail "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]; "
    }
    if {$previous ne ""} {
      if {![near [expr {$x0 - $previous}] [lindex $gaps 0]]} {
        set macro_ok 0
        append detail [format "gap %.2f before %s; " [expr {$x0 - $previous}] [$inst getName]]
      }
      set gaps [lrange $gaps 1 end]
    }
    set previous $x1
  }
}
check macro_orientation $macro_ok [expr {$detail eq "" ? "rows [join $macro_row_orient {, }] from north, channels [join $macro_gaps_x {, }] um" : $detail}]

set north [tcl::mathfunc::max {*}[lmap inst $macros {um [[$inst getBBox] yMax]}]]
set south [tcl::mathfunc::min {*}[lmap inst $macros {um [[$inst getBBox] yMin]}]]
set east [tcl::mathfunc::max {*}[lmap inst $macros {um [[$inst getBBox] xMax]}]]
check macro_edges [expr {[near [expr {$die_h - $north}] $macro_edge_margin] && [near $south $macro_edge_margin] &&
  [near [expr {$die_w - $east}] $macro_edge_margin]}] \
  [format "north %.2f, east %.2f, south %.2f um from the die edge" [expr {$die_h - $north}] [expr {$die_w - $east}] $south]

# every row faces its read data pins into its band
set facing_ok 1
set detail ""
for {set row 0} {$row < [llength $field]} {incr row} {
  foreach entry [lindex $field $row] {
    lassign $entry x0 y0 x1 y1 inst
    set pin_y [um [[[$inst findITerm {dout0[0]}] getBBox] yMin]]
    set wanted [expr {[lindex $macro_row_orient $row] eq "R0" ? "south" : "north"}]
    set side [expr {abs($pin_y - $y0) < abs($pin_y - $y1) ? "south" : "north"}]
    if {$side ne $wanted} {
      set facing_ok 0
      append detail "[$inst getName] faces $side; "
    }
  }
}
check macro_data_pins $facing_ok [expr {$detail eq "" ? "north row faces band 1, middle row band 1, south row band 2" : $detail}]

# halos and the channels between macros
set halo_ok 1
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

set intruders 0
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach halo $halo_boxes {
    if {[overlap $box $halo] > 0} {
      incr intruders
      break
    }
  }
}
check keep_out [expr {$intruders == 0}] "$intruders cells inside macro halos"

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_um [$blockage getBBox]]
  }
}
set channels {}
foreach row $field {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lassign $left lx0 ly0 lx1 ly1
    lassign $right rx0 ry0 rx1 ry1
    lappend channels [list [expr {$lx1 + $macro_halo}] $ly0 [expr {$rx0 - $macro_halo}] $ly1]
  }
}
set open_channels 0
set channel_area 0.0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set covered 0.0
  foreach box $soft {
    set covered [expr {$covered + [overlap $channel $box]}]
  }
  if {$covered < 0.99 * ($x1 - $x0) * ($y1 - $y0)} {
    incr open_channels
  }
  set channel_area [expr {$channel_area + ($x1 - $x0) * ($y1 - $y0 + 2 * $macro_halo)}]
}
check channel_blockages [expr {[llength $channels] == $macro_rows * ($macro_columns - 1) && $open_channels == 0}] \
  "[llength $channels] channels, $open_channels without a soft blockage"

# placement regions: fences, their places, and their cells. The flow drops the fences after
# placement, so a later layout is held to those of the floorplan.
set region_boxes [dict create]
foreach region [$block getRegions] {
  dict set region_boxes [$region getName] [lmap box [$region getBoundaries] {box_um $box}]
  check fence_[$region getName] [expr {[$region getRegionType] eq "EXCLUSIVE"}] "type [$region getRegionType]"
}
if {[dict size $region_boxes] == 0} {
  set floorplan_def [file join [file dirname $def_file] .. floorplan floorplan.def]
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
set expected [concat $west_order [join [dict values $band_spans]] output]
for {set branch 0} {$branch < $macro_rows * $macro_columns} {incr branch} {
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

set band_x0 [lindex [extent [lindex $west_order 0]] 2]
set bands [dict create \
  1 [list $band_x0 [expr {[lindex $field 1 0 3] + $macro_halo}] $core_x1 [expr {[lindex $field 0 0 1] - $macro_halo}]] \
  2 [list $band_x0 [expr {[lindex $field 2 0 3] + $macro_halo}] $core_x1 [expr {[lindex $field 1 0 1] - $macro_halo}]]]

# west region: its fences tile it, in the order of the plan from north to south, with the
# deskew control in the middle
set west_ok 1
set west_area 0.0
set previous_y $core_y1
foreach region $west_order {
  foreach box [dict get $region_boxes $region] {
    lassign $box x0 y0 x1 y1
    set west_area [expr {$west_area + ($x1 - $x0) * ($y1 - $y0)}]
    if {$x0 < $core_x0 - 0.01 || $x1 > $band_x0 + 0.01} {
      set west_ok 0
    }
  }
  lassign [extent $region] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  if {$middle > $previous_y} {
    set west_ok 0
  }
  set previous_y $middle
}
if {abs($west_area - ($band_x0 - $core_x0) * ($core_y1 - $core_y0)) > 1.0} {
  set west_ok 0
}
lassign [extent $west_centre] x0 y0 x1 y1
set centre_y [expr {($y0 + $y1) / 2}]
if {abs($centre_y - ($core_y0 + $core_y1) / 2) > ($core_y1 - $core_y0) / 6} {
  set west_ok 0
}
lassign [extent [lindex $west_order 0]] x0 y0 x1 y1
check west_region [expr {$west_ok && [near $y1 $core_y1]}] \
  [format "%.1f um wide, full height, %s from north, %s in the middle" [expr {$band_x0 - $core_x0}] [join $west_order {, }] $west_centre]

lassign [dict get $bands 1] b1x0 b1y0 b1x1 b1y1
lassign [dict get $bands 2] b2x0 b2y0 b2x1 b2y1
set gain_ok 1
dict for {band regions} $band_spans {
  lassign [dict get $bands $band] bx0 by0 bx1 by1
  set west_end $band_x0
  foreach region $regions {
    lassign [extent $region] x0 y0 x1 y1
    if {![near $x0 $west_end] || $y0 < $by0 || $y1 > $by1} {
      set gain_ok 0
    }
    set west_end $x1
  }
}
check gain_regions $gain_ok "gain loops and pilot energy from the west end of the bands: [join [dict values $band_spans] { / }]"
lassign [extent output] x0 y0 x1 y1
check output_region [expr {[near $x1 $core_x1] && $y0 >= $b1y0 && $y1 <= $b1y1}] \
  [format "east end of band 1, %.1f um wide" [expr {$x1 - $x0}]]

set read_ok 1
set detail ""
for {set branch 0} {$branch < $macro_rows * $macro_columns} {incr branch} {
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

# utilization: cell area over the free area of each fence, of the rest of each band, and
# overall, each at most the ceiling; the channels under soft blockages are left out of the
# placement area
set region_area [dict create]
dict for {region boxes} $region_boxes {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  dict set region_area $region $area
}
foreach band {1 2} {
  lassign [dict get $bands $band] x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  dict for {region boxes} $region_boxes {
    foreach box $boxes {
      set area [expr {$area - [overlap $box [dict get $bands $band]]}]
    }
  }
  dict set region_area band$band $area
}
set used [dict create]
set total_cells 0.0
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[[$inst getMaster] getName] in $fill_cells} {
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
    foreach band {1 2} {
      if {[inside $x $y [dict get $bands $band]]} {
        set where band$band
      }
    }
  }
  if {$where eq ""} {
    set where outside
  }
  if {![dict exists $used $where]} {
    dict set used $where 0.0
  }
  dict set used $where [expr {[dict get $used $where] + $area}]
}
check placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

dict for {region area} $region_area {
  set share [expr {([dict exists $used $region] ? [dict get $used $region] : 0.0) / $area}]
  if {[string match band* $region]} {
    puts [format "info utilization_%s: %.1f%% of %.0f um2 outside the fences" $region [expr {100 * $share}] $area]
    continue
  }
  check utilization_$region [expr {$share <= $utilization + $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2" [expr {100 * $share}] $area]
}

# The logic of no fence may settle in either band, so the bands' free area is one region.
# The bands are sized for their wires, so their free area is well below the ceiling.
set free_area [expr {[dict get $region_area band1] + [dict get $region_area band2]}]
set free_cells 0.0
foreach band {band1 band2} {
  if {[dict exists $used $band]} {
    set free_cells [expr {$free_cells + [dict get $used $band]}]
  }
}
check utilization_bands [expr {$free_cells / $free_area <= $utilization + $utilization_tolerance}] \
  [format "%.1f%% of the %.0f um2 of both bands outside the fences" [expr {100 * $free_cells / $free_area}] $free_area]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set kept_out 0.0
foreach halo $halo_boxes {
  set kept_out [expr {$kept_out + [overlap $halo [list $core_x0 $core_y0 $core_x1 $core_y1]]}]
}
set free [expr {$core_area - $kept_out}]
set placement_area [expr {$free - $channel_area}]
set outside [expr {[dict exists $used outside] ? [dict get $used outside] : 0.0}]
set placed_cells [expr {$total_cells - $outside}]
check utilization_overall [expr {$placed_cells / $placement_area <= $utilization + $utilization_tolerance}] \
  [format "%.1f%% of the %.0f um2 placement area; %.1f%% of the core less macros and halos, whose channels (%.0f um2) hold %.0f um2 more" \
    [expr {100 * $placed_cells / $placement_area}] $placement_area [expr {100 * $total_cells / $free}] $channel_area $outside]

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

# pins: sides and places
set root_channel [lindex $channels $clock_root_channel]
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
    set span [list $core_x0 $band_x0 $x]
  } elseif {$name eq "core_clk" || $name eq "test_clk"} {
    set wanted [expr {$name eq "core_clk" ? "north" : "south"}]
    set span [list [lindex $root_channel 0] [lindex $root_channel 2] $x]
  } elseif {[string match dec_* $name]} {
    set wanted east
    lassign [extent output] ax0 ay0 ax1 ay1
    set span [list $ay0 $ay1 $y]
  } elseif {[string match scan_* $name] || $name eq "test_mode"} {
    set wanted south
    set span [list $core_x0 $band_x0 $x]
  }
  if {$side ne $wanted} {
    set pin_ok 0
    append detail "$name on $side, not $wanted; "
  } elseif {[llength $span] && ([lindex $span 2] < [lindex $span 0] || [lindex $span 2] > [lindex $span 1])} {
    set pin_ok 0
    append detail "$name outside its stretch of edge; "
  }
}
check pin_sides $pin_ok [expr {$detail eq "" ? "lanes west by strip, cfg north over the west region, clocks at the core clock root's channel, dec east beside the output registers, scan south" : $detail}]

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
