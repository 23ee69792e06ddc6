source flow/libraries.tcl
open_routed_stage $build/8_cts.odb

# layers
# Larger adjustments left too little room in the gaps between macros and along the channels,
# and the global routes took nets around whole tiers that the detailed router then laid
# straight, so the estimates read those paths up to 0.6 ns slow.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.05

global_route -congestion_report_file $reports/9_congestion.rpt -verbose

# clock tree on the global routes
# The tree builder balances on straight wires, but an SRAM blocks Metal1 to Metal4 and Metal5
# runs east and west only, so a branch between buffers north and south of a tier is routed
# round it through the nearest channel. In release 1.4 such a branch of the block, its nets two
# to three times their pin spans, put registers up to 0.55 ns after the mean after routing. The
# tree is evened out on the global routes, which take those detours. The SRAM branch keeps its
# lead on the registers, which the repair would even out.
set sram_branch [get_cells -quiet {sram_clock* clkbuf_*_sram_clock}]
set sram_nets [get_nets -quiet {sram_clock* clknet_*_sram_clock}]
set_dont_touch $sram_branch
set_dont_touch $sram_nets
estimate_parasitics -global_routing
global_route -start_incremental
source $::env(PNR_HOOKS)/clock_repair.tcl
detailed_placement
global_route -end_incremental
unset_dont_touch $sram_branch
unset_dont_touch $sram_nets
puts "clock repair: [llength $sram_branch] cells of the SRAM branch kept"

# setup repair on the global routes
# On the lanes' product paths, whose operands come from capture flops spread along 784 um of
# SRAM edge, placement estimates read about 0.3 ns short of the extracted wires and the global
# routes about 0.15 ns long, so repair to zero slack on the global routes leaves margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental

# antennas
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -ratio_margin 10
set_dont_use sg13g2_antennanp
check_placement -verbose
set antennas [check_antennas -report_file $reports/9_antennas.rpt]

# timing estimate from the global routes
estimate_parasitics -global_routing
set report [open $reports/9_grt_timing.rpt w]
report_slack_table $report "global route parasitics, clocks propagated"
puts $report "antenna violations left: $antennas"
close $report
foreach scene {slow fast} {
  with_output_to_variable text {
    puts "\n$scene: setup, worst endpoints"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 10 -digits 3
    puts "\n$scene: hold, worst endpoints"
    report_checks -path_delay min -scenes $scene -format end -group_path_count 10 -digits 3
    puts "\n$scene: setup, worst path"
    report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 3
  }
  set file [open $reports/9_grt_timing.rpt a]
  puts $file $text
  close $file
}

write_db $build/9_grt.odb
