# Layout picture of a DEF: macros, port-register regions, lane zone and the LLR bus
# Environment: PICTURE_LEFS (technology first), PICTURE_DEF, PICTURE_OUT, PICTURE_WIDTH (pixels),
# PICTURE_REGIONS (name and box in um of each region), and PICTURE_CELLS, a file of cell names to
# highlight (an ECO's cells), with which the picture shows those cells in place of the LLR bus, or
# PICTURE_SPARES, the spare plan as Tcl lists, with which it shows the spare modules over the units,
# or PICTURE_NETS (below)

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# port-register regions of the floorplan, which the flow removes after global placement
set dbu [$block getDbUnitsPerMicron]
foreach {name x0 y0 x1 y1} $::env(PICTURE_REGIONS) {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
}

# LLR bus, walked forward from the llr_in ports. A flop's D pin ends a segment and its output
# starts the next, so the bus falls into the segments in, stage 1 to 2, stage 2 to 3, and out.
set segment {}
foreach bterm [$block getBTerms] {
    if {[string match llr_in* [$bterm getName]]} {
        lappend segment [$bterm getNet]
    }
}
set llr_segments {}
set seen [dict create]
while {$segment ne {}} {
    set next {}
    set names {}
    while {$segment ne {}} {
        set segment [lassign $segment net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        lappend names [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set flop [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
            if {$flop && [[$iterm getMTerm] getName] ne "D"} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {$flop} {
                    lappend next [$output getNet]
                } else {
                    lappend segment [$output getNet]
                }
            }
        }
    }
    puts "LLR segment [llength $llr_segments]: [llength $names] nets"
    lappend llr_segments $names
    set segment $next
}
if {[llength $llr_segments] != 4} {
    error "LLR bus has [llength $llr_segments] segments from llr_in, expected 4"
}

# cells to highlight, and the area around them
set marked {}
if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS) ne ""} {
    set stream [open $::env(PICTURE_CELLS)]
    foreach name [split [read $stream] \n] {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no cell $name in $::env(PICTURE_DEF)"
        }
        lappend marked $inst
    }
    close $stream
    if {![llength $marked]} {
        error "picture: $::env(PICTURE_CELLS) names no cell"
    }
}

# A metal-only change: PICTURE_NETS names its rerouted nets, drawn over the units' registers
# beside its spares (PICTURE_CELLS), in the box around them with PICTURE_MARGIN um
set eco_nets {}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    set stream [open $::env(PICTURE_NETS)]
    foreach name [split [read $stream] \n] {
        if {$name eq ""} continue
        if {[$block findNet $name] eq "NULL"} {
            error "picture: no net $name in $::env(PICTURE_DEF)"
        }
        lappend eco_nets $name
    }
    close $stream
}

# spare modules, and the units' registers that they serve
set spare_modules {}
set unit_groups {}
set with_units [expr {[llength $eco_nets] > 0}]
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES) ne ""} {
    source $::env(PICTURE_SPARES)
    set with_units 1
}
if {$with_units} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name]} {
            if {[llength $spare_modules]} {
                lappend marked $inst
            }
            continue
        }
        if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        set plain [string map {\\ {}} $name]
        foreach {group patterns} {1 {u_regs.* u_ahb_slave.* u_cdc_handshake.*} 2 u_sequencer.* 3 u_synthesis.*
                                  4 g_lane* 5 {u_correlator.* u_meas_bank_*}} {
            if {[llength [lmap pattern $patterns {expr {[string match $pattern $plain] ? 1 : [continue]}}]]} {
                dict lappend unit_groups $group $name
                break
            }
        }
    }
}

