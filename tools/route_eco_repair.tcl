# Layout hook of the routed-database timing ECO (flow/route_eco.tcl): setup repair that changes only
# a few cells of each failing path, each move timed, with no cell moved, no clone and no change of the
# clock tree, so that the routed block keeps its placement and tree.
proc route_eco_repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -few_cells -skip_cell_moves -skip_placing_again \
    -skip_last_gasp -skip_gate_cloning -verbose
}
