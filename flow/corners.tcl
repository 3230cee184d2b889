# Timing corners and stage loading

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# Fast corner views, for hold
set fast_libs [list \
  [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_fast_1p32V_m40C.lib] \
  [file join $kit_dir sg13g2_sram lib ${sp_master}_fast_1p32V_m55C.lib] \
  [file join $kit_dir sg13g2_sram lib ${tp_master}_fast_1p32V_m55C.lib]]
set corners {slow fast}

# Delay cells, kept from setup repair and freed for hold repair
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Plain fillers. Decap cells break the kit's Metal1 spacing rule (M1.b)
# beside some cells, so none are placed.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction rules
set rcx_rules [file join $platform_dir rcx_patterns.rules]

# Stage input; a trial run may start from another database
proc stage_input {name} {
  if {[info exists ::env(FLOW_STAGE_INPUT)]} {
    return $::env(FLOW_STAGE_INPUT)
  }
  file join $::build_dir $name.odb
}

# Read a stage database with both corners and the functional constraints
proc read_stage {odb_file} {
  set_thread_count $::thread_count
  define_corners {*}$::corners
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $odb_file
  read_sdc $::sdc_file
  source $::rc_file
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layer_min-$::signal_layer_max
}

# Count buffers, inverters and delay cells
proc buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[matches_any [[$inst getMaster] getName] [concat $::buffer_cells $::hold_cells]]} {
      incr count
    }
  }
  return $count
}

# Report setup and hold at each corner
proc report_slack {stage label} {
  foreach corner $::corners {
    puts [format "%s: %s, %s corner setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $stage $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
