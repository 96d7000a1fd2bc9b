# After global placement (ORFS POST_GLOBAL_PLACE_TCL): port registers, density limits, scan chains, spares

source [file join [file dirname [info script]] port_registers.tcl]

# The density limits on the bank field's band (and the derivative's lane entry) only steer global
# placement. The legalizer counts the taps under them as misplaced, so they go now.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != $::env(FLOORPLAN_DENSITY_LIMITS)} {
  error "post_gpl: $removed density-limited blockages, the floorplan makes $::env(FLOORPLAN_DENSITY_LIMITS)"
}

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
