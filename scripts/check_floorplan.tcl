# Floorplan and scan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]

set def_file [file join $build_dir 4_place.def]
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "check_floorplan: pass  $name: $detail"
  } else {
    incr ::failed
    puts "check_floorplan: MISS  $name: $detail"
  }
}

proc figure {name value} {
  puts "check_floorplan: figure $name = $value"
}

# Read the layout
puts "check_floorplan: reading $def_file"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {$w > 0 && $h > 0 ? $w * $h : 0.0}
}

proc level {layer_name} {
  [$::tech findLayer $layer_name] getRoutingLevel
}

# Read the limits file's routing layers
proc limit_value {section key} {
  set current {}
  set file [open $::limits_file]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    set line [string trim [regsub {#.*$} $line {}]]
    if {[regexp {^\[\[?([^\]]+)\]?\]$} $line -> current]} {
      continue
    }
    if {$current eq $section && [regexp "^$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> value]} {
      return $value
    }
  }
  error "check_floorplan: no $key under \[$section\] in $::limits_file"
}
set top_layer [limit_value routing top_layer]
set top_supply_layer [limit_value routing top_supply_layer]

# Take the core from the die and the margins, since a DEF holds no core
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set core_x1 [expr {$die_x1 + $core_margin_x}]
set core_y1 [expr {$die_y1 + $core_margin_y}]
set core_x2 [expr {$die_x2 - $core_margin_x}]
set core_y2 [expr {$die_y2 - $core_margin_y}]
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set core_box [list $core_x1 $core_y1 $core_x2 $core_y2]

# Sort the instances, plain flops counted at the size of their scan twins
set macros {}
set cells {}
set cell_area 0.0
set unplaced 0
set plain_flops 0
set spares {}
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[matches_any [$master getName] $filler_cells]} {
    continue
  }
  lappend cells $inst
  if {[dict exists $scan_twins [$master getName]]} {
    incr plain_flops
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  dict set cell_size $inst [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + [dict get $cell_size $inst]}]
  if {[info exists spare_prefix] && [string match "$spare_prefix*" [$inst getName]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + [dict get $cell_size $inst]}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set placed [expr {$unplaced == 0}]
set stage [expr {$placed ? "placed" : "entry"}]
figure stage $stage
figure standard_cells [llength $cells]
figure cell_area_um2 [format %.0f $cell_area]
figure core_um [format "%.2f x %.2f" $core_width $core_height]

# Find each macro's pin edge and the halo in front of it
proc pin_edge {inst} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
    if {$py1 - $y1 < 1.0} {
      dict incr edges bottom
    } elseif {$y2 - $py2 < 1.0} {
      dict incr edges top
    } elseif {$px1 - $x1 < 1.0} {
      dict incr edges left
    } elseif {$x2 - $px2 < 1.0} {
      dict incr edges right
    } else {
      dict incr edges inside
    }
  }
  expr {[dict size $edges] == 1 ? [lindex [dict keys $edges] 0] : "mixed"}
}

proc halo_box {inst edge depth} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  switch $edge {
    bottom { list $x1 [expr {$y1 - $depth}] $x2 $y1 }
    top { list $x1 $y2 $x2 [expr {$y2 + $depth}] }
    default { list $x1 $y1 $x1 $y1 }
  }
}

proc beyond_box {inst edge depth} {
  lassign [halo_box $inst $edge $::macro_halo] x1 y1 x2 y2
  switch $edge {
    bottom { list $x1 [expr {$y1 - $depth}] $x2 $y1 }
    top { list $x1 $y2 $x2 [expr {$y2 + $depth}] }
    default { list $x1 $y1 $x1 $y1 }
  }
}

set rows [lmap row [$block getRows] {box_um [$row getBBox]}]
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_um [$blockage getBBox]]
  }
}

proc rows_in {box} {
  set area 0.0
  foreach row $::rows {
    set area [expr {$area + [overlap $row $box]}]
  }
  return $area
}

