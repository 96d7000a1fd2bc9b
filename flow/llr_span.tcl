# Longest unbuffered routed span of every LLR bit, from the routed wires of the final database
# Needs SPAN_ODB and SPAN_OUT

read_db $::env(SPAN_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set hop_names {in-s1 s1-s2 s2-s3 s3-out}

# A route is read as a graph whose nodes are layer and point. Segments join their end points, vias
# join the same point on two layers. A path of the router can end on the middle of another segment,
# so every segment is cut at the nodes and pin edges that lie on it.
proc wire_graph {wire pins} {
    set segments {}
    set vias {}
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
                set previous {}
            } \
            $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
                set layer [[$decoder getLayer] getName]
                set junction [$decoder getJunctionValue]
                if {![dict exists $points $junction]} {
                    error "llr_span: [[$wire getNet] getName] starts a path at unknown junction $junction"
                }
                lassign [dict get $points $junction] junction_layer x y
                set previous [list $x $y]
                if {$junction_layer ne $layer} {
                    lappend vias [list $junction_layer $layer $x $y]
                }
            } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                if {[llength $previous]} {
                    lappend segments [list $layer {*}$previous $x $y]
                } else {
                    lappend segments [list $layer $x $y $x $y]
                }
                set previous [list $x $y]
                dict set points [$decoder getJunctionId] [list $layer $x $y]
            } \
            $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
                lassign [$decoder getPoint] x y
                set below $layer
                set layer [[$decoder getLayer] getName]
                lappend vias [list $below $layer $x $y]
                set previous [list $x $y]
                dict set points [$decoder getJunctionId] [list $layer $x $y]
            }
    }

    # nodes: ends of segments and vias, and the edges of pin shapes that a segment crosses
    set nodes {}
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        dict set nodes "$layer $x1 $y1" 1
        dict set nodes "$layer $x2 $y2" 1
        foreach pin $pins {
            foreach {pin_layer x_low y_low x_high y_high} [lindex $pin 1] {
                if {$pin_layer ne $layer} continue
                if {$y1 == $y2 && $y1 >= $y_low && $y1 <= $y_high} {
                    set low [expr {max(min($x1, $x2), $x_low)}]
                    set high [expr {min(max($x1, $x2), $x_high)}]
                    if {$low <= $high} {
                        dict set nodes "$layer $low $y1" 1
                        dict set nodes "$layer $high $y1" 1
                    }
                } elseif {$x1 == $x2 && $x1 >= $x_low && $x1 <= $x_high} {
                    set low [expr {max(min($y1, $y2), $y_low)}]
                    set high [expr {min(max($y1, $y2), $y_high)}]
                    if {$low <= $high} {
                        dict set nodes "$layer $x1 $low" 1
                        dict set nodes "$layer $x1 $high" 1
                    }
                }
            }
        }
    }
    foreach via $vias {
        lassign $via below above x y
        dict set nodes "$below $x $y" 1
        dict set nodes "$above $x $y" 1
    }
    set by_layer {}
    foreach node [dict keys $nodes] {
        dict lappend by_layer [lindex $node 0] $node
    }

    # edges: segments cut at the nodes on them, vias of no length
    set edges {}
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        set along {}
        foreach node [dict get $by_layer $layer] {
            lassign $node - x y
            if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                lappend along [list $y $node]
            } elseif {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
                lappend along [list $x $node]
            }
        }
        if {$x1 != $x2 && $y1 != $y2} {
            set along [list [list 0 "$layer $x1 $y1"] [list 1 "$layer $x2 $y2"]]
        }
        set along [lsort -integer -index 0 $along]
        for {set index 1} {$index < [llength $along]} {incr index} {
            lassign [lindex $along $index-1 1] - xa ya
            lassign [lindex $along $index 1] - xb yb
            set length [expr {abs($xa - $xb) + abs($ya - $yb)}]
            dict lappend edges [lindex $along $index-1 1] [list [lindex $along $index 1] $length]
            dict lappend edges [lindex $along $index 1] [list [lindex $along $index-1 1] $length]
        }
    }
    foreach via $vias {
        lassign $via below above x y
        dict lappend edges "$below $x $y" [list "$above $x $y" 0]
        dict lappend edges "$above $x $y" [list "$below $x $y" 0]
    }

    # nodes on each pin
    set pin_nodes {}
    foreach pin $pins {
        set name [lindex $pin 0]
        dict set pin_nodes $name {}
        foreach {pin_layer x_low y_low x_high y_high} [lindex $pin 1] {
            if {![dict exists $by_layer $pin_layer]} continue
            foreach node [dict get $by_layer $pin_layer] {
                lassign $node - x y
                if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
                    dict lappend pin_nodes $name $node
                }
            }
        }
    }
    list $edges $pin_nodes
}

# shortest routed distance from a set of nodes to every node
proc distances {edges sources} {
    set done {}
    set open {}
    foreach node $sources {
        dict set open $node 0
    }
    while {[dict size $open]} {
        set best ""
        foreach {node distance} $open {
            if {$best eq "" || $distance < $best_distance} {
                set best $node
                set best_distance $distance
            }
        }
        dict unset open $best
        dict set done $best $best_distance
        if {![dict exists $edges $best]} continue
        foreach edge [dict get $edges $best] {
            lassign $edge next length
            if {[dict exists $done $next]} continue
            set distance [expr {$best_distance + $length}]
            if {![dict exists $open $next] || $distance < [dict get $open $next]} {
                dict set open $next $distance
            }
        }
    }
    return $done
}

# pin shapes of an instance pin or a port, as layer and box
proc iterm_shapes {iterm} {
    set shapes {}
    foreach {layer box} [join [$iterm getGeometries]] {
        lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $shapes
}

proc bterm_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $shapes
}

