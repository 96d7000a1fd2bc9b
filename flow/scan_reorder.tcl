# Scan chains in clock-leaf order, after the tree; sourced by post_cts.tcl

set block [ord::get_db_block]
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set leaf_chain_file [file join $::env(RESULTS_DIR) scan_chains_leaf.txt]

# scan flops by the name that the chain list gives them
array unset flop_named
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop_named([string map {\\ {}} [$inst getName]]) $inst
  }
}

# chains as stitched after placement
set stream [open $chain_file]
set header [gets $stream]
set chain_heads {}
array unset chain_flops
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (yes|no)$} $line -> index domain length inverted]} {
    lappend chain_heads [list $index $domain $length $inverted]
    set chain_flops($index) {}
  } elseif {[regexp {^  (\d+) (\S+)$} $line -> position name]} {
    if {![info exists flop_named($name)]} {
      error "scan reorder: no scan flop $name of $chain_file"
    }
    lappend chain_flops($index) $flop_named($name)
  } else {
    error "scan reorder: unparsed line in $chain_file: $line"
  }
}
close $stream

proc scan_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc scan_qn_net {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "scan reorder: [$flop getName] has no QN net"
  }
  return $net
}

set moved 0
set crossings_before 0
set crossings_after 0
set stale_nets {}
foreach head $chain_heads {
  lassign $head index domain length inverted
  set flops $chain_flops($index)
  if {[llength $flops] != $length} {
    error "scan reorder: chain $index lists [llength $flops] flops, its header $length"
  }

  # group by leaf in order of first appearance; the last flop stays last
  set last [lindex $flops end]
  set leaves {}
  array unset group
  foreach flop [lrange $flops 0 end-1] {
    set leaf [scan_leaf $flop]
    if {![info exists group($leaf)]} {
      lappend leaves $leaf
    }
    lappend group($leaf) $flop
  }
  set order {}
  foreach leaf $leaves {
    set order [concat $order $group($leaf)]
  }
  lappend order $last
  for {set i 1} {$i < $length} {incr i} {
    incr crossings_before [expr {[scan_leaf [lindex $flops $i]] ne [scan_leaf [lindex $flops $i-1]]}]
    incr crossings_after [expr {[scan_leaf [lindex $order $i]] ne [scan_leaf [lindex $order $i-1]]}]
  }

  # rewire SI pins whose predecessor changed
  for {set i 1} {$i < $length} {incr i} {
    set flop [lindex $order $i]
    set source [scan_qn_net [lindex $order $i-1]]
    set si [$flop findITerm SI]
    if {[$si getNet] eq $source} {
      continue
    }
    if {[$si getNet] ne "NULL"} {
      lappend stale_nets [$si getNet]
    }
    $si disconnect
    $si connect $source
    incr moved
  }
  set chain_flops($index) $order
}

# buffers left driving nothing after the rewiring
set removed 0
while {[llength $stale_nets]} {
  set next {}
  foreach net [lsort -unique $stale_nets] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
      continue
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend next $input
    }
  }
  set stale_nets $next
}

# chain list for the shift simulation, in the new order
set stream [open $leaf_chain_file w]
puts $stream "# chain domain length scan_out_inverted; then position instance, in shift order"
foreach head $chain_heads {
  lassign $head index domain length inverted
  puts $stream "chain $index $domain $length $inverted"
  set position 0
  foreach flop $chain_flops($index) {
    puts $stream "  $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
}
close $stream
puts "scan reorder: $moved SI pins moved, $removed buffers removed; leaf changes along the chains $crossings_before before, $crossings_after after"
