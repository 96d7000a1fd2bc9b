# Clock sinks with their place and propagated arrival, and the local skew of each clock's register pairs, at one corner
# Needs CLOCK_CORNER (slow or fast), CLOCK_ODB, CLOCK_SDC, CLOCK_SPEF, CLOCK_OUT, and SLOW_LIB_FILES or FAST_LIB_FILES
# CLOCK_PATHS sets how many worst paths of each check and clock are taken (2000)

# one corner a session
set corner $::env(CLOCK_CORNER)
set path_count [expr {[info exists ::env(CLOCK_PATHS)] ? $::env(CLOCK_PATHS) : 2000}]
if {![string is integer -strict $path_count] || $path_count < 1} {
    error "clock_report: CLOCK_PATHS is '$path_count', not a positive count"
}
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(CLOCK_ODB)
set block [[[ord::get_db] getChip] getBlock]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# The constraints take the port budgets from the registers' mean clock arrival, so the parasitics are
# read before them. A load that the constraints set is timed wrongly until the parasitics are read again.
read_spef -corner $corner $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef -corner $corner $::env(CLOCK_SPEF)

# Drivers without parasitics are allowed only where nothing listens, because a stale SPEF leaves loaded nets bare.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        error "clock_report: unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "clock_report: [llength $bare] loaded nets have no parasitics in $::env(CLOCK_SPEF), such as [lrange $bare 0 4]"
}

if {[sta::unit_scale time] != 1e-12} {
    error "clock_report: the time unit is [sta::unit_scale time] s, not 1 ps"
}

proc pin_place {pin} {
    global block micron
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set box [[$inst findITerm [get_property $pin name]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
}

proc arrival {pin property} {
    set time [get_property $pin $property]
    if {![string is double -strict $time] || [regexp -nocase {nan|inf} $time]} {
        error "clock_report: $property of [get_full_name $pin] is '$time'"
    }
    return $time
}

# sinks: register and SRAM clock pins, and the clock pins of the clock gates
set sinks {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set kind [expr {[get_property [get_property $pin instance] is_memory] ? "sram" : "register"}]
        lappend sinks [list [get_full_name $clock] $kind [get_full_name $pin] $pin]
    }
}
set gates [get_cells -quiet -filter "is_clock_gate == 1" *]
if {[llength $gates]} {
    foreach pin [get_pins -of_objects $gates -filter "direction == input && is_clock == 1"] {
        foreach clock [get_property $pin clocks] {
            lappend sinks [list [get_full_name $clock] gate [get_full_name $pin] $pin]
        }
    }
}

file mkdir $::env(CLOCK_OUT)
set path $::env(CLOCK_OUT)/clock_sinks_$corner.txt
set report [open $path w]
puts $report "corner $corner"
puts $report "unit ps um"
puts $report "database $::env(CLOCK_ODB)"
puts $report "parasitics $::env(CLOCK_SPEF)"
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts $report "clock $name period [format %.1f [get_property $clock period]]"
}
puts $report "columns clock kind pin master x y late early"
foreach sink [lsort -index 2 $sinks] {
    lassign $sink clock kind name pin
    lassign [pin_place $pin] x y
    puts $report [format "sink %s %s %s %s %.3f %.3f %.3f %.3f" $clock $kind $name \
        [get_property [get_property $pin instance] ref_name] $x $y \
        [arrival $pin arrival_max_rise] [arrival $pin arrival_min_rise]]
}

# timer's clock skew, for information only: its worst pair may be a clock gate's enable check
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach check {setup hold} {
        with_output_to_variable text { report_clock_skew -$check -clock $clock -digits 1 }
        if {![regexp -line "^\\s*(-?\[0-9.\]+) source latency (\\S+)" $text -> source_latency source]
            || ![regexp -line "^\\s*(-?\[0-9.\]+) target latency (\\S+)" $text -> target_latency target]
            || ![regexp -line "^\\s*(-?\[0-9.\]+) $check skew\\s*$" $text -> skew]} {
            error "clock_report: no $check skew of clock $name in:\n$text"
        }
        puts $report "skew $name $check $skew $source $target"
    }
}

# local skew of register and SRAM pairs
# The worst paths of each check are taken from register clock pins to register data pins of one
# clock, so ports, clock gates and crossings between clocks never count. Every register clock pin is
# rising-edge, so the launch and capture arrivals are the pins' rise arrivals, late for the setup
# launch and the hold capture and early for the others, as the timer's own checks take them.
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set clock_pins [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
    set data_pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
            lappend data_pins $pin
        }
    }

    foreach check {setup hold} delay {max min} {
        set started [clock milliseconds]
        set ends [find_timing_paths -path_delay $delay -corner $corner -from [dict values $clock_pins] -to $data_pins \
            -group_path_count $path_count -endpoint_path_count 1]
        set pairs 0
        set skipped 0
        set worst {}
        foreach end $ends {
            if {![$end is_check] || [$end is_path_delay] || [$end check_role] ne $check} {
                incr skipped
                continue
            }

            # launching clock pin: the path's pins run back from the endpoint, past the startpoint, to the clock source
            set start [get_full_name [get_property $end startpoint]]
            set names [lmap pin [[$end path] pins] {get_full_name $pin}]
            set index [lsearch -exact $names $start]
            set launch_pin [lindex $names [expr {$index + 1}]]
            set capture_pin [get_full_name [get_property $end endpoint_clock_pin]]
            if {$index < 0 || ![dict exists $clock_pins $launch_pin] || ![dict exists $clock_pins $capture_pin]} {
                error "clock_report: $check path from $start to [get_full_name [get_property $end endpoint]]\
                    has launch pin '$launch_pin' and capture pin '$capture_pin', not both register clock pins of $name"
            }
            if {$check eq "setup"} {
                set launch [arrival [dict get $clock_pins $launch_pin] arrival_max_rise]
                set capture [arrival [dict get $clock_pins $capture_pin] arrival_min_rise]
                set hurt [expr {$launch - $capture}]
            } else {
                set launch [arrival [dict get $clock_pins $launch_pin] arrival_min_rise]
                set capture [arrival [dict get $clock_pins $capture_pin] arrival_max_rise]
                set hurt [expr {$capture - $launch}]
            }

            # The check's own capture clock delay must match the pin's arrival. A mismatch means another
            # edge or corner than the one assumed, so the pair is refused.
            set check_capture [sta::time_sta_ui [$end target_clk_delay]]
            if {abs($check_capture - $capture) > 0.05} {
                error "clock_report: $check capture at $capture_pin is $check_capture ps in the check,\
                    $capture ps at the pin"
            }
            incr pairs
            if {![llength $worst] || $hurt > [lindex $worst 0]} {
                set crpr [expr {abs([sta::time_sta_ui [$end check_crpr]])}]
                set worst [list $hurt $launch $launch_pin $capture $capture_pin $crpr]
            }
        }
        if {!$pairs} {
            error "clock_report: no $check paths between registers of clock $name"
        }
        lassign $worst hurt launch launch_pin capture capture_pin crpr
        puts $report [format "local %s %s pairs %d skew %.1f launch %.1f %s capture %.1f %s crpr %.1f" \
            $name $check $pairs $hurt $launch $launch_pin $capture $capture_pin $crpr]
        puts "clock_report: $name $check, $pairs register pairs of [llength $ends] paths ($skipped skipped)\
            in [expr {([clock milliseconds] - $started) / 1000.0}] s, worst skew [format %.1f $hurt] ps"
    }
}
puts $report "end"
close $report
puts "clock_report: $corner corner, [llength $sinks] clock sinks written to $path"