# The gui commands work only inside the GUI. gui::show runs them there and returns their errors,
# where openroad -gui would wait at its prompt after an error.
proc draw {} {
    global block die core llr_segments

    # routing and cell pins hidden, so that the macros show as outlines
    foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Misc/Instances/Names} {
        gui::set_display_controls $control visible false
    }
    foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5} {
        gui::set_display_controls Layers/$layer visible false
    }

    global marked spare_modules unit_groups eco_nets
    if {[llength $eco_nets]} {
        # the change's spares in green and its rerouted nets in blue, over the units' registers
        foreach layer {V5 M6 V6 M7 V7 M8 V8 M9} {
            gui::set_display_controls Layers/$layer visible false
        }
        dict for {group names} $unit_groups {
            foreach name $names {
                gui::highlight_inst $name $group
            }
        }
        foreach name $eco_nets {
            gui::highlight_net $name 7
        }
        foreach inst $marked {
            gui::highlight_inst [$inst getName] 0
        }
    } elseif {[llength $spare_modules]} {
        # the units' registers in colours, the spares in green above them, every wire hidden
        foreach layer {V5 M6 V6 M7 V7 M8 V8 M9} {
            gui::set_display_controls Layers/$layer visible false
        }
        dict for {group names} $unit_groups {
            foreach name $names {
                gui::highlight_inst $name $group
            }
        }
        foreach inst $marked {
            gui::highlight_inst [$inst getName] 0
        }
        foreach module $spare_modules {
            lassign $module name x y
            gui::add_label $x [expr {$y + 1.5}] $name "bottom center" white 5
        }
    } elseif {[llength $marked]} {
        # an ECO's cells alone, in green, over the placement with every wire hidden
        foreach layer {V5 M6 V6 M7 V7 M8 V8 M9} {
            gui::set_display_controls Layers/$layer visible false
        }
        foreach inst $marked {
            gui::highlight_inst [$inst getName] 0
        }
    } else {
        set group 0
        foreach names $llr_segments {
            foreach name $names {
                gui::highlight_net $name $group
            }
            incr group
        }
        gui::select Region * {} {} true 4
    }

    # Macros in the top and bottom rows are named outside the die, clear of the bus, and the
    # names ending in an odd digit go one line further out, because paired banks sit close.
    set west_edge [$die xMin]
    set east_edge [$die xMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        regsub {(\.u_sram)?\.u_macro$} [$inst getName] {} name
        regsub {^.*\.} $name {} name
        set name [string toupper [string map {u_ {} _bank {} _ {}} $name]]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set offset [expr {[regexp {[13579]$} $name] ? 4.5 : 1.0}]
        if {[$box yMax] >= [$core yMax] - 1000} {
            gui::add_label $x [expr {[$die yMax] / 1000.0 + $offset}] $name "bottom center" white 6
        } elseif {[$box yMin] <= [$core yMin] + 1000} {
            gui::add_label $x [expr {[$die yMin] / 1000.0 - $offset}] $name "top center" white 6
        } else {
            gui::add_label $x [expr {([$box yMin] + [$box yMax]) / 2000.0}] $name center white 6
        }
        if {[$box xMax] < [$die xMax] / 2} {
            set west_edge [expr {max($west_edge, [$box xMax])}]
        } else {
            set east_edge [expr {min($east_edge, [$box xMin])}]
        }
    }

    # port-register regions, named below the box, or above the die for one at its top edge
    foreach region [expr {[llength $marked] ? {} : [$block getRegions]}] {
        set name [string map {port_registers_ {}} [$region getName]]
        foreach box [$region getBoundaries] {
            set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            if {[$box yMax] >= [$core yMax] - 1000} {
                gui::add_label $x [expr {[$die yMax] / 1000.0 + 1.0}] $name "bottom center" white 6
            } else {
                gui::add_label $x [expr {[$box yMin] / 1000.0 - 1.0}] $name "top center" white 6
            }
        }
    }

    if {[llength $spare_modules]} {
        set x [expr {[$die xMin] / 1000.0 + 4}]
        foreach {text colour} [list "[llength $spare_modules] spare modules" green "register block, AHB, crossing" yellow \
            sequencer cyan "synthesis unit" magenta lanes red "correlator, banks" "#00a000"] {
            gui::add_label $x [expr {[$die yMin] / 1000.0 - 9.5}] $text "top left" $colour 6
            set x [expr {$x + 1.5 * [string length $text] + 4}]
        }
    } elseif {[llength $eco_nets]} {
    } elseif {[llength $marked]} {
        gui::add_label [expr {([$die xMin] + [$die xMax]) / 2000.0}] [expr {[$die yMin] / 1000.0 - 2.5}] \
            "[llength $marked] ECO cells in green" "top center" green 6
    } else {
        set y [expr {([$die yMin] + 0.1 * [$die dy]) / 1000.0}]
        gui::add_ruler [expr {$west_edge / 1000.0}] $y [expr {$east_edge / 1000.0}] $y "lane zone width (um)"

        # legend in the bottom margin, in the highlight groups' colours
        set x [expr {$west_edge / 1000.0 + 4}]
        foreach {text colour} {"LLR in" green "stage 1 to 2" yellow "stage 2 to 3" cyan "out" magenta \
            "port-register regions" red} {
            gui::add_label $x [expr {[$die yMin] / 1000.0 - 2.5}] $text "top left" $colour 6
            set x [expr {$x + 1.5 * [string length $text] + 4}]
        }
    }

    if {[llength $eco_nets]} {
        # the box around the change's spares and nets
        set xs {}
        set ys {}
        foreach inst $marked {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        foreach name $eco_nets {
            foreach iterm [[$block findNet $name] getITerms] {
                set box [[$iterm getInst] getBBox]
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
        }
        set pad [expr {$::env(PICTURE_MARGIN) * 1000}]
        set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $pad)}]
        set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $pad)}]
        set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $pad)}]
        set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $pad)}]
        set x [expr {$x0 / 1000.0 + 1}]
        foreach {text colour} [list "[llength $marked] spares" green "[llength $eco_nets] rerouted nets" "#4060ff" \
            "register block, AHB, crossing" yellow sequencer cyan "synthesis unit" magenta lanes red] {
            gui::add_label $x [expr {$y0 / 1000.0 - 1.0}] $text "top left" $colour 8
            set x [expr {$x + 1.4 * [string length $text] + 3}]
        }
        save_image -width $::env(PICTURE_WIDTH) -area [list [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0 - 6.0}] \
            [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]] $::env(PICTURE_OUT)
        return
    }
    set margin [expr {[llength $spare_modules] ? 13.0 : 9.0}]
    save_image -width $::env(PICTURE_WIDTH) -area [list [expr {[$die xMin] / 1000.0}] \
        [expr {[$die yMin] / 1000.0 - $margin}] [expr {[$die xMax] / 1000.0}] \
        [expr {[$die yMax] / 1000.0 + $margin}]] $::env(PICTURE_OUT)
}
gui::show draw false
