# Coypu-DEMOD synthesis

set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the libraries, standard cells first since they set the units
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}

# Bar cells that the netlist must not hold
# Antenna diodes, fill, decap and the bus keeper belong to layout, and the
# delay cells to hold repair. Scan flops are swapped in after the floorplan,
# and the clock gate without a test enable would block shift. Latches and
# three-state drivers have no place in this design, and dfrbp_2 stays barred
# as in the kit's own flow.
set_dont_use {
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
  sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dfrbp_2
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name
# Equal and constant registers would otherwise be joined or dropped, which
# the register-by-register checks against the RTL cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register banks that share an enable
# The kit marks its test-enabled gate dont_use, so free it for inference.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1

# Read the design
set sources {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] \n] {
  set line [string trim [regsub {(#|//).*} $line {}]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file
puts "synth: [llength $sources] source files from $::env(RTL_LIST)"
read_rtl -top $design {*}$sources
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(FUNC_SDC)

# Leave room for what placement and repair lose
# Synthesis takes a late cell derate 5% above the constraints' own.
set_timing_derate -late 1.10 -cell_delay

# Aim at 88% of the period
# At the full period the placed block missed by 0.57 ns on multiplier product
# stages that synthesis had slowed to save area; at 88% it placed with +0.05 ns
# for 4.6% more cell area.
set_layout_estimate -figures {aim 0.88}

# Build the netlist
puts "synth: building $design"
synthesize -stages $out_dir/stages
write_netlist $out_dir/$design.v

# Write the reports
report_results > $out_dir/results.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
report_cell_usage > $out_dir/cell_usage.txt
report_check_types -violators > $out_dir/checks.txt
report_estimate > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt
write_register_record $out_dir/registers.tsv

# Sum up cells, buffers and area
set cell_count 0
set buffer_count 0
set tie_count 0
set macro_count 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[get_property $cell is_buffer]} {
    incr buffer_count
  }
  if {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    incr tie_count
  }
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells $cell_count"
puts $summary "buffers $buffer_count"
puts $summary "ties $tie_count"
puts $summary "cells_without_buffers_and_ties [expr {$cell_count - $buffer_count - $tie_count}]"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary "macros $macro_count"
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "worst_setup_slack_ns %.3f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ns %.3f" [total_negative_slack -max]]
close $summary
puts "synth: wrote $out_dir/$design.v"
