# Global routes of a layout with a clock tree, for the congestion picture
#
# Routes the stage's database as the route stage does (the memories' pin
# strips blocked, the same layer adjustments) and writes the route guides and
# the gcell grid, from which scripts/congestion_picture.py draws the demand.

source [file join [file dirname [info script]] .. flow corners.tcl]
set out_dir [file join $build_dir congestion]
file mkdir $out_dir

set ::clock_tree_built 1
read_stage [stage_input 4_cts]
set block [ord::get_db_block]
set strip_layer [[ord::get_db_tech] findLayer Metal2]
foreach strip [macro_pin_strips $block Metal2] {
  odb::dbObstruction_create $block $strip_layer {*}$strip
}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -guide_file [file join $out_dir guides.txt]

# Grid, layers and macros for the picture
set dbu [$block getDbUnitsPerMicron]
set handle [open [file join $out_dir grid.txt] w]
set grid [$block getGCellGrid]
puts $handle "dbu $dbu"
puts $handle "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $handle "xs [$grid getGridX]"
puts $handle "ys [$grid getGridY]"
foreach {layer adjustment} $layer_adjustments {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  puts $handle "layer $layer [$tech_layer getDirection] [$tech_layer getPitch] $adjustment"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $handle
puts "congestion: guides and grid written to $out_dir"
