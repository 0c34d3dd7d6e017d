# Layout picture
foreach lef $::env(MKE_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(MKE_PICTURE_DEF)
save_image -width 1200 $::env(MKE_PICTURE)
puts "picture: wrote $::env(MKE_PICTURE)"
