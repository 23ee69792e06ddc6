proc read_kit_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEF) {
    read_lef $lef
  }
}

proc read_kit_liberty {} {
  foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
  }
}

set build $::env(BUILD)
set reports $::env(REPORTS)
file mkdir $reports

# session after the clock tree: both corners, propagated clocks
proc open_routed_stage {odb} {
  read_kit_liberty
  foreach lib $::env(LIB_FAST) {
    read_liberty $lib
  }
  read_db $odb
  define_scene slow -liberty $::env(LIB_SLOW)
  define_scene fast -liberty $::env(LIB_FAST)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FLOW)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(PNR_HOOKS)/wire_estimates.tcl

  # via resistance of the technology LEF, which extraction and sign-off use
  # The platform script gives 2 ohm a cut, and estimates on the global routes then read the
  # resistance of short nets at a fifth of the extracted value.
  set lef [open $::env(TECH_LEF)]
  set tech [read $lef]
  close $lef
  foreach cut {Via1 Via2 Via3 Via4} {
    if {![regexp "LAYER $cut\\s.*?\\n\\s+RESISTANCE (\\S+) ;" $tech -> ohms]} {
      error "no resistance of $cut in the technology LEF"
    }
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
  }
}

# worst and total slack at both corners, into an open report and the log
proc report_slack_table {report title} {
  puts $report $title
  puts $report [format "%-6s %10s %12s %10s %12s" scene "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach scene {slow fast} {
    set row [format "%-6s %10.3f %12.3f %10.3f %12.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $report $row
    puts $row
  }
}

# wires extracted from the DEF of the same database, one file for each corner
# The router's own extraction leaves coupling out and read 0.26 ns of setup better than
# sign-off on the first routed block.
proc read_extracted {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
}
