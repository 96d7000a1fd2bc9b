# Scan chains and the scan_en tree (ORFS POST_GLOBAL_PLACE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set band_height [expr {5.0 * [$block getDbUnitsPerMicron]}]
set leaf_fanout 24
set branch_fanout 16

# clock of each input port's data; {} is asynchronous to every domain, - is left out
set ::scan_port_clocks {
  rst_n {}
  scan_* -
  hresetn hclk
  h* hclk
  * clk
}

proc scan_clock_root {iterm} {
  # the port behind a clock pin, through buffers, inverters and clock gates, and its edge
  set inversions 0
  set net [$iterm getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      if {[string match *INV* $cell]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc scan_domain {inst} {
  # clock port and edge of a flop, clock gate or macro
  set id [$inst getId]
  if {[info exists ::scan_inst_domain($id)]} {
    return $::scan_inst_domain($id)
  }
  set master [$inst getMaster]
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[regexp -nocase {^clk$} [[$iterm getMTerm] getName]]} {
      set clock_pin $iterm
    }
  }
  set domain ""
  if {$clock_pin ne ""} {
    set root [scan_clock_root $clock_pin]
    if {$root ne {}} {
      lassign $root port inversions
      set falling [expr {([string match SDFL* [$master getName]] + $inversions) % 2}]
      set domain [expr {$falling ? "$port/fall" : $port}]
    }
  }
  set ::scan_inst_domain($id) $domain
  return $domain
}

proc scan_port_domain {name} {
  foreach {pattern clock} $::scan_port_clocks {
    if {[string match $pattern $name]} {
      return [expr {$clock eq "" ? "async" : $clock}]
    }
  }
}

proc scan_cone_domains {start} {
  # clock domains of the registers and ports whose data reach a net, through logic
  set stack [list $start]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set id [$net getId]
    if {[info exists ::scan_net_domains($id)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set domains {}
    set pending {}
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set domain [scan_port_domain [$bterm getName]]
        if {$domain ne "-"} {
          lappend domains $domain
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|ICG)} [$master getName]]} {
        lappend domains [scan_domain $inst]
      } else {
        foreach iterm [$inst getITerms] {
          set input [$iterm getNet]
          if {![$iterm isInputSignal] || $input eq "NULL"} {
            continue
          }
          set input_id [$input getId]
          if {[info exists ::scan_net_domains($input_id)]} {
            lappend domains {*}$::scan_net_domains($input_id)
          } elseif {![info exists ::scan_visiting($input_id)]} {
            lappend pending $input
          }
        }
      }
    }
    if {[llength $pending]} {
      set ::scan_visiting($id) 1
      lappend stack {*}$pending
      continue
    }
    set ::scan_net_domains($id) [lsort -unique $domains]
    unset -nocomplain ::scan_visiting($id)
    set stack [lrange $stack 0 end-1]
  }
  return $::scan_net_domains([$start getId])
}

proc scan_bisect {items limit} {
  # splits {object x y} items at the median of the longer side until each group fits the limit
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_bisect [lrange $sorted 0 $half-1] $limit] [scan_bisect [lrange $sorted $half end] $limit]]
}

proc scan_buffer_level {block buffer parent groups prefix} {
  # one buffer per group at the group's centre, driven by the parent net
  set made {}
  set index 0
  foreach group $groups {
    # A net and an instance never share a name, which a netlist reader would refuse.
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    set inst [odb::dbInst_create $block $buffer ${prefix}_buf_$index]
    set x 0
    set y 0
    foreach item $group {
      lassign $item iterm item_x item_y
      $iterm disconnect
      $iterm connect $net
      incr x $item_x
      incr y $item_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $parent
    [$inst findITerm Y] connect $net
    lappend made [list [$inst findITerm A] $x $y]
    incr index
  }
  return $made
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "scan stitch: no scan flops; the swap after the floorplan has not run"
}
array set members {}
foreach flop $flops {
  set domain [scan_domain $flop]
  if {$domain eq ""} {
    error "scan stitch: no clock port found behind [$flop getName]/CLK"
  }
  lappend members($domain) $flop
}

# a flop whose data come from another domain or an asynchronous port may be a
# synchronizer's first stage, and never ends a chain
array set first_stage {}
foreach flop $flops {
  set domain [scan_domain $flop]
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach source [scan_cone_domains $net] {
    if {$source ne $domain} {
      set first_stage([$flop getId]) 1
    }
  }
}

# chains per domain in proportion to its flops, at least one each
set domains {}
foreach domain [array names members] {
  lappend domains [list $domain [llength $members($domain)]]
}
set domains [lmap item [lsort -integer -decreasing -index 1 [lsort -index 0 $domains]] {lindex $item 0}]
if {[llength $domains] > $chain_count} {
  error "scan stitch: [llength $domains] clock domains for $chain_count chains"
}
set left $chain_count
foreach domain $domains {
  set chains($domain) 1
  incr left -1
}
while {$left > 0} {
  set best ""
  foreach domain $domains {
    set share [expr {double([llength $members($domain)]) / $chains($domain)}]
    if {$best eq "" || $share > $best_share} {
      set best $domain
      set best_share $share
    }
  }
  incr chains($best)
  incr left -1
}

# order: the domain's flops in vertical stripes of equal count, each stripe up its
# west half and down its east half, so a chain starts and ends near the south pins
set chain_list {}
foreach domain $domains {
  set items {}
  foreach flop $members($domain) {
    lassign [$flop getLocation] x y
    lappend items [list $flop $x $y]
  }
  set items [lsort -integer -index 1 $items]
  set count $chains($domain)
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set from [expr {[llength $items] * $stripe / $count}]
    set to [expr {[llength $items] * ($stripe + 1) / $count - 1}]
    set part [lrange $items $from $to]
    set middle [expr {[llength $part] / 2}]
    set keyed {}
    foreach item [lrange $part 0 $middle-1] {
      lassign $item flop x y
      set band [expr {int($y / $band_height)}]
      lappend keyed [list $flop $band [expr {$band % 2 ? -$x : $x}]]
    }
    foreach item [lrange $part $middle end] {
      lassign $item flop x y
      set band [expr {int($y / $band_height)}]
      lappend keyed [list $flop [expr {1000000 - $band}] [expr {$band % 2 ? -$x : $x}]]
    }
    set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]

    # move the nearest ordinary flop behind a first stage at the end
    set last [expr {[llength $order] - 1}]
    set spare $last
    while {$spare >= 0 && [info exists first_stage([[lindex $order $spare] getId])]} {
      incr spare -1
    }
    if {$spare < 0} {
      error "scan stitch: every flop of a $domain chain may be a synchronizer's first stage"
    }
    if {$spare != $last} {
      set moved [lindex $order $spare]
      set order [concat [lreplace $order $spare $spare] [list $moved]]
    }
    lappend chain_list [list $domain $order]
  }
}

