# ECO 2 connections on the speed grade's routed layout

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco2_common.tcl]
set start [clock seconds]
set eco_dir [file join $build_dir eco2]
file mkdir $eco_dir

set ::clock_tree_built 1
read_stage $::env(ECO2_START_ODB)
set block [ord::get_db_block]
puts "eco2: read $::env(ECO2_START_ODB)"

# Note each cell's master and place, fill included, and each net's pins
set cells_before [cell_list $block]
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Read the used spares and the connections
set handle [open $::env(ECO2_SPARES)]
set used_spares {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne {} && ![string match "#*" $line]} {
    lappend used_spares $line
  }
}
close $handle
source $::env(ECO2_CONNECTIONS)
puts "eco2: [llength $used_spares] spare cells listed, [expr {[llength $eco2_connections] / 3}] connections"

# Every spare that a connection names must be listed, and every listed
# spare must be connected
set connected_spares {}
foreach {inst_name pin net_name} $eco2_connections {
  if {[string match spare_* $inst_name] && $inst_name ni $connected_spares} {
    lappend connected_spares $inst_name
  }
}
foreach name $connected_spares {
  if {$name ni $used_spares} {
    error "eco2: $name is connected but not listed as used"
  }
}
foreach name $used_spares {
  if {$name ni $connected_spares} {
    error "eco2: $name is listed as used but not connected"
  }
}

# Join each pin to its net
set new_nets {}
foreach {inst_name pin net_name} $eco2_connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $net_name]} {
      error "eco2: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend new_nets $net_name
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
puts "eco2: [llength $new_nets] new nets"

# Stop on any change of a cell
set cells_after [cell_list $block]
if {$cells_after ne $cells_before} {
  error "eco2: the cells changed"
}
puts "eco2: [llength $cells_after] cells, each with its master and place"

# Stop on a driven net left with two drivers or a pin left without a net
foreach net [$block getNets] {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    error "eco2: net [$net getName] has $drivers drivers"
  }
}
foreach name $used_spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco2: $name/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# Take up the wires of every net whose pins changed, unless they reach above
# the change's layers. Such a net may only gain pins: its wires stay, and the
# router joins the new pins to its driver.
regexp {(\d)$} $eco_layer_max -> eco_top
set eco_nets {}
set taps {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  if {[dict exists $pins_before $name] && [top_metal $net] > $eco_top} {
    set old_pins [dict get $pins_before $name]
    set new_iterms {}
    foreach iterm [$net getITerms] {
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$pin_name ni $old_pins} {
        lappend new_iterms $iterm
      }
    }
    if {[llength [$net getITerms]] - [llength $new_iterms] != [llength $old_pins]} {
      error "eco2: net $name reaches Metal[top_metal $net] and loses pins"
    }

    # Branch from the driver, whose output pin leaves room beside the old via
    set anchor [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$anchor eq {}} {
      error "eco2: net $name has no driver to branch from"
    }
    set nearest 0
    foreach iterm $new_iterms {
      lassign [[$iterm getInst] getLocation] x y
      lassign [[$anchor getInst] getLocation] anchor_x anchor_y
      set nearest [expr {max($nearest, abs($x - $anchor_x) + abs($y - $anchor_y))}]
    }
    set line [list $name [[$anchor getInst] getName] [[$anchor getMTerm] getName]]
    foreach iterm $new_iterms {
      lappend line [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
    lappend taps $line
    puts [format "eco2: net %s keeps its wires to Metal%d, branch from its driver %s/%s, %.0f um to its farthest new pin" \
      $name [top_metal $net] [lindex $line 1] [lindex $line 2] [expr {$nearest / 1000.0}]]
    continue
  }
  lappend eco_nets $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set eco_nets [lsort $eco_nets]
puts "eco2: [llength $eco_nets] nets to route: $eco_nets"
puts "eco2: [llength $taps] nets to branch: [lmap tap $taps {lindex $tap 0}]"

# Write the patched layout and the nets that the router takes
set handle [open [file join $eco_dir nets.txt] w]
puts $handle [join $eco_nets \n]
close $handle
set handle [open [file join $eco_dir taps.txt] w]
puts $handle [join [lmap tap $taps { join $tap " " }] \n]
close $handle
set handle [open [file join $eco_dir cells.txt] w]
puts $handle [join $cells_before \n]
close $handle
write_db [file join $build_dir 5_3_eco2_edit.odb]
write_def [file join $build_dir 5_3_eco2_edit.def]

# Time the edit on the placement, before any wire is drawn
estimate_parasitics -placement
report_slack eco2 "connected, placement estimate"
report_checks -path_delay max -through [get_nets {eco2_*}] -format end -group_path_count 10
puts "eco2: done after [expr {[clock seconds] - $start}] s"
