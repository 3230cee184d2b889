# Timing views for the parent

# One corner and one mode a session. With both corners loaded, the fast
# model takes the slow corner's clock-to-output and hides hold misses at the
# parent.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir [file join $build_dir views]
file mkdir $view_dir

# Corner libraries
set view_libs(slow) $slow_libs
set view_libs(fast) [list \
  [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_fast_1p32V_m40C.lib] \
  [file join $kit_dir sg13g2_sram lib ${sp_master}_fast_1p32V_m55C.lib] \
  [file join $kit_dir sg13g2_sram lib ${tp_master}_fast_1p32V_m55C.lib]]
if {![info exists view_libs($corner)]} {
  error "views: unknown corner $corner"
}
set_thread_count $thread_count
foreach lib $view_libs($corner) {
  read_liberty $lib
}
read_db [file join $build_dir 6_final.odb]
read_spef [file join $build_dir 6_final.spef]

# Read the mode's constraints without port drivers and loads. The model's
# arcs are tables over input slew and output load, and a driver on the clock
# port would add its delay to every arc.
rename set_driving_cell set_driving_cell_kept
rename set_load set_load_kept
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_file : [file join $flow_root constraints ${design}_$mode.sdc]}]
rename set_driving_cell {}
rename set_load {}
rename set_driving_cell_kept set_driving_cell
rename set_load_kept set_load

# Write the model, and the resolved constraints once per mode
set library ${design}_${mode}_$corner
write_timing_model -library_name $library -cell_name $design [file join $view_dir $library.lib]
if {$corner eq "slow"} {
  write_sdc -no_timestamp [file join $view_dir ${design}_$mode.sdc]
}
puts "views: $library written after [expr {[clock seconds] - $start}] s"
