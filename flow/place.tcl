# Placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
set start [clock seconds]

# Read the floorplan with its grid
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db [file join $build_dir 3_pdn.odb]
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max
if {$place_sram_lead ne {}} {
  lead_memory_clocks $place_sram_lead
}

# Place each memory's read capture flops at its output pins, fixed through
# global placement. A read leaves about 0.3 ns for the wire, and the placer
# would draw these flops toward their loads instead.
set block [ord::get_db_block]
set site [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set captured {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]

  # Take the rows nearest the pin edge beyond the halo
  set near {}
  foreach row [$block getRows] {
    set edge [$row getBBox]
    if {[$edge xMax] <= [$box xMin] || [$edge xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_up && [$edge yMin] >= [$box yMax]} {
      lappend near [list [expr {[$edge yMin] - [$box yMax]}] $row]
    } elseif {!$pins_up && [$edge yMax] <= [$box yMin]} {
      lappend near [list [expr {[$box yMin] - [$edge yMax]}] $row]
    }
  }
  set near [lrange [lsort -integer -index 0 $near] 0 [expr {$capture_rows - 1}]]

  # Order the flops by the place of the pin that they capture
  set flops {}
  foreach output [$macro getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in [dict values $scan_twins]} {
        set pin [$output getBBox]
        lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$load getInst]]
      }
    }
  }

  # Put each flop on the nearest free sites under its pin
  set free [lrepeat [llength $near] -1]
  foreach pair [lsort -integer -index 0 $flops] {
    lassign $pair want flop
    set width [[$flop getMaster] getWidth]
    set best {}
    for {set i 0} {$i < [llength $near]} {incr i} {
      lassign [lindex $near $i] gap row
      set edge [$row getBBox]
      set last [expr {[$edge xMin] + ([$edge xMax] - $width - [$edge xMin]) / $site * $site}]
      set x [expr {max(min($want - $width / 2, $last), [lindex $free $i], [$edge xMin])}]
      set x [expr {[$edge xMin] + ($x - [$edge xMin] + $site - 1) / $site * $site}]
      if {$x > $last} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $want) + $gap}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $i $x $row]
      }
    }
    if {$best eq {}} {
      error "place: no room for [$flop getName] at [$macro getName]"
    }
    lassign $best cost i x row
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    lset free $i [expr {$x + $width}]
    lappend captured $flop
  }
}
puts "place: [llength $captured] read capture flops placed at their memories"

# Fix the spare cells among the rows before the logic is placed
if {[info exists spare_grid]} {
  source [file join [file dirname [info script]] spares.tcl]
}

# Place the rest
global_placement -timing_driven -density $place_density

# Drop the density limit of the roll-off room once global placement has kept
# to it. The legalizer takes any such limit as a full blockage and would empty
# the room, output flops included.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
puts "place: global placement and repair done after [expr {[clock seconds] - $start}] s"

# Stitch the chains on the first placement
source [file join [file dirname [info script]] scan_stitch.tcl]

# Put a buffer between every switching port and its logic, scan ports too
buffer_ports

# Buffer scan_en as a tree. Case analysis holds it at 0 in this mode, and repair
# leaves the loads of a constant net alone, so the case is lifted for the repair.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# Legalize, and connect the supply pins of the cells added here
detailed_placement
improve_placement
check_placement
global_connect
puts "place: detailed placement done after [expr {[clock seconds] - $start}] s"

# Report placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_design_area

# Release the capture flops to the later stages
foreach flop $captured {
  $flop setPlacementStatus PLACED
}

write_db [file join $build_dir 4_place.odb]
write_def [file join $build_dir 4_place.def]
puts "place: written [file join $build_dir 4_place.odb] after [expr {[clock seconds] - $start}] s"
