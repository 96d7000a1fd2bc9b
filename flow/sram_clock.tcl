# SRAM clock branches (sourced by post_cts.tcl, after the tree and before timing repair)
#
# The tree builder balances at SS. An SRAM's branch ends in its wrapper's clock gate (ICGx4), a
# buffer and the macro's 25 fF pin, behind long wires: the trunks to the die's edges, a leaf wire of
# 30 to 50 um to the gate and the wire to the pin. Wire delay shrinks far less from SS to FF than cell
# delay does (on release 1.5's three-lane tree, one SRAM branch took 0.50 of its SS delay at FF,
# against 0.47 for the registers: the leaf wire 16.2 ps at SS and 13.0 at FF, the trunks to it 5 ps
# more than their share, the pin wire 6.3 and 5.3 ps), so SRAM pins that the builder balanced with the
# registers at SS came up to 14 ps after them at FF, where the hold checks into the macros are made.
# Two changes answer it. The nets that feed SRAM clock gates take the trunk rule (double width and
# spacing), which halves the leaf wires' resistance; the placement estimate does not see it. And each
# SRAM pin is balanced at FF by the cells of its own branch, which no other sink shares: its gate
# (ICGx1 to ICGx5) and the buffer behind it (BUFx6f to BUFx24) take the sizes that put the pin's
# early FF arrival nearest to SRAM_CLOCK_TARGET ps from the registers' mean. The smaller cells load
# the long wires less, so the pin then leads at SS; it may lead by no more than 5% of the period (the
# global skew target) less 12 ps for routing, counted from the latest register, because the global
# skew counts the SRAM pins.

set block [ord::get_db_block]

proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set db [ord::get_db]
set ::sram_target [expr {[info exists ::env(SRAM_CLOCK_TARGET)] ? $::env(SRAM_CLOCK_TARGET) : -1.0}]
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set buffer_sizes {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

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
  set buffer [[sram_clock_driver [[$inst findITerm clk] getNet]] getInst]
  if {$buffer eq [$driver getInst] || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "sram_clock: no buffer between the gate and the pin of [$inst getName]"
  }
  lappend ::sram_gates [list [$inst getName] [$driver getInst] $buffer]
}

proc sram_clock_means {} {
  # registers' mean late arrival (SS) and early arrival (FF); spares and clock gates left out
  set late 0.0
  set early 0.0
  set latest -1e9
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_memory] || [string match ICG* [get_property $inst ref_name]]
        || [string match spare_* [get_full_name $inst]]} {
      continue
    }
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  set floor [expr {$latest - $late / $count - (0.05 * $::env(CLK_PERIOD) - 12.0)}]
  return [list [expr {$late / $count}] [expr {$early / $count}] $floor]
}

proc sram_clock_offsets {sram} {
  lassign $::sram_clock_mean late early
  set pin [get_pins $sram/clk]
  list [expr {[get_property $pin arrival_max_rise] - $late}] [expr {[get_property $pin arrival_min_rise] - $early}]
}


proc sram_clock_cost {offsets} {
  lassign $offsets slow fast
  set cost [expr {abs($fast - $::sram_target)}]
  if {$slow < [lindex $::sram_clock_mean 2]} {
    set cost [expr {$cost + 1000}]
  }
  return $cost
}

estimate_parasitics -placement
set ::sram_clock_mean [sram_clock_means]
puts [format "sram_clock: registers' mean arrival %.1f ps at SS, %.1f ps at FF; SRAM pins from %+.1f ps at SS" \
  {*}$::sram_clock_mean]

# sizes of each branch's gate and buffer, one SRAM after the other
set changed 0
foreach entry $::sram_gates {
  lassign $entry sram gate buffer
  set before [sram_clock_offsets $sram]
  set old [list [[$gate getMaster] getName] [[$buffer getMaster] getName]]
  set best [list [sram_clock_cost $before] {*}$old]
  foreach gate_size $gate_sizes {
    $gate swapMaster [$db findMaster $gate_size]
    foreach buffer_size $buffer_sizes {
      $buffer swapMaster [$db findMaster $buffer_size]
      estimate_parasitics -placement
      set cost [sram_clock_cost [sram_clock_offsets $sram]]
      if {$cost < [lindex $best 0] - 0.5} {
        set best [list $cost $gate_size $buffer_size]
      }
    }
  }
  $gate swapMaster [$db findMaster [lindex $best 1]]
  $buffer swapMaster [$db findMaster [lindex $best 2]]
  estimate_parasitics -placement
  if {[lrange $best 1 2] ne $old} {
    incr changed
  }
  puts [format "sram_clock: %s %s and %s (%+.1f ps at SS, %+.1f ps at FF) to %s and %s (%+.1f, %+.1f)" $sram \
    {*}[string map {_ASAP7_75t_R ""} $old] {*}$before {*}[string map {_ASAP7_75t_R ""} [lrange $best 1 2]] \
    {*}[sram_clock_offsets $sram]]
}
# the nets that feed SRAM clock gates, for the trunk rule (flow/post_cts.tcl)
set ::sram_leaf_nets {}
foreach entry $::sram_gates {
  set net [[[lindex $entry 1] findITerm CLK] getNet]
  if {[lsearch -exact $::sram_leaf_nets [$net getName]] < 0} {
    lappend ::sram_leaf_nets [$net getName]
  }
}
set ::sram_clock_mean [sram_clock_means]
puts "sram_clock: [llength $::sram_gates] SRAM clock gates on [llength $::sram_leaf_nets] leaf nets, which take the trunk rule"
puts [format "sram_clock: registers' mean arrival now %.1f ps at SS, %.1f ps at FF; %d of %d SRAM branches resized" \
  [lindex $::sram_clock_mean 0] [lindex $::sram_clock_mean 1] $changed [llength $::sram_gates]]
