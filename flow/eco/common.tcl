source $::env(SCRIPTS_DIR)/util.tcl

# a routed database at both corners, on the given parasitics
proc eco_load {database sdc spef} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database

  # the constraints count port budgets from the tree's mean arrival only once the tree is marked as built
  set ::clock_tree_built 1
  read_sdc $sdc

  # wire estimates for the nets that a repair changes
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# slack at each corner, and the worst paths at each
proc eco_report_timing {prefix} {
  set handle [open $prefix.txt w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach side {max min} {
      set worst [worst_slack -$side -scene $name]
      set total [total_negative_slack -$side -scene $name]
      puts $handle [format "%-5s %s worst %8.2f tns %10.2f" $name $side $worst $total]
    }
  }
  close $handle

  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -path_delay max -scenes $name -group_path_count 30 -format end > $prefix.setup_$name.end
    report_checks -path_delay min -scenes $name -group_path_count 30 -format end > $prefix.hold_$name.end
    report_checks -path_delay max -scenes $name -group_path_count 3 -fields {fanout capacitance slew} > $prefix.setup_$name.paths
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits
}
