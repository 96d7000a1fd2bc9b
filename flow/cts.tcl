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
# Each SRAM's clock pin is driven by the clock gate in its wrapper, and the gate's own clock pin is a
# sink of the register tree. The builder feeds each gate from a leaf of its own, as it fed each macro
# pin in release 1.0: a macro pin loads 25 fF, as much as 40 register pins, and run r08 showed that
# hanging it on a register leaf delays that leaf by up to 120 ps.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts: macro [$inst getName] has no clock net"
  }
  set driver [clock_driver [$pin getNet]]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts: macro [$inst getName] is not clocked through a clock gate"
  }
  set gate_clock [[$driver getInst] findITerm CLK]
  if {[$gate_clock getNet] eq "NULL" || [[$gate_clock getNet] getName] ne "clk"} {
    error "cts: the clock gate of macro [$inst getName] is not on the clk port"
  }
  incr macros
}
if {$macros != 19} {
  error "cts: $macros SRAMs on clk, the floorplan has 19"
}
