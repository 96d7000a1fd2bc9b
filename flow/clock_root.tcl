# Root of the clk tree (sourced by post_cts.tcl, right after the tree is built)
#
# The root buffer stands at the clk port's x and at the median height of the tree's sinks. The port
# sits at the middle of the south edge, so the trunk from the pin rises straight to the root, and
# the root splits the sinks into equal counts north and south of it. The builder's own choice, the
# centre of its first level, moved with every netlist (release 1.5 had it 4 um east of the port in
# the three-lane block and 12 um west of it in the four-lane one). Detailed placement legalizes the
# root where it is put.

set block [ord::get_db_block]
set port [$block findBTerm clk]
set port_net [$port getNet]
set loads [$port_net getITerms]
if {[llength $loads] != 1} {
  error "clock_root: the clk port drives [llength $loads] pins, not the root alone"
}
set root [[lindex $loads 0] getInst]
if {![string match BUF* [[$root getMaster] getName]]} {
  error "clock_root: the clk port drives [$root getName], not a buffer"
}
set pin_box [$port getBBox]
set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# sinks: register clock pins and clock gates on the clk tree
set heights {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  lappend heights [lindex [$inst getLocation] 1]
}
foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
  set inst [$block findInst [get_full_name $gate]]
  lappend heights [lindex [$inst getLocation] 1]
}
set heights [lsort -integer $heights]
set median_y [lindex $heights [expr {[llength $heights] / 2}]]

# centred on the port's x, on the row at the median height
set width [[$root getMaster] getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set x [expr {[$core xMin] + (($port_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
set y [expr {[$core yMin] + (($median_y - [$core yMin]) / $row_height) * $row_height}]
lassign [$root getLocation] old_x old_y
$root setLocation $x $y
$root setPlacementStatus PLACED
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts [format "clock_root: %s from (%.2f, %.2f) to (%.2f, %.2f) um, port at x %.2f, %d sinks, median height %.2f um" \
  [$root getName] [expr {$old_x / $micron}] [expr {$old_y / $micron}] [expr {$x / $micron}] [expr {$y / $micron}] \
  [expr {$port_x / $micron}] [llength $heights] [expr {$median_y / $micron}]]
