# Calibration loop and memory read paths

source [file join [file dirname [info script]] .. flow corners.tcl]

# Read the stage, with its extraction once routed
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_cts"}]
set ::clock_tree_built [expr {$stage ne "4_place"}]
read_stage [file join $build_dir $stage.odb]
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
if {$stage ne "4_place"} {
  set_propagated_clock [all_clocks]
} elseif {$place_sram_lead ne {}} {
  lead_memory_clocks $place_sram_lead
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

# Count the failing setup endpoints of each unit, with the worst of each
puts "Failing setup endpoints by unit, slow corner, stage $stage"
set failing [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
set units {}
foreach path $failing {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit [lindex [split [plain_name $endpoint] .] 0]
  if {[string match */* $unit] || ![string match u_* $unit]} {
    set unit top
  }
  dict lappend units $unit [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $endpoint]
}
dict for {unit ends} $units {
  set worst [lindex [lsort -real -index 0 $ends] 0]
  puts [format "%-10s endpoints %6d  worst %7.3f ns  %s -> %s" $unit [llength $ends] {*}$worst]
}
puts [format "%-10s endpoints %6d" total [llength $failing]]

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

# Worst setup path into each memory's inputs: address, enable, write data
puts "Memory input paths, slow corner, stage $stage"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {label pattern} {address *_ADDR* enable *_MEN|*_REN|*_WEN|*_RE|*_WE|*_CEN* data *_DIN*} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
      if {[regexp "^([string map {* .* | |} $pattern])\$" [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set paths [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "MISSING  %-44s %-8s no path" [plain_name $name] $label]
      continue
    }
    set path [lindex $paths 0]
    puts [format "%-44s %-8s slack %7.3f ns  %s" [plain_name $name] $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Paths of the register-port crossing, held to one period of the capturing clock
puts "Register-port crossing, slow corner, stage $stage"
foreach {label from to} [list \
  "payload into the core" [get_cells {u_bridge.req_hold* u_bridge.hold_*}] [get_clocks clk] \
  "read data to the port side" [get_cells {u_bridge.ack$* u_bridge.core_rdata*}] [get_clocks reg_clk]] {
  set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "MISSING  %-30s no path" $label]
    continue
  }
  foreach path $paths {
    puts [format "%-30s slack %7.3f ns  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Paths that end at the core's read data register
puts "Core read data, slow corner, stage $stage"
set paths [find_timing_paths -to [reg_pins {u_bridge.core_rdata*} D] -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1]
foreach path $paths {
  puts [format "%-30s slack %7.3f ns  %s -> %s" "into core_rdata" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
