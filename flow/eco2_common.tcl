# ECO 2 settings and procedures

# Layers of the change: Metal1 to Metal3 with Via1 and Via2. A trial may
# name another top layer.
set eco_layer_min Metal2
set eco_layer_max Metal3
if {[info exists ::env(ECO2_LAYER_MAX)]} {
  set eco_layer_max $::env(ECO2_LAYER_MAX)
}

# Highest metal that a net's wires use, as a number (0 without wires)
proc top_metal {net} {
  set wire [$net getWire]
  set top 0
  if {$wire eq "NULL"} {
    return $top
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[regexp {^Metal(\d)$} $layer -> number] && $number > $top} {
      set top $number
    }
  }
  return $top
}

# Each cell's name, master, place, orientation and status, fill included
proc cell_list {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  lsort -index 0 $cells
}

# A net's pins as instance/pin names
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
