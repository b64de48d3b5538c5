source flow/settings.tcl
set out $build_dir/clock_eco
file mkdir $out

# Clock ECO on the repaired, routed database of the last repairs. test_clk enters each
# domain at that domain's clock multiplexer, a buffer stage or three after its pin and the
# 0.46 mm of wire up the south gap, so in shift it reaches the multiplexers 0.15 to 0.94 ns
# after the functional clocks, while the functional clocks' latest sinks already came within
# 0.04 ns (lane 3) and 0.12 ns (core) of the 3.5 ns insertion limit. On layout-81
# test_clk's latest sinks came at 3.789 ns (lane 1), 3.654 ns (lane 3) and 3.566 ns
# (core). This stage shortens every
# domain's clock path at its multiplexer and leaves the rest of each tree as it is: the
# multiplexer becomes an AND-OR-invert gate, which passes the functional clock while the
# select is low and test_clk while it is high, inverted, and each tree buffer that it
# drives becomes an inverter beside the gate, on that buffer's own output net, so every
# register keeps its clock edge. The drive-8 multiplexer took 0.35 to 0.50 ns at the slow
# corner and the drive-16 buffer behind it 0.35 to 0.49 ns, each two or three stages
# deep. The inverters have drive 8, or drive 4 each where the gate drives two: behind
# drive-16 inverters the gate's output slew reached 0.52 to 0.58 ns at the slow corner.
set clock_mux_gate sky130_fd_sc_hd__a22oi_4
set select_inverter sky130_fd_sc_hd__inv_1
set root_inverter_drive 8

define_corners slow fast typical
read_liberty -corner slow $lib_slow
read_liberty -corner slow $sram_lib
read_liberty -corner fast $lib_fast
read_liberty -corner fast $sram_lib
read_liberty -corner typical $lib_typical
read_liberty -corner typical $sram_lib
read_db $build_dir/eco/eco.odb
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
set block [ord::get_db_block]
source flow/route_rules.tcl
source flow/eco_rules.tcl

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# signal pins of a cell, each disconnected, and the cell removed; dont-touch nets are freed
# and returned
proc remove_cell {inst} {
  $inst setDoNotTouch 0
  set freed {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend freed $net
    }
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  return $freed
}

proc new_cell {master name location pins} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}


# latest test_clk sink, in shift mode
proc test_insertion {} {
  read_sdc constraints/$::top.shift.sdc
  set latest 0
  set sink ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set sink [get_full_name $pin]
    }
  }
  read_sdc $::sdc_func
  if {$sink eq ""} {
    error "test_clk reaches no register"
  }
  return [list $latest $sink]
}

foreach {corner suffix} {slow max fast min typical nom} {
  read_spef -corner $corner $build_dir/eco/eco.$suffix.spef
}
read_sdc $sdc_func
set insertion_before [test_insertion]
puts [format "latest test_clk sink before: %.3f ns at %s" {*}$insertion_before]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set before [snapshot]
global_route -start_incremental

# clock multiplexers as AND-OR-invert gates, and the tree cells behind them as inverters
set muxes 0
foreach name [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *clock_mux.mux_cell] {
  set inst [$block findInst $name]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  foreach pin {A0 A1 S X} {
    if {![dict exists $nets $pin]} {
      error "clock multiplexer $name has no net on $pin"
    }
  }
  set location [$inst getLocation]
  set freed [remove_cell $inst]
  set select_n [odb::dbNet_create $block ${name}_select_n]
  new_cell $select_inverter ${name}_select_inv $location [list A [dict get $nets S] Y $select_n]
  set gate [new_cell $clock_mux_gate $name $location [list A1 [dict get $nets A0] A2 $select_n \
    B1 [dict get $nets A1] B2 [dict get $nets S] Y [dict get $nets X]]]
  $gate setDoNotTouch 1

  set out_net [dict get $nets X]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  foreach load $loads {
    set master [[$load getMaster] getName]
    if {![regexp {__clkbuf_[0-9]+$} $master]} {
      error "clock multiplexer $name drives $master, not a tree buffer"
    }
  }

  # A multiplexer that drives more than two tree buffers (lane 2 on layout-85 drove four leaf
  # buffers) keeps them behind one inverter of its own: four drive-4 inverters took the
  # gate's output slew to 0.60 ns, and drive-2 ones left 0.67 ns on their leaf nets.
  if {[llength $loads] > 2} {
    set root_net [odb::dbNet_create $block ${name}_root]
    foreach load $loads {
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      foreach iterm [$load getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $out_net} {
          $iterm disconnect
          $iterm connect $root_net
        }
      }
      $load setDoNotTouch $kept
    }
    new_cell sky130_fd_sc_hd__clkinv_$root_inverter_drive ${name}_root_inv $location [list A $out_net Y $root_net]
    puts "${name}_root_inv: sky130_fd_sc_hd__clkinv_$root_inverter_drive before [llength $loads] tree buffers"
    set loads {}
  }
  foreach load $loads {
    set master [[$load getMaster] getName]
    set drive [expr {[llength $loads] > 1 ? $root_inverter_drive / 2 : $root_inverter_drive}]
    set load_name [$load getName]
    set load_net [[output_pin $load] getNet]
    lappend freed {*}[remove_cell $load]
    new_cell sky130_fd_sc_hd__clkinv_$drive $load_name $location [list A $out_net Y $load_net]
    puts "$load_name: $master to sky130_fd_sc_hd__clkinv_$drive"
  }
  foreach net $freed {
    $net setDoNotTouch 1
  }
  incr muxes
}
if {$muxes != 5} {
  error "expected five clock multiplexers, replaced $muxes"
}
global_connect

# Legalization moves the new cells and the cells within clock_eco_room of a multiplexer, so
# that the gate and its inverters find sites beside it. With every other cell locked, the
# rows around layout-87's core multiplexer were full: the core root inverter went 91 um from
# the gate, and its wire took the gate's output slew to 0.52 ns.
set clock_eco_room [expr {round(15.0 * [$block getDbUnitsPerMicron])}]
set mux_places {}
foreach name [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *clock_mux.mux_cell] {
  lappend mux_places [[$block findInst $name] getLocation]
}
set free [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  foreach place $mux_places {
    lassign $place mux_x mux_y
    if {abs($x - $mux_x) <= $clock_eco_room && abs($y - $mux_y) <= $clock_eco_room} {
      dict set free [$inst getName] 1
    }
  }
}
legalize_changed $before $free

set touched [changed_nets $before]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [llength $touched]"
global_route -end_incremental -allow_congestion {*}$route_options
repair_antennas -ratio_margin $antenna_margin
detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_iterations -verbose 1
route_again $out/drc.rpt
set handle [open $out/drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
if {$violations} {
  error "the route does not close: $violations violations left in $out/drc.rpt"
}
check_antennas -report_file $out/antenna.rpt

extract_corners clock_eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# The new cells and nets are held to the last repairs' slew aim, in both modes' terms: the
# test pins are left free, as sign-off reads both modes.
set test_pins [get_ports {test_mode scan_en scan_in*}]
set_max_transition $eco_max_slew [current_design]
set misses [electrical_misses $out/electrical.txt]
if {$misses} {
  error "$misses slew or load misses over the aim, in $out/electrical.txt"
}
puts [format "latest test_clk sink after: %.3f ns at %s" {*}[test_insertion]]

write_db $out/clock_eco.odb
write_def $out/clock_eco.def
