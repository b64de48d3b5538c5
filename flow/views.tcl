source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set out $build_dir/views

# one corner a session, so that no view takes another corner's delays
read_liberty [dict get [list slow $lib_slow fast $lib_fast] $corner]
read_liberty $sram_lib
read_db $build_dir/final/final.odb
set ::clock_tree_built 1
read_sdc $out/$top.model.sdc
read_spef $build_dir/final/final.[dict get {slow max fast min} $corner].spef

write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
