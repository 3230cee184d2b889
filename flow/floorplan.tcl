# Floorplan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
file mkdir $build_dir

# Read the netlist and its views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc width_of {inst} {
  um [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  um [[$inst getMaster] getHeight]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Sum the cell area by zone, plain flops at the size of their scan twins
foreach zone $zones {
  set zone_area($zone) 0.0
}
dict for {inst zone} [cell_zones $block] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set zone_area($zone) [expr {$zone_area($zone) + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area 0.0
foreach zone $zones {
  set cell_area [expr {$cell_area + $zone_area($zone)}]
}
puts [format "floorplan: standard cells %.0f um2 with scan flops" $cell_area]
foreach zone $zones {
  puts [format "floorplan: netlist zone %-8s %.6f um2" $zone $zone_area($zone)]
}

# Measure the roll-off's cells apart, where the netlist holds them
set rolloff_area_cells 0.0
if {$rolloff_in_netlist} {
  set zone_patterns $zone_of_cell
  set zone_of_cell {}
  foreach pattern $rolloff_cells {
    lappend zone_of_cell $pattern rolloff
  }
  lappend zone_of_cell {*}$zone_patterns
  dict for {inst zone} [cell_zones $block] {
    if {$zone ne "rolloff"} {
      continue
    }
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set rolloff_area_cells [expr {$rolloff_area_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set zone_of_cell $zone_patterns
  puts [format "floorplan: roll-off cells %.0f um2 of the east zone's" $rolloff_area_cells]
}

# Size everything below from the base's netlist, so that both revisions get
# the same macros, zones and pins in the frozen outline
if {$floorplan_zone_areas ne {}} {
  set cell_area 0.0
  foreach zone $zones {
    set zone_area($zone) [dict get $floorplan_zone_areas $zone]
    set cell_area [expr {$cell_area + $zone_area($zone)}]
  }
  puts [format "floorplan: sized from the base's %.0f um2 of standard cells" $cell_area]
}

# Find the macros by master and instance name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc find_macros {role count} {
  lassign [dict get $::macro_roles $role] master pattern index_name
  set found {}
  foreach inst $::macros {
    set name [plain_name [$inst getName]]
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern $name]} {
      continue
    }
    set index 0
    if {$index_name ne {} && ![regexp [format {%s\[([0-9]+)\]} $index_name] $name -> index]} {
      error "floorplan: no $index_name index in macro $name"
    }
    lappend found [list $index $inst]
  }
  set found [lsort -integer -index 0 $found]
  set indexes [lsort -integer -unique [lmap pair $found {lindex $pair 0}]]
  if {[llength $found] != $count || $indexes ne [lmap pair $found {lindex $pair 0}]
      || [lindex $indexes end] != $count - 1} {
    error "floorplan: expected $count $role macros, found [llength $found]"
  }
  return [lmap pair $found {lindex $pair 1}]
}
set windows [find_macros window 1]
set lanes [find_macros lane 4]
set banks [find_macros bank 4]
set phases [find_macros phase 2]
if {[llength $macros] != 11} {
  error "floorplan: expected 11 macros, found [llength $macros]"
}

# Check that every macro has its pins on its bottom edge
foreach inst $macros {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] > 0} {
          error "floorplan: pin [$mterm getName] of [$master getName] is off the bottom edge"
        }
      }
    }
  }
}

set window [lindex $windows 0]
set south_row [list $window [lindex $lanes 0] [lindex $banks 0] [lindex $banks 1]]
set north_row [list [lindex $lanes 3] [lindex $banks 2] [lindex $banks 3]]
set w_sp [width_of $window]
set h_sp [height_of $window]
set w_tp [width_of [lindex $lanes 0]]
set h_tp [height_of [lindex $lanes 0]]

set macro_area 0.0
set halo_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [width_of $inst] * [height_of $inst]}]
  set halo_area [expr {$halo_area + [width_of $inst] * $macro_halo}]
}
set south_length 0.0
foreach inst $south_row {
  set south_length [expr {$south_length + [width_of $inst]}]
}

