# Clock tree

source [file join [file dirname [info script]] corners.tcl]
set start [clock seconds]

read_stage [stage_input 4_place]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffers_placed [buffer_count]

proc late_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Late arrivals at the clock pins of the flops, or of the memories
proc clock_arrivals {clock memories} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {[[$inst getMaster] isBlock] == $memories} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Flops behind the sample inputs and ahead of the depth outputs, through buffers
proc port_flops {} {
  set passing [concat $::buffer_cells $::hold_cells]
  set flops {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[matches_any [$bterm getName] $::pins_west]} {
      set queue [list $net]
      for {set i 0} {$i < [llength $queue]} {incr i} {
        foreach iterm [[lindex $queue $i] getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          } elseif {[$inst findITerm CLK] ne "NULL"} {
            dict set flops $inst 1
          } elseif {[matches_any [[$inst getMaster] getName] $passing]} {
            lappend queue [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
          }
        }
      }
    } elseif {[matches_any [$bterm getName] $::pins_east]} {
      set source [driver_of $net]
      while {$source ne {} && [matches_any [[$source getMaster] getName] $passing]} {
        set source [driver_of [[$source findITerm A] getNet]]
      }
      if {$source ne {} && [$source findITerm CLK] ne "NULL"} {
        dict set flops $source 1
      }
    }
  }
  dict keys $flops
}

# Report the clock arrivals of flops, port flops and memories, and the slack
proc report_tree {label} {
  foreach clock [list $::scan_core_clock $::scan_register_clock] {
    set arrivals [clock_arrivals $clock 0]
    puts [format "cts: %s, %s flops %d, late arrival %.3f to %.3f ns, mean %.3f ns" $label $clock \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  }
  set flops [mean [clock_arrivals $::scan_core_clock 0]]
  set offsets [lmap inst [port_flops] { expr {[late_arrival [$inst findITerm CLK]] - $flops} }]
  puts [format "cts: %s, port flops %d, late arrival %.3f to %.3f ns off the mean" $label \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  set memories [clock_arrivals $::scan_core_clock 1]
  puts [format "cts: %s, memories %d, late arrival %.3f to %.3f ns, lead on the flops' mean %.3f ns" $label \
    [llength $memories] [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories] \
    [expr {$flops - [mean $memories]}]]
  report_slack cts $label
}

# Take the memories' clock pins off the clock, so that the tree balances the
# flops alone
set clock_net [[$block findBTerm $scan_core_clock] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getNet] ne $clock_net} {
      error "cts: [plain_name [$inst getName]]/$name is not on the $scan_core_clock net"
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "cts: [llength $sram_pins] memory clock pins held off the tree"

# Build the trees of both clocks. Liberty's fanout limit of 8 binds the
# clock nets too, so leaf clusters hold 8 sinks at most.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_options [list -buf_list $cts_buffers -sink_clustering_size 8 -sink_clustering_max_diameter 60]

# Add the router's own tree options, where the make include names them
if {[info exists ::env(CTS_HOOK_TCL)]} {
  puts "cts: sourcing $::env(CTS_HOOK_TCL)"
  source $::env(CTS_HOOK_TCL)
}
clock_tree_synthesis {*}$cts_options -root_buf sg13g2_buf_16
puts "cts: flop trees built with [expr {[buffer_count] - $buffers_placed}] cells after [expr {[clock seconds] - $start}] s"

# Time the ports against the tree from here on
set ::clock_tree_built 1
read_sdc $sdc_file

# Give the memories a tree of their own, from a buffer at the clock port
set sram_root_buffer sg13g2_buf_16
set port_box [[lindex [[$block findBTerm $scan_core_clock] getBPins] 0] getBBox]
set sram_root [odb::dbInst_create $block [$db findMaster $sram_root_buffer] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm X] connect $sram_net
foreach iterm $sram_pins {
  $iterm connect $sram_net
}
$sram_root setLocation [$port_box xMin] [expr {[$port_box yMin] - round(4 * $row_height * $dbu)}]
$sram_root setPlacementStatus PLACED
detailed_placement
set sram_options $cts_options
if {[info exists sram_cts_options]} {
  set sram_options $sram_cts_options
}
if {$sram_tree_buffers ne {}} {
  lset sram_options [expr {[lsearch -exact $sram_options -buf_list] + 1}] $sram_tree_buffers
}
clock_tree_synthesis {*}$sram_options -clk_nets [list [$sram_net getName]]
estimate_parasitics -placement

# Delay the memory tree with buffers ahead of its root while it still leads
# the flops' mean arrival by the planned amount, and stop short of the buffer
# that would cut the lead below it. The early clock gives the memories' slow
# read paths their time, and their inputs have several nanoseconds to spare.
# Routing takes up to 0.1 ns off the lead that the placement estimate gives,
# so a buffer that overshoots the aim left the final drop's routed lead at
# 0.25 ns.
set sram_delay_buffer sg13g2_buf_4
set sram_delay_steps 12
set flop_mean [mean [clock_arrivals $scan_core_clock 0]]
set sram_target [expr {$flop_mean - $sram_lead}]
puts [format "cts: flops at %.3f ns on average, memory clock pins aimed at %.3f ns" $flop_mean $sram_target]
set head $sram_root
for {set step 0} {$step < $sram_delay_steps} {incr step} {
  set sram_mean [mean [clock_arrivals $scan_core_clock 1]]
  set head_delay [expr {[late_arrival [$head findITerm X]] - [late_arrival [$head findITerm A]]}]
  puts [format "cts: memory clock pins at %.3f ns on average" $sram_mean]
  if {$sram_mean + $head_delay > $sram_target} {
    break
  }
  set head [insert_buffer -buffer_cell $sram_delay_buffer -load_pins [list [sta::db_to_sta_pin [$head findITerm A]]] \
    -buffer_name sram_clock_delay -net_name sram_clock_delay]
  set head [sta::sta_to_db_inst $head]
  $head setLocation {*}[$sram_root getLocation]
  $head setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
}
set buffers_tree [expr {[buffer_count] - $buffers_placed}]
report_clock_skew
report_tree "before repair"

# Repair setup with a margin for the routes to come, then hold with the
# delay cells freed. Hold into the memories needs 0.1 ns of margin at the
# fast corner.
set cts_setup_margin 0.1
set cts_hold_margin 0.1
set buffers_before [buffer_count]
repair_timing -setup -setup_margin $cts_setup_margin
set buffers_setup [expr {[buffer_count] - $buffers_before}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $hold_cells
set buffers_hold [expr {[buffer_count] - $buffers_before - $buffers_setup}]
detailed_placement
check_placement
estimate_parasitics -placement
puts "cts: repair done after [expr {[clock seconds] - $start}] s"

# Report the trees and timing after repair
report_clock_skew
report_tree "after repair"
puts "cts: cells added by the trees $buffers_tree, setup repair $buffers_setup, hold repair $buffers_hold"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db [file join $build_dir 4_cts.odb]
write_def [file join $build_dir 4_cts.def]
puts "cts: written [file join $build_dir 4_cts.odb] after [expr {[clock seconds] - $start}] s"
