# ECO 2 final database and sign-off views

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco2_common.tcl]
set start [clock seconds]
set eco_dir [file join $build_dir eco2]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# Read the spliced layout with both corners. A trial may give another DEF.
set layout_def [file join $build_dir 5_3_eco2.def]
if {[info exists ::env(ECO2_FINISH_DEF)]} {
  set layout_def $::env(ECO2_FINISH_DEF)
}
set_thread_count $thread_count
define_corners {*}$corners
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout_def
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set block [ord::get_db_block]
puts "eco2 finish: read $layout_def"

# Stop on any change of a cell's master or place since the start
set handle [open [file join $eco_dir cells.txt]]
set cells_before [split [string trim [read $handle]] \n]
close $handle
set cells_after [cell_list $block]
set changed {}
foreach before $cells_before after $cells_after {
  if {$before ne $after} {
    lappend changed "[lindex $before 0] -> [lindex $after 0]: [lrange $before 1 end] -> [lrange $after 1 end]"
  }
}
if {[llength $changed] > 0} {
  puts "eco2 finish: [llength $changed] cells differ from the start, first: [lrange $changed 0 4]"
  error "eco2 finish: cells changed"
}
puts "eco2 finish: [llength $cells_after] cells, each with the master and place of the start"
check_placement

# Stop on a signal net left without wires
set unwired [unwired_nets $block]
if {[llength $unwired] > 0} {
  error "eco2 finish: [llength $unwired] nets without wires: [lrange $unwired 0 9]"
}
puts "eco2 finish: every signal net with two pins or more has wires"

# Write the database, DEF, netlist and abstract, then extract and time
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells $fill_cells [file join $build_dir 6_final.v]
write_abstract_lef -bloat_occupied_layers [file join $build_dir 6_final.lef]
puts "eco2 finish: written [file join $build_dir 6_final.odb], .def, .v and .lef"
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir 6_final.spef]
read_spef [file join $build_dir 6_final.spef]

report_slack "eco2 finish" extracted
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end > [file join $report_dir 6_final_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 10 -format end > [file join $report_dir 6_final_hold.rpt]

# The change's paths: setup through every new net and the read terms, hold
# at the fast corner into and out of the sticky bit's flop
set eco_report [file join $report_dir 6_final_eco2.rpt]
set handle [open $eco_report w]
close $handle
set handle [open $::env(ECO2_SPARES)]
set eco_flops [lsearch -all -inline [split [read $handle] \n] spare_*sdf*]
close $handle
report_checks -path_delay max -through [get_nets {eco2_*}] -group_path_count 20 -format end >> $eco_report
report_checks -path_delay max -through [get_nets {eco2_rdata4}] -fields {slew cap fanout} >> $eco_report
report_checks -path_delay max -through [get_nets {eco2_rdata2}] -fields {slew cap fanout} >> $eco_report
foreach eco_flop $eco_flops {
  report_checks -path_delay max -to [get_pins $eco_flop/D] -fields {slew cap fanout} >> $eco_report
}
foreach eco_flop $eco_flops {
  report_checks -path_delay min -corner fast -to [get_pins $eco_flop/D] -fields {slew cap} >> $eco_report
  report_checks -path_delay min -corner fast -from [get_pins $eco_flop/CLK] -group_path_count 5 -format end >> $eco_report
}
report_checks -path_delay min -corner fast -through [get_nets {eco2_*}] -group_path_count 20 -format end >> $eco_report
puts "eco2 finish: the change's paths are in $eco_report"
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap}
report_design_area

# Stop on negative slack and on a slew, load or fanout limit broken
set failures {}
foreach corner $corners {
  foreach {kind check} {-max setup -min hold} {
    set slack [sta::worst_slack $kind -corner $corner]
    if {$slack < 0} {
      lappend failures [format "%s slack %.3f ns at the %s corner" $check $slack $corner]
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]] {
  if {$count > 0} {
    lappend failures "$count $kind violations"
  }
}
if {[llength $failures] > 0} {
  error "eco2 finish: [join $failures {, }]"
}
puts "eco2 finish: no timing or limit violation, done after [expr {[clock seconds] - $start}] s"
