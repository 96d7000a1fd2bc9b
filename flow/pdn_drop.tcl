# Static drop of the grid with the specification's macro powers (make run RUN_SCRIPT=flow/pdn_drop.tcl)
# It reads the placed design (DROP_DESIGN, default 3_place), because cells need places for their currents.

source $::env(SCRIPTS_DIR)/load.tcl
set design [expr {[info exists ::env(DROP_DESIGN)] ? $::env(DROP_DESIGN) : "3_place"}]
load_design $design.odb $design.sdc

# supply and layer resistance, as in the grid script
set supply 0.7
if {[info exists ::env(PWR_NETS_VOLTAGES)]} {
  set supply [lindex $::env(PWR_NETS_VOLTAGES) 1]
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the slow corner, where the flow has several
set corner {}
set scene {}
set scene_object [lindex [get_scenes] 0]
set names [lmap item [get_scenes] {get_name $item}]
if {[llength $names] > 1} {
  set name [expr {"slow" in $names ? "slow" : [lindex $names 0]}]
  set corner [list -corner $name]
  set scene [list -scene $name]
  set scene_object [lindex [get_scenes $name] 0]
}

# cell power: every net toggles on a fifth of the cycles, clocks from the SDC. Activity
# propagated from the inputs alone grows without bound through the multipliers.
set_power_activity -global -activity 0.2
report_power {*}$scene

# Before the clock tree a clock gate drives all its registers alone, which puts their whole
# clock load on one spot of the rail. Its switching power goes to those registers instead,
# near which the tree's buffers will stand.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lassign [sta::instance_power $gate $scene_object] internal switching leakage
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set sinks [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  set_pdnsim_inst_power -inst [get_full_name $gate] -power [expr {$internal + $leakage}] {*}$corner
  set share [expr {$switching / max(1, [llength $sinks])}]
  foreach sink $sinks {
    set own [lindex [sta::instance_power $sink $scene_object] 3]
    set_pdnsim_inst_power -inst [get_full_name $sink] -power [expr {$own + $share}] {*}$corner
  }
}

# macros: 3 mW a 256-word memory, 2 mW a 128-word one
set macro_power 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {_([0-9]+)x[0-9]+$} $master -> words] || ($words != 256 && $words != 128)} {
    error "drop: no power given for $master"
  }
  set power [expr {$words == 256 ? 3.0e-3 : 2.0e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power {*}$corner
  set macro_power [expr {$macro_power + $power}]
}

# each rail, fed at the block's M9 pins
set folder [file join $::env(REPORTS_DIR) drop]
file mkdir $folder
set summary {}
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set voltages [file join $folder $net.voltage.csv]
  analyze_power_grid -net $net -voltage_file $voltages {*}$corner

  set file [open $voltages]
  set worst {0.0 {} {}}
  set worst_macro {0.0 {} {}}
  foreach line [lrange [split [read $file] \n] 1 end] {
    lassign [split $line ,] inst pin layer x y value
    if {![string is double -strict $value]} {
      continue
    }
    set drop [expr {abs($value - $voltage)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $inst "$x $y"]
    }
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    if {[$master isBlock] && $drop > [lindex $worst_macro 0]} {
      set worst_macro [list $drop $inst "$x $y"]
    }
  }
  close $file
  foreach {label entry} [list worst $worst "worst macro" $worst_macro] {
    lassign $entry drop inst place
    lappend summary [format "%s %s drop %.2f mV, %.2f%% of %.2f V, at %s (%s)" $net $label \
      [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply $inst $place]
  }
}
puts [format "drop: macros %.1f mW as the specification gives, cells as reported above" \
  [expr {1000 * $macro_power}]]
foreach line $summary {
  puts "drop: $line"
}
