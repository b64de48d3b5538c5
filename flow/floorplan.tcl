source flow/settings.tcl
set out $build_dir/floorplan
file mkdir $out

# design
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $lib_slow
read_liberty $sram_lib
read_verilog $::env(SYNTH_NETLIST)
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc site_x {x} {
  return [expr {$::core_x0 + [snap [expr {$x - $::core_x0}] $::site_width]}]
}

# names in the database escape the brackets of flattened paths
proc region_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp $::read_register_pattern $name -> branch]} {
    return read$branch
  }
  foreach {region pattern} $::region_members {
    if {[regexp $pattern $name]} {
      return $region
    }
  }
  return ""
}

# units by name
set region_by_inst [dict create]
set sram_insts {}
set glue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_insts $inst
    continue
  }
  set region [region_of [$inst getName]]
  dict set region_by_inst $inst $region
  if {$region eq "" && [regexp $glue_pattern [string map {\\ {}} [$inst getName]]]} {
    lappend glue $inst
  }
}
if {[llength $sram_insts] != $macro_rows * $macro_columns} {
  error "expected [expr {$macro_rows * $macro_columns}] macros, found [llength $sram_insts]"
}

# Glue between units belongs to no module of its own. A fence would push it out, so each
# glue cell joins the fence of most of its neighbours, or stays in the bands.
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  foreach inst $glue {
    if {[dict get $region_by_inst $inst] ne ""} {
      continue
    }
    set votes [dict create]
    set total 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $glue_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![dict exists $region_by_inst $neighbour]} {
          continue
        }
        set region [dict get $region_by_inst $neighbour]
        dict incr votes $region
        incr total
      }
    }
    set best ""
    set most 0
    set west 0
    dict for {region count} $votes {
      if {$count > $most} {
        set best $region
        set most $count
      }
      if {$region in $west_order} {
        incr west $count
      }
    }
    # the west region is all fences, so glue that mostly serves it goes to its busiest one
    if {$best ne "" && (2 * $most > $total || ($best in $west_order && 2 * $west > $total))} {
      dict set region_by_inst $inst $best
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}

# measured cell area by region, with the scan twin of every flop
set demand [dict create]
set cell_count 0
dict for {inst region} $region_by_inst {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set twin_name [regsub $scan_twin [$master getName] {sky130_fd_sc_hd__s\1}]
  if {$twin_name ne [$master getName]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no scan twin $twin_name for [$inst getName]"
    }
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  if {![dict exists $demand $region]} {
    dict set demand $region 0.0
  }
  set growth [dict get $placement_growth [expr {$region in $west_order ? "west" : "bands"}]]
  dict set demand $region [expr {[dict get $demand $region] + $area * $growth}]
  incr cell_count
}
foreach region [concat $west_order [join [dict values $band_spans]] output] {
  if {![dict exists $demand $region]} {
    error "placement region $region has no cells; check region_members"
  }
}

set fill [expr {$utilization - $physical_share}]

# room for the trees and the later repairs
foreach region [dict keys $demand] {
  foreach {pattern growth} $tree_growth {
    if {[string match $pattern $region]} {
      dict set demand $region [expr {[dict get $demand $region] * $growth}]
      break
    }
  }
}

# a fence with a lower ceiling takes more room for its cells
dict for {region ceiling} $wire_bound_utilization {
  dict set demand $region [expr {[dict get $demand $region] * $fill / ($ceiling - $physical_share)}]
}

# outline: macro field; the core margins are whole sites and rows, since the rows start on
# the site grid of the die
set sram [$db findMaster $sram_master]
set macro_w [microns [$sram getWidth]]
set macro_h [microns [$sram getHeight]]
set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set field_w [expr {$macro_columns * $macro_w + [tcl::mathop::+ {*}$macro_gaps_x]}]
set band_length [expr {$macro_halo + $field_w + $macro_edge_margin - $core_x0}]

