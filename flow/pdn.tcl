# Power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the floorplan with its scan flops
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db [file join $build_dir 2_scan_swap.odb]

# Connect cell and memory supply pins
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core grid, its TopMetal1 straps being the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_ver
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_hor -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer $strap_layer_ver -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_ver]
add_pdn_connect -grid core -layers [list $strap_layer_hor $strap_layer_ver]

# Cross the memories' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells [list $sp_master $tp_master] -voltage_domains CORE
add_pdn_stripe -grid sram -layer $strap_layer_hor -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer_hor]
add_pdn_connect -grid sram -layers [list $strap_layer_hor $strap_layer_ver]

pdngen

# Check that both supplies reach every pin
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db [file join $build_dir 3_pdn.odb]
write_def [file join $build_dir 3_pdn.def]
puts "pdn: written [file join $build_dir 3_pdn.odb]"
