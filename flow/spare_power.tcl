# Power of the spare cells at TT on the final database, against the whole block's
# Needs SPARE_POWER_ODB, SPARE_POWER_SDC, SPARE_POWER_SPEF, SPARE_POWER_OUT and TYPICAL_LIB_FILES

define_corners typical
foreach library $::env(TYPICAL_LIB_FILES) {
  read_liberty -corner typical $library
}
read_db $::env(SPARE_POWER_ODB)
read_spef -corner typical $::env(SPARE_POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SPARE_POWER_SDC)
read_spef -corner typical $::env(SPARE_POWER_SPEF)

# Nothing drives a spare's inputs but its tie cells, so the default activity leaves them constant
# and only the spare flops' clock pins toggle.
set spares [get_cells -quiet spare_*]
if {![llength $spares]} {
  error "spare_power: no spare cells in $::env(SPARE_POWER_ODB)"
}
with_output_to_variable text { report_power -instances $spares -digits 6 }
set totals {0.0 0.0 0.0}
set counted 0
foreach line [split $text \n] {
  if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(spare_\S+)\s*$} $line -> internal switching leakage total name]} {
    set totals [list [expr {[lindex $totals 0] + $internal}] [expr {[lindex $totals 1] + $switching}] \
      [expr {[lindex $totals 2] + $leakage}]]
    incr counted
  }
}
if {$counted != [llength $spares]} {
  error "spare_power: [llength $spares] spare cells, but $counted lines of the power report read:\n[string range $text 0 2000]"
}
with_output_to_variable design { report_power -digits 6 }
if {![regexp -line {^Total\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)} $design -> \
      all_internal all_switching all_leakage all_total]} {
  error "spare_power: no total line in the power report:\n$design"
}

file mkdir [file dirname $::env(SPARE_POWER_OUT)]
set out [open $::env(SPARE_POWER_OUT) w]
puts $out "spare cells $counted"
puts $out [format "spare internal %.6f mW" [expr {[lindex $totals 0] * 1e3}]]
puts $out [format "spare switching %.6f mW" [expr {[lindex $totals 1] * 1e3}]]
puts $out [format "spare leakage %.6f mW" [expr {[lindex $totals 2] * 1e3}]]
puts $out [format "block leakage %.6f mW" [expr {$all_leakage * 1e3}]]
puts $out [format "block total at the default activity %.6f mW" [expr {$all_total * 1e3}]]
close $out
puts "spare_power: $counted spare cells, leakage [format %.4f [expr {[lindex $totals 2] * 1e3}]] mW\
  of [format %.4f [expr {$all_leakage * 1e3}]] mW, internal [format %.4f [expr {[lindex $totals 0] * 1e3}]] mW"
