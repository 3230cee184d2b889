# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

# Split the scan flops by clock domain
set domain {}
set register_flops [scan_flops_of $scan_register_clock domain]
set core_flops [scan_flops_of $scan_core_clock domain]
set scan_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_count
  }
}
if {$scan_count != [llength $register_flops] + [llength $core_flops] || $scan_count != [dict size $domain]} {
  error "scan stitch: $scan_count scan flops, [llength $register_flops] on $scan_register_clock,\
    [llength $core_flops] on $scan_core_clock"
}
puts "scan stitch: [llength $register_flops] flops on $scan_register_clock, [llength $core_flops] on $scan_core_clock"

# Order flops along bands of the core, west to east and back
proc serpentine {flops} {
  set band [expr {round($::scan_band_height * $::dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$row % 2} {
      set x [expr {100000000 - $x}]
    }
    lappend keyed [list [expr {$row * 100000000 + $x}] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# Cut the core flops into equal chains, chain 0 being the register port's
set chains [list [serpentine $register_flops]]
set ordered [serpentine $core_flops]
set core_chains [expr {$scan_chains - 1}]
for {set k 0} {$k < $core_chains} {incr k} {
  set first [expr {$k * [llength $ordered] / $core_chains}]
  set last [expr {($k + 1) * [llength $ordered] / $core_chains - 1}]
  lappend chains [lrange $ordered $first $last]
}

# Move a first synchronizer stage off the end of each chain
set chains [lmap chain $chains {
  set tail [llength $chain]
  while {$tail > 0 && [first_stage [lindex $chain $tail-1] $domain]} {
    incr tail -1
  }
  if {$tail == 0} {
    error "scan stitch: a chain holds nothing but first synchronizer stages"
  }
  concat [lreplace $chain $tail-1 $tail-1] [list [lindex $chain $tail-1]]
}]

proc q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $::block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

proc cell_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc has_loads {net} {
  expr {[llength [$net getBTerms]] > 0 || [cell_loads $net] > 0}
}

# Remove a cell that drives nothing any more, and what drove only it
proc prune {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {![has_loads $net]} {
      set source [driver_of $net]
      if {$source ne {}} {
        prune $source
      }
    }
  }
}

# Wire each chain from its scan input through the flops to a gate on its scan
# output. The gate passes the chain only while scan_en is high, because most
# chains end on datapath flops without reset, whose unknown state would
# otherwise reach scan_out after a functional reset.
set gate_master [$db findMaster $scan_out_gate]
set buffer_master [$db findMaster $scan_out_buffer]
set core_box [$block getCoreArea]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set previous [[$block findBTerm "$scan_in_port\[$k\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }

  set port [$block findBTerm "$scan_out_port\[$k\]"]
  set out_net [$port getNet]
  set stale [driver_of $out_net]
  if {[llength [$out_net getBTerms]] > 1 || [cell_loads $out_net] > 0} {
    $port disconnect
    set out_net [odb::dbNet_create $block "${scan_out_port}_chain_$k"]
    $port connect $out_net
  } elseif {$stale ne {}} {
    foreach iterm [$stale getITerms] {
      if {[$iterm getNet] eq $out_net} {
        $iterm disconnect
      }
    }
  }
  if {$stale ne {}} {
    prune $stale
  }

  set gate [odb::dbInst_create $block $gate_master "${scan_out_port}_gate_$k"]
  set gated_net [odb::dbNet_create $block "${scan_out_port}_gated_$k"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $gated_net
  lassign [[lindex $chain end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Buffer the port at its edge here, because buffer_ports skips an output
  # that case analysis holds constant, as scan_en does to this one in func
  set buffer [odb::dbInst_create $block $buffer_master "${scan_out_port}_buffer_$k"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $out_net
  set port_box [$port getBBox]
  $buffer setLocation \
    [expr {min(max([$port_box xMin], [$core_box xMin]), [$core_box xMax] - [$buffer_master getWidth])}] \
    [expr {min(max([$port_box yMin], [$core_box yMin]), [$core_box yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  puts [format "scan stitch: chain %2d on %-7s %5d flops, ends on %s" $k [dict get $domain [lindex $chain 0]] \
    [llength $chain] [plain_name [[lindex $chain end] getName]]]
}

# Give each long hop a buffer beside the flop that drives it, so that the
# flop's functional loads do not wait on the hop's wire
if {$scan_hop_buffer_min ne {}} {
  set hop_master [$db findMaster $scan_hop_buffer]
  set hop_length [expr {round($scan_hop_buffer_min * $dbu)}]
  set hops 0
  foreach chain $chains {
    foreach driver [lrange $chain 0 end-1] inst [lrange $chain 1 end] {
      lassign [$driver getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      if {abs($x2 - $x1) + abs($y2 - $y1) <= $hop_length} {
        continue
      }
      set scan_input [$inst findITerm SCD]
      set hop_source [$scan_input getNet]
      set buffer [odb::dbInst_create $block $hop_master "scan_hop_buffer_$hops"]
      set hop_net [odb::dbNet_create $block "scan_hop_$hops"]
      $scan_input disconnect
      [$buffer findITerm A] connect $hop_source
      [$buffer findITerm X] connect $hop_net
      $scan_input connect $hop_net
      $buffer setLocation $x1 $y1
      $buffer setPlacementStatus PLACED
      incr hops
    }
  }
  puts "scan stitch: $hops hops over $scan_hop_buffer_min um buffered at their drivers"
}
