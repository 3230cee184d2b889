# Layout settings

# Design and revision: the base, the final drop with roll-off (rolloff), the
# compact derivative (rolloff_compact), which lays out the final drop's
# netlist after ECO 1 in a smaller die, or the 175 MHz speed grade
# (rolloff_175) in the final drop's outline. The last two have settings of
# their own.
set design coypu_demod
set revision base
if {[info exists ::env(FLOW_REVISION)]} {
  set revision $::env(FLOW_REVISION)
}
if {$revision ni {base rolloff rolloff_compact rolloff_175}} {
  error "settings: unknown revision $revision"
}
set config_name [expr {$revision eq "base" ? $design : "${design}_$revision"}]
set release_revision [expr {$revision eq "base" ? "base" : "rolloff"}]

# Inputs
set flow_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $flow_root build $config_name]
set netlist [file join $build_dir synth $design.v]
set sdc_file [file join $flow_root constraints ${design}_func.sdc]
set limits_file [file join $flow_root signoff $config_name.limits.toml]

# Point a trial run at other inputs and another folder
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir $::env(FLOW_BUILD_DIR)
}

set thread_count 8

# Kit views. The layout is read back with the platform's technology and cell
# views, whose via rules differ from the kit's, so it is built with them too.
set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set tech_lef [file join $platform_dir lef sg13g2_tech.lef]
set cell_lef [file join $platform_dir lef sg13g2_stdcell.lef]
set sp_master RM_IHPSG13_1P_256x64_c2_bm_bist
set tp_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_lefs {}
foreach master [list $sp_master $tp_master] {
  set lef [file join $platform_dir lef $master.lef]
  if {![file exists $lef]} {
    set lef [file join $kit_dir sg13g2_sram lef $master.lef]
  }
  lappend macro_lefs $lef
}
set slow_libs [list \
  [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib] \
  [file join $kit_dir sg13g2_sram lib ${sp_master}_slow_1p08V_125C.lib] \
  [file join $kit_dir sg13g2_sram lib ${tp_master}_slow_1p08V_125C.lib]]
set rc_file [file join $platform_dir setRC.tcl]
set buffer_cells {sg13g2_buf_* sg13g2_inv_*}
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set filler_cells {sg13g2_fill_* sg13g2_decap_*}

# Floorplan: outline
set site CoreSite
set site_width 0.48
set row_height 3.78
set utilization_target [dict get {base 0.58 rolloff 0.63} $release_revision]
set utilization_tolerance 0.01
set aspect_ratio 2.0

# Margins that keep the core's corner on the site, row and track grids
set core_margin_x 10.08
set core_margin_y 11.34

# Core width and height in um, frozen at RTL freeze. The derivation gave them
# from 2,265,572 um2 of cells entering placement at 58% (run R2, commit
# 4028b73); empty derives them again.
set core_frozen {3275.04 1640.52}

# Standard-cell area by zone of the base's signed-off netlist (run S3), scan
# flops counted, which sizes the roll-off room, the zones and the spines in
# both revisions; empty takes it from the netlist in hand
# Pin order of the base's signed-off layout, written by scripts/pin_order.py;
# empty places the pins by the constraints of the floorplan
set pin_order_file [file join $flow_root flow pin_order.tcl]
# Die of that pin order; on another die the pins keep their edges and order
# and are spread over it (pin_spread below)
set pin_order_die {3295.2 1663.2}
set pin_spread 0

set floorplan_zone_areas {
  west     323556.5088
  lanes    1299032.3808
  exchange 321114.3264
  east     321869.1168
}

# Floorplan: macros, halos and channels
set macro_halo 40.0
set row_macro_gap 2.0

# Gap between the backs of a spine pair. Abutted, the two memories' edge
# Metal2 broke its spacing rule (M2.b) in 2,325 places.
set spine_gap 2.0
set channel_min 20.0

# Core x of the lane and phase spines; empty places them by the zones
set spine_x_frozen {}
set macro_roles [list \
  window [list $sp_master *u_window*  {}] \
  lane   [list $tp_master *u_fft*     u_lane] \
  bank   [list $tp_master *u_unwrap*  u_bank] \
  phase  [list $sp_master *u_phase*   u_mem]]