# Hold each macro to its orientation, pin edge and keep-out
set macro_area 0.0
set halo_area 0.0
set blocked $soft
set bands {}
foreach inst $macros {
  set name [plain_name [$inst getName]]
  set box [box_um [$inst getBBox]]
  set macro_area [expr {$macro_area + [overlap $box $box]}]
  set orient [$inst getOrient]
  set edge [pin_edge $inst]
  set band [halo_box $inst $edge $macro_halo]
  set halo_area [expr {$halo_area + [overlap $band $band]}]
  lappend blocked [list [lindex $box 0] [expr {min([lindex $box 1], [lindex $band 1])}] \
    [lindex $box 2] [expr {max([lindex $box 3], [lindex $band 3])}]]
  lappend bands $band
  set others 0.0
  foreach other $macros {
    if {$other ne $inst} {
      set others [expr {$others + [overlap $band [box_um [$other getBBox]]]}]
    }
  }
  set inside [expr {[overlap $band $core_box] / max([overlap $band $band], 1e-9)}]
  set beyond [beyond_box $inst $edge [expr {5 * $row_height}]]
  set logic [expr {[rows_in $beyond] / max([overlap $beyond $beyond], 1e-9)}]
  verdict "macro $name" \
    [expr {$orient in {R0 MX} && $edge in {top bottom} && $inside > 0.99
      && [rows_in $band] < 1.0 && $others < 1.0 && $logic > 0.5}] \
    [format "%s, pins %s, %.0f um halo %.0f%% in the core with %.1f um2 of rows and %.1f um2 of macros, rows beyond %.0f%%" \
      $orient $edge $macro_halo [expr {100.0 * $inside}] [rows_in $band] $others [expr {100.0 * $logic}]]
}

# Hold the channels between neighbouring macros to their width and blockage
foreach left $macros {
  foreach right $macros {
    lassign [box_um [$left getBBox]] lx1 ly1 lx2 ly2
    lassign [box_um [$right getBBox]] rx1 ry1 rx2 ry2
    set gap [expr {$rx1 - $lx2}]
    set y1 [expr {max($ly1, $ry1)}]
    set y2 [expr {min($ly2, $ry2)}]
    if {$left eq $right || $gap < 0 || $gap > 3 * $macro_halo || $y2 - $y1 < 1.0} {
      continue
    }
    set channel [list $lx2 $y1 $rx1 $y2]
    set covered 0.0
    foreach box $soft {
      set covered [expr {$covered + [overlap $box $channel]}]
    }
    set cover [expr {$covered / max([overlap $channel $channel], 1e-9)}]
    verdict "channel [plain_name [$left getName]] to [plain_name [$right getName]]" \
      [expr {$gap >= $channel_min && $cover >= $channel_cover_min}] \
      [format "%.1f um wide (least %.1f), %.0f%% under a soft blockage" $gap $channel_min [expr {100.0 * $cover}]]
  }
}

# Check that no cell stands in a keep-out
if {$placed} {
  set intruders 0
  foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach band $bands {
      if {[overlap $box $band] > 0.0} {
        incr intruders
        break
      }
    }
  }
  verdict "keep-outs" [expr {$intruders == 0}] "$intruders cells in the halos"
}

# Measure utilization over the core less macros, halos and channel blockages
set row_area 0.0
set soft_area 0.0
foreach row $rows {
  set row_area [expr {$row_area + [overlap $row $row]}]
  foreach box $soft {
    set soft_area [expr {$soft_area + [overlap $row $box]}]
  }
}
set placeable [expr {$row_area - $soft_area}]
set utilization [expr {$cell_area / $placeable}]
set channel_area 0.0
foreach box $soft {
  set channel_area [expr {$channel_area + [overlap $box $box]}]
}
figure macro_area_um2 [format %.0f $macro_area]
figure halo_area_um2 [format %.0f $halo_area]
figure channel_area_um2 [format %.0f $channel_area]
figure placeable_area_um2 [format %.0f $placeable]
figure utilization_pct [format %.2f [expr {100.0 * $utilization}]]
if {$placed} {
  verdict utilization [expr {$utilization <= $utilization_max_placed}] \
    [format "%.1f%% placed, limit %.1f%%" [expr {100.0 * $utilization}] [expr {100.0 * $utilization_max_placed}]]
} else {
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% entering placement, target %.1f%% within %.1f" [expr {100.0 * $utilization}] \
      [expr {100.0 * $utilization_target}] [expr {100.0 * $utilization_tolerance}]]
}

