# routed layout with sign-off's parasitics and constraints, at the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_def $::env(SETUP_DEF)
read_spef $::env(SETUP_SPEF)

# The port budgets of the SDC count from the mean clock arrival at the registers, which the helper
# gives only once the tree is built, so the flag is set before the SDC is read.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# setup slack of every endpoint in sign-off's run
set signoff [dict create]
set stream [open $::env(SETUP_TSV)]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lrange $fields 0 2] ne {slack max setup}} continue
  lassign [lrange $fields 4 5] slack pin
  if {![string is double -strict $slack] || $pin eq ""} {
    puts "FAIL  setup paths: cannot parse '$line' in $::env(SETUP_TSV)"
    exit 1
  }
  dict set signoff $pin $slack
}
close $stream
if {[dict size $signoff] == 0} {
  puts "FAIL  setup paths: no setup endpoints in $::env(SETUP_TSV)"
  exit 1
}
set signoff_worst [tcl::mathfunc::min {*}[dict values $signoff]]

# worst setup endpoints, one path each
set count [expr {[info exists ::env(SETUP_PATH_COUNT)] ? $::env(SETUP_PATH_COUNT) : 20}]
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {$count * 10}] \
    -endpoint_path_count 1 -sort_by_slack] {
  if {[$path_end check_role] eq "setup"} {
    lappend ends $path_end
  }
}
set ends [lrange $ends 0 [expr {$count - 1}]]
if {[llength $ends] < $count} {
  puts "FAIL  setup paths: [llength $ends] setup endpoints found, $count wanted"
  exit 1
}

# worst setup slack against sign-off's
set tolerance 0.005
set worst [expr {[[lindex $ends 0] slack] * 1e9}]
set difference [expr {$worst - $signoff_worst}]
set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
set summary [format "%s  setup paths: worst setup slack %.4f ns here, %.4f ns in sign-off (%+.1f ps, limit %.0f ps)" \
  $verdict $worst $signoff_worst [expr {$difference * 1000}] [expr {$tolerance * 1000}]]
puts $summary
if {$verdict eq "FAIL"} {
  exit 1
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(SETUP_REPORT) w]
set cells [open $::env(SETUP_CELLS) w]
puts $report $summary
puts $report "layout $::env(SETUP_DEF)"
puts $report "parasitics $::env(SETUP_SPEF)"
puts $report ""
puts $report "times in ns (rep: the buffers and inverters among the cells), length in um along the path's cells"
puts $report [format "%-4s %7s %7s %5s %5s %4s %4s %6s %5s %5s %5s %5s %5s %7s %5s %6s  %s" \
  path slack signoff cells logic buf inv launch clk-q cells rep wires setup capture crpr length "startpoint -> endpoint"]
puts $cells [join {path slack position instance master kind x_um y_um delay_ns} \t]

set rank 0
foreach path_end $ends {
  incr rank
  set slack [expr {[$path_end slack] * 1e9}]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set reference -
  if {[dict exists $signoff $endpoint]} {
    set reference [format %.4f [dict get $signoff $endpoint]]
  }

  # clock arrival at the launch register, the pin before the startpoint on the path back to the clock
  set pins [[$path_end path] pins]
  set at [lsearch -exact [lmap pin $pins { get_full_name $pin }] $startpoint]
  set clock_pin [lindex $pins [expr {$at + 1}]]
  set launch [expr {$clock_pin eq "" ? 0.0 : [get_property $clock_pin arrival_max_rise]}]

  # cells in order, each once, from the launch register to the capture register, with the delay
  # of each from its input on the path
  set chain {}
  set delays [dict create]
  set cell_delay 0.0
  set wire_delay 0.0
  set previous $launch
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin direction] eq "output"} {
      dict set delays $name [expr {$arrival - $previous}]
      if {[llength $chain]} {
        set cell_delay [expr {$cell_delay + $arrival - $previous}]
      }
    } else {
      set wire_delay [expr {$wire_delay + $arrival - $previous}]
    }
    set previous $arrival
    if {[lindex $chain end] ne $name} {
      lappend chain $name
    }
  }
  set clock_to_output [dict get $delays [lindex $chain 0]]

  set logic 0
  set buffers 0
  set inverters 0
  set repeater_delay 0.0
  set length 0.0
  set last {}
  set position 0
  foreach name $chain {
    set instance [get_cells $name]
    set db_instance [sta::sta_to_db_inst $instance]
    set box [$db_instance getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set delay [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0.0}]
    if {$position == 0} {
      set kind launch
    } elseif {$position == [llength $chain] - 1} {
      set kind capture
    } else {
      set library_cell [get_lib_cells -of_objects $instance]
      if {[get_property $library_cell is_buffer]} {
        set kind buffer
        incr buffers
        set repeater_delay [expr {$repeater_delay + $delay}]
      } elseif {[get_property $library_cell is_inverter]} {
        set kind inverter
        incr inverters
        set repeater_delay [expr {$repeater_delay + $delay}]
      } else {
        set kind logic
        incr logic
      }
    }
    if {[llength $last]} {
      set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
    puts $cells [join [list $rank [format %.4f $slack] $position $name [[$db_instance getMaster] getName] $kind \
      [format %.2f $x] [format %.2f $y] [format %.4f $delay]] \t]
    incr position
  }

  set capture [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time]) * 1e9}]
  puts $report [format "%-4d %7.4f %7s %5d %5d %4d %4d %6.3f %5.3f %5.3f %5.3f %5.3f %5.3f %7.3f %5.3f %6.0f  %s -> %s" \
    $rank $slack $reference [expr {$logic + $buffers + $inverters}] $logic $buffers $inverters \
    $launch $clock_to_output $cell_delay $repeater_delay $wire_delay [expr {[$path_end margin] * 1e9}] $capture \
    [expr {[$path_end check_crpr] * 1e9}] $length $startpoint $endpoint]
}
close $cells
close $report
puts "setup paths: $rank paths written to $::env(SETUP_REPORT) and $::env(SETUP_CELLS)"