# outline: each band holds its spans, its read registers and half the cells of no fence
set west_demand 0.0
foreach region $west_order {
  set west_demand [expr {$west_demand + [dict get $demand $region]}]
}
set band_demand [dict create 1 0.0 2 0.0]
set band_demand_total 0.0
dict for {region area} $demand {
  if {$region in $west_order} {
    continue
  }
  set share [dict create 1 0.0 2 0.0]
  if {$region eq ""} {
    set share [dict create 1 [expr {$area / 2}] 2 [expr {$area / 2}]]
  } elseif {[regexp {^read([0-9]+)$} $region -> branch]} {
    dict set share [lindex $macro_row_band [expr {$branch / $macro_columns}]] $area
  } elseif {$region eq "output"} {
    dict set share 1 $area
  } else {
    dict for {band regions} $band_spans {
      if {$region in $regions} {
        dict set share $band $area
      }
    }
  }
  foreach band {1 2} {
    dict set band_demand $band [expr {[dict get $band_demand $band] + [dict get $share $band]}]
  }
  set band_demand_total [expr {$band_demand_total + $area}]
}

# outline: band heights, for the cells or for the wires across the band, whichever is more;
# the wires also run over the halos on either side
set pitches [dict create]
set handle [open $track_file]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 4} {
    lassign $line layer axis offset pitch
    dict set pitches $layer $axis [list $offset $pitch]
  }
}
close $handle
set horizontal_tracks 0.0
foreach layer {met1 met3} {
  set pitch [lindex [dict get $pitches $layer Y] 1]
  set horizontal_tracks [expr {$horizontal_tracks + (1.0 - [dict get $route_adjustment $layer]) / $pitch}]
}
set band_h [dict create]
set band_limit [dict create]
foreach band {1 2} {
  set for_cells [expr {[dict get $band_demand $band] / ($fill * $band_length)}]
  set for_wires [expr {[dict get $band_crossings $band] / ($track_usage * $horizontal_tracks) - 2 * $macro_halo}]
  dict set band_h $band [expr {max($for_cells, $for_wires)}]
  dict set band_limit $band [expr {$for_wires > $for_cells ? "wires" : "cells"}]
}

# outline: core height in whole rows, band 1 takes the rounding. Band 2 is whole rows too,
# so that the middle row of macros, which stands on it, keeps its pins on the manufacturing
# grid; off it, every wire into them broke the grid rule.
set fixed_h [expr {$macro_rows * $macro_h + 2 * ($macro_edge_margin - $core_y0) + 4 * $macro_halo}]
set band2_h [snap_up [dict get $band_h 2] $row_height]
set core_h [snap_up [expr {$fixed_h + [dict get $band_h 1] + $band2_h}] $row_height]
set band1_h [expr {$core_h - $fixed_h - $band2_h}]

# outline: west region, and a core width in whole sites; the region widens where the
# outline would be shorter than the least aspect
set west_w [expr {$west_demand / ($fill * $core_h)}]
set least_w [expr {[lindex $aspect_limits 0] * ($core_h + 2 * $core_y0) - 2 * $core_x0 - $band_length}]
set west_w [expr {max($west_w, $least_w)}]
set core_w [snap_up [expr {$west_w + $band_length}] $site_width]

