# Timing ECO on the routed database (make route-eco): the last setup misses are repaired on the
# extraction that sign-off reads, with a few cells of each failing path, then only the nets of the
# changed cells are routed again. Needs ROUTE_ECO_SPEF (OpenROAD's extraction of 5_4_routed.odb),
# ROUTE_ECO_SDC, ROUTE_ECO_MARGIN (ps), ROUTE_ECO_LOG and ROUTE_ECO_REPAIR_HOOK.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
source [file join [file dirname [info script]] hold_repair.tcl]
source $::env(ROUTE_ECO_REPAIR_HOOK)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set margin $::env(ROUTE_ECO_MARGIN)
set log [open $::env(ROUTE_ECO_LOG) w]

proc eco_note {text} {
  puts "route eco: $text"
  puts $::log $text
  flush $::log
}

# constraints with the built tree, then sign-off's parasitics at both corners
set ::clock_tree_built 1
read_sdc $::env(ROUTE_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ROUTE_ECO_SPEF)
}

proc eco_slacks {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  eco_note [format "%s: worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}
lassign [eco_slacks "before"] setup hold
with_output_to_variable ends { report_checks -path_delay max -group_path_count 20 -format end }
puts $log $ends

if {$setup >= $margin && $hold >= 0} {
  eco_note "nothing to repair below the margin of $margin ps"
} else {
  # cell masters and places before the repair
  array set before {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }

  remove_fillers
  global_route -start_incremental

  # SLVT is barred but for setup repair, as in the flow (flow/setup_repair.tcl)
  set other_patterns [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) "*_ASAP7_75t_SL"]
  set freed {}
  foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $other_patterns {
      if {[string match $pattern $name]} {
        set barred 1
        break
      }
    }
    if {!$barred} {
      lappend freed $cell
    }
  }
  unset_dont_use $freed
  route_eco_repair_setup $margin
  set_dont_use $freed

  # Hold is repaired only where the setup repair broke it: the flow's hold margin would pad every
  # register that meets hold narrowly on this extraction (929 delay cells in the first trial).
  set ::env(HOLD_SLACK_MARGIN) 0
  repair_hold_with_delay_cells
  eco_slacks "after repair, on the repaired nets' estimates"

  # new and changed cells; every other cell stays where it is while they are legalized
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of every net on a changed cell are routed again
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
  set removed 0
  foreach name [array names before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  eco_note "[llength $changed] cells new, resized or moved, $removed removed, [llength $touched] nets routed again"
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/route_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

write_db $results/5_route.odb
close $log
