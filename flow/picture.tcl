# Layout picture
foreach lef $::env(MKE_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(MKE_PICTURE_DEF)

# Drop the supply wires from the drawing, so that cells and pins show
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 900 $::env(MKE_PICTURE)
puts "picture: wrote $::env(MKE_PICTURE)"
