# After global routing (ORFS POST_GLOBAL_ROUTE_TCL): the repairs on global-route parasitics

source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] setup_repair.tcl]
global_route -start_incremental
estimate_parasitics -global_routing

# slew, load and the LLR span rule, then setup, then hold
repair_design -max_wire_length 60
repair_setup_with_slvt
repair_hold_with_delay_cells

# A delay cell that hold repair puts on a net with several loads, such as the write data shared by
# three banks, breaks the slew limit at SS (run r08). Slew is repaired once more, and the hold that
# this takes is given back.
repair_design -max_wire_length 60
repair_hold_with_delay_cells

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

# the repairs' new wires, after the flow's own antenna pass
repair_antennas
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
