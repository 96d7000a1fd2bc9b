# Clock side of the worst hold path into each listed register, at FF, for comparing two layouts.
# Needs HOLD_PAIRS_IN (lines "REGISTER" or "REGISTER STARTPIN"), HOLD_PAIRS_OUT, HOLD_PAIRS_ODB,
# HOLD_PAIRS_SPEF, HOLD_PAIRS_SDC and FAST_LIB_FILES. Each output line gives the register, the path's
# start pin, the launch clock's early and the capture clock's late arrival, the path's common-path
# credit and the skew that the hold check sees (capture late - launch early - credit), in ps.

set corner fast
define_corners $corner
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(HOLD_PAIRS_ODB)
read_spef -corner $corner $::env(HOLD_PAIRS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_PAIRS_SDC)
read_spef -corner $corner $::env(HOLD_PAIRS_SPEF)

set input [open $::env(HOLD_PAIRS_IN)]
set lines [split [string trim [read $input]] \n]
close $input
set output [open $::env(HOLD_PAIRS_OUT) w]
set missing 0
set ports 0
foreach line $lines {
  lassign $line register start
  set data_pin [get_pins -quiet "$register/D"]
  if {![llength $data_pin]} {
    error "hold_pairs: no register $register"
  }
  if {$start eq ""} {
    set ends [find_timing_paths -path_delay min -corner $corner -to $data_pin]
  } else {
    set start_pin [get_pins -quiet $start]
    if {![llength $start_pin]} {
      puts $output "missing $register $start"
      incr missing
      continue
    }
    set ends [find_timing_paths -path_delay min -corner $corner -from $start_pin -to $data_pin]
  }
  set end [lindex $ends 0]
  if {$end eq ""} {
    error "hold_pairs: no hold path into $register"
  }
  set start_name [get_full_name [get_property $end startpoint]]
  set names [lmap pin [[$end path] pins] {get_full_name $pin}]
  set launch_pin [get_pins -quiet [lindex $names [expr {[lsearch -exact $names $start_name] + 1}]]]
  if {![llength $launch_pin] || [get_ports -quiet $start_name] ne ""} {
    puts $output "port $register $start_name"
    incr ports
    continue
  }
  set capture_pin [get_full_name [get_property $end endpoint_clock_pin]]
  set launch [get_property $launch_pin arrival_min_rise]
  set capture [get_property [get_pins $capture_pin] arrival_max_rise]
  set credit [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
  puts $output [format "%s %s %.1f %.1f %.1f %.1f" $register $start_name $launch $capture $credit \
    [expr {$capture - $launch - $credit}]]
}
close $output
puts "hold_pairs: [llength $lines] registers, $ports paths from ports, $missing start pins missing,\
  written to $::env(HOLD_PAIRS_OUT)"
