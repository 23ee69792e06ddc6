foreach name {TECH_LEF CELL_LEF MACRO_LEF DEF UTILIZATION_TARGET UTILIZATION_TOLERANCE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  utilization: $name is not set"
    exit 1
  }
}
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
if {![string is double -strict $target] || ![string is double -strict $tolerance] || $tolerance < 0} {
  puts "FAIL  utilization: target $target and tolerance $tolerance must be numbers"
  exit 1
}

if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEF) {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  puts "FAIL  utilization: cannot read the design: $message"
  exit 1
}
set block [ord::get_db_block]

# areas
# Fill and decap cells are left out, as in the floorplan's sizing, and reported apart. Spare
# cells (spare_*) take their rows like any other cell and count with them, and are also given
# on their own line.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
array set area {cells 0.0 macros 0.0 fill 0.0 spares 0.0}
array set count {cells 0 macros 0 fill 0 spares 0}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set kind macros
  } elseif {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    set kind fill
  } else {
    set kind cells
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight]}]
  incr count($kind)
  if {$kind eq "cells" && [string match spare_* [$inst getName]]} {
    set area(spares) [expr {$area(spares) + double([$master getWidth]) * [$master getHeight]}]
    incr count(spares)
  }
}
if {$core_area <= 0 || $count(cells) == 0} {
  puts "FAIL  utilization: $::env(DEF) has no core rows or no cells"
  exit 1
}

proc mm2 {value} {
  return [format %.4f [expr {$value / 1e12}]]
}

proc share {value} {
  global core_area
  return [format %.2f [expr {100.0 * $value / $core_area}]]
}

set utilization [expr {100.0 * ($area(cells) + $area(macros)) / $core_area}]
set ok [expr {abs($utilization - $target) <= $tolerance && $unplaced eq {}}]
set lines [list \
  "design [$block getName], [file tail $::env(DEF)]" \
  [format "%-12s %8s %12s %8s" part count "area mm2" "% core"] \
  [format "%-12s %8d %12s %8s" cells $count(cells) [mm2 $area(cells)] [share $area(cells)]] \
  [format "%-12s %8d %12s %8s" "  spares" $count(spares) [mm2 $area(spares)] [share $area(spares)]] \
  [format "%-12s %8d %12s %8s" macros $count(macros) [mm2 $area(macros)] [share $area(macros)]] \
  [format "%-12s %8s %12s %8s" "cells+macros" "" [mm2 [expr {$area(cells) + $area(macros)}]] [format %.2f $utilization]] \
  [format "%-12s %8d %12s %8s" fill $count(fill) [mm2 $area(fill)] [share $area(fill)]] \
  [format "%-12s %8s %12s %8s" core "" [mm2 $core_area] 100.00] \
  "core [format %.2f [ord::dbu_to_microns [$core dx]]] x [format %.2f [ord::dbu_to_microns [$core dy]]] um, fill and decap cells not counted" \
  [string trim "unplaced instances: [llength $unplaced] [lrange $unplaced 0 4]"]]
lappend lines [format "%s  utilization: %.2f%% of the core (target %g +/- %g)" \
  [expr {$ok ? "PASS" : "FAIL"}] $utilization $target $tolerance]

file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {!$ok}]
