# Functional ECO on release 1.1's routed database (make eco-layout)
# The patch comes from scripts/eco_patch.py. Every object of the database is found by name: registers,
# clock gates and macros keep their names from synthesis, and the cells of the old netlist that the
# patch reuses were checked against the routed netlist by that script.

# With ECO_NETLIST set, the script patches the routed netlist of the release instead, writes it to
# that file and stops after the sweep, so that the patch can be proved before it touches the layout.
source $::env(SCRIPTS_DIR)/load.tcl
set netlist_only [expr {[info exists ::env(ECO_NETLIST)] && $::env(ECO_NETLIST) ne ""}]
if {$netlist_only} {
  load_design eco_0_synth.v eco_0_start.sdc
} else {
  load_design eco_0_start.odb eco_0_start.sdc
}
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set log [open $::env(ECO_LOG) w]

proc eco_note {text} {
  puts "eco: $text"
  puts $::log $text
  flush $::log
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# nets whose pins change; their wires are destroyed before routing
array set touched {}
proc eco_touch {net} {
  if {$net ne "NULL"} {
    set ::touched([$net getName]) $net
  }
}

# incremental routing watches every edit from here on
if {!$netlist_only} {
  global_route -start_incremental
}

# 1. netlist: new cells, new registers, their connections, rewired endpoints
array set new_net {}
array set tie_net {}
set new_insts {}
set added_cells 0

proc eco_net {reference} {
  lassign $reference kind first second
  switch $kind {
    net {
      if {![info exists ::new_net($first)]} {
        set ::new_net($first) [odb::dbNet_create $::block $first]
      }
      return $::new_net($first)
    }
    pin {
      set iterm [[eco_find_inst $first] findITerm $second]
      if {$iterm eq "NULL"} {
        error "eco: $first has no pin $second"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_out_[llength [array names ::new_net]]_[string map {. _ [ _ ] _ $ _} $first]"]
        set ::new_net([$net getName]) $net
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port net $first"
      }
      # every input port drives only its port buffer (a delay cell where hold repair resized it), and
      # new loads join the buffer's output
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set buffer [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        error "eco: port $first drives [llength $loads] pins, not one port buffer"
      }
      return [[$buffer findITerm Y] getNet]
    }
    constant {
      if {![info exists ::tie_net($first)]} {
        set master [$::db findMaster [expr {$first ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
        set tie [odb::dbInst_create $::block $master "eco_tie_$first"]
        lappend ::new_insts $tie
        set net [odb::dbNet_create $::block "eco_tie_net_$first"]
        [$tie findITerm [expr {$first ? "H" : "L"}]] connect $net
        set ::tie_net($first) $net
      }
      return $::tie_net($first)
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
}

foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

# new registers take their scan twin, as every register of the release did
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master_name data clock
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    error "eco: new register $name is a $master_name, which has no scan twin"
  }
  # the database keeps the brackets of a synthesized register's name escaped
  set inst [odb::dbInst_create $block [$db findMaster SDF$edge$drive$flavour] [string map {[ \\[ ] \\]} $name]]
  lappend new_insts $inst
  lappend new_flops [list $inst $data $clock]
}

foreach connection $eco_connections {
  lassign $connection name pin reference
  set net [eco_net $reference]
  [[eco_find_inst $name] findITerm $pin] connect $net
  eco_touch $net
}

foreach flop $new_flops {
  lassign $flop inst data clock
  set net [eco_net $data]
  [$inst findITerm D] connect $net
  eco_touch $net
}

# the changed endpoints leave their old cones
set orphan_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set iterm [[eco_find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  eco_touch $old
  lappend orphan_nets $old
  set net [eco_net $reference]
  $iterm connect $net
  eco_touch $net
}
eco_note "netlist: [llength $eco_cells] cells and [llength $new_flops] registers added, [llength $eco_endpoints] endpoints rewired"

# 2. sweep: logic whose outputs drive nothing any more, from the old cones inward
proc eco_sinks {net} {
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

proc eco_sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|TAP|FILLER|DECAP|TIE)} $name]} {
    return 0
  }
  return 1
}

set removed_cells {}
set work [lmap net $orphan_nets {$net getName}]
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [eco_sinks $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![eco_sweepable $driver]} {
    continue
  }
  set outputs_free 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_sinks [$iterm getNet]] > 0} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs [$input getName]
      eco_touch $input
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    unset -nocomplain touched([$net getName])
    odb::dbNet_destroy $net
  }
  lappend work {*}$inputs
}
eco_note "sweep: [llength $removed_cells] dead cells removed"
set stream [open [file join [file dirname $::env(ECO_LOG)] removed.txt] w]
puts $stream [join $removed_cells \n]
close $stream

if {$netlist_only} {
  # clocks straight from their source, and scan input held, which is all that the proof needs
  foreach flop $new_flops {
    lassign $flop inst data clock
    lassign $clock kind source
    if {$kind eq "port"} {
      [$inst findITerm CLK] connect [[$block findBTerm $source] getNet]
    } else {
      [$inst findITerm CLK] connect [[[eco_find_inst $source] findITerm GCLK] getNet]
    }
    [$inst findITerm SI] connect $scan_enable
    [$inst findITerm SE] connect $scan_enable
  }
  write_verilog $::env(ECO_NETLIST)
  close $log
  exit
}
global_connect
write_db $results/eco_1_netlist.odb

