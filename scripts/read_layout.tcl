# Shared by the report scripts: reads a routed layout at the slow corner with one mode's
# constraints and an extraction, after flow/settings.tcl. Exits nonzero when a file is
# missing, so that a report never runs on part of its inputs.
proc read_slow_layout {def_file spef_file sdc_file} {
  foreach file [list $::tech_lef $::cell_lef $::sram_lef $::lib_slow $::sram_lib $sdc_file $def_file $spef_file] {
    if {![file readable $file]} {
      puts "FAIL cannot read $file"
      exit 1
    }
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  read_liberty $::lib_slow
  read_liberty $::sram_lib
  read_def $def_file
  set ::clock_tree_built 1
  # read at the top level, as the checks and the flow read their constraints
  uplevel #0 [list read_sdc $sdc_file]
  read_spef $spef_file
}
