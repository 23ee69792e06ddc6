source flow/libraries.tcl
open_routed_stage $build/9_grt.odb

detailed_route -output_drc $reports/10_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -verbose 1

# violations that the last iteration left, by the router's own count
set violations [detailed_route_num_drvs]
set report [open $reports/10_drt.rpt w]
puts $report "router DRC violations: $violations"
close $report
puts "router DRC violations: $violations"

write_db $build/10_drt.odb
write_def $build/10_drt.def
