# Timing ECO on the routed layout

source [file join [file dirname [info script]] corners.tcl]
set start [clock seconds]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set ::clock_tree_built 1
set input_odb [stage_input 5_3_fill]
read_stage $input_odb
set block [ord::get_db_block]

proc extract_here {} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef [file join $::build_dir 5_4_eco.spef]
  read_spef [file join $::build_dir 5_4_eco.spef]
}

proc report_eco {label} {
  report_slack eco $label
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Lead of the memories' clock pins on the flops' mean late arrival
proc memory_lead {} {
  set flops {}
  set memories {}
  foreach pin [all_registers -clock_pins -rise_clock $::scan_core_clock -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lappend memories [get_property $pin arrival_max_rise]
    } else {
      lappend flops [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$flops] / double([llength $flops]) - [tcl::mathop::+ {*}$memories] / double([llength $memories])}
}

# Read sign-off's extraction when its folder is given, else extract here
set signoff_spefs {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef}
if {[info exists ::env(ECO_PARASITICS)]} {
  foreach {corner file} $signoff_spefs {
    read_spef -corner $corner [file join $::env(ECO_PARASITICS) $file]
  }
} else {
  extract_here
}
report_eco "before"
set lead [memory_lead]
set lead_high [expr {$lead > [lindex $sram_lead_window 1]}]
puts [format "eco: before, memory clock lead %.3f ns, window %.3f to %.3f ns" $lead {*}$sram_lead_window]

# Repair only where a slack is under its margin, a limit is broken or the
# memory lead stands over its window
set setup_margin 0.02
set hold_margin 0.05
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
if {[sta::worst_slack -max] >= $setup_margin && [sta::worst_slack -min] >= $hold_margin && $limit_violations == 0 \
    && !$lead_high} {
  puts "eco: nothing to repair"
  file copy -force $input_odb [file join $build_dir 5_4_eco.odb]
  file copy -force [file rootname $input_odb].def [file join $build_dir 5_4_eco.def]

  # Date the copies now, since a copy keeps its source's time and make would
  # then run this stage again on every call
  foreach copy {5_4_eco.odb 5_4_eco.def} {
    file mtime [file join $build_dir $copy] [clock seconds]
  }
  exit
}

# Note each cell's master and place, and each net's pins
remove_fillers
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# Delay the memories' tree by one buffer ahead of its head when the lead
# stands over its window. The tree stage steps in buffers of about 0.13 ns
# and stops short of the aim, which left some routed leads just over the top.
if {$lead_high} {
  set clock_net [[$block findBTerm $scan_core_clock] getNet]
  set head {}
  foreach iterm [$clock_net getITerms] {
    if {[string match sram_clock_* [[$iterm getInst] getName]]} {
      set head [$iterm getInst]
    }
  }
  if {$head eq {}} {
    error "eco: no head of the memories' clock tree on $scan_core_clock"
  }
  set late [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::db_to_sta_pin [$head findITerm A]]] \
    -buffer_name sram_clock_late -net_name sram_clock_late]
  set late [sta::sta_to_db_inst $late]
  $late setLocation {*}[$head getLocation]
  $late setPlacementStatus PLACED
  puts "eco: memory tree delayed by [$late getName] ahead of [$head getName]"
}

# Repair limits, setup and hold on the extracted wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Legalize the new and resized cells alone, the others held where they stand
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [dict size $changed_cells] cells added or resized"

# Take up the wires of every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set touched [expr {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $changed_cells $name] || [list [$inst getLocation] [$inst getOrient]] ne [lrange [dict get $before_cells $name] 1 2]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"

# Route the touched nets, then fill again
global_route -end_incremental
detailed_route -output_drc [file join $report_dir 5_4_eco_drc.rpt] \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file [file join $report_dir 5_4_eco_antenna.rpt]]
filler_placement $fill_cells
global_connect
check_placement

write_db [file join $build_dir 5_4_eco.odb]
write_def [file join $build_dir 5_4_eco.def]
puts "eco: written [file join $build_dir 5_4_eco.odb] after [expr {[clock seconds] - $start}] s"

# Time the result on a fresh extraction
extract_here
report_eco "after"
puts [format "eco: after, memory clock lead %.3f ns" [memory_lead]]
if {$violations > 0 || $antennas > 0} {
  error "eco: $violations routing and $antennas antenna violations left"
}
