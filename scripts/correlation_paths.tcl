source flow/libraries.tcl

# worst clk_core setup endpoints, and the slack of the other reading's worst endpoints
# Both sessions time the same netlist, since detailed routing changes no cell.
if {$::env(CORRELATION_MODE) eq "estimate"} {
  open_routed_stage $build/9_grt.odb
  estimate_parasitics -global_routing
} else {
  open_routed_stage $build/10_drt.odb
  read_extracted 10_drt
}

set file [open $::env(CORRELATION_OUT) w]
set paths [find_timing_paths -path_delay max -scenes slow -path_group clk_core \
  -group_path_count 150 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  puts $file [format "worst %s %.4f" [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
}

if {[info exists ::env(CORRELATION_OTHER)]} {
  set other [open $::env(CORRELATION_OTHER)]
  while {[gets $other line] >= 0} {
    lassign $line kind name
    if {$kind ne "worst"} continue
    # an output port is an endpoint too
    set target [get_pins -quiet $name]
    if {$target eq ""} {
      set target [get_ports $name]
    }
    # clk_core's own path: cfg_drop is reached from clk_ring too, about 3 ns away
    set path [lindex [find_timing_paths -path_delay max -scenes slow -path_group clk_core -to $target] 0]
    puts $file [format "other %s %.4f" $name [expr {[$path slack] * 1e9}]]
  }
  close $other
}
close $file
