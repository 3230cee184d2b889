# Flat timing of the routed netlist

package require json
source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set tolerance [setting FLAT_TOLERANCE_NS 0.020]
set signoff_dir [setting FLAT_SIGNOFF_DIR [file join $flow_root build signoff $config_name]]
set netlist_file [setting FLAT_NETLIST [file join $build_dir 6_final.v]]
set def_file [setting FLAT_DEF [file join $build_dir 6_final.def]]
set report_file [setting FLAT_REPORT [file join $signoff_dir report.json]]
set sdc_mode_file [expr {$mode eq "func" ? $sdc_file : [file join $flow_root constraints ${design}_$mode.sdc]}]

# Pick the corner's views and RC
# Sign-off times the cells with the platform's Liberty and the memories with
# the kit's, so the same files are read here.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C max}
  fast {fast_1p32V_m40C fast_1p32V_m55C min}
}
if {![dict exists $corner_views $corner]} {
  fail "corner $corner is neither slow nor fast"
}
lassign [dict get $corner_views $corner] corner_name sram_corner rc
set corner_libs [list [file join $platform_dir lib sg13g2_stdcell_$corner_name.lib]]
foreach master [list $sp_master $tp_master] {
  lappend corner_libs [file join $kit_dir sg13g2_sram lib ${master}_$sram_corner.lib]
}
set spef_file [setting FLAT_SPEF [file join $signoff_dir parasitics $corner_name.spef]]
puts "flat_timing: mode $mode, corner $corner_name with $rc RC, tolerance [format %.3f $tolerance] ns"
puts "flat_timing: netlist $netlist_file"
puts "flat_timing: parasitics $spef_file"
puts "flat_timing: sign-off report $report_file"

# Check every input before the long read
foreach file [concat $netlist_file $def_file $sdc_mode_file $spef_file $report_file $corner_libs] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Take sign-off's figures, from a report of this layout
set report_channel [open $report_file]
set report [json::json2dict [read $report_channel]]
close $report_channel
# The report names its inputs from the project's root, and build/ is a link
set def_key [string map [list $flow_root/ {}] [file join [pwd] $def_file]]
if {![dict exists $report inputs $def_key]} {
  fail "the sign-off report names no $def_key among its inputs"
}
if {[dict get $report inputs $def_key] ne [lindex [exec sha256sum $def_file] 0]} {
  fail "the sign-off report was made on another $def_key than the one timed here"
}
if {![dict exists $report checks slack figures]} {
  fail "the sign-off report has no slack figures"
}
set signoff_wns {}
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner_name}_ns
  if {![dict exists $report checks slack figures $key value]} {
    fail "the sign-off report has no figure $key"
  }
  dict set signoff_wns $check [dict get $report checks slack figures $key value]
}

# Sum sign-off's negative slack and missed endpoints on one side
# Its slack items give them in words, one item for each kind of check.
proc signoff_total {side label} {
  set kinds [dict get {max {setup output_setup recovery gating_setup} min {hold output_hold removal gating_hold}} $side]
  set total 0.0
  set endpoints 0
  foreach item [dict get $::report checks slack items] {
    set words [split [dict get $item name] /]
    if {[lindex $words 0] ni $kinds || [join [lrange $words 1 end] /] ne $label} {
      continue
    }
    if {[regexp {(\d+) of \d+ endpoints miss, by ([0-9.eE+-]+) ns in all} [dict get $item text] -> count sum]} {
      set total [expr {$total - $sum}]
      incr endpoints $count
    }
  }
  list $total $endpoints
}

# Read the views and link the netlist as one level
set start [clock seconds]
set_thread_count [setting FLAT_THREADS 4]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design
puts "flat_timing: linked [llength [get_cells *]] instances after [expr {[clock seconds] - $start}] s"

# Read the parasitics with the divider that the file names
set spef_channel [open $spef_file]
set divider /
while {[gets $spef_channel line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $spef_channel
set_hierarchy_separator $divider
read_spef $spef_file
set_hierarchy_separator /
puts "flat_timing: parasitics read after [expr {[clock seconds] - $start}] s"

# Count loaded nets that the parasitics leave out
# The unread outputs of the write ports (A_DOUT) drive nets without a load
# and without a wire, so only nets with a load count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend unannotated [get_full_name $net]
  }
}
puts "flat_timing: [llength $unannotated] loaded nets without parasitics"
if {[llength $unannotated] > 0} {
  puts "flat_timing: for example [lrange $unannotated 0 4]"
  fail "[llength $unannotated] loaded nets have no parasitics, so the file belongs to another layout"
}

# Constrain the mode with the tree's own clock arrivals
set ::clock_tree_built 1
set cwd [pwd]
cd $flow_root
source $sdc_mode_file
cd $cwd
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst paths of each group
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap}
puts "flat_timing: timed after [expr {[clock seconds] - $start}] s"

# Compare worst and total slack with sign-off's
# Total slack may differ by the tolerance at each endpoint that misses.
set misses 0
puts [format "flat_timing: %-5s %-5s %-16s %9s %9s %8s %9s %9s %8s" mode check corner WNS sign-off diff TNS sign-off allowed]
foreach {side check} {max setup min hold} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set missed [sta::endpoint_violation_count $side]
  lassign [signoff_total $side $mode/$corner_name] signoff_tns signoff_missed
  set wns_diff [expr {$wns - [dict get $signoff_wns $check]}]
  set tns_allowed [expr {$tolerance * max(1, $missed, $signoff_missed)}]
  set ok [expr {abs($wns_diff) <= $tolerance && abs($tns - $signoff_tns) <= $tns_allowed}]
  if {!$ok} {
    incr misses
  }
  puts [format "flat_timing: %-5s %-5s %-16s %9.4f %9.4f %+8.4f %9.4f %9.4f %8.4f  %s" $mode $check $corner_name \
    $wns [dict get $signoff_wns $check] $wns_diff $tns $signoff_tns $tns_allowed [expr {$ok ? "agrees" : "DIFFERS"}]]
}
if {$misses > 0} {
  fail "$misses of 2 checks differ from sign-off by more than the tolerance"
}
puts "flat_timing: PASS, $mode at $corner_name agrees with sign-off within [format %.3f $tolerance] ns"
