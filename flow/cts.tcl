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

# branch buffers
# Since release 1.3 no gate stands behind another, so a unit's gates and registers are sinks of the
# open tree and the builder splits them by place below the root: in release 1.3, 94% of the hold pairs
# that needed a delay cell shared only the root buffer, and at 833 ps the lanes' round stage into the
# solution slots, the power unit, the correlator and the synthesis unit missed setup with 10 to 19 ps
# of common-path credit (run r32). Each unit named in CLOCK_BRANCH_UNITS gets one buffer, at the
# centre of its sinks, that drives all of the unit's clk sinks (its gates' clock pins and its ungated
# registers), where release 1.2's outer gate stood; the builder then balances the branch below it as
# it balances a gate's. The SRAM gates stay on clk, as above.
set branch_units {}
if {[info exists ::env(CLOCK_BRANCH_UNITS)]} {
  set branch_units [string map {, " "} $::env(CLOCK_BRANCH_UNITS)]
}
set clk_pins [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input"]
if {![llength $clk_pins]} {
  error "cts: no loads on net clk"
}
set units_per_um [$block getDbUnitsPerMicron]
set branches 0
foreach unit $branch_units {
  set prefix "$unit."
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach pin $clk_pins {
    # the timer's names are plain; the database escapes the brackets
    set name [get_full_name [$pin instance]]
    if {[string first $prefix $name] != 0 || [string match "*.u_macro_gate.*" $name]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "cts: instance $name not in the database"
    }
    lappend pins $pin
    set location [$inst getLocation]
    set sum_x [expr {$sum_x + [lindex $location 0]}]
    set sum_y [expr {$sum_y + [lindex $location 1]}]
  }
  if {[llength $pins] < 2} {
    error "cts: unit $unit has [llength $pins] clk sinks"
  }
  set x [expr {double($sum_x) / [llength $pins] / $units_per_um}]
  set y [expr {double($sum_y) / [llength $pins] / $units_per_um}]
  set label [string map {[ "" ] "" . _} $unit]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_BRANCH_CELL) -load_pins $pins -location [list $x $y] \
    -buffer_name clkbranch_$label -net_name clkbranch_$label]
  set_dont_touch $buffer
  puts "cts: branch buffer [get_full_name $buffer] for $unit: [llength $pins] sinks, at [format "%.1f %.1f" $x $y] um"
  incr branches
}
puts "cts: $branches branch buffers"