# Derive the core from macros, pin-edge halos, channels and the cells at the target
set placeable_area [expr {$cell_area / $utilization_target}]
set core_area [expr {$macro_area + $halo_area + $placeable_area}]
for {set pass 0} {$pass < 5} {incr pass} {
  set gap [expr {(sqrt($core_area * $aspect_ratio) - $south_length) / 3.0}]
  set channel_area [expr {5 * $gap * $h_tp}]
  set core_area [expr {$macro_area + $halo_area + $channel_area + $placeable_area}]
}
if {$core_frozen ne {}} {
  lassign $core_frozen core_width core_height
} else {
  set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}
puts [format "floorplan: macros %.0f um2, halos %.0f um2, channels %.0f um2, placeable %.0f um2" \
  $macro_area $halo_area $channel_area $placeable_area]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2)" $core_width $core_height \
  [expr {$core_width * $core_height / 1e6}]]

# Check that the south row fits with its channels
set gap [expr {floor(($core_width - $south_length) / 3.0 / $site_width) * $site_width}]
if {$gap < $channel_min} {
  error [format "floorplan: south row channels %.1f um, under %.1f um" $gap $channel_min]
}

# Lay out the south row flush with the west and east edges, the north row over it
set x 0.0
foreach inst $south_row {
  dict set placement $inst [list $x 0.0 MX]
  set x [expr {$x + ceil([width_of $inst] / $site_width) * $site_width + $gap}]
}
dict set placement [lindex $banks 1] [list [expr {floor(($core_width - $w_tp) / $site_width) * $site_width}] 0.0 MX]
set north_y [expr {$core_height - $h_tp}]
foreach upper $north_row lower [lrange $south_row 1 end] {
  dict set placement $upper [list [lindex [dict get $placement $lower] 0] $north_y R0]
}

# Collect the channels between neighbours in each edge row
set channels {}
foreach row [list $south_row $north_row] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lassign [dict get $placement $left] x1 y1
    set x1 [expr {$x1 + [width_of $left]}]
    set x2 [lindex [dict get $placement $right] 0]
    set depth [expr {max([height_of $left], [height_of $right])}]
    if {$y1 == 0.0} {
      lappend channels [list $x1 0.0 $x2 $depth]
    } else {
      lappend channels [list $x1 [expr {$core_height - $depth}] $x2 $core_height]
    }
  }
}

# Size the roll-off room at the east edge, between the edge rows' halos
set band_bottom [expr {$h_tp + $macro_halo}]
set band_top [expr {$core_height - $h_tp - $macro_halo}]
if {$rolloff_in_netlist} {
  set rolloff_area [expr {$rolloff_area_cells / $rolloff_utilization}]
} else {
  set rolloff_area [expr {$rolloff_share * $cell_area / $rolloff_utilization}]
}
set rolloff_width [snap [expr {$rolloff_area / ($band_top - $band_bottom)}] $site_width]

# Put the phase spine against the roll-off room, both spines on the centre line
set spine_y [snap [expr {$core_height / 2.0}] $row_height]
set phase_x [snap [expr {$core_width - $rolloff_width - $w_sp}] $site_width]

# Keep the spines of a frozen floorplan, with the room east of the phase spine
if {$spine_x_frozen ne {}} {
  set phase_x [lindex $spine_x_frozen 1]
  set rolloff_width [expr {$core_width - $phase_x - $w_sp}]
}
dict set placement [lindex $phases 0] [list $phase_x [expr {$spine_y - $spine_gap / 2.0 - $h_sp}] R0]
dict set placement [lindex $phases 1] [list $phase_x [expr {$spine_y + $spine_gap / 2.0}] MX]

proc blocked_rects {placement} {
  set rects $::channels
  dict for {inst where} $placement {
    lassign $where x y orient
    set x2 [expr {$x + [width_of $inst]}]
    set y2 [expr {$y + [height_of $inst]}]
    if {$orient eq "MX"} {
      set y2 [expr {$y2 + $::macro_halo}]
    } else {
      set y [expr {$y - $::macro_halo}]
    }
    lappend rects [list $x $y $x2 $y2]
  }
  return $rects
}

