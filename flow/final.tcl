source flow/settings.tcl
set out $build_dir/final
file mkdir $out

read_liberty $lib_slow
read_liberty $sram_lib
read_db $build_dir/fences/fences.odb

# the read strips' fences, kept through the repairs, end here
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
  }
  odb::dbRegion_destroy $region
}

# fill
filler_placement $fill_cells
global_connect
check_placement

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_only $out/final.v

# parasitics at the slow and fast corners' wires
extract_parasitics -ext_model_file $rc_rules_max
write_spef $out/final.max.spef
extract_parasitics -ext_model_file $rc_rules_min
write_spef $out/final.min.spef
