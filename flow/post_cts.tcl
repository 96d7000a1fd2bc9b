# After the tree (ORFS POST_CTS_TCL): root and SRAM branches, scan order by leaf, timing repair, trunk rule

source [file join [file dirname [info script]] clock_root.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

set block [ord::get_db_block]

# scan chains in leaf order
# Within each chain the flops of one leaf are made consecutive, in their order along the chain, so
# that most shift paths stay inside one leaf and need no hold delay. The first and last flops keep
# their places, so the scan ports and the chain's end rule stay as they were.
source [file join [file dirname [info script]] scan_reorder.tcl]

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

# trunk rule on the nets of the clk tree above its leaves, and on the leaves of the SRAM clock gates
# (flow/sram_clock.tcl)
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
  if {(!$leaf || [lsearch -exact $::sram_leaf_nets [$net getName]] >= 0) && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "post_cts: clock_trunk rule on $trunk nets"
