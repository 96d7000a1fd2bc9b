# Port registers spread over their edge regions in the order of their pins, after global placement

# Global placement pulls the registers of the west and east regions towards their far drivers and
# loads, so they pile up along the region's inner edge: run r09 placed 116 flops in the 1 um column
# at x = 253 um, where global routing then overflowed. Here the members of each edge region are
# sorted by the height of the port they serve and set out evenly over the region, in columns, so
# that each sits about level with its pin, and the port buffers are put between them and the pins.
# Legalization then puts them on rows.

set ::port_register_skip {clk hclk rst_n hresetn scan_en}

proc port_height {inst} {
  # height of the port that the register serves, through at most four cells, or {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {D QN}} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 5 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        set name [regsub {\[.*} [$bterm getName] {}]
        if {$name ni $::port_register_skip && ![string match scan_* $name]} {
          set box [$bterm getBBox]
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {$cell eq $inst || [$master isBlock] || [string match SDF* [$master getName]]} {
          continue
        }
        foreach other [$cell getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return {}
}

proc place_port_buffers {edge x0 x1 y0 y1} {
  # each port buffer of the edge in columns at the region's outer side, at its pin's height; the
  # x range that they leave to the registers is returned
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set die [$block getDieArea]
  set buffers {}
  set unbuffered {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {($edge eq "west" && [$box xMin] != [$die xMin]) || ($edge eq "east" && [$box xMax] != [$die xMax])} {
      continue
    }
    set net [$bterm getNet]
    set cells {}
    foreach iterm [$net getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend cells [$iterm getInst]
      }
    }
    if {[llength $cells] != 1} {
      lappend unbuffered [$bterm getName]
      continue
    }
    lappend buffers [list [lindex $cells 0] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $buffers] == 0} {
    error "port registers: no port buffers at the $edge edge"
  }
  set width [[[lindex [lindex $buffers 0] 0] getMaster] getWidth]
  set pitch [expr {$width + 4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set columns [expr {int(ceil([llength $buffers] * double($row_height) / ($y1 - $y0)))}]
  set index 0
  foreach item [lsort -integer -index 1 $buffers] {
    lassign $item buffer y
    set column [expr {$index % $columns}]
    set x [expr {$edge eq "east" ? $x1 - ($column + 1) * $pitch : $x0 + $column * $pitch}]
    set y [expr {min(max($y - $row_height / 2, $y0), $y1 - $row_height)}]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "port registers: [llength $buffers] port buffers at the $edge edge in $columns columns;\
    [llength $unbuffered] ports without a buffer of their own ([lrange $unbuffered 0 3])"
  return [expr {$edge eq "east" ? [list $x0 [expr {$x1 - $columns * $pitch}]] : [list [expr {$x0 + $columns * $pitch}] $x1]}]
}

proc spread_region {edge} {
  # members of one edge region in columns over the region, in the order of their ports' heights
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set group [$block findGroup port_registers_$edge]
  if {$group eq "NULL"} {
    error "port registers: no group port_registers_$edge"
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  lassign [place_port_buffers $edge $x0 $x1 $y0 $y1] x0 x1

  # members by the height of their port
  set keyed {}
  set unplaced 0
  foreach inst [$group getInsts] {
    set y [port_height $inst]
    if {$y eq {}} {
      lassign [$inst getLocation] x y
      incr unplaced
    }
    lappend keyed [list $inst $y]
  }
  set members [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
  set count [llength $members]

  # columns with about two rows between neighbours in a column
  set columns [expr {int(ceil($count * 2.0 * $row_height / ($y1 - $y0)))}]
  set column_pitch [expr {($x1 - $x0) / $columns}]
  set y_pitch [expr {double($y1 - $y0) / $count}]
  set index 0
  foreach inst $members {
    set column [expr {$index % $columns}]
    set width [[$inst getMaster] getWidth]
    if {$edge eq "east"} {
      set x [expr {$x1 - ($column + 1) * $column_pitch + ($column_pitch - $width) / 2}]
    } else {
      set x [expr {$x0 + $column * $column_pitch + ($column_pitch - $width) / 2}]
    }
    set y [expr {$y0 + int(($index + 0.5) * $y_pitch) - $row_height / 2}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "port registers: $count in the $edge region, $columns columns, [format %.2f [expr {$y_pitch * $columns / $dbu}]] um apart in a column; $unplaced without a port found"
}

spread_region west
spread_region east

# reset synchronizer in the middle of the die
# Its output resets every register and, in the same cycle, masks fft_ready at the west edge and
# est_valid at the east edge. From the middle both ports are half the die away; run r13 left it at
# the east edge, and the path to fft_ready missed setup by 18.6 ps.
set block [ord::get_db_block]
set die [$block getDieArea]
set synchronizer 0
foreach inst [$block getInsts] {
  if {[string match u_reset_sync* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
    $inst setPlacementStatus PLACED
    incr synchronizer
  }
}
if {$synchronizer != 2} {
  error "port registers: $synchronizer reset synchronizer flops, the RTL has 2"
}

# The regions only guide global placement. The legalizer keeps every cell that is not a member out
# of a region, so in run r11 it pushed the port buffers and the hold cells of the port paths to the
# regions' inner edges, and every port net crossed the region there. They are removed here, with the
# registers and buffers already where they belong.
set block [ord::get_db_block]
foreach name {port_registers_west port_registers_east port_registers_north} {
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    error "port registers: no group $name"
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
puts "port registers: guide regions removed after global placement"
