source flow/libraries.tcl

# passes
# Each pass repairs on the extraction of the layout that the last pass routed, so a pass is
# judged by the next one's reading. The loop stops once a pass gains less than 0.01 ns of setup
# slack at the slow corner, and after three passes. Pass 1 starts from the routed layout.
set pass $::env(ECO_PASS)
set last [expr {$pass == 1 ? "10_drt" : "10_eco_[expr {$pass - 1}]"}]
open_routed_stage $build/$last.odb
set_routing_layers -signal Metal2-Metal5
set_signoff_parts -noise_cures 0

set block [ord::get_db_block]

read_extracted $last
set setup [worst_slack -max -scene slow]
set hold [worst_slack -min -scene fast]
set passes [open $reports/10_eco_passes.rpt [expr {$pass == 1 ? "w" : "a"}]]
puts $passes [format "%-8s setup slow %7.3f  hold fast %7.3f" $last $setup $hold]
close $passes
set report [open $reports/10_eco_$pass.rpt w]
report_slack_table $report "before pass $pass, extracted parasitics of $last"

set gain_file $reports/10_eco_setup.txt
if {$pass > 1} {
  set file [open $gain_file]
  set before [read -nonewline $file]
  close $file
  if {$setup - $before < 0.01 || $pass > 3} {
    puts $report [format "pass [expr {$pass - 1}] gained %.3f ns: stop" [expr {$setup - $before}]]
    close $report
    exit
  }
}
set file [open $gain_file w]
puts $file $setup
close $file

# cells as routed
# Only cells that repair adds, resizes or moves may move in legalization, so the routes of
# every other cell stay valid.
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# The router's own settings for this repair, if it has any, are kept with the tool notes.
source $::env(PNR_HOOKS)/eco.tcl
global_route -start_incremental
repair_design

# setup margin
# With 0.1 ns the repair left the lane 6 product miss (-0.24 ns) as not worth its area, and the
# rerouted nets read up to 0.07 ns worse than its estimate. The fill as ground takes up to
# 0.12 ns more from a path with long nets, and a repair to 0.35 ns left the derivative's path from
# wr_data to lane 6's SRAM with inv_2 cells on nets of 0.3 pF, at +0.354 ns without fill and
# +0.230 ns with it. The repair aims at 0.4 ns.
repair_timing -setup -setup_margin 0.4 -skip_pin_swap

# last setup misses
# The repair leaves a few misses where a single-drive gate drives a long net, as not worth the
# area. On the worst path of each failing endpoint, a gate that takes more than 0.5 ns gets the
# next drive strength, or a buffer at its output where the library has no larger size.
proc next_drive {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells ${base}_*] {
    if {[regexp "^${base}_(\[0-9\]+)\$" [get_name $cell] -> size] && $size > $drive
        && ($best eq "" || $size < $best_size)} {
      set best [get_name $cell]
      set best_size $size
    }
  }
  return $best
}

set strengthened 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && $arrival - $previous > 0.5} {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_sequential]} {
          set bigger [next_drive [get_property $cell ref_name]]
          if {$bigger ne ""} {
            replace_cell $cell $bigger
          } else {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
              -buffer_name eco_drive -net_name eco_drive
          }
          incr changed
        }
      }
      set previous $arrival
    }
  }
  incr strengthened $changed
  if {$changed == 0} {
    break
  }
}
puts "last setup misses: $strengthened gates strengthened"

repair_timing -hold -hold_margin 0.05

# Hold buffers go in after the design repair, and a buf_1 that took over a net to two of lane 9's
# SRAM data pins left them at 0.63 ns of slew against the pin's 0.60 ns on the derivative (run
# D15), so the new nets are repaired too.
repair_design

foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $routed [$inst getName]] && [dict get $routed [$inst getName]] eq $now
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets of changed cells lose their wires and are routed again
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: $changed cells changed, [dict size $nets] nets rerouted"

detailed_route -output_drc $reports/10_eco_${pass}_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
set violations [detailed_route_num_drvs]
puts "router DRC violations: $violations"
write_db $build/10_eco_$pass.odb
write_def $build/10_eco_$pass.def

puts $report "gates strengthened on the last setup misses: $strengthened"
puts $report "cells changed: $changed, nets rerouted: [dict size $nets]"
puts $report "router DRC violations: $violations"
close $report
