# Layout hook of the metal-only change (flow/eco_metal.tcl): the touched nets keep to a layer range
# in both routers, by the router's own per-net setting.
proc eco_net_layers {nets range} {
  set patterns [lmap name $nets {string map {[ \\[ ] \\]} $name}]
  set found [get_nets $patterns]
  if {[llength $found] != [llength $nets]} {
    error "eco: [llength $found] of [llength $nets] touched nets found for their layer range"
  }
  set_net_routing -layers $range $found
}