# Share out the placeable area by the cells of the final drop, roll-off in the
# east: the base's cells and the roll-off's share, or the netlist's own cells
if {$rolloff_in_netlist} {
  foreach zone $zones {
    dict set shares $zone [expr {$zone_area($zone) / $cell_area}]
  }
} else {
  set final_area [expr {$cell_area * (1.0 + $rolloff_share)}]
  foreach zone $zones {
    dict set shares $zone [expr {$zone_area($zone) / $final_area}]
  }
  dict set shares east [expr {($zone_area(east) + $rolloff_share * $cell_area) / $final_area}]
}

# Centre the lane spine in the lanes zone, and size the zones again around it
set lane_x [lindex [dict get $placement [lindex $lanes 0]] 0]
if {$spine_x_frozen ne {}} {
  set lane_x [lindex $spine_x_frozen 0]
}
for {set pass 0} {$pass < 6} {incr pass} {
  dict set placement [lindex $lanes 1] [list $lane_x [expr {$spine_y - $spine_gap / 2.0 - $h_tp}] R0]
  dict set placement [lindex $lanes 2] [list $lane_x [expr {$spine_y + $spine_gap / 2.0}] MX]
  set bounds [zone_bounds [placeable_columns $core_width $core_height [blocked_rects $placement]] $shares]
  lassign [dict get $bounds lanes] lanes_begin lanes_end
  if {$spine_x_frozen ne {}} {
    break
  }
  set lane_x [snap [expr {($lanes_begin + $lanes_end - $w_tp) / 2.0}] $site_width]
}
foreach zone $zones {
  lassign [dict get $bounds $zone] begin end
  puts [format "floorplan: zone %-8s x %7.1f to %7.1f um, %4.1f%% of placeable area, cells %.0f um2" \
    $zone $begin $end [expr {100.0 * [dict get $shares $zone]}] $zone_area($zone)]
}

# Check that each spine sits in its zone with room to cross between them
if {$lane_x < $lanes_begin || $lane_x + $w_tp > $lanes_end} {
  error "floorplan: lane spine leaves the lanes zone"
}
if {$phase_x - $lane_x - $w_tp < $channel_min} {
  error "floorplan: no room between the lane and phase spines"
}

# Make the die, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
foreach layer $track_layers {
  make_tracks $layer \
    -x_offset [expr {fmod($core_margin_x, $track_pitch_x)}] -x_pitch $track_pitch_x \
    -y_offset [expr {fmod($core_margin_y, $track_pitch_y)}] -y_pitch $track_pitch_y
}
make_tracks $grid_top_layer

# Place the macros
dict for {inst where} $placement {
  lassign $where x y orient
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {$core_margin_x + $x}] [expr {$core_margin_y + $y}]]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-36s %-3s at %8.2f %8.2f" [plain_name [$inst getName]] $orient \
    [expr {$core_margin_x + $x}] [expr {$core_margin_y + $y}]]
}

# Keep the pin edges clear, and the rows off the macros' sides, whose Metal1
# the rails would otherwise short
cut_rows -halo_width_x $row_macro_gap -halo_width_y $macro_halo

# Keep the channels clear for routing. Their row pieces go as well, because no
# pair of supply straps reaches into a channel.
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set x1 [expr {$core_margin_x + $x1}]
  set x2 [expr {$core_margin_x + $x2}]
  create_blockage -soft -region [list $x1 [expr {$core_margin_y + $y1}] $x2 [expr {$core_margin_y + $y2}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] >= $x1 - 0.01 && [um [$box xMax]] <= $x2 + 0.01} {
      odb::dbRow_destroy $row
    }
  }
}

