# Final database and sign-off views

source [file join [file dirname [info script]] corners.tcl]
set start [clock seconds]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set ::clock_tree_built 1
read_stage [stage_input 5_4_eco]
check_placement
set block [ord::get_db_block]

# Remove the routing obstructions over the memories' pin strips
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "finish: [llength $obstructions] routing obstructions removed"

# Stop on a signal net that routing left without wires
set unwired [unwired_nets $block]
if {[llength $unwired] > 0} {
  error "finish: [llength $unwired] nets without wires: [lrange $unwired 0 9]"
}
puts "finish: every signal net with two pins or more has wires"

# Write the database, DEF, netlist and abstract. Extraction drops the
# router's patches, so these are written before it.
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells $fill_cells [file join $build_dir 6_final.v]
write_abstract_lef -bloat_occupied_layers [file join $build_dir 6_final.lef]
puts "finish: written [file join $build_dir 6_final.odb], .def, .v and .lef"

# Extract the wires and time them at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir 6_final.spef]
read_spef [file join $build_dir 6_final.spef]
puts "finish: extracted after [expr {[clock seconds] - $start}] s"

report_slack finish extracted
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 10 -format end > [file join $report_dir 6_final_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 -format end > [file join $report_dir 6_final_hold.rpt]
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Stop on negative slack that signoff/pending does not list
foreach corner $corners {
  foreach {kind check} {-max setup -min hold} {
    set slack [sta::worst_slack $kind -corner $corner]
    if {$slack < 0 && ![pending_lists slack]} {
      error [format "finish: %s slack %.3f ns at the %s corner" $check $slack $corner]
    }
  }
}
puts "finish: done after [expr {[clock seconds] - $start}] s"