# driver, farthest sink, longest routed distance and total routed length of one net
proc net_span {net} {
    global micron
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "llr_span: net [$net getName] has no routed wire"
    }
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [iterm_shapes $iterm]]
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers $pin
        } else {
            lappend sinks $pin
        }
    }
    foreach bterm [$net getBTerms] {
        set pin [list [$bterm getName] [bterm_shapes $bterm]]
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers $pin
        } else {
            lappend sinks $pin
        }
    }
    if {[llength $drivers] != 1 || ![llength $sinks]} {
        error "llr_span: net [$net getName] has [llength $drivers] drivers and [llength $sinks] sinks"
    }

    lassign [wire_graph $wire [concat $drivers $sinks]] edges pin_nodes
    set driver [lindex $drivers 0 0]
    if {![llength [dict get $pin_nodes $driver]]} {
        error "llr_span: no wire of net [$net getName] touches its driver $driver"
    }
    set reached [distances $edges [dict get $pin_nodes $driver]]
    set farthest ""
    set longest -1
    foreach sink $sinks {
        set name [lindex $sink 0]
        set distance ""
        foreach node [dict get $pin_nodes $name] {
            if {[dict exists $reached $node] && ($distance eq "" || [dict get $reached $node] < $distance)} {
                set distance [dict get $reached $node]
            }
        }
        if {$distance eq ""} {
            error "llr_span: the wire of net [$net getName] does not reach $name from $driver"
        }
        if {$distance > $longest} {
            set longest $distance
            set farthest $name
        }
    }
    list $driver $farthest [expr {$longest / $micron}] [expr {[$wire getLength] / $micron}] [llength $sinks]
}

# cell kinds on the bit's path, told by their pins
proc cell_kind {inst} {
    set inputs {}
    set outputs 0
    set clocked 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            set clocked 1
        } elseif {[$mterm getSigType] eq "SIGNAL"} {
            if {[$mterm getIoType] eq "INPUT"} {
                lappend inputs [$mterm getName]
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                incr outputs
            }
        }
    }
    if {$clocked && "D" in $inputs} {
        return [list flop D]
    }
    if {!$clocked && [llength $inputs] == 1 && $outputs == 1} {
        return [list repeater [lindex $inputs 0]]
    }
    list other {}
}

# bits, traced from each llr_out port back to its llr_in port
set bits {}
foreach bterm [$block getBTerms] {
    if {[regexp {^llr_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        lappend bits $bit
    }
}
set bits [lsort -integer $bits]
if {![llength $bits]} {
    error "llr_span: no llr_out ports in $::env(SPAN_ODB)"
}

file mkdir $::env(SPAN_OUT)
set details [open $::env(SPAN_OUT)/llr_span_nets.txt w]
puts $details "bit hop span_um wire_um sinks net driver farthest_sink"
set rows {}
set start [clock milliseconds]
foreach bit $bits {
    set net [[$block findBTerm "llr_out\[$bit\]"] getNet]
    set hop 3
    set spans {}
    set count 0
    while {1} {
        lassign [net_span $net] driver farthest span wire sinks
        puts $details [format "%d %s %.3f %.3f %d %s %s %s" $bit [lindex $hop_names $hop] $span $wire $sinks \
            [$net getName] $driver $farthest]
        incr count
        if {$count > 1000} {
            error "llr_span: bit $bit loops through buffers and inverters"
        }
        if {![dict exists $spans $hop] || $span > [lindex [dict get $spans $hop] 0]} {
            dict set spans $hop [list $span [$net getName]]
        }

        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            set source [[lindex [$net getBTerms] 0] getName]
            if {$source ne "llr_in\[$bit\]"} {
                error "llr_span: llr_out\[$bit\] comes from port $source"
            }
            break
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set inst [$iterm getInst]
            }
        }
        lassign [cell_kind $inst] kind input
        if {$kind eq "flop"} {
            if {$hop == 0} {
                error "llr_span: bit $bit passes more than three flops"
            }
            if {![string match "*stage${hop}_q*" [$inst getName]]} {
                error "llr_span: bit $bit reaches flop [$inst getName] where stage $hop was expected"
            }
            incr hop -1
        } elseif {$kind ne "repeater"} {
            error "llr_span: bit $bit passes [[$inst getMaster] getName] [$inst getName]"
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            error "llr_span: input $input of [$inst getName] is open"
        }
    }
    if {$hop != 0} {
        error "llr_span: bit $bit passes [expr {3 - $hop}] flops"
    }

    set worst_hop 0
    for {set index 1} {$index < 4} {incr index} {
        if {[lindex [dict get $spans $index] 0] > [lindex [dict get $spans $worst_hop] 0]} {
            set worst_hop $index
        }
    }
    set line [format "bit %d longest %.3f hop %s net %s nets %d hops" $bit \
        [lindex [dict get $spans $worst_hop] 0] [lindex $hop_names $worst_hop] \
        [lindex [dict get $spans $worst_hop] 1] $count]
    for {set index 0} {$index < 4} {incr index} {
        append line [format " %s=%.3f" [lindex $hop_names $index] [lindex [dict get $spans $index] 0]]
    }
    lappend rows $line
}
close $details

set report [open $::env(SPAN_OUT)/llr_span.txt w]
puts $report "llr span: database $::env(SPAN_ODB), method routed path from driver pin to farthest sink pin, lengths in um"
foreach line $rows {
    puts $report $line
}
puts $report "end"
close $report
puts "llr_span: [llength $bits] bits written to $::env(SPAN_OUT) in [expr {([clock milliseconds] - $start) / 1000.0}] s"
