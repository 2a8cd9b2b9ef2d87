# the router's own command that holds nets to a range of routing layers; the
# metal-only ECO sources this so that the nets it routes again stay below the
# masks that it keeps
proc keep_net_layers { names layers } {
  set nets [lmap name $names { get_nets $name }]
  if { [llength $nets] != [llength $names] } {
    error "keep_net_layers: [expr { [llength $names] - [llength $nets] }] nets not found"
  }
  set_net_routing -layers $layers $nets
}
