# Hold slack of every endpoint below a bound, at one corner, with estimated or extracted parasitics
# Needs HOLD_CORNER (slow or fast), HOLD_ODB, HOLD_SDC, HOLD_OUT, SLOW_LIB_FILES or FAST_LIB_FILES, and either
# HOLD_PARASITICS (global_route or placement) or HOLD_SPEF; HOLD_BOUND is in ps and defaults to 60

# one corner a session
set corner $::env(HOLD_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(HOLD_ODB)

set bound [expr {[info exists ::env(HOLD_BOUND)] ? double($::env(HOLD_BOUND)) : 60.0}]
set have_spef [expr {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""}]
set have_estimate [expr {[info exists ::env(HOLD_PARASITICS)] && $::env(HOLD_PARASITICS) ne ""}]
if {$have_spef == $have_estimate} {
    error "hold_slack: set exactly one of HOLD_SPEF and HOLD_PARASITICS"
}
if {$have_estimate} {
    switch -- $::env(HOLD_PARASITICS) {
        global_route { set estimate -global_routing }
        placement { set estimate -placement }
        default { error "hold_slack: HOLD_PARASITICS is $::env(HOLD_PARASITICS), not global_route or placement" }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set parasitics "estimate_parasitics $estimate"
} else {
    set parasitics $::env(HOLD_SPEF)
}

proc load_parasitics {} {
    global corner have_spef estimate
    if {$have_spef} {
        read_spef -corner $corner $::env(HOLD_SPEF)
    } else {
        estimate_parasitics $estimate
    }
}

# The constraints take the port budgets from the registers' mean clock arrival, so the parasitics come
# first. A load that the constraints set is timed wrongly until the parasitics are loaded again.
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
load_parasitics

# A stale SPEF leaves loaded nets bare, and those would time as ideal wires.
if {$have_spef} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        if {![llength $driver]} {
            error "hold_slack: unannotated driver $name is neither a pin nor a port"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        error "hold_slack: [llength $bare] loaded nets have no parasitics in $::env(HOLD_SPEF), such as [lrange $bare 0 4]"
    }
}

# worst hold slack of each endpoint, in ps
set picoseconds [expr {[sta::unit_scale time] / 1e-12}]
set slack {}
set kind {}
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
        -slack_max [expr {$bound / $picoseconds}]] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set value [expr {[get_property $end slack] * $picoseconds}]
    if {[dict exists $slack $name] && [dict get $slack $name] <= $value} continue
    dict set slack $name $value
    if {[get_property $pin is_port]} {
        dict set kind $name output_port
    } elseif {[get_property [get_property $pin instance] is_memory]} {
        dict set kind $name sram_input
    } elseif {[get_property $pin name] eq "SI"} {
        dict set kind $name scan_in
    } else {
        dict set kind $name data
    }
}

# endpoint list
set out [open $::env(HOLD_OUT) w]
puts $out "hold_slack corner $corner database $::env(HOLD_ODB) parasitics {$parasitics} bound $bound unit ps"
foreach {name value} [lsort -stride 2 -index 1 -real $slack] {
    puts $out [format "endpoint %s %.2f %s" $name $value [dict get $kind $name]]
}
puts $out end
close $out
puts "hold_slack: $corner corner, [dict size $slack] endpoints below $bound ps written to $::env(HOLD_OUT)"
