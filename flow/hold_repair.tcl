# Hold repair with the kit's delay cells, sourced by post_cts.tcl and post_grt.tcl

# HB1xp67 to HB4xp67 are delay cells: for hold they give 10 to 30 ps at FF in one small cell, but as
# ordinary buffers they are slow and weak. The platform's don't-use list bars them everywhere, so
# they are allowed for hold repair alone, and barred again at once.
proc repair_hold_with_delay_cells {} {
  set cells $::env(HOLD_DELAY_CELLS)
  unset_dont_use $cells
  repair_timing_helper -hold
  set_dont_use $cells
}
