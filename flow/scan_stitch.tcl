set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# functional clock port behind a net: through buffers, clock gates and the clock mux's
# functional input
proc clock_port {net} {
  set start $net
  if {[dict exists $::clock_of $start]} {
    return [dict get $::clock_of $start]
  }
  set port ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port [$bterm getName]
        }
      }
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_mux_cell} {
      set net [[$inst findITerm A0] getNet]
    } elseif {$master in $::clock_gate_cells} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::clock_of $start $port
  return $port
}

# Cells in stripes of scan_column across the long side of their box, each stripe walked
# the other way from the last, so that neighbours in the list are neighbours on the die.
proc serpentine {elements} {
  set xs [lmap element $elements {lindex $element 0}]
  set ys [lmap element $elements {lindex $element 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along [expr {$wide ? 0 : 1}]
  set across [expr {1 - $along}]
  set low [tcl::mathfunc::min {*}[expr {$wide ? $xs : $ys}]]
  set keyed {}
  foreach element $elements {
    set stripe [expr {int(([lindex $element $along] - $low) / $::scan_column)}]
    set position [lindex $element $across]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$position : $position}] $element]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# split into count parts of equal flop count, halving across the longer side
proc bisect {elements count} {
  if {$count == 1} {
    return [list $elements]
  }
  set xs [lmap element $elements {lindex $element 0}]
  set ys [lmap element $elements {lindex $element 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $elements]
  set total 0
  foreach element $sorted {
    incr total [llength [lindex $element 2]]
  }
  set first [expr {$count / 2}]
  set goal [expr {double($total) * $first / $count}]
  set sum 0
  set cut 0
  foreach element $sorted {
    if {$sum + [llength [lindex $element 2]] / 2.0 > $goal} {
      break
    }
    incr sum [llength [lindex $element 2]]
    incr cut
  }
  return [concat [bisect [lrange $sorted 0 $cut-1] $first] \
    [bisect [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# scan flops by clock domain; a synchronizer's first stage travels with its second, so no
# chain ends on it and only its own second stage sees its output
set clock_of [dict create]
set domains [dict create]
set second_of [dict create]
set seconds [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
foreach inst $flops {
  if {[regexp $sync_first_stage [string map {\\ {}} [$inst getName]]]} {
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      error "synchronizer stage [$inst getName] drives [llength $next] flops"
    }
    dict set second_of $inst [lindex $next 0]
    dict set seconds [lindex $next 0] 1
  }
}
foreach inst $flops {
  if {[dict exists $seconds $inst]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm CLK_N]
  }
  set port [clock_port [$clock getNet]]
  if {![dict exists $scan_chains $port]} {
    error "flop [$inst getName] has no clock domain of the chain plan (clock port '$port')"
  }
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  dict lappend domains $port [concat [centre $inst] [list $members]]
}

proc scan_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# stitch, chain by chain
set chain 0
set record {}
foreach {port count} $scan_chains {
  if {![dict exists $domains $port]} {
    error "no scan flops in the domain of $port"
  }
  foreach part [bisect [dict get $domains $port] $count] {
    set order [serpentine $part]
    set scan_in [scan_port "scan_in\[$chain\]"]
    set pin [$scan_in getBBox]
    lassign [lindex $order 0] x0 y0
    lassign [lindex $order end] x1 y1
    set px [expr {[$pin xMin] / $dbu}]
    set py [expr {[$pin yMin] / $dbu}]
    if {hypot($x1 - $px, $y1 - $py) < hypot($x0 - $px, $y0 - $py)} {
      set order [lreverse $order]
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set length 0
    foreach element $order {
      foreach flop [lindex $element 2] {
        set kept [$previous isDoNotTouch]
        $previous setDoNotTouch 0
        [$flop findITerm SCD] connect $previous
        $previous setDoNotTouch $kept
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
          $q connect [odb::dbNet_create $block "[$flop getName].scan_q"]
        }
        set previous [$q getNet]
        incr length
      }
    }

    # the tie that held the output low in the netlist goes
    set scan_out [scan_port "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
        set source [driver $tied]
        odb::dbNet_destroy $tied
        if {$source ne "NULL"} {
          set tie [$source getInst]
          set used 0
          foreach iterm [$tie getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $tie
          }
        }
      }
    }
    $scan_out connect $previous

    lappend record [list $chain $port $length [[lindex $order 0 2 0] getName] [[lindex $order end 2 end] getName]]
    incr chain
  }
}
# a placed buffer that drives the loads, each given as {x y iterm}
proc tree_buffer {master name x y loads} {
  set buffer [odb::dbInst_create $::block $master $name]
  # a net named as its driver breaks netlist readers and parasitics
  set net [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Scan enable as a buffer tree, leaves next to their flops. The tree is kept out of repair,
# which would otherwise merge leaves of this static net into wider ones.
proc buffer_tree {net master fanout prefix} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [centre [$iterm getInst]] [list $iterm]]
    }
  }
  set level 0
  set count 0
  while {[llength $sinks] > $fanout} {
    set order [serpentine $sinks]
    set next {}
    for {set first 0} {$first < [llength $order]} {incr first $fanout} {
      set chunk [lrange $order $first [expr {$first + $fanout - 1}]]
      set x [expr {([tcl::mathop::+ {*}[lmap sink $chunk {lindex $sink 0}]]) / [llength $chunk]}]
      set y [expr {([tcl::mathop::+ {*}[lmap sink $chunk {lindex $sink 1}]]) / [llength $chunk]}]
      set buffer [tree_buffer $master ${prefix}_${level}_$count $x $y $chunk]
      [$buffer findITerm A] connect $net
      lappend ::scan_enable_tree $buffer [[$buffer findITerm X] getNet]
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set sinks $next
    incr level
  }
  return $count
}

set scan_enable_tree {}
set scan_enable_buffers [buffer_tree [[$block findBTerm $scan_enable_port] getNet] \
  [$db findMaster $scan_enable_buffer] $scan_enable_fanout scan_enable_tree]
# Only the tree's buffers are held. Its nets stay open to repair, which buffers the long
# wires between levels; a held net had reached 2.8 ns of slew at ss.
foreach {buffer leaf} $scan_enable_tree {
  $buffer setDoNotTouch 1
}
global_connect

set handle [open $build_dir/place/scan_chains.txt w]
puts $handle [format "%-5s %-10s %6s  %s" chain clock flops "first ... last"]
foreach row $record {
  lassign $row index port length first last
  puts $handle [format "%-5d %-10s %6d  %s ... %s" $index $port $length $first $last]
}
puts $handle "scan enable tree: $scan_enable_buffers buffers of $scan_enable_buffer, fanout $scan_enable_fanout"
close $handle