# 3. placement: new cells near what they connect to, every other cell locked
# The release's fill gives way where a new cell lands and is put back elsewhere after routing.
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] && [string match FILLER_* [$inst getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
eco_note "fill: [llength $fillers] fill cells taken out"

proc eco_anchor {inst} {
  # mean of the placed pins on its nets, new cells left out
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced] || [info exists ::unplaced([$other_inst getName])]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

array set unplaced {}
foreach inst $new_insts {
  set unplaced([$inst getName]) 1
}
# chains of new cells take their place from placed neighbours first
for {set pass 0} {$pass < 8 && [array size unplaced]} {incr pass} {
  foreach inst $new_insts {
    if {![info exists unplaced([$inst getName])]} {
      continue
    }
    set anchor [eco_anchor $inst]
    if {$anchor eq {}} {
      continue
    }
    $inst setLocation {*}$anchor
    $inst setPlacementStatus PLACED
    unset unplaced([$inst getName])
  }
}
if {[array size unplaced]} {
  error "eco: no place found for [array names unplaced]"
}

proc eco_lock_others {new_insts} {
  # lock every placed cell but the new ones, and return the cells to unlock afterwards
  array set is_new {}
  foreach inst $new_insts {
    set is_new([$inst getName]) 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[info exists is_new([$inst getName])]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [eco_lock_others $new_insts]
detailed_placement
eco_unlock $locked
check_placement -verbose

# 4. clock: each new register hangs on the nearest leaf of its own branch, the root tree's or a clock gate's,
# among the leaves that have room under the tree's cluster size of 40 registers
proc eco_leaf_nets {net} {
  # nets below a clock net, through buffers and inverters, that drive register clock pins
  set leaves {}
  set work [list $net]
  array set seen {}
  while {[llength $work]} {
    set current [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[info exists seen([$current getName])]} {
      continue
    }
    set seen([$current getName]) 1
    set drives_flops 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|CKINV|INV)} $name]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend work [$output getNet]
        }
      } elseif {[regexp {^(DFF|SDF)} $name]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc eco_leaf_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  return $count
}

proc eco_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set touched_leaves {}
foreach flop $new_flops {
  lassign $flop inst data clock
  lassign $clock kind source
  if {$kind eq "port"} {
    set root [[$block findBTerm $source] getNet]
  } else {
    set root [[[eco_find_inst $source] findITerm GCLK] getNet]
  }
  set best {}
  foreach leaf [eco_leaf_nets $root] {
    set driver [eco_leaf_driver $leaf]
    if {$driver eq "" || [eco_leaf_sinks $leaf] >= 40} {
      continue
    }
    set distance [eco_distance $inst $driver]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq {}} {
    error "eco: no clock leaf below $source for [$inst getName]"
  }
  lassign $best distance leaf
  [$inst findITerm CLK] connect $leaf
  eco_touch $leaf
  lappend touched_leaves $leaf
  eco_note "clock: [$inst getName] on [$leaf getName] of $source, driver [format %.1f [expr {double($distance) / $micron}]] um away"
}

# 5. scan: each new register joins a chain after the nearest scan register on its own clock leaf, so that
# the shift path between them sees no skew, or after the nearest one of its domain where its leaf has none
set chain_file [file join $::env(BASE_RESULTS_DIR) scan_chains_leaf.txt]
set stream [open $chain_file]
set chain_header [gets $stream]
set chain_order {}
array unset chain_flops
array unset chain_info
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (yes|no)$} $line -> index domain length inverted]} {
    lappend chain_order $index
    set chain_info($index) [list $domain $inverted]
    set chain_flops($index) {}
  } elseif {[regexp {^  (\d+) (\S+)$} $line -> position name]} {
    lappend chain_flops($index) $name
  } else {
    error "eco: unparsed line in $chain_file: $line"
  }
}
close $stream

