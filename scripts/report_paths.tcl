# Calibration loop and memory read paths

source [file join [file dirname [info script]] .. flow corners.tcl]

# Read the stage, with its extraction once routed
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_cts"}]
read_stage [file join $build_dir $stage.odb]
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
if {$stage ne "4_place"} {
  set_propagated_clock [all_clocks]
}

# Worst setup path of one register-to-register stage at the slow corner
proc stage_slack {label from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "MISSING  %-34s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-34s slack %7.3f ns  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Pins of registers by name
proc reg_pins {pattern pin} {
  get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == $pin"
}

# List the four stages of the calibration loop
puts "Calibration loop, slow corner, stage $stage"
stage_slack "coefficient to corrected sample" [reg_pins {u_iq.acc_*} CLK] [reg_pins {u_iq.g_lane*.u_lane.y_*} D]
stage_slack "corrected sample to error product" [reg_pins {u_iq.g_lane*.u_lane.y_*} CLK] [reg_pins {u_iq.g_lane*.u_lane.d_*} D]
stage_slack "error product to four-lane sum" [reg_pins {u_iq.g_lane*.u_lane.d_*} CLK] [reg_pins {u_iq.sum_*} D]
stage_slack "four-lane sum to coefficient" [reg_pins {u_iq.sum_*} CLK] [reg_pins {u_iq.acc_*} D]

# List every memory's read path and its clock against the flops' mean
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
if {$stage eq "4_place"} {
  puts "Memory read paths, slow corner, stage $stage, ideal clocks"
} else {
  puts [format "Memory read paths, slow corner, stage %s, clk flops' mean arrival %.3f ns" $stage $flop_mean]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  set paths [find_timing_paths -from $outputs -path_delay max -corner slow -group_path_count 1]
  set read_clock [expr {[llength [get_pins -quiet $name/B_CLK]] ? "B_CLK" : "A_CLK"}]
  set arrival [get_property [get_pins $name/$read_clock] arrival_max_rise]
  if {[llength $paths] == 0} {
    puts [format "MISSING  %-44s no read path" [plain_name $name]]
    continue
  }
  if {$stage eq "4_place"} {
    puts [format "%-44s read slack %6.3f ns" [plain_name $name] [get_property [lindex $paths 0] slack]]
  } else {
    puts [format "%-44s clock %6.3f ns  read slack %6.3f ns" [plain_name $name] $arrival [get_property [lindex $paths 0] slack]]
  }
}
