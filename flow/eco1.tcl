# ECO 1 on the final drop's routed layout

source [file join [file dirname [info script]] corners.tcl]
set start [clock seconds]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set ::clock_tree_built 1
read_stage $::env(ECO_START_ODB)
set block [ord::get_db_block]
puts "eco1: read $::env(ECO_START_ODB)"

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

# Apply the netlist changes
global_route -start_incremental
source $::env(ECO_CHANGES)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    lappend added $inst
  }
}
set removed [expr {[dict size $before_cells] - [llength [$block getInsts]] + [llength $added]}]
puts "eco1: [llength $added] cells added and $removed removed"

# Start each new cell at the mean place of the cells that it connects to
# New cells that feed one another take their places in turn, nearest the
# placed cells first.
set unplaced $added
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" && ![[$neighbour getMaster] isBlock]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco1: [llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}

# Draw chains of new cells together: each moves to the mean place of all
# that it connects to, new cells included, a few times over
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && ![[$neighbour getMaster] isBlock]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  }
}

# Legalize the new cells alone, the others held where they stand
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [list [$inst getLocation] [$inst getOrient]] ne [lrange [dict get $before_cells $name] 1 2]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco1: $moved cells of the start moved"
}
puts "eco1: [llength $added] new cells placed, no other cell moved"

# Take up the wires of every net whose pins changed
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set new_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $before_nets [$net getName]]} {
    incr new_nets
  }
}
puts "eco1: $rerouted nets to route again and $new_nets new nets"

# Block the memories' pin strips on Metal2 for the router, as the route stage does
set strip_layer [[ord::get_db_tech] findLayer Metal2]
set strips [macro_pin_strips $block Metal2]
foreach strip $strips {
  odb::dbObstruction_create $block $strip_layer {*}$strip
}
puts "eco1: [llength $strips] memory pin strips blocked on Metal2"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc [file join $report_dir 5_3_eco1_drc.rpt] \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file [file join $report_dir 5_3_eco1_antenna.rpt]]
puts "eco1: $violations routing and $antennas antenna violations after [expr {[clock seconds] - $start}] s"

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement

write_db [file join $build_dir 5_3_fill.odb]
write_def [file join $build_dir 5_3_fill.def]
puts "eco1: written [file join $build_dir 5_3_fill.odb] after [expr {[clock seconds] - $start}] s"

# Time the result on a fresh extraction
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $build_dir 5_3_fill.spef]
read_spef [file join $build_dir 5_3_fill.spef]
report_slack eco1 "after routing"
if {$violations > 0 || $antennas > 0} {
  error "eco1: $violations routing and $antennas antenna violations left"
}
