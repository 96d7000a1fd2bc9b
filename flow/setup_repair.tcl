# Setup repair with SLVT cells, sourced by post_cts.tcl and post_grt.tcl

# The flow loads the SLVT libraries but bars their cells (DONT_USE_CELLS), so that synthesis, the
# tree and the slew and hold repairs never take them. Setup repair alone may swap a cell on a path
# that misses to SLVT (or size it there), and the cells are barred again at once: SLVT then stands
# only on the critical cones, within the specification's cap of 25% of cells. The other patterns of
# DONT_USE_CELLS stay barred in SLVT too. SETUP_SLVT = 0 repairs without them.
proc repair_setup_with_slvt {} {
  if {![info exists ::env(SETUP_SLVT)] || !$::env(SETUP_SLVT)} {
    repair_timing_helper -setup
    return
  }
  set other_patterns [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) "*_ASAP7_75t_SL"]
  set freed {}
  foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $other_patterns {
      if {[string match $pattern $name]} {
        set barred 1
        break
      }
    }
    if {!$barred} {
      lappend freed $cell
    }
  }
  if {![llength $freed]} {
    error "setup_repair: no SLVT cells loaded"
  }
  unset_dont_use $freed
  set skip_vt_swap $::env(SKIP_VT_SWAP)
  set ::env(SKIP_VT_SWAP) 0
  repair_timing_helper -setup
  set ::env(SKIP_VT_SWAP) $skip_vt_swap
  set_dont_use $freed
  puts "setup_repair: [llength $freed] SLVT cells were free for setup repair"
}
