# Spare modules (ORFS POST_GLOBAL_PLACE_TCL, after the scan chains): tied-off cells at the plan's places

source $::env(SPARE_PLAN_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare_site_width $site_width
set core [$block getCoreArea]

# rows by their origin, and the fixed cells (taps, macros) in each
# The flow sources this file inside a procedure, so what spare_free_x reads is global.
array unset ::spare_fixed

# Macros cut rows into pieces, so each height keeps one piece for its orientation.
set row_at [dict create]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {![dict exists $row_at $y]} {
    dict set row_at $y $row
  }
}
set rows {}
foreach y [lsort -integer [dict keys $row_at]] {
  lappend rows [list $y [dict get $row_at $y]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $rows {
    set y [lindex $entry 0]
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      lappend ::spare_fixed($y) [list [$box xMin] [$box xMax]]
    }
  }
}

proc spare_free_x {y x width} {
  # first site at or after x where a cell of this width overlaps no fixed cell of the row
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[info exists ::spare_fixed($y)] ? $::spare_fixed($y) : {}}] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {(($high + $::spare_site_width - 1) / $::spare_site_width) * $::spare_site_width}]
        set moved 1
      }
    }
  }
  return $x
}

# the cells of one module in the plan's order
set module_masters {}
foreach entry $spare_cells {
  lassign $entry name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend module_masters $master
  }
}
set tie_master [$db findMaster $spare_tie]
set tie_pin [expr {[string match TIEHI* $spare_tie] ? "H" : "L"}]

set record [open $::env(RESULTS_DIR)/spares.txt w]
puts $record "# spares inserted after global placement: name master x_um y_um orient module"
set spare_insts {}
set spare_nets {}
foreach module $spare_modules {
  lassign $module module_name x_um y_um clock
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net $clock for module $module_name"
  }
  set cx [expr {round($x_um * $micron)}]
  set cy [expr {round($y_um * $micron)}]

  # three rows around the module's point, filled to even widths
  set middle 0
  for {set i 0} {$i < [llength $rows]} {incr i} {
    if {abs([lindex $rows $i 0] + $row_height / 2 - $cy) < abs([lindex $rows $middle 0] + $row_height / 2 - $cy)} {
      set middle $i
    }
  }
  set middle [expr {max(1, min([llength $rows] - 2, $middle))}]
  set cells {}
  foreach master [concat $module_masters [lrepeat $spare_ties $tie_master]] {
    lappend cells $master
  }
  array unset row_cells
  array unset row_width
  foreach offset {-1 0 1} {
    set row_cells($offset) {}
    set row_width($offset) 0
  }
  set index 0
  foreach master $cells {
    set best 0
    foreach offset {-1 1} {
      if {$row_width($offset) < $row_width($best)} {
        set best $offset
      }
    }
    if {$index < [llength $module_masters]} {
      set name spare_${module_name}_$index
    } else {
      set name spare_${module_name}_tie[expr {$index - [llength $module_masters]}]
    }
    lappend row_cells($best) [list $name $master]
    set row_width($best) [expr {$row_width($best) + [$master getWidth]}]
    incr index
  }

  # cells side by side from the left end of each row's share, past taps
  array unset tie_net
  for {set k 0} {$k < $spare_ties} {incr k} {
    set tie_net($k) [odb::dbNet_create $block spare_${module_name}_lo$k]
    lappend spare_nets $tie_net($k)
  }
  set module_insts {}
  foreach offset {-1 0 1} {
    lassign [lindex $rows [expr {$middle + $offset}]] y row
    set x [expr {$cx - $row_width($offset) / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    foreach cell $row_cells($offset) {
      lassign $cell name master
      set x [spare_free_x $y $x [$master getWidth]]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::spare_fixed($y) [list $x [expr {$x + [$master getWidth]}]]
      puts $record [format "%s %s %.3f %.3f %s %s" $name [$master getName] [expr {double($x) / $micron}] \
        [expr {double($y) / $micron}] [$row getOrient] $module_name]
      lappend module_insts $inst
      set x [expr {$x + [$master getWidth]}]
    }
  }

  # ties drive every input but the flops' clock, which joins the module's clock net; outputs stay open
  set pin_count 0
  foreach inst $module_insts {
    if {[[$inst getMaster] getName] eq $spare_tie} {
      set k [string range [$inst getName] [expr {[string last tie [$inst getName]] + 3}] end]
      [$inst findITerm $tie_pin] connect $tie_net($k)
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net([expr {$pin_count % $spare_ties}])
        incr pin_count
      }
    }
  }
  foreach inst $module_insts {
    lappend spare_insts $inst
  }
}
close $record
global_connect

# Later steps size, remove and rebuild cells that nothing loads, so the spares and their tie nets
# are held as inserted.
foreach inst $spare_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $spare_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "spares: [llength $spare_modules] modules, [llength $spare_insts] cells"