# Hold the base's cells thin where the roll-off will go, clear of the rows that
# take the edge memories' capture flops (one more for the cut at the halo)
set capture_depth [expr {($capture_rows + 1) * $row_height}]
if {$rolloff_max_density ne {}} {
  create_blockage -max_density $rolloff_max_density -region [list \
    [expr {$core_margin_x + $core_width - $rolloff_width}] [expr {$core_margin_y + $band_bottom + $capture_depth}] \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $band_top - $capture_depth}]]
}
puts [format "floorplan: roll-off room %.1f um wide, %.0f um2" $rolloff_width \
  [expr {$rolloff_width * ($band_top - $band_bottom)}]]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Constrain the pins to their edges, the register window over the west zone
set north_first [lindex [dict get $placement [lindex $north_row 0]] 0]
set north_second [lindex [dict get $placement [lindex $north_row 1]] 0]
set window_end [expr {$core_margin_x + min([lindex [dict get $bounds west] 1], $north_first)}]
set_io_pin_constraint -pin_names [ports_matching $pins_north_west] -region [format "top:%.2f-%.2f" \
  $pin_corner_keepout $window_end]
set_io_pin_constraint -pin_names [ports_matching $pins_north_centre] -region [format "top:%.2f-%.2f" \
  [expr {$core_margin_x + $north_first + $w_tp}] [expr {$core_margin_x + $north_second}]]

# Bring the samples in beside the window memory, below the centre line
set_io_pin_constraint -pin_names [ports_matching $pins_west] -region [format "left:%.2f-%.2f" \
  [expr {$core_margin_y + $h_sp + $macro_halo}] [expr {$core_margin_y + $spine_y}]]

# Split the depth buses by lane on either side of the phase spine
set lower {}
set upper {}
set east_other {}
foreach name [ports_matching $pins_east] {
  if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit] && $bus in $pins_east_by_lane} {
    if {$bit / $out_lane_width < 2} {
      lappend lower $name
    } else {
      lappend upper $name
    }
  } else {
    lappend east_other $name
  }
}
set_io_pin_constraint -pin_names $lower -region [format "right:%.2f-%.2f" \
  [expr {$core_margin_y + $band_bottom}] [expr {$core_margin_y + $spine_y}]]
set_io_pin_constraint -pin_names $upper -region [format "right:%.2f-%.2f" \
  [expr {$core_margin_y + $spine_y}] [expr {$core_margin_y + $band_top}]]
set_io_pin_constraint -pin_names $east_other -region [format "right:%.2f-%.2f" \
  [expr {$core_margin_y + $band_bottom}] [expr {$core_margin_y + $band_top}]]

