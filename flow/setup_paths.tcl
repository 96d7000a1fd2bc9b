# Every setup endpoint of the functional mode below a slack bound at SS, on sign-off's extraction,
# with its worst path's instances, for classing the paths by unit and kind (scripts/setup_classes.py).
# Needs SETUP_PATHS_ODB, SETUP_PATHS_SPEF, SETUP_PATHS_SDC, SETUP_PATHS_OUT, SETUP_PATHS_BOUND (ps),
# CLK_PERIOD and SLOW_LIB_FILES. Each output line: slack (ps), start pin, end pin, launch and capture
# clock, the path's common-path credit (ps), then "|" and the data path's instance:cell list from
# start to end (no instance for a port).

set corner slow
define_corners $corner
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(SETUP_PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(SETUP_PATHS_SDC)
read_spef -corner $corner $::env(SETUP_PATHS_SPEF)

set bound $::env(SETUP_PATHS_BOUND)
set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $bound -sort_by_slack]
set output [open $::env(SETUP_PATHS_OUT) w]
foreach end $ends {
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  set launch [get_name [get_property $end startpoint_clock]]
  set capture [get_name [get_property $end endpoint_clock]]
  set credit [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
  # the path's pins run from the endpoint back through the launch clock's tree: keep the data part
  set pins [lreverse [[$end path] pins]]
  set first [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
  if {$first < 0} {
    error "setup_paths: start $start is not on its own path"
  }
  set cells {}
  set last ""
  foreach pin [lrange $pins $first end] {
    set instance [$pin instance]
    if {$instance eq "NULL" || $instance eq ""} { continue }
    set name [get_full_name $instance]
    if {$name eq $last} { continue }
    set last $name
    lappend cells "$name:[get_property $instance ref_name]"
  }
  puts $output [format "%.1f %s %s %s %s %.1f | %s" $slack $start $stop $launch $capture $credit [join $cells " "]]
}
close $output
with_output_to_variable worst { report_checks -corner $corner -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} }
set channel [open $::env(SETUP_PATHS_OUT).worst w]
puts $channel $worst
close $channel
puts "setup_paths: [llength $ends] endpoints below $bound ps at SS, written to $::env(SETUP_PATHS_OUT)"
