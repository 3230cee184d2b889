# ECO 2 routing, every other net held

# The router moves neighbours and clock trunks of the nets that it routes,
# whatever their wire type. Here it runs in a scratch session from the
# patched DEF, in which every net but the ECO's is special and its wires
# are special wires, so it can route the ECO's nets alone. Their wiring is
# then spliced into the patched DEF.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco2_common.tcl]
set start [clock seconds]
set eco_dir [file join $build_dir eco2]
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def [file join $build_dir 5_3_eco2_edit.def]
set block [ord::get_db_block]
puts "eco2 route: read [file join $build_dir 5_3_eco2_edit.def]"

# Read the ECO's nets to route, and the branches of the nets that keep
# their wires
set handle [open [file join $eco_dir nets.txt]]
set eco_nets {}
foreach name [split [string trim [read $handle]] \n] {
  dict set eco_nets $name 1
}
close $handle
set handle [open [file join $eco_dir taps.txt]]
set taps [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
close $handle

# Move each branch's pins, the old pin nearest the new ones and the new
# ones, onto a net of its own. The net that keeps its wires is held with
# the rest, so the branch's pin on it reads as a short with those wires.
set anchors {}
foreach line $taps {
  set tap [split $line " "]
  set name [lindex $tap 0]
  set branch [odb::dbNet_create $block eco2_branch_$name]
  $branch setSigType SIGNAL
  foreach {inst_name pin} [lrange $tap 1 end] {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $name} {
      error "eco2 route: $inst_name/$pin is not on $name"
    }
    $iterm disconnect
    $iterm connect $branch
  }
  dict set eco_nets eco2_branch_$name 1
  dict set anchors $name [list eco2_branch_$name [lindex $tap 1]]
}

# Hold every other net: its wires become special wires of the same shapes
set held 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "eco2 route: $held nets held with $held_shapes shapes, [dict size $eco_nets] to route, after [expr {[clock seconds] - $start}] s"

# Stop if a net to route is missing or special
dict for {name flag} $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco2 route: net $name is missing or special"
  }
}

# Block the memories' pin strips on Metal2, as the route stage does
set strip_layer [[ord::get_db_tech] findLayer Metal2]
foreach strip [macro_pin_strips $block Metal2] {
  odb::dbObstruction_create $block $strip_layer {*}$strip
}

# Route the ECO's nets within the change's layers
set_routing_layers -signal $eco_layer_min-$eco_layer_max
global_route -verbose
detailed_route -output_drc [file join $report_dir 5_3_eco2_drc.rpt] \
  -bottom_routing_layer $eco_layer_min -top_routing_layer $eco_layer_max -verbose 1
set antennas [check_antennas -report_file [file join $report_dir 5_3_eco2_antenna.rpt]]

# Count the router's markers, less those where a branch meets the held
# wires of its own net at its old pin: there the two are one net
set violations 0
set excused 0
set text {}
if {[file exists [file join $report_dir 5_3_eco2_drc.rpt]]} {
  set handle [open [file join $report_dir 5_3_eco2_drc.rpt]]
  set text [read $handle]
  close $handle
}
foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  set nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
  set ok 0
  dict for {name anchor} $anchors {
    lassign $anchor branch inst_name
    set box [[$block findInst $inst_name] getBBox]
    set inside [expr {$x1 * 1000 >= [$box xMin] && $x2 * 1000 <= [$box xMax] && $y1 * 1000 >= [$box yMin] && $y2 * 1000 <= [$box yMax]}]
    if {$inside && [llength $nets] > 0 && [llength [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $nets net:$name] net:$branch]] == 0} {
      set ok 1
    }
  }
  if {$ok} {
    incr excused
  } else {
    incr violations
    puts "eco2 route: marker $sources at $x1 $y1 $x2 $y2"
  }
}
if {$excused + $violations != [drt::detailed_route_num_drvs]} {
  error "eco2 route: read [expr {$excused + $violations}] markers of [drt::detailed_route_num_drvs] in the report"
}
puts "eco2 route: $violations routing markers, $excused where a branch meets its own net, and $antennas antenna violations after [expr {[clock seconds] - $start}] s"

# Report the wire of each routed net by layer
foreach name [dict keys $eco_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    puts [format "eco2 route: %-32s no wire" $name]
    continue
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    dict incr layers $layer
  }
  puts [format "eco2 route: %-32s %7.1f um  %s" $name [expr {[$wire getLength] / 1000.0}] $layers]
}

# Drop the held wires, which DEF cannot always write as special wires, and
# write the ECO's routes, then stop on a violation
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
write_def [file join $build_dir 5_3_eco2_route.def]
if {$violations > 0 || $antennas > 0} {
  error "eco2 route: $violations routing and $antennas antenna violations"
}
puts "eco2 route: done after [expr {[clock seconds] - $start}] s"