# The outline is frozen with the pin order, whose header gives the die. A netlist whose
# west region needs a few sites more or less keeps it; one that needs more than half a
# percent of the width more stops here, since its pins would have to move.
set handle [open $pin_order_file]
set frozen {}
while {[gets $handle line] >= 0} {
  if {[regexp {^#.* die ([0-9.]+) x ([0-9.]+) um} $line -> frozen_w frozen_h]} {
    set frozen [list $frozen_w $frozen_h]
    break
  }
}
close $handle
if {[llength $frozen] == 0} {
  error "pin order $pin_order_file gives no die"
}
lassign $frozen frozen_w frozen_h
set derived_w [expr {$core_w + 2 * $core_x0}]
if {$derived_w > 1.005 * $frozen_w || abs($frozen_h - ($core_h + 2 * $core_y0)) > 0.01} {
  error [format "derived outline %.2f x %.2f um does not fit the frozen %.2f x %.2f um of the pin order" \
    $derived_w [expr {$core_h + 2 * $core_y0}] $frozen_w $frozen_h]
}
set core_w [expr {$frozen_w - 2 * $core_x0}]
set west_w [expr {$core_w - $band_length}]
set die_w [expr {$core_w + 2 * $core_x0}]
set die_h [expr {$core_h + 2 * $core_y0}]
set aspect [expr {$die_w / $die_h}]
if {$aspect < [lindex $aspect_limits 0] || $aspect > [lindex $aspect_limits 1]} {
  error [format "outline %.1f x %.1f um has aspect %.2f" $die_w $die_h $aspect]
}

set core_x1 [expr {$die_w - $core_x0}]
set core_y1 [expr {$die_h - $core_y0}]
initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks from the kit's table
dict for {layer axes} $pitches {
  lassign [dict get $axes X] x_offset x_pitch
  lassign [dict get $axes Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# macro field, rows from north to south
set field_x0 [expr {$core_x0 + $west_w + $macro_halo}]
set row_y [list \
  [expr {$die_h - $macro_edge_margin - $macro_h}] \
  [expr {$macro_edge_margin + $macro_h + 2 * $macro_halo + $band2_h}] \
  $macro_edge_margin]
set column_x {}
set x $field_x0
foreach gap [concat $macro_gaps_x 0.0] {
  lappend column_x $x
  set x [expr {$x + $macro_w + $gap}]
}

set macro_of_branch [dict create]
foreach inst $sram_insts {
  if {![regexp $sram_pattern [string map {\\ {}} [$inst getName]] -> branch]} {
    error "macro [$inst getName] has no branch index"
  }
  dict set macro_of_branch $branch $inst
}
dict for {branch inst} $macro_of_branch {
  set row [expr {$branch / $macro_columns}]
  set column [expr {$branch % $macro_columns}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [lindex $macro_row_orient $row] -exact
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# bands between the halos, west region to the east edge
set band_x0 [expr {$core_x0 + floor($west_w / $site_width) * $site_width}]
set band_y [dict create \
  1 [list [expr {[lindex $row_y 1] + $macro_h + $macro_halo}] [expr {[lindex $row_y 0] - $macro_halo}]] \
  2 [list [expr {[lindex $row_y 2] + $macro_h + $macro_halo}] [expr {[lindex $row_y 1] - $macro_halo}]]]

# rows that lie wholly inside a band
proc band_rows {band} {
  lassign [dict get $::band_y $band] low high
  set low [expr {$::core_y0 + [snap_up [expr {$low - $::core_y0}] $::row_height]}]
  set high [expr {$::core_y0 + floor(($high - $::core_y0) / $::row_height + 1e-9) * $::row_height}]
  return [list $low $high]
}

# read registers: a strip of whole rows along each macro's read data pins
set read_x {}
foreach mterm [$sram getMTerms] {
  if {[string match {dout0*} [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend read_x [microns [$box xMin]] [microns [$box xMax]]
  }
}
set read_x0 [expr {[tcl::mathfunc::min {*}$read_x] - $read_register_pad}]
set read_x1 [expr {[tcl::mathfunc::max {*}$read_x] + $read_register_pad}]

set boxes [dict create]
set strips [dict create 1 {} 2 {}]
dict for {branch inst} $macro_of_branch {
  set row [expr {$branch / $macro_columns}]
  set band [lindex $macro_row_band $row]
  set x0 [site_x [expr {[lindex $column_x [expr {$branch % $macro_columns}]] + $read_x0}]]
  set x1 [site_x [expr {[lindex $column_x [expr {$branch % $macro_columns}]] + $read_x1}]]
  set area [expr {[dict exists $demand read$branch] ? [dict get $demand read$branch] : 0.0}]
  set rows [expr {max(1, int(ceil($area / ($fill * ($x1 - $x0) * $row_height))))}]
  lassign [band_rows $band] low high
  if {[lindex $macro_row_orient $row] eq "R0"} {
    set box [list $x0 [expr {$high - $rows * $row_height}] $x1 $high]
  } else {
    set box [list $x0 $low $x1 [expr {$low + $rows * $row_height}]]
  }
  dict set boxes read$branch [list $box]
  dict lappend strips $band $box
}

# A span runs the full height of a band from x0 towards x1 (either direction) and gives
# way to the read register strips, so it widens until its free area holds its cells.
proc span_boxes {band x0 direction area} {
  lassign [band_rows $band] low high
  set width [expr {max($area / ($::fill * ($high - $low)), $::span_min_width)}]
  for {set round 0} {$round < 20} {incr round} {
    set x1 [site_x [expr {$x0 + $direction * $width}]]
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set cuts [list $left $right]
    foreach strip [dict get $::strips $band] {
      lassign $strip sx0 sy0 sx1 sy1
      if {$sx1 > $left && $sx0 < $right} {
        lappend cuts [expr {max($sx0, $left)}] [expr {min($sx1, $right)}]
      }
    }
    set cuts [lsort -real -unique $cuts]
    set result {}
    set free 0.0
    foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
      set bottom $low
      set upper $high
      foreach strip [dict get $::strips $band] {
        lassign $strip sx0 sy0 sx1 sy1
        if {$sx0 < $b && $sx1 > $a} {
          if {$sy0 <= $low} { set bottom [expr {max($bottom, $sy1)}] }
          if {$sy1 >= $high} { set upper [expr {min($upper, $sy0)}] }
        }
      }
      lappend result [list $a $bottom $b $upper]
      set free [expr {$free + ($b - $a) * ($upper - $bottom)}]
    }
    set missing [expr {$area / $::fill - $free}]
    if {$missing <= $::site_width * ($high - $low)} {
      return $result
    }
    set width [expr {$width + $missing / ($high - $low)}]
  }
  error "span in band $band does not converge"
}

dict for {band regions} $band_spans {
  set x0 $band_x0
  foreach region $regions {
    dict set boxes $region [span_boxes $band $x0 1 [dict get $demand $region]]
    set x0 [tcl::mathfunc::max {*}[lmap box [dict get $boxes $region] {lindex $box 2}]]
  }
}
dict set boxes output [span_boxes 1 $core_x1 -1 [dict get $demand output]]

# West region, slices from north to south, the last taking the rounding. The deskew control
# is a square in the middle, so that its deep paths stay short, and the lanes on either side
# of it take half of the room beside it each.
set centre_w [site_x [expr {$core_x0 + sqrt([dict get $demand $west_centre] / $fill)}]]
set centre_w [expr {$centre_w - $core_x0}]
set centre_h [snap [expr {[dict get $demand $west_centre] / ($fill * $centre_w)}] $row_height]
set side_h [snap [expr {$centre_h / 2}] $row_height]
set side_area [expr {($band_x0 - $core_x0 - $centre_w) * $side_h}]
set centre_index [lsearch $west_order $west_centre]
set top_y $core_y1
foreach region $west_order {
  set index [lsearch $west_order $region]
  set area [expr {[dict get $demand $region] / $fill}]
  if {$index == $centre_index} {
    set centre_x0 [site_x [expr {($core_x0 + $band_x0 - $centre_w) / 2}]]
    set box [list $centre_x0 [expr {$top_y - $centre_h}] [expr {$centre_x0 + $centre_w}] $top_y]
    dict set boxes $region [list $box]
    set centre_box $box
    set top_y [expr {$top_y - $centre_h}]
    continue
  }
  if {abs($index - $centre_index) == 1} {
    set area [expr {$area - $side_area}]
  }
  if {$region eq [lindex $west_order end]} {
    set bottom $core_y0
  } else {
    set bottom [expr {$top_y - [snap [expr {$area / ($band_x0 - $core_x0)}] $row_height]}]
  }
  dict set boxes $region [list [list $core_x0 $bottom $band_x0 $top_y]]
  set top_y $bottom
}

# the room beside the centre, upper half to the lane above, lower half to the lane below
lassign $centre_box cx0 cy0 cx1 cy1
set split [expr {$cy1 - $side_h}]
dict lappend boxes [lindex $west_order [expr {$centre_index - 1}]] \
  [list $core_x0 $split $cx0 $cy1] [list $cx1 $split $band_x0 $cy1]
dict lappend boxes [lindex $west_order [expr {$centre_index + 1}]] \
  [list $core_x0 $cy0 $cx0 $split] [list $cx1 $cy0 $band_x0 $split]

# fences, with each cell of the netlist in its own
dict for {region list} $boxes {
  set fence [odb::dbRegion_create $block $region]
  $fence setRegionType EXCLUSIVE
  foreach box $list {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $fence [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  odb::dbGroup_create $fence $region
}
dict for {inst region} $region_by_inst {
  if {$region ne ""} {
    [$block findGroup $region] addInst $inst
  }
}

# channels between macros stay for wires
for {set row 0} {$row < $macro_rows} {incr row} {
  set y0 [expr {[lindex $row_y $row] - $macro_halo}]
  set y1 [expr {[lindex $row_y $row] + $macro_h + $macro_halo}]
  for {set column 1} {$column < $macro_columns} {incr column} {
    set x0 [expr {[lindex $column_x [expr {$column - 1}]] + $macro_w + $macro_halo}]
    set x1 [expr {[lindex $column_x $column] - $macro_halo}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

# The core clock mux, the root of the core tree, stands in a channel at the middle of the
# middle macro row. core_clk comes down the channel from the north edge and test_clk up it
# from the south edge, so each pin reaches the mux over half the die height and the tree
# behind it reaches the far sinks over less than 3 mm.
set root_channel [expr {([lindex $column_x $clock_root_channel] + $macro_w + [lindex $column_x [expr {$clock_root_channel + 1}]]) / 2.0}]
# pins, at the places of the project's pin order, which is handed over as it stands
set handle [open $pin_order_file]
set listed {}
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge name layer x y
  set on_edge [dict get [dict create west [expr {$x < 1.0}] east [expr {$x > $die_w - 1.0}] \
    north [expr {$y > $die_h - 1.0}] south [expr {$y < 1.0}]] $edge]
  if {!$on_edge || [$block findBTerm $name] eq "NULL" || $name in $listed} {
    error "pin order line not on its edge, of no port, or repeated: $line"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend listed $name
}
close $handle
if {[llength $listed] != [llength [$block getBTerms]]} {
  error "pin order lists [llength $listed] of [llength [$block getBTerms]] ports"
}

# taps and end caps; row pieces too short for a tap are dropped
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $endcap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance

set core_mux ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $clock_mux_cell && [[$iterm getMTerm] getName] eq "A0"} {
    set core_mux [$iterm getInst]
  }
}
if {$core_mux eq ""} {
  error "no clock mux on core_clk"
}
set mux_w [microns [[$core_mux getMaster] getWidth]]
if {$clock_root_place eq "middle_row"} {
  set mux_y [expr {$core_y0 + [snap [expr {[lindex $row_y 1] + $macro_h / 2 - $core_y0}] $row_height]}]
} else {
  set mux_y [expr {[lindex [band_rows 1] 1] - $row_height}]
}
set mux_row [expr {round(($mux_y - $core_y0) / $row_height)}]
# after the taps, since a row that holds a placed cell is not cut at the macros; the mux
# moves east past any tap in its way
set mux_x [site_x [expr {$root_channel - $mux_w / 2}]]
set taken 1
while {$taken} {
  set taken 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [microns [$box yMin]] < $mux_y + $row_height - 0.01 && [microns [$box yMax]] > $mux_y + 0.01 \
        && [microns [$box xMin]] < $mux_x + $mux_w && [microns [$box xMax]] > $mux_x && $inst ne $core_mux} {
      set mux_x [expr {[microns [$box xMax]]}]
      set taken 1
    }
  }
}
place_inst -name [$core_mux getName] -location [list $mux_x $mux_y] \
  -orientation [expr {$mux_row % 2 ? "MX" : "R0"}] -status FIRM


# every port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# record of the derivation
set handle [open $out/outline.txt w]
puts $handle [format "cells %d, demand %.0f um2 (scan twins, growth %s and %s included)" \
  $cell_count [expr {$west_demand + $band_demand_total}] $placement_growth $tree_growth]
puts $handle [format "die %.2f x %.2f um, aspect %.2f, core %.2f x %.2f um" $die_w $die_h $aspect $core_w $core_h]
puts $handle [format "west region %.2f um wide, bands %.2f and %.2f um, band length %.2f um" \
  $west_w $band1_h $band2_h $band_length]
puts $handle [format "band heights set by %s and %s, %.3f horizontal tracks per um, %s nets across" \
  [dict get $band_limit 1] [dict get $band_limit 2] $horizontal_tracks $band_crossings]
puts $handle [format "taps and end caps %.3f of the rows assumed, cell fill %.4f" $physical_share $fill]
puts $handle "lower ceilings, with the room above scaled to them: $wire_bound_utilization"
dict for {region area} $demand {
  puts $handle [format "demand %-8s %10.0f um2" [expr {$region eq "" ? "bands" : $region}] $area]
}
dict for {region list} $boxes {
  foreach box $list {
    puts $handle [format "box %-8s %9.2f %9.2f %9.2f %9.2f" $region {*}$box]
  }
}
close $handle

write_db $out/floorplan.odb
write_def $out/floorplan.def
