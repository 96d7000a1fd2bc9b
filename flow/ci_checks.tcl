# placed design against its constraints, macros and supplies; exits 1 on any failure
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# Queries that find nothing are recorded while the constraints are read, since the timer only warns.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::original_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::original_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::original_$query ::$query
}
foreach query $empty_queries {
    lappend failures "constraint matches nothing: $query"
}

# unconstrained endpoints and unclocked registers
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock }
set lines [lsearch -all -inline -not [lmap line [split $gaps \n] { string trim $line }] {}]
foreach line [lrange $lines 0 20] {
    lappend failures "constraints: $line"
}
if {[llength $lines] > 21} {
    lappend failures "constraints: [expr {[llength $lines] - 21}] more lines in check_setup"
}

# macros: placed and fixed, inside the core, clear of each other, never turned by 90 degrees
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name is turned ([$inst getOrient])"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# supplies: every power and ground pin on a supply net, every supply net with a grid
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 20} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_supplies > 20} {
    lappend failures "[expr {$open_supplies - 20}] more supply pins are not connected"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
        lappend failures "supply net [$net getName] has no grid"
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/ci_grid_$net.rpt } message]} {
        lappend failures "power grid of $net is cut apart ($message), see ci_grid_$net.rpt"
    }
}

if {[llength $failures]} {
    puts "CI checks failed:"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "CI checks passed: constraints match, every endpoint is timed, [llength $macros] macros are legal, supplies are connected"
