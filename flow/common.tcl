# Shared layout procedures

proc plain_name {name} {
  string map {\\ {} / .} $name
}

proc zone_of_name {name} {
  foreach {pattern zone} $::zone_of_cell {
    if {[string match $pattern $name]} {
      return $zone
    }
  }
  return {}
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Zone of every standard cell. Flat synthesis leaves most logic without a
# hierarchical name, so such a cell takes the zone of the nearest named cell
# that it feeds, or else of the cell that feeds it.
proc cell_zones {block} {
  set driver {}
  set zone {}
  set queue {}
  set unnamed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set driver [$iterm getNet] $inst
      }
    }
    set named [zone_of_name [plain_name [$inst getName]]]
    if {$named ne {}} {
      dict set zone $inst $named
      lappend queue $inst
    } else {
      lappend unnamed $inst
    }
  }

  # Walk back from named cells through their fan-in
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set inst [lindex $queue $i]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $driver $net]} {
        continue
      }
      set source [dict get $driver $net]
      if {![dict exists $zone $source]} {
        dict set zone $source [dict get $zone $inst]
        lappend queue $source
      }
    }
  }

  # Walk forward to the cells that feed no named cell
  set left {}
  foreach inst $unnamed {
    if {![dict exists $zone $inst]} {
      lappend left $inst
    }
  }
  while {[llength $left] > 0} {
    set still {}
    foreach inst $left {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $driver $net]
            && [dict exists $zone [dict get $driver $net]]} {
          dict set zone $inst [dict get $zone [dict get $driver $net]]
          break
        }
      }
      if {![dict exists $zone $inst]} {
        lappend still $inst
      }
    }
    if {[llength $still] == [llength $left]} {
      break
    }
    set left $still
  }
  foreach inst $left {
    dict set zone $inst $::zone_default
  }
  return $zone
}

# Placeable height of each column of the core between the edges of blocked boxes
proc placeable_columns {width height rects} {
  set xs [list 0.0 $width]
  foreach rect $rects {
    lappend xs [expr {min(max([lindex $rect 0], 0.0), $width)}] \
      [expr {min(max([lindex $rect 2], 0.0), $width)}]
  }
  set columns {}
  set xs [lsort -real -unique $xs]
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set middle [expr {($x1 + $x2) / 2.0}]
    set spans {}
    foreach rect $rects {
      lassign $rect rx1 ry1 rx2 ry2
      if {$rx1 <= $middle && $middle < $rx2} {
        lappend spans [list [expr {max($ry1, 0.0)}] [expr {min($ry2, $height)}]]
      }
    }
    set covered 0.0
    set reach 0.0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      set low [expr {max($low, $reach)}]
      if {$high > $low} {
        set covered [expr {$covered + $high - $low}]
        set reach $high
      }
    }
    lappend columns [list $x1 $x2 [expr {$height - $covered}]]
  }
  return $columns
}

proc columns_area_between {columns begin end} {
  set area 0.0
  foreach column $columns {
    lassign $column x1 x2 height
    set overlap [expr {min($x2, $end) - max($x1, $begin)}]
    if {$overlap > 0} {
      set area [expr {$area + $overlap * $height}]
    }
  }
  return $area
}

proc x_at_area {columns area} {
  foreach column $columns {
    lassign $column x1 x2 height
    set slice [expr {($x2 - $x1) * $height}]
    if {$slice >= $area && $height > 0} {
      return [expr {$x1 + $area / $height}]
    }
    set area [expr {$area - $slice}]
  }
  return [lindex $columns end 1]
}

# Zone edges in x where the placeable area from the west reaches each zone's share
proc zone_bounds {columns shares} {
  set total [columns_area_between $columns -1e9 1e9]
  set reach 0.0
  set bounds {}
  foreach zone $::zones {
    set begin [x_at_area $columns [expr {$reach * $total}]]
    set reach [expr {$reach + [dict get $shares $zone]}]
    dict set bounds $zone [list $begin [x_at_area $columns [expr {$reach * $total}]]]
  }
  return $bounds
}

# A first synchronizer stage takes its data from a constant (reset synchronizer)
# or from a flop of the other clock domain, through buffers at most.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set source [driver_of $net]
    if {$source eq {}} {
      return 0
    }
    set master [[$source getMaster] getName]
    if {[matches_any $master $::tie_cells]} {
      return 1
    }
    if {[dict exists $domain $source]} {
      return [expr {[dict get $domain $source] ne [dict get $domain $inst]}]
    }
    if {![matches_any $master $::buffer_cells]} {
      return 0
    }
    set net NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Scan flops of one clock domain, as a list and in the domain map
proc scan_flops_of {clock domain_name} {
  upvar $domain_name domain
  set flops {}
  set scan_masters [dict values $::scan_twins]
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend flops $inst
      dict set domain $inst $clock
    }
  }
  return $flops
}

# Whether signoff/pending lists a check of the design, so that the flow lets
# a known miss pass and stops on any other
proc pending_lists {check} {
  set path [file join $::flow_root signoff pending]
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match "$::config_name:$check*" $key]} {
      return 1
    }
  }
  return 0
}

# Signal nets with a driver and a load but no wire
proc unwired_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Metal2 strips that the memories draw above their pins
# Each memory's abstract ends a pin strip at the pin's top edge, 0.26 um
# into the macro, and starts its obstruction 0.26 um higher, but the drawn
# layout carries every strip on up into the obstruction. The router must
# see that metal, or a wire at the pins (even of the pin's own net) can
# leave a space or notch under 0.21 um that only the GDS shows.
proc macro_pin_strips {block layer_name} {
  set strips {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set obstructions {}
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set transform [$inst getTransform]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach pin [$mpin getGeometry] {
          if {[$pin getTechLayer] eq "NULL" || [[$pin getTechLayer] getName] ne $layer_name} {
            continue
          }

          # Find the lowest obstruction above the pin, across its width
          set top {}
          foreach box $obstructions {
            lassign $box x1 y1 x2 y2
            if {$x1 < [$pin xMax] && $x2 > [$pin xMin] && $y1 >= [$pin yMax] && ($top eq {} || $y1 < $top)} {
              set top $y1
            }
          }
          if {$top eq {} || $top == [$pin yMax]} {
            continue
          }
          set strip [odb::Rect]
          $strip init [$pin xMin] [$pin yMax] [$pin xMax] $top
          $transform apply $strip
          lappend strips [list [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]]
        }
      }
    }
  }
  return $strips
}

# Give the memories' clock pins the lead that the clock tree will build, for
# timing with ideal clocks before the tree
proc lead_memory_clocks {lead} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $::sram_clock_pins {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set_clock_latency [expr {-$lead}] [sta::db_to_sta_pin $iterm]
        incr count
      }
    }
  }
  puts [format "timing: %d memory clock pins %.3f ns ahead of the ideal clock" $count $lead]
}
