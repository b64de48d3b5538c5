source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set layout $::env(VIEWS_LAYOUT)
set out $::env(VIEWS_OUT)

# one corner a session, so that no view takes another corner's delays
read_liberty [dict get [list slow $lib_slow typical $lib_typical fast $lib_fast] $corner]
read_liberty $sram_lib
read_db $layout/final.odb

# The final stage extracts the slow and fast wires only, so the typical ones are
# extracted here with the kit's nominal rules.
if {$corner eq "typical"} {
  extract_parasitics -ext_model_file $rc_rules_nom
  write_spef $out/$top.nom.spef
  read_spef $out/$top.nom.spef
} else {
  read_spef $layout/final.[dict get {slow max fast min} $corner].spef
}

# the port budgets count from the mean clock arrival on these wires
set ::clock_tree_built 1
read_sdc $out/$top.model.sdc

write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

# abstract
# met5 holds only the supply straps, which are pins, and the chip grid runs on met5 over
# the block, so the abstract obstructs the layers up to met4 and leaves met5 open.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  set file [open $out/$top.lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set kept {}
  set section ""
  set layer ""
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} {
      set section obs
    } elseif {$section eq "obs" && $text eq "END"} {
      set section ""
      set layer ""
    } elseif {$section eq "obs"} {
      regexp {^LAYER (\S+)} $text -> layer
    }
    if {$layer ne "met5"} {
      lappend kept $line
    }
  }
  set file [open $out/$top.lef w]
  puts $file [join $kept \n]
  close $file
}
