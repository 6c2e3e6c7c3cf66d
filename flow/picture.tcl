source [file join [file dirname [file normalize [info script]]] settings.tcl]

if {[info exists ::env(PICTURE_DEF)]} {
  set def_file $::env(PICTURE_DEF)
} else {
  set def_file [file join $build_dir place.def]
}
if {[info exists ::env(PICTURE_FILE)]} {
  set picture_file [file normalize $::env(PICTURE_FILE)]
} else {
  set picture_file [file join $build_dir acm.png]
}
set picture_width 420

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# the viewer leaves out cells that are under a pixel, so the picture is drawn large and then scaled down
set large [file rootname $picture_file].large.png
save_image -width [expr {4 * $picture_width}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $large
exec magick $large -resize ${picture_width}x -colors 64 $picture_file
file delete $large