# Derive the outline again and compare
set derived [expr {$macro_area + $halo_area + $channel_area + $cell_area / $utilization_target}]
set aspect [expr {$core_width / $core_height}]
figure aspect_ratio [format %.3f $aspect]
verdict "aspect ratio" [expr {abs($aspect - $aspect_ratio) <= $aspect_ratio_tolerance}] \
  [format "%.3f, target %g within %g" $aspect $aspect_ratio $aspect_ratio_tolerance]
if {$core_frozen ne {}} {
  lassign $core_frozen frozen_width frozen_height
  verdict outline [expr {abs($core_width - $frozen_width) < 0.01 && abs($core_height - $frozen_height) < 0.01}] \
    "core held at the frozen $frozen_width x $frozen_height um"
} elseif {!$placed} {
  set error [expr {$core_width * $core_height / $derived - 1.0}]
  verdict outline [expr {abs($error) <= $outline_tolerance}] \
    [format "core %.0f um2 against %.0f um2 from macros, halos, channels and cells at %.0f%% (%+.1f%%)" \
      [expr {$core_width * $core_height}] $derived [expr {100.0 * $utilization_target}] [expr {100.0 * $error}]]
}

# Size the zones from the logic's shares and measure each. Spare cells have
# no logic to follow, so they count in the zone where they stand.
set zone_of [cell_zones $block]
foreach zone $zones {
  dict set zone_cells $zone 0.0
  dict set zone_placed $zone 0.0
}
set logic_area [expr {$cell_area - $spare_area}]
foreach inst $spares {
  dict unset zone_of $inst
}
dict for {inst zone} $zone_of {
  if {[dict exists $cell_size $inst]} {
    dict set zone_cells $zone [expr {[dict get $zone_cells $zone] + [dict get $cell_size $inst]}]
  }
}
if {$rolloff_in_netlist} {
  foreach zone $zones {
    dict set shares $zone [expr {[dict get $zone_cells $zone] / $logic_area}]
  }
} else {
  set final_area [expr {$logic_area * (1.0 + $rolloff_share)}]
  foreach zone $zones {
    dict set shares $zone [expr {[dict get $zone_cells $zone] / $final_area}]
  }
  dict set shares east [expr {([dict get $zone_cells east] + $rolloff_share * $logic_area) / $final_area}]
}
set relative [lmap box $blocked {
  lassign $box x1 y1 x2 y2
  list [expr {$x1 - $core_x1}] [expr {$y1 - $core_y1}] [expr {$x2 - $core_x1}] [expr {$y2 - $core_y1}]
}]
set columns [placeable_columns $core_width $core_height $relative]
set bounds [zone_bounds $columns $shares]
foreach inst [expr {$placed ? $cells : $spares}] {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2.0 - $core_x1}]
  foreach zone $zones {
    if {$x < [lindex [dict get $bounds $zone] 1] || $zone eq [lindex $zones end]} {
      dict set zone_placed $zone [expr {[dict get $zone_placed $zone] + [dict get $cell_size $inst]}]
      break
    }
  }
}
foreach zone $zones {
  set zone_limit [expr {$placed ? $zone_utilization_max_placed : $zone_utilization_max_entry}]
  if {[dict exists $zone_utilization_ceilings $zone]} {
    lassign [dict get $zone_utilization_ceilings $zone] entry_ceiling placed_ceiling
    set zone_limit [expr {$placed ? $placed_ceiling : $entry_ceiling}]
  }
  lassign [dict get $bounds $zone] begin end
  set area [columns_area_between $columns $begin $end]
  set load [expr {[dict get $zone_placed $zone] + ($placed ? 0.0 : [dict get $zone_cells $zone])}]
  set local [expr {$load / max($area, 1e-9)}]
  figure "zone_${zone}_utilization_pct" [format %.1f [expr {100.0 * $local}]]
  verdict "zone $zone" [expr {$local <= $zone_limit}] \
    [format "x %.0f to %.0f um, %.1f%% of placeable area, %.1f%% used %s, limit %.1f%%" \
      $begin $end [expr {100.0 * $area / [columns_area_between $columns -1e9 1e9]}] [expr {100.0 * $local}] \
      [expr {$placed ? "by placement" : "by the cells' logic"}] [expr {100.0 * $zone_limit}]]
}

