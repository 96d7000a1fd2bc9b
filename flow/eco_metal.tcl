# Metal-only change on release 1.6's routed database (make eco-metal-layout)
# The edits come from scripts/eco_metal.py, which turns the fit's map into lists of spares, pins and
# the layout's register pins. Only connections change: no cell is added, removed, moved or resized,
# and the fill stays. A database is saved after each step.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
source $::env(ECO_EDITS)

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

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $net
}

# input pins on no net, before and after, so that the change leaves no input floating
proc eco_floating_inputs {} {
  set count 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

set floating_before [eco_floating_inputs]
set cells_before [llength [$block getInsts]]
array set touched {}
array set grown {}
array set cut {}

# Both routers keep the flow's layer range: a narrower one makes every existing wire above it
# illegal, and the detailed router then routes the whole block again (run r50).
global_route -start_incremental

# 1. the layout's nets behind the patch's inputs
# Pin Q of a register is the output of an inverter on its QN, the one nearest the spares that take it.
array set net_of {}
foreach port $eco_inputs {
  lassign $port name register pin near_x near_y layout_net
  set inst [eco_find_inst $register]
  if {$pin eq "NET"} {
    # a net found by its function (scripts/net_query.py), driven by $register
    set net [$block findNet $layout_net]
    if {$net eq "NULL"} {
      error "eco: no net $layout_net for $name"
    }
  } elseif {$pin ne "Q"} {
    set net [eco_pin_net $inst $pin]
  } else {
    set best ""
    set best_distance 0
    foreach iterm [[eco_pin_net $inst QN] getITerms] {
      set other [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match INV* [[$other getMaster] getName]]} {
        continue
      }
      lassign [$other getLocation] x y
      set distance [expr {abs($x - $near_x * $micron) + abs($y - $near_y * $micron)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no inverter on the QN of $register for $name"
    }
    set net "NULL"
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      error "eco: the inverter [$best getName] on the QN of $register drives no net"
    }
  }
  set net_of($name) $net
  set touched([$net getName]) $net
  set grown([$net getName]) 1
  eco_note "input $name: net [$net getName] ($register/$pin)"
}

# 2. new nets of the patch, and the D pins that its outputs take over
foreach name $eco_new_nets {
  set net_name "eco_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set net_name [string trimright $net_name _]
  if {[$block findNet $net_name] ne "NULL"} {
    error "eco: net $net_name exists already"
  }
  set net [odb::dbNet_create $block $net_name]
  set net_of($name) $net
  set touched($net_name) $net
}
foreach port $eco_outputs {
  lassign $port name register pin
  set iterm [[eco_find_inst $register] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set touched([$old getName]) $old
    set cut([$old getName]) 1
  }
  $iterm disconnect
  $iterm connect $net_of($name)
  eco_note "output $name: $register/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net_of($name) getName]"
}

# 3. the spares: each pin leaves its tie, or the open output, for the patch's net
foreach cell $eco_cells {
  lassign $cell patch_cell spare master pins
  set inst [eco_find_inst $spare]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $spare is a [[$inst getMaster] getName], not a $master"
  }
  # spares are dont_touch against repair; the hold is lifted for the rewiring and put back after it
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $spare has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$iterm isOutputSignal]} {
        error "eco: the output $spare/$pin already drives [$old getName]"
      }
      set touched([$old getName]) $old
      set cut([$old getName]) 1
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    $iterm connect $net_of($name)
  }
  $inst setDoNotTouch 1
  eco_note "spare $spare ($master) takes patch cell $patch_cell"
}

# 4. the netlist: every cell stays, and no input floats
set floating_after [eco_floating_inputs]
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
if {$floating_after != $floating_before} {
  error "eco: input pins on no net went from $floating_before to $floating_after"
}
foreach name [array names net_of] {
  set drivers 0
  foreach iterm [$net_of($name) getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco: net [$net_of($name) getName] of $name has $drivers drivers"
  }
}
set stream [open [file join [file dirname $::env(ECO_LOG)] resolved.txt] w]
foreach name [lsort [array names net_of]] {
  puts $stream "$name [$net_of($name) getName]"
}
close $stream
eco_note "netlist: $cells_before cells, $floating_after input pins on no net as before, [array size touched] nets touched"
write_verilog $results/eco_1_netlist.v
write_db $results/eco_1_netlist.odb

# 5. routing: the new nets and those that lost pins are routed again, below the layers that the
# change must keep; a net that only gained pins keeps its wires, and the router adds the branches
set rerouted {}
set kept {}
foreach name [lsort [array names touched]] {
  set net $touched($name)
  if {[info exists grown($name)] && ![info exists cut($name)]} {
    lappend kept $name
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_note "route: [llength $rerouted] nets routed again, [llength $kept] keep their wires and gain branches, layers $::env(MIN_ROUTING_LAYER) to $::env(ECO_TOP_LAYER)"

# the touched nets are held below the layers that the change keeps (the router's hook)
source $::env(ECO_NET_LAYERS_HOOK)
eco_net_layers [lsort [array names touched]] $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
set stream [open [file join [file dirname $::env(ECO_LOG)] nets.txt] w]
puts $stream [join [lsort [array names touched]] \n]
close $stream
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
write_db $results/eco_2_route.odb

# 6. timing through the patch on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set spare_pins {}
foreach cell $eco_cells {
  set inst [eco_find_inst [lindex $cell 1]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend spare_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set timing_file [file join [file dirname $::env(ECO_LOG)] timing.txt]
report_checks -path_delay max -through [get_pins $spare_pins] -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $timing_file
report_checks -path_delay min -through [get_pins $spare_pins] -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $timing_file
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $timing_file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $results/6_1_fill.odb
close $log
