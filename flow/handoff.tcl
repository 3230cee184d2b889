# Supply netlist for the parent

source [file join [file dirname [info script]] corners.tcl]
read_db [file join $build_dir 6_final.odb]

# Write every cell with its supply pins. Fill cells hold no devices, so the
# parent's LVS finds none of them in the layout.
set netlist [file join $build_dir 6_final_pg.v]
write_verilog -include_pwr_gnd -remove_cells $fill_cells $netlist
puts "handoff: written $netlist"
