source flow/libraries.tcl

# global-route estimate of the routed netlist, one SPEF a corner
open_routed_stage $build/9_grt.odb
estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
