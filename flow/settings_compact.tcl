# Layout settings of the compact derivative
#
# Sourced by settings.tcl for the revision rolloff_compact, after the shared
# settings, so that the released revisions' outline, zones, channels and pins
# stay as they are. The derivation is in the specification's floorplan
# section, on the compact derivative.

# Die at most 5.0 mm2 with the long axis west to east. The core keeps the
# released width, so that the south row keeps its channels and the north
# pins their places; 393 rows give a die of 3295.20 x 1508.22 um
# (4,969,887 um2, aspect 2.185), fixed once at the first synthesis.
set core_frozen {3275.04 1485.54}
set aspect_ratio 2.2
set aspect_ratio_tolerance 0.05

# Utilization of ECO 1's netlist entering placement in that core, under the
# specification's definition (standard cells over the core less macros,
# halos and channel blockages): the derivation's result, not a target that
# sizes the core
set utilization_target 0.726

# Zones from the netlist in hand at this height, the roll-off's cells
# measured apart and sized into the east room at the same utilization
set floorplan_zone_areas {}
set rolloff_in_netlist 1
set rolloff_utilization $utilization_target
set rolloff_max_density {}

# Pins in the released order on the released edges, spread over the shorter
# west and east edges
set pin_spread 1

# Global placement's bin density, above the cells' share of the rows
set place_density 0.80

# Floorplan check: the whole core's bounds above the derivative's own
# utilization, and each zone's own ceiling entering placement and placed.
# The lanes and exchange zones hold the lane bands under the transform's
# macro stack and the crossing between lanes and unwrap, which have the
# least routing room, so their ceilings stand closest to the first layout's
# figures (71.5% entering, 72.5% placed; run C0).
set zone_utilization_max_entry [expr {$utilization_target + 0.08}]
set zone_utilization_max_placed [expr {$utilization_target + 0.17}]
set utilization_max_placed [expr {$utilization_target + 0.08}]
set zone_utilization_ceilings {
  west     {0.78 0.82}
  lanes    {0.76 0.80}
  exchange {0.76 0.80}
  east     {0.78 0.82}
}
