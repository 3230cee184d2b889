# Filler cells

source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_stage [stage_input 5_2_route]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

write_db [file join $build_dir 5_3_fill.odb]
write_def [file join $build_dir 5_3_fill.def]
puts "fill: written [file join $build_dir 5_3_fill.odb]"
