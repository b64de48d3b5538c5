# Probe of test_clk's feeds: reads a tree stage database (FEED_ODB), rebuilds the feeds
# from the pin to the five clock multiplexers in one of the arrangements below (FEED_VARIANT),
# estimates the wires as the tree stage does and prints, at the slow corner with the shift
# constraints, each domain's earliest and latest test_clk sink (lines EXP), the slew and
# arrival at each multiplexer's test input and at the loads of the pin's net (EXPSLEW).
# The figures in flow/cts.tcl's notes on the feeds come from it, on layout-77's tree stage.
# Variants:
#   base              the feeds as the database holds them
#   inv<P>_<L>        a port inverter of drive P, an inverter of drive L per multiplexer
#   root<R>_<L>       port buffer to the core, root inverter R, inverters L to lanes 1 to 3
#   pin3              as built on layout-77, with lane 3 also on the pin's net
#   mix_<l3>_<l0>     lanes 1 and 2 behind a root inverter; lane 3 pin16, pin8, pin816
#                     (on the pin's net) or root; lane 0 buf, inv or inv16 half way
source flow/settings.tcl
foreach name {FEED_ODB FEED_VARIANT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(FEED_ODB)]} {
  puts "FAIL cannot read $::env(FEED_ODB)"
  exit 1
}
define_corners slow
read_liberty -corner slow $lib_slow
read_liberty -corner slow $sram_lib
read_db $::env(FEED_ODB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $layer_rc
set_wire_rc -signal -layer $wire_rc_signal
set_wire_rc -clock -layer $wire_rc_clock
set ::clock_tree_built 1
read_sdc constraints/$top.shift.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set variant $::env(FEED_VARIANT)

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
set ndr [[$block findNet test_clk_root] getNonDefaultRule]
set port_net [[$block findBTerm test_clk] getNet]
set pb [$block findInst test_clk_port_buffer]
lassign [$pb getLocation] px py
# mux A1 pins
set muxes {}
foreach inst [$block getInsts] {
  if {[string match *clock_mux.mux_cell [$inst getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match *core_clock_mux* $name]} { set key core } else { regexp {g_lane_clock\[(\d+)\]} $name -> key }
    dict set muxes $key $inst
  }
}
proc cell {master name input location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  set net [odb::dbNet_create $::block ${name}_o]
  $net setSigType CLOCK
  $net setNonDefaultRule $::ndr
  [$inst findITerm A] connect $input
  [output_pin $inst] connect $net
  $inst setLocation {*}[lmap v $location {expr {round($v)}}]
  $inst setPlacementStatus PLACED
  return $net
}
proc hook {key net} {
  set mux [dict get $::muxes $key]
  set iterm [$mux findITerm A1]
  $mux setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  $iterm disconnect
  $iterm connect $net
  $mux setDoNotTouch 1
}
proc half {key} {
  lassign [[dict get $::muxes $key] getLocation] mx my
  return [list [expr {($mx + $::px) / 2}] [expr {($my + $::py) / 2}]]
}
if {$variant ne "base"} {
  # remove the old feed
  foreach inst [$block getInsts] {
    if {[string match *test_clk* [$inst getName]]} {
      foreach it [$inst getITerms] { if {[$it getNet] ne "NULL"} { [$it getNet] setDoNotTouch 0 } }
      set net [[output_pin $inst] getNet]
      foreach it [$inst getITerms] { $it disconnect }
      odb::dbInst_destroy $inst
      if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
  set here [list $px $py]
  switch -glob $variant {
    inv* {
      # inv<P>_<L>: port inverter of drive P, one inverter of drive L per multiplexer beside it
      regexp {inv(\d+)_(\d+)} $variant -> pd ld
      set root [cell clkinv_$pd test_clk_port_inv $port_net $here]
      foreach key {core 1 2 3} {
        hook $key [cell clkinv_$ld test_clk_inv_$key $root $here]
      }
      set n [cell clkinv_$ld test_clk_inv_0 $root $here]
      hook 0 [cell clkbuf_16 test_clk_half_0 $n [half 0]]
    }
    root* {
      # root<R>_<L>: port buffer to the core mux and a root inverter of drive R, one
      # inverter of drive L per lane 1 to 3 on it; lane 0 on the pin's net as built
      regexp {root(\d+)_(\d+)} $variant -> rd ld
      set root [cell clkbuf_16 test_clk_port_buffer $port_net $here]
      hook core $root
      set inv [cell clkinv_$rd test_clk_root_inv $root $here]
      foreach key {1 2 3} { hook $key [cell clkinv_$ld test_clk_inv_$key $inv $here] }
      set n [cell clkbuf_16 test_clk_lane0 $port_net $here]
      hook 0 [cell clkbuf_16 test_clk_half_0 $n [half 0]]
    }
    mix* {
      # mix_<lane3>_<lane0>: lanes 1 and 2 from a root inverter after the port buffer;
      # lane 3: pin16/pin8 (a buffer on the pin's net) or root; lane 0: buf (half-way
      # buffer) or inv (half-way inverter pair)
      lassign [split $variant _] - l3 l0
      set root [cell clkbuf_16 test_clk_port_buffer $port_net $here]
      hook core $root
      set inv [cell clkinv_16 test_clk_root_inv $root $here]
      foreach key {1 2} { hook $key [cell clkinv_16 test_clk_inv_$key $inv $here] }
      switch $l3 {
        pin16 { hook 3 [cell clkbuf_16 test_clk_lane3 $port_net $here] }
        pin8 { hook 3 [cell clkbuf_8 test_clk_lane3 $port_net $here] }
        pin816 { hook 3 [cell clkbuf_16 test_clk_lane3b [cell clkbuf_8 test_clk_lane3 $port_net $here] $here] }
        root { hook 3 [cell clkinv_16 test_clk_inv_3 $inv $here] }
      }
      set n [cell clkbuf_16 test_clk_lane0 $port_net $here]
      if {$l0 eq "buf"} {
        hook 0 [cell clkbuf_16 test_clk_half_0 $n [half 0]]
      } else {
        hook 0 [cell clkinv_16 test_clk_half_0b [cell clkinv_[expr {$l0 eq "inv16" ? 16 : 8}] test_clk_half_0 $n [half 0]] [half 0]]
      }
    }
    pin3 {
      # as built, with lane 3 also on the pin's net
      set root [cell clkbuf_16 test_clk_port_buffer $port_net $here]
      hook core $root
      foreach key {1 2} { hook $key [cell clkbuf_16 test_clk_lane$key $root $here] }
      hook 3 [cell clkbuf_16 test_clk_lane3 $port_net $here]
      set n [cell clkbuf_16 test_clk_lane0 $port_net $here]
      hook 0 [cell clkbuf_16 test_clk_half_0 $n [half 0]]
    }
    default {
      puts "FAIL unknown variant $variant"
      exit 1
    }
  }
  detailed_placement
}
estimate_parasitics -placement
set sinks [dict create]
set pins [concat [all_registers -edge_triggered -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "lib_pin_name == clk0"]]
foreach pin $pins {
  if {[lsearch [lmap c [get_property $pin clocks] {get_name $c}] test_clk] < 0} continue
  set name [get_full_name $pin]
  if {[regexp {g_lane\[(\d)\]} $name -> l]} { set k lane$l } else { set k core }
  set a [get_property $pin arrival_max_rise]
  if {![dict exists $sinks $k]} { dict set sinks $k [list $a $a] }
  lassign [dict get $sinks $k] lo hi
  dict set sinks $k [list [expr {min($lo,$a)}] [expr {max($hi,$a)}]]
}
if {[dict size $sinks] == 0} {
  puts "FAIL test_clk reaches no sink"
  exit 1
}
foreach k [lsort [dict keys $sinks]] {
  lassign [dict get $sinks $k] lo hi
  puts [format "EXP %s %s %.3f %.3f" $variant $k $lo $hi]
}
foreach inst [get_cells *clock_mux.mux_cell] {
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == A1"]
  puts [format "EXPSLEW %s %-45s rise %.3f arr %.3f" $variant [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports test_clk]] -filter "direction == input"] {
  puts [format "EXPSLEW %s %-45s rise %.3f arr %.3f" $variant [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
}
