# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the floorplan
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db [file join $build_dir 1_floorplan.odb]
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# Swap each plain flop for its scan twin. The masters' pins differ, so each flop
# is rebuilt under its own name, place and nets, and its scan enable goes on the
# scan_en port at once; the scan data pins are wired when the chains are stitched.
set swapped {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable_net
  dict incr swapped $plain
}
dict for {plain count} $swapped {
  puts "scan swap: $count $plain to [dict get $scan_twins $plain]"
}

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "scan swap: $left plain flops left"
}

write_db [file join $build_dir 2_scan_swap.odb]
write_def [file join $build_dir 2_scan_swap.def]
puts "scan swap: written [file join $build_dir 2_scan_swap.odb]"
