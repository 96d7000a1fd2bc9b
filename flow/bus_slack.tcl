# Bus plan's routed slack, lengths and repeaters, and the port registers' clock arrivals, at one corner
# Needs BUS_CORNER (slow or fast), BUS_ODB, BUS_SDC, BUS_SPEF, BUS_OUT, and SLOW_LIB_FILES or FAST_LIB_FILES

# one corner a session
set corner $::env(BUS_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(BUS_ODB)
set block [[[ord::get_db] getChip] getBlock]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# The constraints take the port budgets from the registers' mean clock arrival, so the parasitics are
# read before them. A load that the constraints set is timed wrongly until the parasitics are read again.
read_spef -corner $corner $::env(BUS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)
read_spef -corner $corner $::env(BUS_SPEF)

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
        error "bus_slack: unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "bus_slack: [llength $bare] loaded nets have no parasitics in $::env(BUS_SPEF), such as [lrange $bare 0 4]"
}

# places: a port's shape, a macro's signal pins, a cell's outline
proc place {object kind} {
    global block micron
    if {$kind eq "pins"} {
        set boxes [list [[$block findBTerm [get_full_name $object]] getBBox]]
    } elseif {[get_property $object is_memory]} {
        set boxes {}
        foreach iterm [[$block findInst [get_full_name $object]] getITerms] {
            if {[$iterm getSigType] in {SIGNAL CLOCK}} {
                lappend boxes [$iterm getBBox]
            }
        }
    } else {
        set boxes [list [[$block findInst [get_full_name $object]] getBBox]]
    }
    set x 0.0
    set y 0.0
    foreach box $boxes {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $boxes] / $micron}] [expr {$y / [llength $boxes] / $micron}]
}

