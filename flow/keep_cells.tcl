# Keep named gates
# The cell that drives each net matching MKE_KEEP_NETS gets dont_touch, so
# that repair keeps it as one cell with its own inputs. A later metal-only
# change rewires such a gate, and buffers on its output stay allowed.

set block [ord::get_db_block]
set kept 0
foreach pattern $::env(MKE_KEEP_NETS) {
  set found 0
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr found
      }
    }
  }
  if {!$found} {
    error "keep: no driven net matches $pattern"
  }
  incr kept $found
}
puts "keep: dont_touch on $kept driving cells"