# stitch: scan_in[n] to SI of the first flop, each QN to the next SI, the last QN to scan_out[n]
proc scan_output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chain_list {
  lassign $chain domain order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [scan_output_net $block $flop]
  }

  # the RTL ties scan_out low: follow the port buffer back to the tie and take its place
  set sink $scan_out
  set tied [$scan_out getNet]
  while {$tied ne "NULL"} {
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set sink [$driver findITerm A]
    set tied [$sink getNet]
  }
  $sink disconnect
  # A tie net that kept the port's name would be written as the port itself, with the tie as a second
  # driver of it and its other loads reading the chain, so it gets a name of its own.
  if {$tied ne "NULL" && [$tied getName] eq [$scan_out getName]} {
    $tied rename scan_tie_net_$index
  }
  if {$sink eq $scan_out} {
    # No port buffer survived synthesis (the tie drove the port), so the chain gets its own, placed
    # at its last flop. Every switching port needs a buffer of its own.
    set last [lindex $order end]
    set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buf_$index]
    set port_net [odb::dbNet_create $block scan_out_net_$index]
    lassign [$last getLocation] x y
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $net
    [$port_buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
  } else {
    $sink connect $net
  }
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  incr index
}

# scan_en tree: leaf buffers over clusters of enable pins, branch buffers over the leaves.
# The port buffer stays; buffers that placement's repair put below it are taken out first.
set enable [[$block findBTerm scan_en] getNet]
set port_loads {}
foreach iterm [$enable getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# Placement's timing-driven repair may have buffered scan_en already, inverter pairs included, now
# that the constraints time it. Every scan flop's SE pin goes back onto the enable net, and the
# buffers and inverters that this leaves without loads go, back to the enable net.
set moved 0
set emptied {}
foreach flop $flops {
  set se [$flop findITerm SE]
  set net [$se getNet]
  if {$net ne $enable} {
    $se disconnect
    $se connect $enable
    if {$net ne "NULL"} {
      lappend emptied [$net getName]
    }
    incr moved
  }
}
set dropped 0
while {[llength $emptied]} {
  set net [$block findNet [lindex $emptied end]]
  set emptied [lrange $emptied 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  set used 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set used 1
    }
  }
  if {$used || [llength [$net getBTerms]] || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr dropped
  if {$input ne "NULL" && $input ne $enable} {
    lappend emptied [$input getName]
  }
}
puts "scan stitch: $moved SE pins moved back onto scan_en, $dropped repair buffers and inverters taken out"

set sinks {}
set stack [list $enable]
set old_buffers {}
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend stack [[$inst findITerm Y] getNet]
      lappend old_buffers $inst
    } else {
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $enable
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
set first [lindex $flops 0]
set flavour [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [[$first getMaster] getName]] 0]
set buffer [$db findMaster BUFx4$flavour]
set level [scan_buffer_level $block $buffer $enable [scan_bisect $sinks $leaf_fanout] scan_en_leaf]
set tree_buffers [llength $level]
set depth 1
while {[llength $level] > $branch_fanout} {
  set level [scan_buffer_level $block $buffer $enable [scan_bisect $level $branch_fanout] scan_en_branch$depth]
  incr tree_buffers [llength $level]
  incr depth
}
global_connect

# chain list for the shift simulation
set path [file join [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}] scan_chains.txt]
set file [open $path w]
puts $file "# chain domain length scan_out_inverted; then position instance, south to north and back"
set index 0
foreach chain $chain_list {
  lassign $chain domain order
  set length [llength $order]
  puts $file "chain $index $domain $length [expr {$length % 2 ? "yes" : "no"}]"
  set position 0
  foreach flop $order {
    puts $file "  $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  incr index
}
close $file

foreach domain $domains {
  set lengths {}
  foreach chain $chain_list {
    if {[lindex $chain 0] eq $domain} {
      lappend lengths [llength [lindex $chain 1]]
    }
  }
  puts "scan stitch: $domain, [llength $members($domain)] flops, $chains($domain) chains of $lengths"
}
puts "scan stitch: [array size first_stage] flops take data from another domain"
puts "scan stitch: scan_en drives [llength $sinks] pins through $tree_buffers buffers in $depth levels ([llength $old_buffers] buffers replaced)"
puts "scan stitch: chain list in $path"
