# Link nets on M4 to M6
# The link crosses the die in the north margin, and a bit routed on M2 over
# that distance misses its 380 ps budget, so every net of the link's ports
# and stage registers keeps to M4 to M6 (set_net_routing is the router's own).
set link_cells [get_cells -quiet {u_link.*}]
set link_pins [get_pins -quiet -of_objects $link_cells -filter "name == D || name == Q || name == QN"]
set link_nets [concat [get_nets -quiet -of_objects [get_ports {link_*}]] \
                      [get_nets -quiet -of_objects $link_pins]]
if {[llength $link_nets] == 0} {
  error "link_layers: no link nets found"
}
set_net_routing -layers M4-M6 $link_nets
puts "link_layers: [llength $link_nets] nets kept to M4 to M6"
