# Setup slack of every register's data pin at SS, and the delay of long routed nets, on the final
# database, for the spares' distance bound
# Needs REACH_ODB, REACH_SDC, REACH_SPEF, REACH_OUT and SLOW_LIB_FILES

define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $::env(REACH_ODB)
read_spef -corner slow $::env(REACH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REACH_SDC)
read_spef -corner slow $::env(REACH_SPEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
file mkdir [file dirname $::env(REACH_OUT)]
set out [open $::env(REACH_OUT) w]
puts $out "unit ps um"

# registers: place and worst setup slack at D
set registers 0
foreach pin [all_registers -data_pins] {
  set inst [get_property $pin instance]
  if {[get_property $inst is_memory] || [string match spare_* [get_full_name $inst]]} {
    continue
  }
  if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || [regexp -nocase {inf|nan} $slack]} {
    continue
  }
  lassign [[$block findInst [get_full_name $inst]] getLocation] x y
  puts $out [format "register %s %.3f %.3f %.1f" [get_full_name $inst] [expr {$x / $micron}] [expr {$y / $micron}] $slack]
  incr registers
}
if {!$registers} {
  error "spare_reach: no register data pin with a setup slack"
}

# long two-pin signal nets: routed length and the delay from the driver's pin to the load's
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [expr {[$wire getLength] / $micron}]
  if {$length < 40.0} {
    continue
  }
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $name
      set driver_master [[[$iterm getInst] getMaster] getName]
    } else {
      set load $name
    }
  }
  if {$driver eq "" || $load eq ""} {
    continue
  }
  set from [get_property [get_pins $driver] arrival_max_rise]
  set to [get_property [get_pins $load] arrival_max_rise]
  if {![string is double -strict $from] || ![string is double -strict $to] || [regexp -nocase {inf|nan} "$from $to"]} {
    continue
  }
  puts $out [format "net %s %.1f %.1f %s" [$net getName] $length [expr {$to - $from}] $driver_master]
  incr nets
}
close $out
puts "spare_reach: $registers registers and $nets long nets written to $::env(REACH_OUT)"
