source flow/settings.tcl
set side $::env(TIMING_SIDE)
set corner $::env(TIMING_CORNER)
set out_file $::env(TIMING_OUT)

# the cell libraries and wires of the corners that the hand-off views are written at
set lib_typical $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set cell_lib [dict get [list slow $lib_slow typical $lib_typical fast $lib_fast] $corner]
set spef [dict get [list slow $build_dir/final/final.max.spef typical $build_dir/views/$top.nom.spef \
  fast $build_dir/final/final.min.spef] $corner]

if {$side eq "flat"} {
  set inputs [list $cell_lib $sram_lib $build_dir/final/final.odb $spef $sdc_func]
} else {
  set inputs [list $cell_lib $::env(TIMING_MODEL) $::env(TIMING_WRAPPER) $sdc_func]
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

# The kit's cells drive the ports in both sessions, so that every arc sees the same slew.
read_liberty $cell_lib
if {$side eq "flat"} {
  read_liberty $sram_lib
  read_db $build_dir/final/final.odb
  read_spef $spef
} else {
  read_liberty $::env(TIMING_MODEL)
  read_verilog $::env(TIMING_WRAPPER)
  link_design ${top}_wrapper
}
set ::clock_tree_built 1
read_sdc $sdc_func

# The flat design would take credit for the clock path that a port register shares with
# the reference register of the core budgets. The chip's registers share no such path with
# the block, and the model cannot carry it, so both sessions time without that credit.
sta::set_crpr_enabled 0

# Besides the slacks, each port gets the times that its budget fixes: the arrival at an
# input and the required time at an output. They differ between the sessions by the
# reference register's clock arrival, which the model session does not have.
proc worst {values kind} {
  set numbers {}
  foreach value $values {
    if {[string is double -strict $value]} {
      lappend numbers $value
    }
  }
  if {![llength $numbers]} {
    return -
  }
  return [tcl::mathfunc::$kind {*}$numbers]
}

# A clock port's slack is that of the paths clocked through it, which are no port paths.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set file [open $out_file w]
puts $file "port\tdirection\tclock\tslack_max\tslack_min\tbudget_max\tbudget_min"
foreach object [get_ports *] {
  set port [get_full_name $object]
  set clock [expr {$port in $clock_ports}]
  set direction [get_property $object direction]
  set kind [expr {$direction eq "input" ? "arrival" : "required"}]
  set budget_max [worst [list [get_property $object ${kind}_max_rise] [get_property $object ${kind}_max_fall]] \
    [expr {$direction eq "input" ? "max" : "min"}]]
  set budget_min [worst [list [get_property $object ${kind}_min_rise] [get_property $object ${kind}_min_fall]] \
    [expr {$direction eq "input" ? "min" : "max"}]]
  puts $file [join [list $port $direction $clock [get_property $object slack_max] [get_property $object slack_min] \
    $budget_max $budget_min] \t]
}
close $file
puts "wrote $out_file"
