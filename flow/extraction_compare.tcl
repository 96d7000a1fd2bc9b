# Stage delays and net parasitics of the worst clk paths, at one corner, on one SPEF
# Needs COMPARE_CORNER (slow for setup, fast for hold), COMPARE_ODB, COMPARE_SDC, COMPARE_SPEF,
# COMPARE_OUT, CLK_PERIOD and SLOW_LIB_FILES or FAST_LIB_FILES. COMPARE_PATHS (100) is the path count;
# with COMPARE_PATHS_FROM, an earlier output, the same start and end points are timed again.

# one corner a session
set corner $::env(COMPARE_CORNER)
switch -- $corner {
    slow { set side max }
    fast { set side min }
    default { error "extraction_compare: COMPARE_CORNER is $corner, not slow or fast" }
}
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(COMPARE_ODB)

# The constraints take the port budgets from the registers' clock arrivals, so the SPEF is read
# before them and again after them, as in the other reports on a routed layout.
set spef $::env(COMPARE_SPEF)
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
read_spef -corner $corner $spef

# A net that the SPEF lacks would time as an ideal wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "extraction_compare: [llength $bare] loaded nets have no parasitics in $spef, such as [lrange $bare 0 4]"
}

# start and end points
set count [expr {[info exists ::env(COMPARE_PATHS)] ? $::env(COMPARE_PATHS) : 100}]
set pairs {}
if {[info exists ::env(COMPARE_PATHS_FROM)] && $::env(COMPARE_PATHS_FROM) ne ""} {
    set channel [open $::env(COMPARE_PATHS_FROM)]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq "path"} {
            lappend pairs [list [lindex $line 3] [lindex $line 4]]
        }
    }
    close $channel
    if {![llength $pairs]} {
        error "extraction_compare: no path lines in $::env(COMPARE_PATHS_FROM)"
    }
} else {
    foreach end [find_timing_paths -path_delay $side -corner $corner -path_group clk -group_path_count $count \
            -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
        lappend pairs [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
set worst [find_timing_paths -path_delay $side -corner $corner -path_group clk -group_path_count 1 -endpoint_path_count 1]
if {![llength $worst]} {
    error "extraction_compare: no clk path at the $corner corner"
}

set out [open $::env(COMPARE_OUT) w]
puts $out "compare corner $corner side $side spef $spef odb $::env(COMPARE_ODB) paths [llength $pairs]"
puts $out [format "worst %.4f" [get_property [lindex $worst 0] slack]]

# The report's columns are fanout, cap (fF), slew, delay and time (ps). Each line with a pin is one
# stage: a cell arc ends on an output pin or an input port, a net arc on an input pin or an output port.
set number {-?[0-9]+\.[0-9]+}
set output_pin "^\\s*(\\d+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\^|v)\\s+(\\S+)\\s+\\((\\S+)\\)\$"
set input_pin "^\\s+($number)\\s+($number)\\s+($number)\\s+(\\^|v)\\s+(\\S+)\\s+\\((\\S+)\\)\$"
set net_line {^\s+(\S+) \(net\)$}
set plain_line "^\\s+(?:$number\\s+)*(?:$number)\\s+(?:\\^|v)?\\s*(clock|input external|output external|data|library|max_delay|min_delay|clock reconvergence|clock uncertainty|time given)"
set path_nets {}
set index 0
foreach pair $pairs {
    lassign $pair start stop
    set ends [find_timing_paths -from $start -to $stop -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "extraction_compare: no $side path from $start to $stop"
    }
    set end [lindex $ends 0]
    incr index
    puts $out [format "path %d %.4f %s %s %s %s" $index [get_property $end slack] $start $stop \
        [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]

    with_output_to_variable report { report_checks -from $start -to $stop -path_delay $side -corner $corner \
        -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pins nets} -digits 4 -no_line_splits }
    set section launch
    set net -
    foreach line [split $report \n] {
        if {[regexp $output_pin $line -> fanout load slew delay time edge pin cell]} {
            set kind [expr {$cell eq "out" ? "net" : "cell"}]
        } elseif {[regexp $input_pin $line -> slew delay time edge pin cell]} {
            set kind [expr {$cell eq "in" ? "cell" : "net"}]
            set fanout -
            set load -
        } elseif {[regexp $net_line $line -> net]} {
            continue
        } elseif {[regexp {data arrival time} $line]} {
            set section capture
            continue
        } elseif {[regexp $plain_line $line] || [regexp {^(Startpoint|Endpoint|Path Group|Path Type|Corner|Scene|Fanout|---|\s*\(|\s*$)} $line] ||
                  [regexp {slack \((MET|VIOLATED)\)} $line]} {
            continue
        } else {
            error "extraction_compare: unparsed report line: $line"
        }
        # the startpoint's stage is the first of the data part
        if {$section eq "launch" && $pin eq $start} {
            set section data
        }
        if {$kind eq "net"} {
            puts $out "stage $index $section net $pin $edge $delay $slew $load $fanout $net $cell"
            dict set path_nets $net $section
        } else {
            puts $out "stage $index $section cell $pin $edge $delay $slew $load $fanout - $cell"
        }
    }
}

# The SPEF's own totals for the nets of the paths: ground and coupling capacitance, resistance.
proc spef_totals {path wanted} {
    set channel [open $path]
    set names {}
    set totals {}
    set cap_scale 1.0
    set res_scale 1.0
    set mode header
    set name ""
    while {[gets $channel line] >= 0} {
        switch -glob -- $line {
            {\*C_UNIT *} { set cap_scale [expr {[lindex $line 1] * [dict get {PF 1e3 FF 1.0 NF 1e6} [lindex $line 2]]}] }
            {\*R_UNIT *} { set res_scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $line 2]]}] }
            {\*NAME_MAP*} { set mode map }
            {\*D_NET *} {
                set key [lindex $line 1]
                set name [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
                set mode [expr {[dict exists $wanted $name] ? "net" : "skip"}]
                if {$mode eq "net"} {
                    dict set totals $name [list [expr {[lindex $line 2] * $cap_scale}] 0.0 0.0 0.0 0]
                }
            }
            {\*CAP*} { if {$mode eq "net"} { set mode cap } }
            {\*RES*} { if {$mode eq "cap"} { set mode res } }
            {\*END*} { set mode idle }
            default {
                if {$mode eq "map"} {
                    if {[llength $line] == 2 && [string index $line 0] eq "*"} {
                        dict set names [lindex $line 0] [lindex $line 1]
                    } elseif {[string trim $line] ne ""} {
                        set mode idle
                    }
                } elseif {$mode eq "cap"} {
                    lassign [dict get $totals $name] total ground coupling resistance resistors
                    if {[llength $line] == 3} {
                        set ground [expr {$ground + [lindex $line 2] * $cap_scale}]
                    } elseif {[llength $line] == 4} {
                        set coupling [expr {$coupling + [lindex $line 3] * $cap_scale}]
                    }
                    dict set totals $name [list $total $ground $coupling $resistance $resistors]
                } elseif {$mode eq "res" && [llength $line] == 4} {
                    lassign [dict get $totals $name] total ground coupling resistance resistors
                    dict set totals $name [list $total $ground $coupling [expr {$resistance + [lindex $line 3] * $res_scale}] [incr resistors]]
                }
            }
        }
    }
    close $channel
    return $totals
}

set totals [spef_totals $spef $path_nets]
dict for {name section} $path_nets {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        error "extraction_compare: net $name of a path is not in the design"
    }
    if {![dict exists $totals $name]} {
        error "extraction_compare: net $name of a path is not in $spef"
    }
    set driver -
    set loads 0
    set memory 0
    foreach pin [get_pins -quiet -of_objects $net] {
        set instance [get_property $pin instance]
        if {[get_property $pin direction] eq "output"} {
            set driver [get_property $instance ref_name]
            if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
                set driver "$driver:repeater"
            }
        } else {
            incr loads
            incr memory [get_property $instance is_memory]
        }
    }
    lassign [dict get $totals $name] total ground coupling resistance resistors
    puts $out [format "net %s %s %.4f %.4f %.4f %.4f %.4f %.3f %d %s %d %d" $name $section \
        [get_property $net wire_capacitance] [get_property $net pin_capacitance] \
        $total $ground $coupling $resistance $resistors $driver $loads $memory]
}
puts $out end
close $out
puts "extraction_compare: $corner corner, [llength $pairs] paths and [dict size $path_nets] nets written to $::env(COMPARE_OUT)"
