# After the tree (ORFS POST_CTS_TCL): scan order by leaf, timing repair, trunk rule

set block [ord::get_db_block]

# scan chains in leaf order
# Within each chain the flops of one leaf are made consecutive, in their order along the chain, so
# that most shift paths stay inside one leaf and need no hold delay. The first and last flops keep
# their places, so the scan ports and the chain's end rule stay as they were.
source [file join [file dirname [info script]] scan_reorder.tcl]

# clock root
# The builder puts the root buffer at the centre of its children, 86 to 89 um above the clk pin in the
# first layouts at 833 ps, so the port's BUFx4 driver (the specification's driver for every input)
# drove that wire: 35 ps from the pin to the root's input, against 23 ps in release 1.3, where the root
# stood 53 um up (run r34). The root moves straight down to the height of its lowest child. Every
# child then lies at or above it, so each child's wire grows by the same height and the builder's
# balance stays, while the port drives that much less wire. Every clk sink is behind the root.
set clk_pin [$block findBTerm clk]
set clk_loads [[$clk_pin getNet] getITerms]
if {[llength $clk_loads] != 1} {
  error "post_cts: net clk has [llength $clk_loads] loads, the tree's root alone was expected"
}
set root [[lindex $clk_loads 0] getInst]
set lowest ""
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set child_y [lindex [[$iterm getInst] getLocation] 1]
  if {$lowest eq "" || $child_y < $lowest} {
    set lowest $child_y
  }
}
if {$lowest eq ""} {
  error "post_cts: the clock root [$root getName] drives nothing"
}
set root_location [$root getLocation]
if {$lowest < [lindex $root_location 1]} {
  $root setLocation [lindex $root_location 0] $lowest
  $root setPlacementStatus PLACED
}
set units_per_um [$block getDbUnitsPerMicron]
puts "post_cts: clock root [$root getName] from y [format %.2f [expr {double([lindex $root_location 1]) / $units_per_um}]]\
  to [format %.2f [expr {double([lindex [$root getLocation] 1]) / $units_per_um}]] um"
estimate_parasitics -placement
source $::env(CLOCK_TREE_EVEN_TCL)

# timing repair
# Port budgets now count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement

# long wires
# The bus plan allows at most 90 um of unbuffered routed wire on the LLR bus. A limit of 60 um on
# the estimate leaves room for the router's detours around the bank rows; at 75 um, run r08 still
# routed 12 LLR nets over 90 um.
repair_design -max_wire_length 60
source [file join [file dirname [info script]] setup_repair.tcl]
repair_setup_with_slvt
source [file join [file dirname [info script]] hold_repair.tcl]
repair_hold_with_delay_cells
detailed_placement
check_placement -verbose

# trunk rule on the nets of the clk tree above its leaves
# The gated branches below the clock gates are short and local, so they keep the default rule: with
# it, two gated roots took the last vertical track at the coefficient column's edge (run r13).
proc reaches_clk_port {net} {
  for {set hops 0} {$hops < 32} {incr hops} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![reaches_clk_port $net]} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "post_cts: clock_trunk rule on $trunk nets"