# Spread the pins of a pin order made on another die over this one: each
# keeps its edge and its place in the order along that edge. On the west and
# east edges the heights map piecewise linearly between the same landmarks of
# both floorplans (the south row's halo, the spine and the north row's halo),
# snapped to the tracks. A pin that lands closer to the one before than the
# pin spacing (or than in the order's die, if closer there) moves up to keep
# it, and then each pin moves down as far as it must to stay under the next
# landmark and the pin above. North pins keep their x.
proc spread_pins {source written} {
  lassign $::pin_order_die old_width old_height
  set die_width [expr {$::core_width + 2 * $::core_margin_x}]
  set die_height [expr {$::core_height + 2 * $::core_margin_y}]
  if {abs($old_width - $die_width) > 0.001} {
    error "floorplan: pins spread from a die $old_width um wide onto one $die_width um wide"
  }
  set old_core [expr {$old_height - 2 * $::core_margin_y}]
  set old_spine [snap [expr {$old_core / 2.0}] $::row_height]
  set m $::core_margin_y
  set bottom [expr {$::h_tp + $::macro_halo}]
  set from [list 0.0 [expr {$m + $bottom}] [expr {$m + $old_spine}] \
    [expr {$m + $old_core - $::h_tp - $::macro_halo}] $old_height]
  set to [list 0.0 [expr {$m + $bottom}] [expr {$m + $::spine_y}] \
    [expr {$m + $::band_top}] $die_height]
  set pitch $::track_pitch_y

  # Read the order
  set handle [open $source]
  set lines [split [read $handle] \n]
  close $handle
  set pins {}
  foreach line $lines {
    if {![string match "place_pin *" $line]} {
      continue
    }
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
        $line -> name layer x y w h]} {
      error "floorplan: unread line in [file tail $source]: $line"
    }
    if {$x < 1.0} {
      set edge west
    } elseif {$x > $old_width - 1.0} {
      set edge east
    } elseif {$y > $old_height - 1.0} {
      set edge north
    } else {
      error "floorplan: pin $name of [file tail $source] is on no edge that is kept"
    }
    lappend pins [list $edge $y $name $layer $x $w $h]
  }

  set placed {}
  foreach edge {west east} {
    set on_edge [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]]
    set last {}
    set last_old {}
    set spread {}
    foreach pin $on_edge {
      lassign $pin edge y name layer x w h
      set new_y {}
      for {set i 0} {$i < [llength $from] - 1} {incr i} {
        set y1 [lindex $from $i]
        set y2 [lindex $from [expr {$i + 1}]]
        if {$y >= $y1 && $y <= $y2} {
          set t [expr {($y - $y1) / ($y2 - $y1)}]
          set new_y [expr {[lindex $to $i] + $t * ([lindex $to [expr {$i + 1}]] - [lindex $to $i])}]
          break
        }
      }
      set new_y [expr {round($new_y / $pitch) * $pitch}]
      if {$last ne {}} {
        set new_y [expr {max($new_y, $last + min($y - $last_old, $::pin_spacing_tracks * $pitch))}]
      }
      lappend spread [list $name $layer $x $new_y $w $h $y]
      set last $new_y
      set last_old $y
    }

    # Then down from the north: each pin stays a track under the next
    # landmark above it and at the spacing under the pin above it
    set next {}
    for {set i [expr {[llength $spread] - 1}]} {$i >= 0} {incr i -1} {
      lassign [lindex $spread $i] name layer x new_y w h y
      foreach old_mark $from new_mark $to {
        if {$old_mark > $y} {
          set new_y [expr {min($new_y, $new_mark - $pitch)}]
          break
        }
      }
      if {$next ne {}} {
        set new_y [expr {min($new_y, [lindex $next 0] - min([lindex $next 1] - $y, $::pin_spacing_tracks * $pitch))}]
      }
      if {$new_y > $die_height - $::pin_corner_keepout || $new_y < $::pin_corner_keepout} {
        error [format "floorplan: pin %s spread to %.2f um, in a corner keep-out" $name $new_y]
      }
      lset spread $i 3 $new_y
      set next [list $new_y $y]
    }
    foreach pin $spread {
      lappend placed [lrange $pin 0 5]
    }
  }
  foreach pin [lsearch -all -inline -index 0 $pins north] {
    lassign $pin edge y name layer x w h
    lappend placed [list $name $layer $x [expr {$die_height - ($old_height - $y)}] $w $h]
  }

  set handle [open $written w]
  puts $handle "# Pins of [file tail $source] spread over a die of [format %.2f $die_width] x [format %.2f $die_height] um"
  puts $handle "# Written by flow/floorplan.tcl; the order along each edge is the source's."
  puts $handle ""
  foreach pin [lsort -index 0 $placed] {
    lassign $pin name layer x y w h
    set command [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%s %s}" $name $layer $x $y $w $h]
    puts $handle $command
    eval $command
  }
  close $handle
}

# Place the pins, none on the south edge. Once the order is frozen, every
# revision takes the base's pins from the file, because place_pins orders
# them by the netlist in hand.
if {$pin_order_file ne {} && $pin_spread} {
  spread_pins $pin_order_file [file join $build_dir pin_order.tcl]
  puts "floorplan: pins of [file tail $pin_order_file] spread over the die"
} elseif {$pin_order_file ne {}} {
  source $pin_order_file
  puts "floorplan: pins placed from [file tail $pin_order_file]"
} else {
  place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
    -corner_avoidance $pin_corner_keepout \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -exclude bottom:*
}

write_db [file join $build_dir 1_floorplan.odb]
write_def [file join $build_dir 1_floorplan.def]
puts "floorplan: written [file join $build_dir 1_floorplan.odb]"
