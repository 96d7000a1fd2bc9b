# SRAM clock branches (sourced by post_cts.tcl, after the tree and before timing repair)
#
# The tree builder balances at SS. An SRAM's branch ends in its wrapper's clock gate (ICGx4), a
# buffer and the macro's 25 fF pin, and the builder feeds the gates of several SRAMs from one leaf
# whose wire runs 30 to 50 um to them. Wire delay shrinks far less from SS to FF than cell delay does
# (on release 1.5's three-lane tree, 16.2 ps at SS and 13.0 ps at FF on such a leaf wire, against cell
# delays that halve), so SRAM pins that the builder balanced with the registers at SS came up to 14 ps
# after them at FF, where the hold checks into the macros are made. The resistance of those leaf
# wires is the cause, so the nets that feed SRAM clock gates are routed with the trunk rule (double
# width and spacing), as the trunks are: their delay falls at both corners, and most at FF in share.
# The step records each SRAM pin's arrival against the registers' mean at both corners on the
# placement estimate, before the rule (which the estimate does not see); the clock-tree report gives
# them after routing on sign-off's extraction.

set block [ord::get_db_block]

proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# each SRAM's clock gate, through the buffers between them
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  for {set hops 0} {$hops < 8} {incr hops} {
    set driver [sram_clock_driver $net]
    if {$driver eq "NULL"} {
      error "sram_clock: no driver on the clock of [$inst getName]"
    }
    set cell [[$driver getInst] getMaster]
    if {[string match ICG* [$cell getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![string match ICG* [$cell getName]]} {
    error "sram_clock: no clock gate in front of [$inst getName]"
  }
  lappend ::sram_gates [list [$inst getName] [$driver getInst]]
}

proc sram_clock_means {} {
  # registers' mean late arrival (SS) and early arrival (FF); spares and clock gates left out
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_memory] || [string match ICG* [get_property $inst ref_name]]
        || [string match spare_* [get_full_name $inst]]} {
      continue
    }
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

proc sram_clock_offsets {sram} {
  lassign $::sram_clock_mean late early
  set pin [get_pins $sram/clk]
  list [expr {[get_property $pin arrival_max_rise] - $late}] [expr {[get_property $pin arrival_min_rise] - $early}]
}


estimate_parasitics -placement
set ::sram_clock_mean [sram_clock_means]
puts [format "sram_clock: registers' mean arrival %.1f ps at SS, %.1f ps at FF" {*}[lrange $::sram_clock_mean 0 1]]

# the nets that feed SRAM clock gates, for the trunk rule
set ::sram_leaf_nets {}
foreach entry $::sram_gates {
  lassign $entry sram gate
  set net [[$gate findITerm CLK] getNet]
  if {[lsearch -exact $::sram_leaf_nets [$net getName]] < 0} {
    lappend ::sram_leaf_nets [$net getName]
  }
  puts [format "sram_clock: %s on %s, %+.1f ps at SS, %+.1f ps at FF" $sram [$net getName] {*}[sram_clock_offsets $sram]]
}
puts "sram_clock: [llength $::sram_gates] SRAM clock gates on [llength $::sram_leaf_nets] leaf nets, which take the trunk rule"
