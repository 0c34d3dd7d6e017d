# Slice layout targets

# Utilization at the floorplan
# Snapping the outline to sites and rows moves the figure by under 0.2
# points, so a wider gap means the outline and the layout disagree.
set ::target(utilization) 0.58
set ::target(utilization_tolerance) 0.01

# Growth allowed by placement
# Repair, port buffers and spares add cell area after the floorplan. A tenth
# more keeps the level at 63.8%, under the placement density of 64%, beyond
# which global placement cannot spread the cells to its target.
set ::target(placement_growth) 0.10

# Growth allowed by the clock tree and routing
# The clock tree, the repair after global routing and hold repair added 3.9%
# to the placed cell area in the first routed slice. Five percent more than
# the placement bound keeps the level at 67.0%. Growth beyond that means
# that repair is chasing a fault, such as skew or a constraint, which is
# mended at its cause instead.
set ::target(route_growth) 0.05

# Keep-outs, layers and cells
set ::target(halo) 1.5
set ::target(min_routing_layer) M2
set ::target(max_routing_layer) M6
set ::target(spare_share) 0.02
set ::target(spare_spacing) 25.0
set ::target(slvt_share) 0.28

# Scan chains on the core clock
set ::target(scan_chains) 4

# Pin edges, first match wins
# Every signal pin faces the spine, which is east of slice 0.
set ::target(pin_edges) {
  * east
}

# Areas kept free of cells beside the macro halos
proc target_plain_areas {block} {
  return {}
}

# Channels and margins whose global route must not overflow
proc target_route_regions {block} {
  return {}
}

# Areas whose cells must lie within reach of a spare group
proc target_spare_cover {block} {
  set box [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  list [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $dbu}
  }]
}
