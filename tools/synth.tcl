# gatesyn script: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC [VT ..]
lassign $argv out_dir file_list sdc_file
set vt_list [lrange $argv 3 end]
if {$out_dir eq "" || $file_list eq "" || $sdc_file eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC \[VT ..\]"
}
if {![llength $vt_list]} {
    set vt_list {LVT RVT}
}
set top dupion_bre
set platform /opt/orfs/flow/platforms/asap7
file mkdir $out_dir
set_thread_count 4

# standard cells, slow corner
foreach vt $vt_list {
    foreach group {SIMPLE_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}

# SRAM macros last: their views are in ns and pF, and the first library sets the units
foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# cells kept out
# Flops stay DFFHQN x1 or x2, which have a scan twin (SDFH) with the same output polarity.
# DFFHQx4 has none. The small x1p and xp sizes are barred as in the platform, to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers stay as written, for the register-by-register checks against the RTL
set_reset_inputs {rst_n hresetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources in design order, and the part's macro definitions (+define+NAME=VALUE lines)
set files {}
set defines {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] \n] {
    set line [string trim $line]
    if {[regexp {^\+define\+(\S+)$} $line -> definition]} {
        lappend defines -define $definition
    } elseif {$line ne "" && ![string match #* $line]} {
        lappend files $line
    }
}
close $list_handle
read_rtl -top $top {*}$defines {*}$files
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.txt
write_netlist $out_dir/$top.v
report_results

# counts for the run record; the specification caps SLVT at 25% of cells
set cells [get_cells -hierarchical *]
set flops [get_cells -hierarchical -filter "ref_name =~ DFF*"]
set slvt [get_cells -hierarchical -filter "ref_name =~ *_SL"]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set standard [expr {[llength $cells] - [llength $macros]}]
set summary [open $out_dir/summary.txt w]
puts $summary "standard cells $standard"
puts $summary "flops [llength $flops]"
puts $summary "macros [llength $macros]"
puts $summary "slvt [llength $slvt] ([format %.1f [expr {100.0 * [llength $slvt] / $standard}]]%)"
close $summary
