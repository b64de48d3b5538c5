# options of the router's own on the layout scripts' OpenROAD commands
# no skew on purpose, and no copies of the clock gates
set clock_tree_options [list -max_skew $clock_skew_aim -no_gate_clones]
# Setup repair moves no cells, so the placement stays legal between the stages' own
# legalization.
set setup_repair_options {-skip_cell_moves}
# Routes keep to the tracks: on a crowded die the router would otherwise draw upper-layer
# wires between them, off the manufacturing grid.
set route_options {-keep_to_tracks}

# routed trees evened out on the extracted wires, routed and extracted again
proc even_clock_trees {} {
  repair_clock_tree -max_slew $::clock_even_slew -max_skew $::clock_even_skew -rounds $::clock_even_rounds \
    -route_args [list -droute_end_iter $::route_iterations] -extract_args [list -ext_model_file $::rc_rules_max]
}
