# Layout picture

# Read the layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Save the whole die about 2,000 pixels wide, without the supply straps, or a box with all wires
set area $::env(PICTURE_AREA)
if { $area == {} } {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 2000.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(PICTURE_PNG)
} else {
  lassign $area x0 y0 x1 y1
  save_image -area $area -resolution [expr {($x1 - $x0) / 1500.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
}
puts "picture: wrote $::env(PICTURE_PNG)"
