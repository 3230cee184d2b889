# Layout settings of the speed grade

# Sourced by settings.tcl for the revision rolloff_175, after the shared
# settings. The grade keeps the final drop's outline, macros, channels, pins
# and grid. The derivation is in the specification's section on the speed
# grade.

# Constraints at 5.714 ns
set sdc_file [file join $flow_root constraints ${design}_rolloff_175_func.sdc]
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}

# The final drop's macros: its lane and phase spines, and the roll-off room
# east of the phase spine
set spine_x_frozen {855.36 2267.04}

# Utilization of the grade's netlist entering placement in the released core,
# under the specification's definition: its result, not a target that sizes
# the core
set utilization_target 0.649

# Zones from the netlist in hand, the roll-off's cells measured apart and
# sized into the east room at the same utilization
set floorplan_zone_areas {}
set rolloff_in_netlist 1
set rolloff_utilization $utilization_target
set rolloff_max_density {}

# Global placement's bin density, above the cells' share of the rows
set place_density 0.74

# Memory clock lead for the two-port read at 5.714 ns. With the flops'
# buffer list the memories' tree reached only 0.73 ns of lead at the trial's
# placement, since its wires run up to 1.6 mm from the clock port; the two
# largest buffers alone gave 0.86 ns.
set sram_lead 0.85
set sram_tree_buffers {sg13g2_buf_8 sg13g2_buf_16}

# Each memory is timed against its own clock pin, so their tree needs no
# tight balance. Under the flops' bound of 0.15 ns the tree delayed the
# nearer memories and the lead fell to 0.80 ns; at 0.4 ns it gave 0.89 ns.
set sram_tree_skew 0.4
set sram_lead_window {0.7 0.9}

# Let placement time the memories with that lead, and buffer long chain hops
set place_sram_lead $sram_lead
set scan_hop_buffer_min 100.0

# Floorplan check: bounds above the grade's own utilization, and each
# zone's own ceiling entering placement and placed. The zones enter at
# 64.1% and place at 66.4 to 66.8% (run G1); the lanes and exchange zones,
# which hold the lane bands and the crossing between lanes and unwrap, have
# the lowest.
set zone_utilization_max_entry [expr {$utilization_target + 0.08}]
set zone_utilization_max_placed [expr {$utilization_target + 0.17}]
set utilization_max_placed [expr {$utilization_target + 0.08}]
set zone_utilization_ceilings {
  west     {0.69 0.71}
  lanes    {0.68 0.70}
  exchange {0.68 0.70}
  east     {0.69 0.71}
}

# Spare cells

# Clusters for metal-only changes, in columns spaced evenly from west to east,
# each column's clusters spread evenly over the rows that it crosses
set spare_grid {12 5}
set spare_prefix spare_

# Cells of one cluster by master
set spare_cells {
  sg13g2_sdfrbpq_1 4
  sg13g2_nand2_1   2
  sg13g2_nand2_2   1
  sg13g2_nor2_1    2
  sg13g2_nor2_2    1
  sg13g2_and2_1    1
  sg13g2_or2_1     1
  sg13g2_xor2_1    1
  sg13g2_a21oi_1   2
  sg13g2_a22oi_1   1
  sg13g2_o21ai_1   2
  sg13g2_inv_2     2
  sg13g2_inv_4     1
  sg13g2_buf_2     1
  sg13g2_buf_4     1
  sg13g2_mux2_1    2
}

# Tie the flops' reset high and every other input low, with no more loads on
# a tie cell than the constraints' fanout limit
set spare_tie_high_pins {RESET_B}
set spare_tie_fanout 8

# Keep the clusters clear of the memories' capture rows beyond the halos, and
# of the port buffers along the core's edges
set spare_macro_clearance 10.0
set spare_edge_clearance 20.0

# Floorplan check: largest distance from a placed cell to a cluster's centre
set spare_reach_max 300.0
