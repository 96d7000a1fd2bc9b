# Clock tree set-up (ORFS PRE_CTS_TCL); the tree itself is built with CTS_ARGS of flow/config.mk

set block [ord::get_db_block]

# clock wire estimate
# The platform estimates clock wires at about 51 ohm/um, against 19 on M5. The leaves are sized
# against M5; the builder prices the trunks by the layers it routes them on.
set_wire_rc -clock -layer M5

# trunk rule
# Double width halves the trunk's resistance and double spacing keeps its neighbours' coupling off
# the longest, most shared part of the tree. post_cts.tcl gives it to the nets above the leaves.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}

# SRAM clock pins
# The SRAMs stay on the register tree. Each clock pin loads 25 fF, as much as 40 register pins, so
# the builder gives every macro a leaf buffer of its own, balanced with the register leaves. Run
# r08 hung each macro on the nearest register leaf instead: those leaves then arrived 20 to 120 ps
# late at SS and broke the clock slew limit.
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
      error "cts: macro [$inst getName] is not clocked by the clk port"
    }
    incr macros
  }
}
if {$macros != 19} {
  error "cts: $macros SRAMs on clk, the floorplan has 19"
}
