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
if {[llength $sram_insts] != [dict size $macro_places]} {
  error "expected [dict size $macro_places] macros, found [llength $sram_insts]"
}

# Glue between units belongs to no module of its own. A fence would push it out, so each
# glue cell joins the fence of most of its neighbours, or stays in the open centre.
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
    set lanes 0
    dict for {region count} $votes {
      if {$count > $most} {
        set best $region
        set most $count
      }
      if {$region in $lane_regions} {
        incr lanes $count
      }
    }
    # glue that mostly serves the lane blocks goes to the busiest of them
    if {$best ne "" && (2 * $most > $total || ($best in $lane_regions && 2 * $lanes > $total))} {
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
  set growth [dict get $placement_growth [expr {$region in $lane_regions ? "lanes" : "open"}]]
  dict set demand $region [expr {[dict get $demand $region] + $area * $growth}]
  incr cell_count
}
foreach region [concat $lane_regions output] {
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

# outline: five macro columns set the width, with gaps for the wires that pass between
# the macros, and the height follows from the cells or the least aspect, whichever is more
set sram [$db findMaster $sram_master]
set macro_w [microns [$sram getWidth]]
set macro_h [microns [$sram getHeight]]
set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set derived_w [expr {$core_x0 + [snap_up [expr {2 * $macro_edge_margin + $macro_columns * $macro_w \
  + ($macro_columns - 1) * $macro_gap - 2 * $core_x0}] $site_width] + $core_x0}]

# centre: the core between the edge rows' halos; the east end beside the middle pair
# loses the pair's height and halos
set edge_rows_h [expr {2 * ($macro_edge_margin + $macro_h + $macro_halo)}]
set total_demand 0.0
dict for {region area} $demand {
  set total_demand [expr {$total_demand + $area}]
}
set pair_w [expr {2 * $macro_w + $macro_gap + $macro_halo + $macro_edge_margin - $core_x0}]
set full_w [expr {$derived_w - 2 * $core_x0}]
set centre_for_cells [expr {($total_demand / $fill + $pair_w * ($macro_h + 2 * $macro_halo)) / $full_w}]
set height_for_cells [expr {$centre_for_cells + $edge_rows_h}]
set height_for_aspect [expr {$derived_w / [lindex $aspect_limits 1]}]
set derived_h [expr {2 * $core_y0 + [snap_up [expr {max($height_for_cells, $height_for_aspect) - 2 * $core_y0}] $row_height]}]

# The outline is frozen with the pin order, whose header gives the die. It must hold the
# derived outline, since the pins cannot move with each netlist.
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
lassign $frozen die_w die_h
if {abs($die_w - $derived_w) > 0.01 || $derived_h > $die_h + 0.01} {
  error [format "derived outline %.2f x %.2f um does not fit the frozen %.2f x %.2f um of the pin order" \
    $derived_w $derived_h $die_w $die_h]
}
set aspect [expr {$die_w / $die_h}]
if {$aspect < [lindex $aspect_limits 0] || $aspect > [lindex $aspect_limits 1] || $die_w * $die_h > $die_area_limit} {
  error [format "outline %.2f x %.2f um has aspect %.3f and %.0f um2" $die_w $die_h $aspect [expr {$die_w * $die_h}]]
}

set core_x1 [expr {$die_w - $core_x0}]
set core_y1 [expr {$die_h - $core_y0}]
initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks from the kit's table
set pitches [dict create]
set handle [open $track_file]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 4} {
    lassign $line layer axis offset pitch
    dict set pitches $layer $axis [list $offset $pitch]
  }
}
close $handle
dict for {layer axes} $pitches {
  lassign [dict get $axes X] x_offset x_pitch
  lassign [dict get $axes Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# macros: columns on the site grid and rows on the row grid, so that every macro pin
# stays on the manufacturing grid
set first_x [expr {$core_x0 + [snap_up [expr {$macro_edge_margin - $core_x0}] $site_width]}]
set last_x [expr {$core_x0 + floor(($die_w - $macro_edge_margin - $macro_w - $core_x0) / $site_width + 1e-9) * $site_width}]
set column_x {}
for {set column 0} {$column < $macro_columns} {incr column} {
  lappend column_x [site_x [expr {$first_x + $column * ($last_x - $first_x) / ($macro_columns - 1)}]]
}
set row_y [dict create \
  north [expr {$core_y0 + floor(($die_h - $macro_edge_margin - $macro_h - $core_y0) / $row_height + 1e-9) * $row_height}] \
  south [expr {$core_y0 + [snap_up [expr {$macro_edge_margin - $core_y0}] $row_height]}]]
set centre_y0 [expr {[dict get $row_y south] + $macro_h + $macro_halo}]
set centre_y1 [expr {[dict get $row_y north] - $macro_halo}]
dict set row_y middle [expr {$core_y0 + [snap [expr {($centre_y0 + $centre_y1 - $macro_h) / 2 - $core_y0}] $row_height]}]

set macro_of_branch [dict create]
foreach inst $sram_insts {
  if {![regexp $sram_pattern [string map {\\ {}} [$inst getName]] -> branch]} {
    error "macro [$inst getName] has no branch index"
  }
  dict set macro_of_branch $branch $inst
}
if {[lsort -integer [dict keys $macro_of_branch]] ne [lsort -integer [dict keys $macro_places]]} {
  error "macro places name branches [dict keys $macro_places], the netlist has [dict keys $macro_of_branch]"
}
# The pair's east macro stands in the last column and the west one the pair's own gap west
# of it.
set macro_x [dict create]
dict for {branch place} $macro_places {
  lassign $place row column orient
  dict set macro_x $branch [lindex $column_x $column]
}
dict set macro_x $middle_pair_west [site_x [expr {[lindex $column_x end] - $macro_w - $middle_pair_gap}]]
dict for {branch inst} $macro_of_branch {
  lassign [dict get $macro_places $branch] row column orient
  place_macro -macro_name [$inst getName] \
    -location [list [dict get $macro_x $branch] [dict get $row_y $row]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# the gaps between edge-row macros carry wires only
foreach row {north south} {
  set y [dict get $row_y $row]
  foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
    create_blockage -region [list [expr {$left + $macro_w}] [expr {$y - $macro_halo}] $right [expr {$y + $macro_h + $macro_halo}]]
  }
}

# The centre runs from the west edge to the middle pair, and the pair has a strip above
# and below it. Rows that lie wholly inside a span of y are the placeable ones.
set pair_x0 [expr {[dict get $macro_x $middle_pair_west] - $macro_halo}]
set pair_y0 [expr {[dict get $row_y middle] - $macro_halo}]
set pair_y1 [expr {[dict get $row_y middle] + $macro_h + $macro_halo}]
proc row_span {low high} {
  set low [expr {$::core_y0 + [snap_up [expr {$low - $::core_y0}] $::row_height]}]
  set high [expr {$::core_y0 + floor(($high - $::core_y0) / $::row_height + 1e-9) * $::row_height}]
  return [list $low $high]
}
lassign [row_span $centre_y0 $centre_y1] rows_y0 rows_y1

# read registers: a strip of whole rows along each macro's read data pins, on the side of
# the centre or of a pair strip that the pins face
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
set strips {}
dict for {branch inst} $macro_of_branch {
  lassign [dict get $macro_places $branch] row column orient
  set x0 [site_x [expr {[dict get $macro_x $branch] + $read_x0}]]
  set x1 [site_x [expr {[dict get $macro_x $branch] + $read_x1}]]
  set area [expr {[dict exists $demand read$branch] ? [dict get $demand read$branch] : 0.0}]
  set rows [expr {max(1, int(ceil($area / ($fill * ($x1 - $x0) * $row_height))))}]
  set macro_y0 [dict get $row_y $row]
  if {$orient eq "R0"} {
    lassign [row_span 0 [expr {$macro_y0 - $macro_halo}]] -> high
    set box [list $x0 [expr {$high - $rows * $row_height}] $x1 $high]
  } else {
    lassign [row_span [expr {$macro_y0 + $macro_h + $macro_halo}] $core_y1] low
    set box [list $x0 $low $x1 [expr {$low + $rows * $row_height}]]
  }
  dict set boxes read$branch [list $box]
  lappend strips $box
}

# Each lane is a block of half the centre's height, lanes 0 and 1 in the north half and
# lanes 2 and 3 in the south half, the first of each pair at the west edge and the second
# east of it. A block gives way to the read strips in it and grows east until its free rows
# hold its cells. As slices of a quarter of the height, 1.2 mm long, the elastic buffers'
# 32 gated trees and read multiplexers each spanned the slice, the global route after the
# tree stage overflowed by 11,000 tracks there, and the read paths missed setup by 0.4 ns.
proc lane_block {region x0 low high} {
  set width [expr {max([dict get $::demand $region] / ($::fill * ($high - $low)), $::span_min_width)}]
  for {set round 0} {$round < 20} {incr round} {
    set x1 [site_x [expr {$x0 + $width}]]
    set cuts [list $x0 $x1]
    foreach strip $::strips {
      lassign $strip sx0 sy0 sx1 sy1
      if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $low && $sy0 < $high} {
        lappend cuts [expr {max($sx0, $x0)}] [expr {min($sx1, $x1)}]
      }
    }
    set cuts [lsort -real -unique $cuts]
    set result {}
    set free 0.0
    foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
      set bottom $low
      set upper $high
      foreach strip $::strips {
        lassign $strip sx0 sy0 sx1 sy1
        if {$sx0 < $b && $sx1 > $a && $sy1 > $low && $sy0 < $high} {
          if {$sy0 <= $low} { set bottom [expr {max($bottom, $sy1)}] }
          if {$sy1 >= $high} { set upper [expr {min($upper, $sy0)}] }
        }
      }
      lappend result [list $a $bottom $b $upper]
      set free [expr {$free + ($b - $a) * ($upper - $bottom)}]
    }
    set missing [expr {[dict get $::demand $region] / $::fill - $free}]
    if {$missing <= $::site_width * ($high - $low)} {
      return $result
    }
    set width [expr {$width + $missing / ($high - $low)}]
  }
  error "block of $region does not converge"
}

set half_rows [expr {round(($rows_y1 - $rows_y0) / $row_height) / 2}]
set half_y [expr {$rows_y1 - $half_rows * $row_height}]
foreach {west east low high} [list {*}[lrange $lane_regions 0 1] $half_y $rows_y1 {*}[lrange $lane_regions 2 3] $rows_y0 $half_y] {
  dict set boxes $west [lane_block $west $core_x0 $low $high]
  set x1 [tcl::mathfunc::max {*}[lmap box [dict get $boxes $west] {lindex $box 2}]]
  dict set boxes $east [lane_block $east $x1 $low $high]
}

# output registers at the east end of the strip above the middle pair, beside the dec_* pins
lassign [row_span $pair_y1 $centre_y1] upper_y0 upper_y1
set output_w [expr {max([dict get $demand output] / ($fill * ($upper_y1 - $upper_y0)), $span_min_width)}]
dict set boxes output [list [list [site_x [expr {$core_x1 - $output_w}]] $upper_y0 $core_x1 $upper_y1]]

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
  # north and south pins enter between two macros of the edge row
  if {$edge in {north south}} {
    set in_gap 0
    foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
      if {$x > $left + $macro_w + 1.0 && $x < $right - 1.0} {
        set in_gap 1
      }
    }
    if {!$in_gap} {
      error "pin order line not in a gap of the $edge row: $line"
    }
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

# Clock muxes, after the taps, since a row that holds a placed cell is not cut at the
# macros. A mux moves east past any tap in its way.
proc place_mux {mux x y} {
  set width [microns [[$mux getMaster] getWidth]]
  set y [expr {$::core_y0 + [snap [expr {$y - $::core_y0}] $::row_height]}]
  set row [expr {round(($y - $::core_y0) / $::row_height)}]
  set x [site_x [expr {$x - $width / 2}]]
  set taken 1
  while {$taken} {
    set taken 0
    foreach inst [$::block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && [microns [$box yMin]] < $y + $::row_height - 0.01 && [microns [$box yMax]] > $y + 0.01 \
          && [microns [$box xMin]] < $x + $width && [microns [$box xMax]] > $x && $inst ne $mux} {
        set x [microns [$box xMax]]
        set taken 1
      }
    }
  }
  place_inst -name [$mux getName] -location [list $x $y] -orientation [expr {$row % 2 ? "MX" : "R0"}] -status FIRM
}

