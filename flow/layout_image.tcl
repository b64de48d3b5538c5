source flow/settings.tcl
set def_file $build_dir/final/final.def
set image $build_dir/final/layout.png

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

# The viewer without a window cannot hide layers, so the supply grid and its pins are taken
# out of this copy of the layout to let the cells show.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# about 2.5 um a pixel
save_image -resolution 2.5 $image
