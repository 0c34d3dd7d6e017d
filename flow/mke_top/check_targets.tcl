# Top layout targets

source [file join [file dirname [info script]] plan.tcl]

# Utilization at the floorplan
# Snapping the outline to sites and rows moves the figure by under 0.2
# points, so a wider gap means the outline and the layout disagree.
set ::target(utilization) 0.62
set ::target(utilization_tolerance) 0.01

# Growth allowed by placement
# Repair, port buffers and spares add cell area after the floorplan. A tenth
# more keeps the level at 68.2%, under the placement density of 70%, beyond
# which global placement cannot spread the cells to its target.
set ::target(placement_growth) 0.10

# Keep-outs, layers and cells
set ::target(halo) 1.5
set ::target(min_routing_layer) M2
set ::target(max_routing_layer) M7
set ::target(spare_share) 0.02
set ::target(spare_spacing) 25.0
set ::target(slvt_share) 0.28

# Scan chains
# Three of the top's own and four through each slice.
set ::target(scan_chains) 19

# Pin edges, first match wins
# Ingress and the incoming link enter on the west edge, egress and the
# outgoing link leave on the east edge, and the rest sits on the north edge.
set ::target(pin_edges) {
  ingress_* west
  link_in_* west
  egress_* east
  link_out_* east
  * north
}

# Channels and margins, which carry hard placement blockages
proc target_plain_areas {block} {
  plan_plain $block
}