# Rows beyond each memory's halo that hold its read capture flops
set capture_rows 2

# Floorplan: zones from west to east, cells matched in this order; the rest
# take the zone of the logic that they feed
set zones {west lanes exchange east}
set zone_of_cell {
  u_fft.u_lane*  lanes
  u_fft.*        exchange
  u_unwrap.*     exchange
  u_phase.*      east
  u_rolloff.*    east
  out_*          east
  u_iq.*         west
  u_window.*     west
  u_bridge.*     west
  u_regs.*       west
}
set zone_default west

# Floorplan: roll-off room at the east edge
set rolloff_share 0.08
set rolloff_utilization 0.63
set rolloff_max_density [dict get {base 25 rolloff {}} $release_revision]
# The revisions size the room from the base's cells; with the roll-off in the
# netlist in hand, its cells are measured and the room sized from them
set rolloff_in_netlist 0
set rolloff_cells {u_rolloff.*}

# Floorplan: tracks on the cells' grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Floorplan: pins by edge
set pin_layer_hor Metal3
set pin_layer_ver Metal2
set pin_spacing_tracks 2
set pin_corner_keepout 20.0
set pins_west {in_*}
set pins_east {out_*}
set pins_north_west {reg_* scan_* test_mode}
set pins_north_centre {clk rst_n}

# Depth buses leave lanes 0 and 1 below the phase spine, lanes 2 and 3 above it
set pins_east_by_lane {out_i out_q}
set out_lane_width 16

# Scan swap: scan twins of the plain flops, counted at their size from the floorplan on
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_layer_hor Metal5
set strap_layer_ver TopMetal1
set grid_top_layer TopMetal1
set tm1_width 2.2
set tm1_pitch 75.6
set tm1_offset 13.6
set m5_width 1.2
set m5_pitch 75.6
# Centre each Metal5 strap between two rails, so that the Metal5 landing of
# every rail-to-TopMetal1 stack keeps its spacing to the straps
set m5_offset 20.79
set sram_m5_width 2.0
set sram_m5_pitch 20.0
set sram_m5_offset 5.0

# Placement
set signal_layer_min Metal2
set signal_layer_max Metal5
set place_density 0.68
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# Scan chains
set scan_chains 16
set scan_register_clock reg_clk
set scan_core_clock clk
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band_height 40.0
set scan_out_gate sg13g2_and2_1
set scan_out_buffer sg13g2_buf_1

# Chain hops longer than this many um get a buffer at their driver; empty
# leaves every hop on the driving flop's output
set scan_hop_buffer_min {}
set scan_hop_buffer sg13g2_buf_2

# Floorplan check
set outline_tolerance 0.02
set aspect_ratio_tolerance 0.1
# The bounds stand the same distance above each revision's target
set zone_utilization_max_entry [expr {$utilization_target + 0.08}]
set zone_utilization_max_placed [expr {$utilization_target + 0.17}]
set utilization_max_placed [expr {$utilization_target + 0.08}]
set channel_cover_min 0.9
set scan_enable_fanout_max 8

# Per-zone utilization ceilings of the floorplan check, by zone; empty holds
# every zone to the bounds above
set zone_utilization_ceilings {}

# Clock tree: lead of the memories' clock pins on the flops' mean arrival,
# aimed at placement, and the buffers of the memories' own tree (empty takes
# the flops' list)
set sram_lead 0.4
set sram_tree_buffers {}

# Skew bound of the memories' own tree, in ns; empty takes the flops' bound
set sram_tree_skew {}

# Routed lead that the clock check accepts, in ns at the slow corner
set sram_lead_window {0.3 0.5}

# Memory clock pins, and the lead that placement's ideal clocks give them;
# empty leaves them on the ideal clock
set sram_clock_pins {A_CLK B_CLK}
set place_sram_lead {}

# The compact derivative: its outline, zones, channels and pins
if {$revision eq "rolloff_compact"} {
  source [file join [file dirname [info script]] settings_compact.tcl]
}

# The speed grade: its constraints, zones, memory lead and spare cells
if {$revision eq "rolloff_175"} {
  source [file join [file dirname [info script]] settings_175.tcl]
}
