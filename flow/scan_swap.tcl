source flow/settings.tcl
set out $build_dir/scan_swap
file mkdir $out

read_db $build_dir/pdn/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port has no net"
}

# The scan twin has the same pins plus SCD and SCE, which swapMaster refuses, so each flop
# is made again under its own name, in its own group, with the same connections.
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin_name [regsub $scan_twin $name {sky130_fd_sc_hd__s\1}]
  if {$twin_name eq $name} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }

  set inst_name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict incr swapped $twin_name
}

# supplies of the new flops
global_connect

set handle [open $out/scan_swap.txt w]
dict for {name count} $swapped {
  puts $handle [format "%-28s %6d" $name $count]
}
close $handle

write_db $out/scan_swap.odb
