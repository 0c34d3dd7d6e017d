# Spare groups held in place
# Spare cells are fixed once placement is legal. Left free, whole groups in
# the heap pin channels were moved out by the repair after the clock tree,
# tie cell and all, and the cells left in the channels lay up to 46 um from
# a group.

set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "spares: $held cells fixed in place"