foreach flop $new_flops {
  set inst [lindex $flop 0]
  set leaf [[$inst findITerm CLK] getNet]
  set best {}
  foreach index $chain_order {
    lassign $chain_info($index) domain inverted
    if {$domain ne "clk"} {
      continue
    }
    set names $chain_flops($index)
    # the last register of a chain drives scan_out, so a new one goes after another
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
      set other [$block findInst [lindex $names $position]]
      if {$other eq "NULL"} {
        error "eco: chain $index names [lindex $names $position], which the database lacks"
      }
      set other_leaf [[$other findITerm CLK] getNet]
      set rank [list [expr {$other_leaf ne $leaf}] [eco_distance $inst $other]]
      if {$best eq {} || [lindex $rank 0] < [lindex $best 0 0] ||
          ([lindex $rank 0] == [lindex $best 0 0] && [lindex $rank 1] < [lindex $best 0 1])} {
        set best [list $rank $index $position]
      }
    }
  }
  lassign $best rank index position
  set distance [lindex $rank 1]
  set next [eco_find_inst [lindex $chain_flops($index) [expr {$position + 1}]]]
  set next_si [$next findITerm SI]
  set si_net [$next_si getNet]
  [$inst findITerm SI] connect $si_net
  set se_net [[[eco_find_inst [lindex $chain_flops($index) $position]] findITerm SE] getNet]
  [$inst findITerm SE] connect $se_net
  eco_touch $se_net
  $next_si disconnect
  set qn_net [[$inst findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    error "eco: new register [$inst getName] has no QN net"
  }
  $next_si connect $qn_net
  eco_touch $si_net
  eco_touch $qn_net
  set chain_flops($index) [linsert $chain_flops($index) [expr {$position + 1}] [string map {\\ {}} [$inst getName]]]
  lassign $chain_info($index) domain inverted
  set chain_info($index) [list $domain [expr {$inverted eq "yes" ? "no" : "yes"}]]
  set same_leaf [expr {[lindex $rank 0] == 0 ? "on its leaf" : "on another leaf"}]
  eco_note "scan: [$inst getName] joins chain $index after [lindex $chain_flops($index) $position], $same_leaf, [format %.1f [expr {double($distance) / $micron}]] um away"
}

set stream [open $results/scan_chains_leaf.txt w]
puts $stream $chain_header
foreach index $chain_order {
  lassign $chain_info($index) domain inverted
  puts $stream "chain $index $domain [llength $chain_flops($index)] $inverted"
  set position 0
  foreach name $chain_flops($index) {
    puts $stream "  $position $name"
    incr position
  }
}
close $stream

global_connect
write_db $results/eco_2_place.odb

# 6. repair of the patch alone: every cell and net of the release that the patch did not touch is kept,
# but for the nets in free_nets
source [file join [file dirname [info script]] hold_repair.tcl]
array set eco_cell {}
foreach inst $new_insts {
  set eco_cell([$inst getName]) 1
}
array set free_nets {}

proc eco_repair_round {label} {
  array unset ::eco_before
  foreach inst [$::block getInsts] {
    if {![info exists ::eco_cell([$inst getName])]} {
      $inst setDoNotTouch 1
    } else {
      set ::eco_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![info exists ::touched($name)] && ![info exists ::free_nets($name)] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }

  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_design
  repair_timing_helper -setup
  repair_hold_with_delay_cells
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # cells that repair added join the patch
  set added {}
  foreach inst [$::block getInsts] {
    if {![$inst isDoNotTouch] && ![info exists ::eco_cell([$inst getName])]} {
      set ::eco_cell([$inst getName]) 1
      lappend added $inst
    }
  }
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
  set patch {}
  foreach name [array names ::eco_cell] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      lappend patch $inst
    }
  }
  set locked [eco_lock_others $patch]
  detailed_placement
  eco_unlock $locked
  check_placement -verbose

  # cells of the patch that repair resized or placement moved need their wires again, like new ones
  set changed $added
  foreach inst $patch {
    set name [$inst getName]
    if {[info exists ::eco_before($name)] &&
        $::eco_before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  eco_note "repair $label: [llength $added] cells added, [expr {[llength $changed] - [llength $added]}] cells of the patch resized or moved"
  return $changed
}

estimate_parasitics -placement
eco_repair_round "before routing"
write_db $results/eco_3_repair.odb

# 7. routing: the wires of every net whose pins changed are destroyed and routed again
proc eco_route {label} {
  set rerouted 0
  foreach name [array names ::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  eco_note "route $label: wires of $rerouted nets destroyed, [array size ::touched] nets touched"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$label.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$label.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
eco_route first
write_db $results/eco_4_route.odb

# 8. repair on the routed wires: the new registers changed the load of their leaves, so hold is
# repaired once more on extracted parasitics, now also on the data inputs of every register on those leaves
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
foreach leaf $touched_leaves {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach pin [[$iterm getInst] getITerms] {
      set net [$pin getNet]
      if {[$pin isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ne $leaf} {
        set free_nets([$net getName]) 1
      }
    }
  }
}
eco_note "repair after routing: [array size free_nets] data nets of the touched leaves' registers may take hold buffers"
global_route -start_incremental
array unset touched
set changed_cells [eco_repair_round "after routing"]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      eco_touch $net
    }
  }
}
eco_route second
write_db $results/eco_5_route.odb

# 9. fill: the release's fill cells go back where nothing new stands, and new fill closes the rest
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set clash 0
  foreach name [array names eco_cell] {
    set other [$block findInst $name]
    if {$other eq "NULL"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set clash 1
      break
    }
  }
  if {$clash} {
    odb::dbInst_destroy $inst
  } else {
    incr restored
  }
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
eco_note "fill: $restored of [llength $fillers] fill cells back in place"

write_db $results/6_1_fill.odb

# the patch's cells, for the picture and the run record
set stream [open [file join [file dirname $::env(ECO_LOG)] cells.txt] w]
foreach name [lsort [array names eco_cell]] {
  if {[$block findInst $name] ne "NULL"} {
    puts $stream $name
  }
}
close $stream
close $log
