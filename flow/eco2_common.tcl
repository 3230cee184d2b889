# ECO 2 procedures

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
