# Spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]

# Find a master by name, or stop
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# List the inputs to tie, every signal input but the clock and scan pins
proc tied_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
        && [$mterm getName] ni {CLK SCE SCD}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Count the tie loads of one cluster and the tie cells that they need
set low_loads 0
set high_loads 0
set spare_count 0
dict for {name count} $spare_cells {
  foreach pin [tied_pins [spare_master $name]] {
    if {$pin in $spare_tie_high_pins} {
      incr high_loads $count
    } else {
      incr low_loads $count
    }
  }
  incr spare_count $count
}
set tie_low_count [expr {($low_loads + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set tie_high_count [expr {($high_loads + $spare_tie_fanout - 1) / $spare_tie_fanout}]

# Deal the cells into two rows of about equal width, spare cells then ties
set cluster_rows {{} {}}
set row_widths {0 0}
set members {}
dict for {name count} $spare_cells {
  for {set k 0} {$k < $count} {incr k} {
    lappend members $name
  }
}
lappend members {*}[lrepeat $tie_low_count sg13g2_tielo] {*}[lrepeat $tie_high_count sg13g2_tiehi]
foreach name $members {
  set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
  lset cluster_rows $row end+1 $name
  lset row_widths $row [expr {[lindex $row_widths $row] + [[spare_master $name] getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {2 * $row_step}]

proc subtract_span {spans low high} {
  set left {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend left $span
      continue
    }
    if {$low > $a} {
      lappend left [list $a $low]
    }
    if {$high < $b} {
      lappend left [list $high $b]
    }
  }
  return $left
}

proc intersect_spans {first second} {
  set both {}
  foreach one $first {
    foreach two $second {
      set a [expr {max([lindex $one 0], [lindex $two 0])}]
      set b [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$b > $a} {
        lappend both [list $a $b]
      }
    }
  }
  return $both
}

# Collect the row pieces by height, each with its orientation
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

# Keep out of the memories, their halos and capture rows, the channels, the
# cells already placed and the core's edges
set keep_out {}
set macro_depth [expr {round(($macro_halo + ($capture_rows + 1) * $row_height + $spare_macro_clearance) * $dbu)}]
set macro_side [expr {round($spare_macro_clearance * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keep_out [list [expr {[$box xMin] - $macro_side}] [expr {[$box yMin] - $macro_depth}] \
      [expr {[$box xMax] + $macro_side}] [expr {[$box yMax] + $macro_depth}]]
  } elseif {[$inst isPlaced]} {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set edge [expr {round($spare_edge_clearance * $dbu)}]
set low_x [expr {[$core xMin] + $edge}]
set high_x [expr {[$core xMax] - $edge}]

# Find the free spans of each pair of neighbouring rows, keyed by the lower row
proc pair_spans {y} {
  set spans [intersect_spans [dict get $::row_spans $y] [dict get $::row_spans [expr {$y + $::row_step}]]]
  set spans [intersect_spans $spans [list [list $::low_x $::high_x]]]
  set top [expr {$y + $::cluster_height}]
  foreach box $::keep_out {
    lassign $box x1 y1 x2 y2
    if {$y1 < $top && $y2 > $y} {
      set spans [subtract_span $spans $x1 $x2]
    }
  }
  lmap span $spans {
    if {[lindex $span 1] - [lindex $span 0] < $::cluster_width} continue
    set span
  }
}
set free {}
foreach y [lsort -integer [dict keys $row_spans]] {
  if {$y < [$core yMin] + $edge || $y + $cluster_height > [$core yMax] - $edge
      || ![dict exists $row_spans [expr {$y + $row_step}]]} {
    continue
  }
  set spans [pair_spans $y]
  if {[llength $spans] > 0} {
    dict set free $y $spans
  }
}

# Aim each column's clusters at even steps through the row pairs that it crosses
lassign $spare_grid columns per_column
set targets {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
  set crossed {}
  dict for {y spans} $free {
    foreach span $spans {
      if {[lindex $span 0] <= $x && $x <= [lindex $span 1]} {
        lappend crossed $y
        break
      }
    }
  }
  if {[llength $crossed] < $per_column} {
    error "spares: column $column at [expr {$x / $dbu}] um crosses [llength $crossed] free row pairs"
  }
  for {set k 0} {$k < $per_column} {incr k} {
    set y [lindex $crossed [expr {int(($k + 0.5) * [llength $crossed] / $per_column)}]]
    lappend targets [list $x [expr {$y + $row_step}]]
  }
}

# Put each cluster on the free sites nearest its aim, on the site grid
proc nearest_place {x y} {
  set best {}
  set origin [$::core xMin]
  dict for {pair spans} $::free {
    foreach span $spans {
      lassign $span a b
      set left [expr {int(min(max($x - $::cluster_width / 2, $a), $b - $::cluster_width))}]
      set left [expr {$origin + ($left - $origin + $::site_step - 1) / $::site_step * $::site_step}]
      if {$left + $::cluster_width > $b} {
        set left [expr {$left - $::site_step}]
      }
      if {$left < $a} {
        continue
      }
      set miss [expr {hypot($left + $::cluster_width / 2.0 - $x, $pair + $::row_step - $y)}]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $left $pair]
      }
    }
  }
  return $best
}

# Build each cluster at its place, its flops on the clock and scan enable
set clock_net [[$block findBTerm $scan_core_clock] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set spare_area 0
set cluster 0
foreach target $targets {
  set best [nearest_place {*}$target]
  if {$best eq {}} {
    error "spares: no room for cluster $cluster"
  }
  lassign $best miss left bottom
  set tag [format "%s%02d" $spare_prefix $cluster]

  # Create the cells along both rows, each fixed before the logic is placed
  set ties {low {} high {}}
  set tied {}
  set counts {}
  foreach names $cluster_rows y [list $bottom [expr {$bottom + $row_step}]] {
    set x $left
    foreach name $names {
      set master [spare_master $name]
      set kind [string map {sg13g2_ {}} $name]
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master "${tag}_${kind}_$index"]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      if {$name eq "sg13g2_tielo"} {
        dict lappend ties low $inst
      } elseif {$name eq "sg13g2_tiehi"} {
        dict lappend ties high $inst
      } else {
        foreach pin [tied_pins $master] {
          lappend tied [list [expr {$pin in $spare_tie_high_pins ? "high" : "low"}] [$inst findITerm $pin]]
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SCE] connect $enable_net
        }
      }
    }
  }

  # Tie the inputs, each tie cell with its own net of a few loads
  foreach level {low high} {
    set loads [lmap pair $tied {
      if {[lindex $pair 0] ne $level} continue
      lindex $pair 1
    }]
    set index 0
    foreach tie [dict get $ties $level] {
      set net [odb::dbNet_create $block "${tag}_tie${level}_$index"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $loads [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      incr index
    }
  }

  # Take the cluster's box off the free spans
  set box [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $cluster_height}]]
  lappend keep_out $box
  dict for {y spans} $free {
    if {$y < [lindex $box 3] && $y + $cluster_height > $bottom} {
      dict set free $y [pair_spans $y]
    }
  }
  puts [format "spares: cluster %2d at %7.2f %7.2f um, %5.1f um from its aim" $cluster \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {$miss / $dbu}]]
  incr cluster
}

# Connect the supply pins
global_connect
puts [format "spares: %d clusters of %d spare cells and %d ties, %.0f um2 in all" $cluster $spare_count \
  [expr {$tie_low_count + $tie_high_count}] [expr {$spare_area / double($dbu) / $dbu}]]