# Hold the pins to their edges
set north_row {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {$core_y2 - $y2 < 1.0} {
    lappend north_row [list $x1 $x2]
  }
}
set north_row [lsort -real -index 0 $north_row]
set window_end [lindex $north_row 0 0]
set centre_begin [lindex $north_row 0 1]
set centre_end [lindex $north_row 1 0]

# Find the east spine, where two macros stand back to back across the gap
set spine_x -1.0
set spine_y 0.0
foreach lower $macros {
  foreach upper $macros {
    lassign [box_um [$lower getBBox]] lx1 ly1 lx2 ly2
    lassign [box_um [$upper getBBox]] ux1 uy1 ux2 uy2
    set gap [expr {$uy1 - $ly2}]
    if {$lower ne $upper && $gap > -0.01 && $gap < $spine_gap + 0.01 && abs($lx1 - $ux1) < 0.01 && $lx1 > $spine_x} {
      set spine_x $lx1
      set spine_y [expr {($ly2 + $uy1) / 2.0}]
    }
  }
}
set misplaced {}
set pin_count 0
set south_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
  set edge inside
  if {$y1 - $die_y1 < 0.01} {
    set edge south
  } elseif {$die_y2 - $y2 < 0.01} {
    set edge north
  } elseif {$x1 - $die_x1 < 0.01} {
    set edge west
  } elseif {$die_x2 - $x2 < 0.01} {
    set edge east
  }
  if {$edge eq "south"} {
    incr south_count
  }
  set x [expr {($x1 + $x2) / 2.0}]
  set wanted {}
  if {[matches_any $name $pins_west]} {
    set ok [expr {$edge eq "west"}]
    set wanted west
  } elseif {[matches_any $name $pins_east]} {
    set ok [expr {$edge eq "east"}]
    set wanted east
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit] && $bus in $pins_east_by_lane} {
      set lower [expr {$bit / $out_lane_width < 2}]
      set ok [expr {$ok && ($lower ? $y2 <= $spine_y : $y1 >= $spine_y)}]
      set wanted [format "east %s the spine at %.2f" [expr {$lower ? "below" : "above"}] $spine_y]
    }
  } elseif {[matches_any $name $pins_north_west]} {
    set ok [expr {$edge eq "north" && $x < $window_end}]
    set wanted "north west of $window_end"
  } elseif {[matches_any $name $pins_north_centre]} {
    set ok [expr {$edge eq "north" && $x > $centre_begin && $x < $centre_end}]
    set wanted "north between $centre_begin and $centre_end"
  } else {
    set ok [expr {$edge ni {south inside}}]
    set wanted "any edge but the south"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [level $top_layer]} {
        set ok 0
        set wanted "$wanted, at most $top_layer"
      }
    }
  }
  if {!$ok} {
    lappend misplaced [format "%s on %s at %.2f %.2f, wanted %s" $name $edge $x1 $y1 $wanted]
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  "[expr {$pin_count - [llength $misplaced]}] of $pin_count on their edges, $south_count on the south edge"
foreach line [lrange $misplaced 0 9] {
  puts "check_floorplan:   $line"
}

# Hold the layers to the limits
verdict "signal layers" [expr {$signal_layer_max eq $top_layer && [level $signal_layer_min] >= 1}] \
  "$signal_layer_min to $signal_layer_max in the settings, $top_layer in the limits"
verdict "grid layers" [expr {$grid_top_layer eq $top_supply_layer && $strap_layer_ver eq $top_supply_layer
    && [level $strap_layer_hor] <= [level $top_supply_layer]}] \
  "straps on $strap_layer_hor and $strap_layer_ver in the settings, $top_supply_layer in the limits"
set supply_top 0
set supply_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_shapes
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
    }
  }
}
if {$supply_shapes > 0} {
  set supply_pins_ok 1
  foreach name [list $power_net $ground_net] {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          set supply_pins_ok 0
        }
      }
    }
  }
  verdict "grid" [expr {$supply_top == [level $top_supply_layer] && $supply_pins_ok}] \
    "$supply_shapes shapes up to [[$tech findRoutingLayer $supply_top] getName], supply pins on $top_supply_layer only"
}
set routed_top 0
set file [open $def_file]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
      set routed_top [expr {max($routed_top, [level $layer])}]
    }
  }
}
close $file
verdict "signal wires" [expr {$routed_top <= [level $top_layer]}] \
  [expr {$routed_top ? "up to [[$tech findRoutingLayer $routed_top] getName]" : "none routed yet"}]

