# timing of a saved step, read against the repository's constraints, with the placement's estimate
# of the wires or a SPEF (REPORT_SPEF)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A SPEF comes with the built tree: the clocks are propagated and the port budgets follow the tree,
# so the parasitics are read before the constraints and again after them.
if {[info exists ::env(REPORT_SPEF)]} {
  set ::clock_tree_built 1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
  read_sdc $::env(REPORT_SDC)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} else {
  read_sdc $::env(REPORT_SDC)
  estimate_parasitics -placement
}

# worst slack of each clock at each corner
set report $::env(REPORTS_DIR)/[file rootname $::env(REPORT_ODB)]_timing.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
    with_output_to_variable setup { report_checks -corner $corner -path_delay max -format slack_only }
    with_output_to_variable hold { report_checks -corner $corner -path_delay min -format slack_only }
    puts $channel "corner $corner, setup\n$setup\ncorner $corner, hold\n$hold"
}
with_output_to_variable totals { report_wns -max -digits 1; report_tns -max -digits 1 }
puts $channel $totals

# the five worst endpoints of each clock at the slow corner, then their paths
with_output_to_variable ends { report_checks -corner slow -path_delay max -group_path_count 5 -format end }
with_output_to_variable paths { report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} }
puts $channel $ends
puts $channel $paths
close $channel

puts "timing report: $report"
puts $totals
