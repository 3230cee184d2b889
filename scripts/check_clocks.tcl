# Clock tree targets of the routed layout

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CLOCKS_CORNER slow]
set def_file [setting CLOCKS_DEF [file join $build_dir 6_final.def]]
set spef_file [setting CLOCKS_SPEF [file join $build_dir 6_final.spef]]

# Bounds
# The memories lead the flops by the configuration's window at the slow
# corner, and the port registers sit within 2% of the period of their
# clock's mean arrival. The kit's Liberty allows a fanout of 8 on clock nets
# too. Insertion delay and skew at the flops have no target of their own and
# are only reported, unless a bound is given.
set lead_min [setting CLOCKS_LEAD_MIN [lindex $sram_lead_window 0]]
set lead_max [setting CLOCKS_LEAD_MAX [lindex $sram_lead_window 1]]
set port_share [setting CLOCKS_PORT_SHARE 0.02]
set fanout_max [setting CLOCKS_FANOUT_MAX 8]
set skew_max [setting CLOCKS_SKEW_MAX {}]
set insertion_max [setting CLOCKS_INSERTION_MAX {}]
set clock_gate_cells {sg13g2_slgcp_* sg13g2_lgcp_*}
set tree_cells [concat $buffer_cells {sg13g2_dlygate4sd*} $clock_gate_cells]

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "check_clocks: pass  $name: $detail"
  } else {
    incr ::failed
    puts "check_clocks: MISS  $name: $detail"
  }
}

# Pick the corner's views
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  puts "check_clocks: FAIL, corner $corner is neither slow nor fast"
  exit 1
}
lassign [dict get $corner_views $corner] corner_name sram_corner
set corner_libs [list [file join $platform_dir lib sg13g2_stdcell_$corner_name.lib]]
foreach master [list $sp_master $tp_master] {
  lappend corner_libs [file join $kit_dir sg13g2_sram lib ${master}_$sram_corner.lib]
}
foreach file [concat $def_file $spef_file $sdc_file $corner_libs] {
  if {![file readable $file]} {
    puts "check_clocks: FAIL, $file is missing"
    exit 1
  }
}

# Read the layout with its parasitics and the functional constraints
puts "check_clocks: reading $def_file at the $corner_name corner"
set_thread_count [setting CLOCKS_THREADS 4]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
set cwd [pwd]
cd $flow_root
read_sdc $sdc_file
cd $cwd
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Clock arrival at a pin, midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the flops of a clock, and of the memories
proc clock_sinks {clock} {
  set flops {}
  set memories {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend memories $pin
    } elseif {![matches_any [$master getName] $::clock_gate_cells]} {
      lappend flops $pin
    }
  }
  list $flops $memories
}

# Registers on the paths from input ports and to output ports
proc port_registers {ports} {
  set registers {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
      set key endpoint
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000]
      set key startpoint
    }
    foreach path $paths {
      set pin [get_property $path $key]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
      if {$clock_pin ne ""} {
        dict set registers [get_full_name $cell] [lindex $clock_pin 0]
      }
    }
  }
  return $registers
}

# Measure insertion delay and skew at the flops, and the memories' lead
set clock_means {}
foreach clock {clk reg_clk} {
  lassign [clock_sinks $clock] flops memories
  if {[llength $flops] == 0} {
    verdict "$clock flops" 0 "no flop is clocked by $clock"
    continue
  }
  set times [lmap pin $flops { arrival $pin }]
  set flop_mean [mean $times]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  dict set clock_means $clock $flop_mean
  puts [format "check_clocks: figure %s flops %d, insertion delay mean %.3f ns, %.3f to %.3f ns" \
    $clock [llength $flops] $flop_mean $earliest $latest]
  puts [format "check_clocks: figure %s skew %.3f ns across the flops" $clock [expr {$latest - $earliest}]]
  if {$skew_max ne ""} {
    verdict "$clock skew" [expr {$latest - $earliest <= $skew_max}] \
      [format "%.3f ns across the flops, bound %.3f ns" [expr {$latest - $earliest}] $skew_max]
  }
  if {$insertion_max ne ""} {
    verdict "$clock insertion delay" [expr {$latest <= $insertion_max}] \
      [format "%.3f ns at the latest flop, bound %.3f ns" $latest $insertion_max]
  }

  if {[llength $memories] == 0} {
    continue
  }
  set memory_times [lmap pin $memories { arrival $pin }]
  set lead [expr {$flop_mean - [mean $memory_times]}]
  puts [format "check_clocks: figure %s memory clock pins %d, %.3f to %.3f ns, lead on the flops' mean %.3f ns" \
    $clock [llength $memories] [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times] $lead]
  if {$corner eq "slow"} {
    verdict "$clock memory lead" [expr {$lead >= $lead_min && $lead <= $lead_max}] \
      [format "%.3f ns, bounds %.3f to %.3f ns" $lead $lead_min $lead_max]
  }
}

# Check the port registers against their clock's mean arrival
set interfaces {
  samples  clk     {in_valid in_start in_i[*] in_q[*]}
  depth    clk     {out_valid out_start out_i[*] out_q[*]}
  register reg_clk {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
}
foreach {interface clock patterns} $interfaces {
  if {![dict exists $clock_means $clock]} {
    continue
  }
  set bound [expr {$port_share * [get_property [get_clocks $clock] period]}]
  set registers [port_registers [get_ports $patterns]]
  if {[dict size $registers] == 0} {
    verdict "$interface port registers" 0 "no register found on the $interface ports"
    continue
  }
  set worst 0.0
  set worst_name {}
  set over 0
  dict for {name pin} $registers {
    set offset [expr {[arrival $pin] - [dict get $clock_means $clock]}]
    if {abs($offset) > $bound} {
      incr over
    }
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  verdict "$interface port registers" [expr {$over == 0}] \
    [format "%d registers, farthest %+.3f ns off the %s mean (%s), bound %.3f ns, %d over" \
      [dict size $registers] $worst $clock [plain_name $worst_name] $bound $over]
}

# Count the loads of every cell in the clock trees
set queue {}
foreach clock {clk reg_clk} {
  lappend queue [[$block findBTerm $clock] getNet]
}
set seen {}
set drivers 0
set widest 0
set widest_name {}
set over {}
for {set i 0} {$i < [llength $queue]} {incr i} {
  set net [lindex $queue $i]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[matches_any [[$inst getMaster] getName] $tree_cells]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  set source [driver_of $net]
  if {$source eq {}} {
    continue
  }
  incr drivers
  if {$loads > $widest} {
    set widest $loads
    set widest_name [plain_name [$source getName]]
  }
  if {$loads > $fanout_max} {
    lappend over [format "%s (%d)" [plain_name [$source getName]] $loads]
  }
}
puts [format "check_clocks: figure clock tree cells %d, widest fanout %d at %s" $drivers $widest $widest_name]
verdict "clock fanout" [expr {[llength $over] == 0}] \
  [format "%d cells drive more than %d loads%s" [llength $over] $fanout_max \
    [expr {[llength $over] ? ": [join [lrange $over 0 9] {, }]" : ""}]]

# Sum up
if {$failed > 0} {
  puts "check_clocks: FAIL, $failed of [expr {$passed + $failed}] targets missed at the $corner_name corner"
  exit 1
}
puts "check_clocks: PASS, $passed targets met at the $corner_name corner"
