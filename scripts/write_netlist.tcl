# Netlist of a layout

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the layout from its DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Write the cells and their nets, without supplies
write_verilog $::env(LAYOUT_NETLIST)
puts "write netlist: $::env(LAYOUT_NETLIST) from $::env(LAYOUT_DEF)"