proc clock_mux_of {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::clock_mux_cell && [[$iterm getMTerm] getName] eq "A0"} {
      return [$iterm getInst]
    }
  }
  error "no clock mux on $port"
}

# The core clock mux, the root of the core tree, stands at the middle of the centre below
# a gap of the north row. core_clk comes down that gap and test_clk up a gap of the south
# row, and the tree behind the mux reaches the farthest macro over about 1.9 mm.
set gap_x [expr {([lindex $column_x $clock_root_gap] + $macro_w + [lindex $column_x [expr {$clock_root_gap + 1}]]) / 2.0}]
place_mux [clock_mux_of core_clk] $gap_x [expr {($rows_y0 + $rows_y1) / 2}]

# Each lane mux stands at the middle of its block, so that the lane tree behind it spans
# half the block each way. From the block's west side the tree's skew reached 1.2 ns.
foreach region $lane_regions port {lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
  set list [dict get $boxes $region]
  set x0 [tcl::mathfunc::min {*}[lmap box $list {lindex $box 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $list {lindex $box 2}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $list {lindex $box 1}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $list {lindex $box 3}]]
  place_mux [clock_mux_of $port] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# every port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# record of the derivation
set handle [open $out/outline.txt w]
puts $handle [format "cells %d, demand %.0f um2 (scan twins, growth %s and %s included)" \
  $cell_count $total_demand $placement_growth $tree_growth]
puts $handle [format "die %.2f x %.2f um, aspect %.3f, %.0f um2" $die_w $die_h $aspect [expr {$die_w * $die_h}]]
puts $handle [format "height for the cells %.2f um, for the aspect %.2f um, derived %.2f um" \
  $height_for_cells $height_for_aspect $derived_h]
puts $handle [format "centre rows %.2f to %.2f um, middle pair from x %.2f um, strips %.2f to %.2f and %.2f to %.2f um" \
  $rows_y0 $rows_y1 $pair_x0 $centre_y0 $pair_y0 $pair_y1 $centre_y1]
puts $handle [format "macro columns at %s um, rows at %s um" [join [lmap x $column_x {format %.2f $x}] {, }] \
  [join [lmap row {north middle south} {format "%s %.2f" $row [dict get $row_y $row]}] {, }]]
puts $handle [format "taps and end caps %.3f of the rows assumed, cell fill %.4f" $physical_share $fill]
dict for {region area} $demand {
  puts $handle [format "demand %-8s %10.0f um2" [expr {$region eq "" ? "open" : $region}] $area]
}
dict for {region list} $boxes {
  foreach box $list {
    puts $handle [format "box %-8s %9.2f %9.2f %9.2f %9.2f" $region {*}$box]
  }
}
close $handle

write_db $out/floorplan.odb
write_def $out/floorplan.def