proc pin_place {pin} {
    global block micron
    if {[get_property $pin is_port]} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set box [[$inst findITerm [get_property $pin name]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
}

proc centroid {objects kind} {
    set x 0.0
    set y 0.0
    foreach object $objects {
        lassign [place $object $kind] object_x object_y
        set x [expr {$x + $object_x}]
        set y [expr {$y + $object_y}]
    }
    list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]
}

# Register groups are named by their instances with bit and copy indices taken off, so that
# g_lane[1].u_lane.y_slot[3][7] and u_meas_bank_4.station_addr_q[2] join their siblings.
proc group_of {name} {
    regsub {\$.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    regsub -all {_[0-9]+(?=\.|$)} $name {} name
    return $name
}

proc object_group {object kind} {
    if {$kind eq "pins"} {
        return "pins [group_of [get_full_name $object]]"
    }
    group_of [get_full_name $object]
}

proc pin_group {pin} {
    if {[get_property $pin is_port]} {
        return "pins [group_of [get_full_name $pin]]"
    }
    group_of [get_full_name [get_property $pin instance]]
}

# Scan data inputs are timed in this mode too, but the chain is no bus.
proc bus_ends {ends} {
    lmap end $ends {
        if {[get_property [get_property $end endpoint] name] eq "SI"} continue
        set end
    }
}

# registers, memories or ports that a list of patterns names, all of one kind
proc launch_objects {patterns} {
    set found {}
    foreach {kind pattern} $patterns {
        if {$kind eq "pins"} {
            set objects [get_ports -quiet $pattern]
        } else {
            set objects [get_cells -quiet -filter "is_sequential == 1 || is_memory == 1" $pattern]
        }
        if {![llength $objects]} {
            error "bus_slack: $kind $pattern matches nothing"
        }
        lappend found {*}$objects
    }
    return $found
}

# share of the routed length of some nets on each layer, in percent, largest first
proc layer_shares {nets} {
    global block
    set lengths {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
            }
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    set shares {}
    foreach {layer length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
        lappend shares "$layer:[expr {round(100.0 * $length / $total)}]"
    }
    join $shares " "
}

# The length is between the centroids of the two register groups, and the longest is the farthest
# launching and capturing pins of one path. Repeaters and layers are those of the worst path to each
# capturing pin.
proc measure_hop {from from_kind to to_kind} {
    set ends [bus_ends [find_timing_paths -from $from -to $to -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
    if {![llength $ends]} {
        error "bus_slack: no timed path from [get_full_name [lindex $from 0]] to [get_full_name [lindex $to 0]]"
    }
    set sinks {}
    set setup {}
    set buffers {}
    set inverters {}
    set nets {}
    set longest 0
    foreach end $ends {
        dict set sinks [get_full_name [get_property $end endpoint]] 1
        lappend setup [get_property $end slack]
        lassign [pin_place [get_property $end startpoint]] start_x start_y
        lassign [pin_place [get_property $end endpoint]] sink_x sink_y
        set longest [expr {max($longest, abs($start_x - $sink_x) + abs($start_y - $sink_y))}]
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
            if {[get_property $pin is_port]} continue
            set cell [get_property $pin instance]
            if {[get_property $cell is_buffer]} {
                dict set buffers [get_full_name $cell] 1
            } elseif {[get_property $cell is_inverter]} {
                dict set inverters [get_full_name $cell] 1
            }
        }
    }
    set hold {}
    foreach end [bus_ends [find_timing_paths -from $from -to $to -path_delay min \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]] {
        lappend hold [get_property $end slack]
    }
    lassign [centroid $from $from_kind] start_x start_y
    lassign [centroid $to $to_kind] sink_x sink_y
    list [llength $from] [dict size $sinks] [expr {abs($start_x - $sink_x) + abs($start_y - $sink_y)}] $longest \
        [dict size $buffers] [dict size $inverters] [layer_shares [dict keys $nets]] [tcl::mathfunc::min {*}$setup] \
        [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : "none"}]
}

# hops of the bus plan
set planned {
    {LLR "llr_in pins to stage 1"} {pins llr_in*} {cells u_llr_pipe.stage1_q*}
    {LLR "stage 1 to stage 2"} {cells u_llr_pipe.stage1_q*} {cells u_llr_pipe.stage2_q*}
    {LLR "stage 2 to stage 3"} {cells u_llr_pipe.stage2_q*} {cells u_llr_pipe.stage3_q*}
    {LLR "stage 3 to llr_out pins"} {cells u_llr_pipe.stage3_q*} {pins llr_out*}
    {"fetch address" "sequencer to address stations"}
        {cells u_sequencer.fetch_addr* cells u_sequencer.fetch_ce*}
        {cells u_meas_bank_*.station_addr_q* cells u_meas_bank_*.station_ce_q*}
    {"fetch address" "address station to SRAM"}
        {cells u_meas_bank_*.station_*} {cells u_meas_bank_*.u_sram.u_macro}
    {"measurement read" "SRAM to read station"} {cells u_meas_bank_*.u_sram.u_macro} {cells u_meas_bank_*.read_station_q*}
    {"measurement read" "read station to lane y slots"}
        {cells u_meas_bank_*.read_station_q*} {cells g_lane*.u_lane.g_context*.y_slot*}
    {"coefficient read" "AMAT, CHOL, CODE to coefficient register"}
        {cells u_sequencer.u_amat.u_macro cells u_sequencer.u_chol.u_macro cells u_sequencer.u_code.u_macro}
        {cells u_sequencer.coef[*}
    {"coefficient broadcast" "coefficient register to lane operands"}
        {cells u_sequencer.coef[*} {cells g_lane*.u_lane.operand_coef*}
    {"estimate write" "lane taps to estimate writer"}
        {cells g_lane*.u_lane.operand_valid* cells g_lane*.u_lane.operand_ctx* cells g_lane*.u_lane.operand_src*
         cells g_lane*.u_lane.operand_tag* cells g_lane*.u_lane.operand_data*}
        {cells u_est_writer.element_*}
    {"estimate write" "estimate writer to EST0-3"}
        {cells u_est_writer.est_*} {cells u_est_stream.u_est_*.u_macro}
    {"FFT input" "fft pins to input registers"}
        {pins fft_valid pins fft_first pins fft_data*}
        {cells u_correlator.data_q* cells u_correlator.first_q* cells u_correlator.beat_q*
         cells u_correlator.ready_q* cells u_correlator.holdoff_q*}
    {"FFT input" "correlator to banks"} {cells u_correlator.corr_*} {cells u_meas_bank_*.u_sram.u_macro}
    {"FFT input" "banks to correlator"} {cells u_meas_bank_*.u_sram.u_macro} {cells u_correlator.rdata_q*}
    {"estimate stream" "output registers to est pins"}
        {cells u_est_stream.est_data* cells u_est_stream.est_first* cells u_est_stream.valid_q*}
        {pins est_valid pins est_first pins est_data*}
}

set rows {}
set covered {}
foreach {name from to} $planned {
    set from_kind [lindex $from 0]
    set to_kind [lindex $to 0]
    set from_objects [launch_objects $from]
    set to_objects [launch_objects $to]
    lappend rows [list {*}$name {*}[measure_hop $from_objects $from_kind $to_objects $to_kind]]
    foreach source [lsort -unique [lmap object $from_objects { object_group $object $from_kind }]] {
        foreach sink [lsort -unique [lmap object $to_objects { object_group $object $to_kind }]] {
            dict set covered "$source => $sink" 1
        }
    }
}

# Other buses are register groups more than 60 um apart whose paths start at four or more of the
# launching group's registers. Resets and single control bits are listed apart.
set groups {}
foreach cell [get_cells -filter "is_sequential == 1 || is_memory == 1"] {
    if {[get_property $cell is_clock_gate]} continue
    dict lappend groups [object_group $cell cells] $cell
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [get_ports] {
    if {[get_full_name $port] in $clock_ports} continue
    dict lappend groups [object_group $port pins] $port
}
set pairs {}
dict for {source objects} $groups {
    foreach end [bus_ends [find_timing_paths -from $objects -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]] {
        set sink [pin_group [get_property $end endpoint]]
        if {$sink ne $source && [dict exists $groups $sink]} {
            dict set pairs [list $source $sink] [get_full_name [get_property $end startpoint]] 1
        }
    }
}
set long_pairs {}
dict for {pair starts} $pairs {
    lassign $pair source sink
    set source_kind [expr {[string match "pins *" $source] ? "pins" : "cells"}]
    set sink_kind [expr {[string match "pins *" $sink] ? "pins" : "cells"}]
    lassign [centroid [dict get $groups $source] $source_kind] start_x start_y
    lassign [centroid [dict get $groups $sink] $sink_kind] sink_x sink_y
    set length [expr {abs($start_x - $sink_x) + abs($start_y - $sink_y)}]
    if {$length <= 60} continue
    lappend long_pairs [list $length [dict size $starts] $source $sink]
    if {[dict size $starts] < 4 || [dict exists $covered "$source => $sink"]} continue
    set result [measure_hop [dict get $groups $source] $source_kind [dict get $groups $sink] $sink_kind]
    lappend rows [list other "$source to $sink" {*}$result]
}

# bus report
file mkdir $::env(BUS_OUT)
set report [open $::env(BUS_OUT)/bus_slack_$corner.txt w]
puts $report "corner $corner, database $::env(BUS_ODB), parasitics $::env(BUS_SPEF), times in ps, lengths in um"
puts $report [format "%8s %8s %8s %8s %5s %5s %8s %9s  %-28s %s" setup hold centroid longest from to buffers \
    inverters "layers (% of length)" "bus: hop"]
set negative 0
foreach row $rows {
    lassign $row bus hop from to length longest buffers inverters layers setup hold
    puts $report [format "%8.1f %8s %8.1f %8.1f %5d %5d %8d %9d  %-28s %s: %s" $setup \
        [expr {$hold eq "none" ? $hold : [format %.1f $hold]}] $length $longest $from $to $buffers $inverters \
        [join [lrange $layers 0 3]] $bus $hop]
    if {$setup < 0 || ($hold ne "none" && $hold < 0)} {
        incr negative
    }
}
puts $report "hops with negative slack: $negative of [llength $rows]"
close $report

set report [open $::env(BUS_OUT)/register_pairs_$corner.txt w]
puts $report "register groups more than 60 um apart: length in um, launching registers, groups"
foreach pair [lsort -real -decreasing -index 0 $long_pairs] {
    puts $report [format "%7.1f %6d  %s to %s" {*}$pair]
}
close $report

# clock arrival at each register, midway between early and late, without macros and clock gates
set means {}
set arrival {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        dict set arrival [get_full_name $pin] $time
        set total [expr {$total + $time}]
        incr count
    }
    dict set means $name [list $count [expr {$count ? $total / $count : 0}]]
}

# registers on port paths, by interface and clock; macros and clock gates are no registers here
set interfaces {
    llr_in clk {llr_in*} {}
    llr_out clk {} {llr_out*}
    fft clk {fft_valid fft_first fft_data*} {fft_ready}
    est clk {est_ready} {est_valid est_first est_data*}
    ahb hclk {hsel hwrite hready haddr* htrans* hsize* hwdata* hresetn} {hrdata* hreadyout hresp irq}
}
set report [open $::env(BUS_OUT)/port_arrival_$corner.txt w]
puts $report "corner $corner"
puts $report "unit ps"
dict for {name figures} $means {
    puts $report "clock $name registers [lindex $figures 0] mean [format %.3f [lindex $figures 1]]"
}
foreach {interface clock inputs outputs} $interfaces {
    set pins {}
    if {[llength $inputs]} {
        foreach end [bus_ends [find_timing_paths -from [get_ports $inputs] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]] {
            set cell [get_property [get_property $end endpoint] instance]
            if {[get_full_name [get_property $end endpoint_clock]] ne $clock
                || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
            dict set pins [get_full_name [get_property $end endpoint_clock_pin]] 1
        }
    }
    if {[llength $outputs]} {
        foreach end [find_timing_paths -to [get_ports $outputs] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            set cell [get_property [get_property $end startpoint] instance]
            if {[get_full_name [get_property $end startpoint_clock]] ne $clock
                || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
            dict set pins [get_full_name [get_pins -of_objects $cell -filter "is_register_clock == 1"]] 1
        }
    }
    puts $report "interface $interface clock $clock registers [dict size $pins]"
    foreach pin [lsort [dict keys $pins]] {
        if {![dict exists $arrival $pin]} {
            error "bus_slack: $pin of interface $interface is no register clock pin of $clock"
        }
        puts $report "register $interface $clock [format %.3f [dict get $arrival $pin]] $pin"
    }
}
puts $report "end"
close $report
# worst slack of each port group, for the run records
proc worst_slack {direction ports delay} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        error "bus_slack: no $delay path $direction $ports"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set port_groups {
    "FFT in" from {fft_valid fft_first fft_data*}
    "fft_ready out" to {fft_ready}
    "LLR in" from {llr_in*}
    "LLR out" to {llr_out*}
    "estimate out" to {est_valid est_first est_data*}
    "est_ready in" from {est_ready}
    "AHB in" from {hsel hwrite hready haddr* htrans[1] hsize* hwdata*}
    "AHB out" to {hrdata* hreadyout hresp}
    "irq out" to {irq}
}
set report [open $::env(BUS_OUT)/port_slack_$corner.txt w]
puts $report "corner $corner, functional constraints, worst slack of each port group in ps"
puts $report [format "%-14s %8s %8s" group setup hold]
foreach {group direction ports} $port_groups {
    puts $report [format "%-14s %8s %8s" $group [worst_slack $direction $ports max] [worst_slack $direction $ports min]]
}
puts $report "end"
close $report

puts "bus_slack: $corner corner written to $::env(BUS_OUT), $negative of [llength $rows] hops with negative slack"
