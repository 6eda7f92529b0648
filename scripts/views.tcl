# Hand-off views of the routed block, one step a session (VIEWS_STEP)

switch $::env(VIEWS_STEP) {
  layout {
    # Abstract and netlists
    read_db $::env(VIEWS_ODB)
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
    write_verilog $::env(VIEWS_VERILOG)
    write_verilog -include_pwr_gnd $::env(VIEWS_PG_VERILOG)
  }

  parasitics {
    # Extraction with the kit's rules of the corner, from the DEF as sign-off
    # extracts it. The rules hold no via resistance, so the kit's values per
    # cut are set first.
    foreach lef $::env(VIEWS_LEFS) {
      read_lef $lef
    }
    read_def $::env(VIEWS_DEF)
    foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
      [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RULES)
    write_spef $::env(VIEWS_SPEF)
  }

  model {
    # One corner's Liberty a session, so that no figure of another corner
    # reaches the model
    foreach lib $::env(VIEWS_LIBS) {
      read_liberty $lib
    }
    read_db $::env(VIEWS_ODB)
    read_spef $::env(VIEWS_SPEF)

    # The mode's constraints after the tree, without input drivers, and with
    # scan_en held in every mode as sign-off holds it
    unset -nocomplain ::env(FLOW_SCAN_FREE)
    set ::clock_tree_built 1
    source $::env(VIEWS_SDC)
    set_operating_conditions -analysis_type on_chip_variation

    write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIB)
  }

  default {
    error "unknown VIEWS_STEP $::env(VIEWS_STEP)"
  }
}
