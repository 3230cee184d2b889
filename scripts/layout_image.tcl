# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [file join $build_dir 4_place.def]
if {[info exists ::env(IMAGE_DEF)]} { set def_file $::env(IMAGE_DEF) }
set image_file [file rootname $def_file].png
if {[info exists ::env(IMAGE_PNG)]} { set image_file $::env(IMAGE_PNG) }

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

# Draw cells, macros, pins and blockages over a faint grid
save_image -width 2400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $image_file
puts "image: written $image_file"
