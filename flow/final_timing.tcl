source flow/libraries.tcl
open_routed_stage $build/11_final.odb

# nets with an open, by the router's own trace of the final wiring
set wiring_report $reports/11_wiring.rpt
source $::env(PNR_HOOKS)/wiring.tcl

# timing on extracted wires
read_extracted final
set report [open $reports/11_final_timing.rpt w]
report_slack_table $report "extracted parasitics, clocks propagated, flow constraints"
close $report
with_output_to_variable text {
  report_design_area
  foreach scene {slow fast} {
    puts "\n$scene: setup, worst endpoints"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 10 -digits 3
    puts "\n$scene: hold, worst endpoints"
    report_checks -path_delay min -scenes $scene -format end -group_path_count 10 -digits 3
  }
  report_clock_latency -digits 3
}
set file [open $reports/11_final_timing.rpt a]
puts $file $text
close $file

# scheduler endpoints under 0.35 ns at slow, whose metal-only fixes want a spare group within
# 35 um (the spare report measures it)
set file [open $build/scheduler_endpoints.txt w]
puts $file "endpoint slack_ns x_um y_um"
set block [ord::get_db_block]
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0.35 -group_path_count 5000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || ![string match u_combine_scheduler.* [get_full_name $cell]]} continue
  set box [[$block findInst [get_full_name $cell]] getBBox]
  puts $file [format "%s %.3f %.2f %.2f" [get_full_name $pin] [get_property $path_end slack] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $file

# timing with the metal fill in place
# Extraction leaves out a DEF's fill, so the copy of the final DEF with its fill as ground wiring
# (the pessimistic case for setup) stands in for it. Hold is judged with and without the fill.
read_extracted final_grounded
set report [open $reports/11_final_timing.rpt a]
puts $report ""
report_slack_table $report "extracted parasitics with the metal fill as ground, clocks propagated, flow constraints"
close $report
with_output_to_variable text {
  foreach scene {slow fast} {
    puts "\n$scene, fill as ground: setup, worst endpoints"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 10 -digits 3
    puts "\n$scene, fill as ground: hold, worst endpoints"
    report_checks -path_delay min -scenes $scene -format end -group_path_count 10 -digits 3
  }
}
set file [open $reports/11_final_timing.rpt a]
puts $file $text
close $file

# nets of the ten worst setup paths at the slow corner with the fill as ground (one path an
# endpoint), for the comparison of their capacitance with and without fill
set ends {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1] {
  lappend ends [list [get_property $path_end slack] $path_end]
}
set nets [dict create]
foreach entry [lrange [lsort -real -index 0 $ends] 0 9] {
  foreach point [get_property [lindex $entry 1] points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
}
set file [open $build/fill_worst_setup_nets.txt w]
puts $file [join [dict keys $nets] \n]
close $file
puts "nets of the ten worst setup paths with the fill as ground: [dict size $nets]"
