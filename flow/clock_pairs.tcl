# The clk tree's structure at each sink and the register pairs of the worst hold paths, at one corner,
# for scripts/clock_pairs.py. Needs CLOCK_CORNER (slow or fast), CLOCK_ODB, CLOCK_SDC, CLOCK_SPEF,
# CLOCK_OUT, and SLOW_LIB_FILES or FAST_LIB_FILES. CLOCK_PATHS sets how many worst hold paths are taken.
#
# For every clk sink (register, SRAM and clock-gate clock pins) it writes the chain of clock cells from
# the clk port down to the sink, each with its master and the rise arrival at its output; for each
# register pair of the worst hold paths it writes the launch and capture pins and their arrivals.

set corner $::env(CLOCK_CORNER)
set path_count [expr {[info exists ::env(CLOCK_PATHS)] ? $::env(CLOCK_PATHS) : 2000}]
if {![string is integer -strict $path_count] || $path_count < 1} {
    error "clock_pairs: CLOCK_PATHS is '$path_count', not a positive count"
}
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(CLOCK_ODB)
set block [[[ord::get_db] getChip] getBlock]
read_spef -corner $corner $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef -corner $corner $::env(CLOCK_SPEF)
if {[sta::unit_scale time] != 1e-12} {
    error "clock_pairs: the time unit is [sta::unit_scale time] s, not 1 ps"
}

proc arrival {name property} {
    set pin [get_pins $name]
    set time [get_property $pin $property]
    if {![string is double -strict $time] || [regexp -nocase {nan|inf} $time]} {
        error "clock_pairs: $property of $name is '$time'"
    }
    return $time
}

# the clock input of a cell in the tree: a clock gate's CLK, a buffer's or inverter's A
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        return [$inst findITerm A]
    }
    error "clock_pairs: [$inst getName] ($master) drives a clock net but is neither a buffer nor a clock gate"
}

# chain of {instance master} from the port down to the driver of the sink's net, memoised by net
set chains [dict create]
proc chain_of {net} {
    global chains
    set name [$net getName]
    if {[dict exists $chains $name]} {
        return [dict get $chains $name]
    }
    if {[llength [$net getBTerms]]} {
        dict set chains $name {}
        return {}
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq {}} {
        error "clock_pairs: clock net $name has neither a port nor a driver"
    }
    set inst [$driver getInst]
    set input [clock_input $inst]
    set upper [$input getNet]
    if {$upper eq "NULL"} {
        error "clock_pairs: the clock input of [$inst getName] is unconnected"
    }
    set chain [concat [chain_of $upper] [list [list [$inst getName] [[$inst getMaster] getName] \
        [$inst getName]/[[$driver getMTerm] getName]]]]
    dict set chains $name $chain
    return $chain
}

file mkdir $::env(CLOCK_OUT)
set path $::env(CLOCK_OUT)/clock_pairs_$corner.txt
set report [open $path w]
puts $report "corner $corner"
puts $report "unit ps"
puts $report "database $::env(CLOCK_ODB)"
puts $report "parasitics $::env(CLOCK_SPEF)"

# sinks of clk with their chains; each chain cell gives its output's early and late rise arrival
set clock [get_clocks clk]
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
    lappend sinks $pin
}
set gates [get_cells -quiet -filter "is_clock_gate == 1" *]
foreach pin [get_pins -quiet -of_objects $gates -filter "direction == input && is_clock == 1"] {
    lappend sinks $pin
}
set seen [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set iterm [$inst findITerm [get_property $pin name]]
    set net [$iterm getNet]
    set cells {}
    foreach cell [chain_of $net] {
        lassign $cell cell_name master output
        if {![dict exists $seen $output]} {
            dict set seen $output [list [arrival $output arrival_min_rise] [arrival $output arrival_max_rise]]
        }
        lassign [dict get $seen $output] early late
        lappend cells [format "%s:%s:%.1f:%.1f" $cell_name $master $early $late]
    }
    puts $report [format "sink %s %s %.1f %.1f %s" $name [[$inst getMaster] getName] \
        [arrival $name arrival_min_rise] [arrival $name arrival_max_rise] [join $cells " "]]
}

# register pairs of the worst hold paths, as the clock report takes them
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
set ends [find_timing_paths -path_delay min -corner $corner -from [dict values $clock_pins] -to $data_pins \
    -group_path_count $path_count -endpoint_path_count 1]
set pairs 0
foreach end $ends {
    if {![$end is_check] || [$end is_path_delay] || [$end check_role] ne "hold"} {
        continue
    }
    set start [get_full_name [get_property $end startpoint]]
    set names [lmap pin [[$end path] pins] {get_full_name $pin}]
    set index [lsearch -exact $names $start]
    set launch_pin [lindex $names [expr {$index + 1}]]
    set capture_pin [get_full_name [get_property $end endpoint_clock_pin]]
    if {$index < 0 || ![dict exists $clock_pins $launch_pin] || ![dict exists $clock_pins $capture_pin]} {
        error "clock_pairs: hold path to [get_full_name [get_property $end endpoint]] has launch pin\
            '$launch_pin' and capture pin '$capture_pin', not both register clock pins of clk"
    }
    set launch [arrival $launch_pin arrival_min_rise]
    set capture [arrival $capture_pin arrival_max_rise]
    puts $report [format "pair %.1f %.1f %s %.1f %s %.1f" [expr {$capture - $launch}] [get_property $end slack] \
        $launch_pin $launch $capture_pin $capture]
    incr pairs
}
if {!$pairs} {
    error "clock_pairs: no hold paths between registers of clk"
}
puts $report "end"
close $report
puts "clock_pairs: $corner corner, [llength $sinks] clk sinks and $pairs hold pairs written to $path"
