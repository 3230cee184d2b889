# Routing

source [file join [file dirname [info script]] corners.tcl]
set start [clock seconds]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set ::clock_tree_built 1
read_stage [stage_input 4_cts]
set block [ord::get_db_block]

# Block the memories' pin strips on Metal2, as drawn
set strip_layer [[ord::get_db_tech] findLayer Metal2]
set strips [macro_pin_strips $block Metal2]
foreach strip $strips {
  odb::dbObstruction_create $block $strip_layer {*}$strip
}
puts "route: [llength $strips] memory pin strips blocked on Metal2"

# Cut global routing capacity where the cells' pins and the rails crowd the
# lower layers. Crowding Metal2 slows detailed routing most.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, and stop on any overflow
set congestion_report [file join $report_dir 5_1_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
  write_db [file join $build_dir 5_1_grt_failed.odb]
  puts "route: global routing failed after [expr {[clock seconds] - $start}] s, see $congestion_report"
  error $message
}
puts "route: global routing done after [expr {[clock seconds] - $start}] s"

# Report timing on the global routes
estimate_parasitics -global_routing
report_slack route "global routes"

# Repair hold on the global routes, with the delay cells freed, and any setup
# miss left after the tree
set grt_hold_margin 0.05
set buffers_before [buffer_count]
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < 0.0} {
  repair_timing -setup -setup_margin 0.0
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $grt_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: repair on global routes added [expr {[buffer_count] - $buffers_before}] cells"

# Protect long nets into gates with diodes
set diode_cell sg13g2_antennanp
set antenna_margin 10
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
report_slack route "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db [file join $build_dir 5_1_grt.odb]
write_def [file join $build_dir 5_1_grt.def]
puts "route: written [file join $build_dir 5_1_grt.odb] after [expr {[clock seconds] - $start}] s"

# Stop here for a trial of the global routes alone
if {[info exists ::env(FLOW_GLOBAL_ROUTE_ONLY)] && $::env(FLOW_GLOBAL_ROUTE_ONLY)} {
  exit
}

# Route in detail on the signal layers
set route_start [clock seconds]
detailed_route -output_drc [file join $report_dir 5_2_route_drc.rpt] \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route: detailed routing left $violations violations after [expr {[clock seconds] - $route_start}] s"

# Check antennas on the final wires
set antennas [check_antennas -report_file [file join $report_dir 5_2_antenna.rpt]]
puts "route: $antennas antenna violations"

write_db [file join $build_dir 5_2_route.odb]
write_def [file join $build_dir 5_2_route.def]
puts "route: written [file join $build_dir 5_2_route.odb] after [expr {[clock seconds] - $start}] s"
if {($violations > 0 && ![pending_lists routing]) || ($antennas > 0 && ![pending_lists antenna])} {
  error "route: $violations routing and $antennas antenna violations left"
}
