# Nets that the second round of metal fill keeps its wider band beside
#
# The first round's layout is timed with its fill as ground wiring of the DEF copy that extraction
# sees (the pessimistic case for setup). Every net on a setup path that comes out under
# fill_slack ns at the slow corner is listed, in $build/fill_keepout_nets.txt, and so is every net
# whose driver's capacitance or a pin's slew comes within a tenth of its limit, judged on the same
# parasitics with the slow corner's capacitance a tenth higher (the first run of sign-off's timing
# with the fill as ground found one driver at 304 fF against its 300). Clock nets are not listed
# (a band beside the tree's 2,700 nets and their neighbouring layers took Metal2 to Metal4 under
# their density minimum); hold is judged with and without the fill.
source flow/libraries.tcl

# the setup target of 0.25 ns and 0.05 ns for the second round's own fill
set fill_slack 0.30

open_routed_stage $build/11_metal_fill_first.odb
read_spef -corner slow $build/11_metal_fill_first_grounded_slow.spef
read_spef -corner fast $build/11_metal_fill_first_grounded_fast.spef

set report [open $reports/11_metal_fill_first.rpt w]
report_slack_table $report "first round of metal fill, timed with its fill as ground"
close $report

set nets [dict create]
set paths [find_timing_paths -path_delay max -scenes slow -slack_max $fill_slack \
  -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] path
    }
  }
}
set on_paths [dict size $nets]

# capacitance and slew within a tenth of their limits
# A limit of zero is one that the view does not give (the SRAMs' outputs), and is passed over.
read_spef -corner slow $build/11_metal_fill_first_grounded_margin.spef
with_output_to_variable text {
  report_check_types -max_capacitance -max_slew -violators -scenes slow
}
set near 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> name limit value slack]} continue
  if {$limit == 0.0} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && ![dict exists $nets [get_full_name $net]]} {
    dict set nets [get_full_name $net] limit
    incr near
  }
}

set file [open $build/fill_keepout_nets.txt w]
puts $file "# [llength $paths] setup endpoints under $fill_slack ns with the first round's fill as ground:\
  $on_paths nets on their paths; $near more nets within a tenth of a capacitance or slew limit"
puts $file [join [lsort [dict keys $nets]] \n]
close $file
puts "fill keep-out: [llength $paths] endpoints under $fill_slack ns, $on_paths nets on their paths,\
  $near more nets near a capacitance or slew limit"
