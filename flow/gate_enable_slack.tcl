# Setup and hold slack at every clock gate's enable pin, at one corner, on sign-off's extraction
# Needs GATE_CORNER (slow or fast), GATE_ODB, GATE_SDC, GATE_SPEF, GATE_OUT, and SLOW_LIB_FILES or FAST_LIB_FILES

# one corner a session
set corner $::env(GATE_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(GATE_ODB)

# parasitics before and after the constraints, which take the port budgets from the registers' mean arrival
read_spef -corner $corner $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
read_spef -corner $corner $::env(GATE_SPEF)

if {[sta::unit_scale time] != 1e-12} {
    error "gate_enable_slack: the time unit is [sta::unit_scale time] s, not 1 ps"
}

set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
if {![llength $enables]} {
    error "gate_enable_slack: no clock gate enable pin in $::env(GATE_ODB)"
}

# one line a gate, its worst setup and hold path
file mkdir $::env(GATE_OUT)
set path $::env(GATE_OUT)/gate_enable_slack_$corner.txt
set report [open $path w]
puts $report "corner $corner"
puts $report "unit ps"
puts $report "columns pin setup_slack setup_start hold_slack hold_start"
set worst {}
foreach pin $enables {
    set row [list [get_full_name $pin]]
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -corner $corner -to $pin -group_path_count 1]
        if {[llength $ends] != 1} {
            error "gate_enable_slack: [llength $ends] $delay paths to [get_full_name $pin]"
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            error "gate_enable_slack: $delay slack of [get_full_name $pin] is '$slack'"
        }
        lappend row [format %.1f $slack] [get_full_name [get_property $end startpoint]]
        if {$delay eq "max" && (![llength $worst] || $slack < [lindex $worst 0])} {
            set worst [list $slack [get_full_name $pin] [get_full_name [get_property $end startpoint]]]
        }
    }
    puts $report "gate [join $row { }]"
}
puts $report [format "worst setup %.1f %s from %s" {*}$worst]
close $report
puts [format "gate_enable_slack: %s corner, %d gates, worst setup %.1f ps at %s from %s" $corner [llength $enables] {*}$worst]
