# After global placement (ORFS POST_GLOBAL_PLACE_TCL): port registers, density limits, scan chains

source [file join [file dirname [info script]] port_registers.tcl]

# The density limit on the bank field's band only steers global placement. The legalizer counts the
# taps under it as misplaced, so it goes now.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  error "post_gpl: $removed density-limited blockages, the floorplan makes one"
}

source [file join [file dirname [info script]] scan_stitch.tcl]