# Trace the scan chains
verdict "scan flops" [expr {$plain_flops == 0 || !$placed}] "$plain_flops flops without scan"
set domain {}
set register_flops [scan_flops_of $scan_register_clock domain]
set core_flops [scan_flops_of $scan_core_clock domain]
set stitched 0
foreach inst [concat $register_flops $core_flops] {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}

# Hold repair may put delay cells into a routed layout's chains
set scan_path_cells [concat $buffer_cells sg13g2_dlygate4sd*]

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set through_gate [expr {[string match "${::scan_out_port}_gate_*" [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {$through_gate || [matches_any [[$inst getMaster] getName] $::scan_path_cells]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$stitched == 0 && !$placed} {
  puts "check_floorplan: note  scan chains: not stitched before placement"
} else {
  set in_chain {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set chain {}
    set ending "no scan input"
    set port [$block findBTerm "$scan_in_port\[$k\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    while {$net ne "NULL"} {
      set found [scan_loads $net]
      if {[llength $found] != 1} {
        set ending "branches to [llength $found] scan inputs"
        break
      }
      set load [lindex $found 0]
      if {[string match "*dbBTerm" $load]} {
        set ending [expr {[$load getName] eq "$scan_out_port\[$k\]" ? "ok" : "ends on [$load getName]"}]
        break
      }
      set inst [$load getInst]
      if {[dict exists $in_chain $inst]} {
        set ending "meets [plain_name [$inst getName]] twice"
        break
      }
      dict set in_chain $inst $k
      lappend chain $inst
      set net [[$inst findITerm Q] getNet]
    }
    set clocks [lsort -unique [lmap inst $chain {expr {[dict exists $domain $inst] ? [dict get $domain $inst] : "none"}}]]
    set wanted [expr {$k == 0 ? $scan_register_clock : $scan_core_clock}]
    set last [lindex $chain end]
    set first_stage_end [expr {$last ne {} && [dict exists $domain $last] && [first_stage $last $domain]}]
    verdict "scan chain $k" [expr {$ending eq "ok" && $clocks eq $wanted && !$first_stage_end}] \
      [format "%d flops on %s, %s%s" [llength $chain] [join $clocks ,] \
        [expr {$ending eq "ok" ? "from $scan_in_port\[$k\] to $scan_out_port\[$k\]" : $ending}] \
        [expr {$first_stage_end ? ", ends on a first synchronizer stage" : ""}]]
  }
  set total [expr {[llength $register_flops] + [llength $core_flops]}]
  verdict "scan coverage" [expr {[dict size $in_chain] == $total && $total > 0}] \
    "[dict size $in_chain] of $total scan flops in $scan_chains chains"

  # Check that scan_en reaches every scan enable through a buffer tree
  set enables 0
  set widest 0
  set nets [list [[$block findBTerm $scan_enable_port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $domain $inst]} {
        incr enables
      } elseif {[matches_any [[$inst getMaster] getName] $buffer_cells]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  verdict "scan enable" [expr {$enables == $total && $widest <= $scan_enable_fanout_max}] \
    "reaches $enables of $total scan enables, widest net $widest loads (limit $scan_enable_fanout_max)"
}

# Loads of a scan output that are neither a scan input, a scan port nor a
# buffer that leads to those alone
proc chain_only_loads {net} {
  set others {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD"} {
      continue
    }
    if {[matches_any [[$inst getMaster] getName] {sg13g2_buf_* sg13g2_dlygate*}]} {
      set out [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
      if {$out ne {} && [$out getNet] ne "NULL"} {
        lappend others {*}[chain_only_loads [$out getNet]]
        continue
      }
    }
    lappend others "[plain_name [$inst getName]]/[[$load getMTerm] getName]"
  }
  return $others
}

# Check the spare cells: the clusters, their ties and open outputs, their
# flops on the core chains, and their reach over the placed cells
if {[info exists spare_grid] && !$placed && [llength $spares] == 0} {
  puts "check_floorplan: note  spare cells: placed with the logic"
} elseif {[info exists spare_grid]} {
  set cluster_boxes {}
  set cluster_cells {}
  set fixed 0
  set loose {}
  set driving {}
  set spare_flops {}
  set tie_nets {}

  # Read the spares that a metal-only change lists as used
  set used_spares {}
  if {[info exists ::env(CHECK_USED_SPARES)]} {
    set handle [open $::env(CHECK_USED_SPARES)]
    foreach line [split [read $handle] \n] {
      set line [string trim $line]
      if {$line ne {} && ![string match "#*" $line]} {
        dict set used_spares $line 0
      }
    }
    close $handle
  }
  set unused_listed {}
  foreach inst $spares {
    if {![regexp "^$spare_prefix\\d+" [$inst getName] cluster]} {
      lappend loose "[$inst getName] in no cluster"
      continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {[dict exists $cluster_boxes $cluster]} {
      lassign [dict get $cluster_boxes $cluster] bx1 by1 bx2 by2
      set x1 [expr {min($x1, $bx1)}]
      set y1 [expr {min($y1, $by1)}]
      set x2 [expr {max($x2, $bx2)}]
      set y2 [expr {max($y2, $by2)}]
    }
    dict set cluster_boxes $cluster [list $x1 $y1 $x2 $y2]
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
      incr fixed
    }
    set master [[$inst getMaster] getName]
    if {[matches_any $master $tie_cells]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend tie_nets [$iterm getNet]
        }
      }
      continue
    }
    dict incr cluster_cells $cluster
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend spare_flops $inst
    }
    set inst_loose {}
    set inst_driving {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} {
          continue
        }

        # A flop's output may feed the chain alone, through buffers too
        set loads 0
        if {$pin eq "Q"} {
          set loads [llength [chain_only_loads $net]]
        } else {
          foreach load [$net getITerms] {
            if {$load ne $iterm} {
              incr loads
            }
          }
          incr loads [llength [$net getBTerms]]
        }
        if {$loads > 0} {
          lappend inst_driving "[plain_name [$inst getName]]/$pin"
        }
      } elseif {[$iterm isInputSignal] && $pin ni {CLK SCE SCD}} {
        set source [expr {$net eq "NULL" ? {} : [driver_of $net]}]
        if {$source eq {} || ![matches_any [[$source getMaster] getName] $tie_cells]} {
          lappend inst_loose "[plain_name [$inst getName]]/$pin untied"
        }
      }
    }

    # A listed spare must be in use, and is excused from the ties
    set name [plain_name [$inst getName]]
    if {[dict exists $used_spares $name]} {
      dict set used_spares $name 1
      if {[llength $inst_loose] == 0 && [llength $inst_driving] == 0} {
        lappend unused_listed $name
      }
    } else {
      lappend loose {*}$inst_loose
      lappend driving {*}$inst_driving
    }
  }
  set unknown_listed [dict keys [dict filter $used_spares value 0]]
  set widest_tie 0
  foreach net $tie_nets {
    set widest_tie [expr {max($widest_tie, [llength [$net getITerms]] - 1)}]
  }
  set sizes [lsort -unique [dict values $cluster_cells]]
  figure spare_clusters [dict size $cluster_boxes]
  figure spare_cells [llength $spares]
  figure spare_area_um2 [format %.0f $spare_area]
  verdict "spare clusters" [expr {[dict size $cluster_boxes] == [tcl::mathop::* {*}$spare_grid] && [llength $sizes] == 1
      && $fixed == [llength $spares]}] \
    [format "%d clusters of %s spare cells, %d cells with ties, %.0f um2, %d fixed" [dict size $cluster_boxes] \
      [join $sizes /] [llength $spares] $spare_area $fixed]
  verdict "spare ties" [expr {[llength $loose] == 0 && [llength $driving] == 0 && $widest_tie <= $spare_tie_fanout}] \
    [format "%d inputs untied, %d outputs driving logic, widest tie net %d loads (limit %d)" \
      [llength $loose] [llength $driving] $widest_tie $spare_tie_fanout]
  foreach line [lrange [concat $loose $driving] 0 9] {
    puts "check_floorplan:   $line"
  }
  if {[info exists ::env(CHECK_USED_SPARES)]} {
    verdict "used spares" [expr {[dict size $used_spares] > 0 && [llength $unused_listed] == 0 && [llength $unknown_listed] == 0}] \
      [format "%d listed in %s, %d of them not in use, %d not spare cells" [dict size $used_spares] \
        $::env(CHECK_USED_SPARES) [llength $unused_listed] [llength $unknown_listed]]
    foreach name [lrange [concat $unused_listed $unknown_listed] 0 9] {
      puts "check_floorplan:   $name"
    }
  }

  # Count the spare flops clocked by clk and on a core chain
  set on_core 0
  foreach inst $spare_flops {
    if {[info exists in_chain] && [dict exists $in_chain $inst] && [dict get $in_chain $inst] > 0
        && [dict exists $domain $inst] && [dict get $domain $inst] eq $scan_core_clock} {
      incr on_core
    }
  }
  verdict "spare flops" [expr {$on_core == [llength $spare_flops] && $on_core > 0}] \
    "$on_core of [llength $spare_flops] on $scan_core_clock and on the core chains"

  # Measure from each placed cell's centre to the nearest cluster's centre
  if {$placed} {
    set centres {}
    foreach box [dict values $cluster_boxes] {
      lassign $box x1 y1 x2 y2
      lappend centres [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]
    }
    set spare_set {}
    foreach inst $spares {
      dict set spare_set $inst 1
    }
    set reach 0.0
    set farthest {none 0.0 0.0}
    foreach inst $cells {
      if {[dict exists $spare_set $inst]} {
        continue
      }
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2.0}]
      set y [expr {($y1 + $y2) / 2.0}]
      set nearest 1e18
      foreach {cx cy} $centres {
        set square [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$square < $nearest} {
          set nearest $square
        }
      }
      if {$nearest > $reach} {
        set reach $nearest
        set farthest [list [plain_name [$inst getName]] $x $y]
      }
    }
    set reach [expr {sqrt($reach)}]
    figure spare_reach_um [format %.1f $reach]
    verdict "spare reach" [expr {[llength $centres] > 0 && $reach <= $spare_reach_max}] \
      [format "every placed cell within %.1f um of a cluster's centre (limit %.0f um), farthest %s at %.1f %.1f um" \
        $reach $spare_reach_max {*}$farthest]
  }
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
