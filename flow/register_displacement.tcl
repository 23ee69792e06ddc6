# register displacement
# A register is held when it lies within two rows and 20 um of its assigned site. A slice
# register is in bounds when it lies within the box of its slice's sites, widened by the same two
# rows and 20 um. A register of the sites file that the design lacks is neither held nor in
# bounds. The flow's placement report and the displacement check both measure with this.
proc register_displacement {block sites_file report_file} {
  set row_limit [expr {2 * 3.78 + 0.001}]
  set x_limit 20.0
  set held [dict create]
  set total [dict create]
  set moves {}
  set placed {}
  set missing {}
  set sites [open $sites_file]
  while {[gets $sites line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name site_x site_y group]
        || ![string is double -strict $site_x] || ![string is double -strict $site_y]} {
      close $sites
      error "cannot read '$line' in $sites_file"
    }
    # Names keep the DEF's escapes, which a database read from DEF keeps too.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    regsub {[0-9]+$} $group {} kind
    dict incr total $kind
    if {$inst eq "NULL"} {
      lappend missing [string map {\\ ""} $name]
      continue
    }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set dx [expr {abs($x - $site_x)}]
    set dy [expr {abs($y - $site_y)}]
    if {$dx <= $x_limit && $dy <= $row_limit} {
      dict incr held $kind
    }
    lappend moves [list [expr {hypot($dx, $dy)}] $dx $dy [string map {\\ ""} $name]]
    lappend placed [list $group $site_x $site_y $x $y [string map {\\ ""} $name]]
  }
  close $sites

  set report [open $report_file w]
  set all_held 0
  set all 0
  puts $report [format "%-10s %8s %8s %8s" group registers held percent]
  foreach kind [lsort [dict keys $total]] {
    set count [dict get $total $kind]
    set kept [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
    puts $report [format "%-10s %8d %8d %8.2f" $kind $count $kept [expr {100.0 * $kept / $count}]]
    incr all $count
    incr all_held $kept
  }
  set percent [expr {$all ? 100.0 * $all_held / $all : 0.0}]
  puts $report [format "%-10s %8d %8d %8.2f" total $all $all_held $percent]
  puts $report ""
  puts $report [format "target 95%%: %s" [expr {$percent >= 95.0 ? "met" : "missed"}]]
  puts $report ""
  puts $report "largest moves (um)"
  foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 19] {
    lassign $move distance dx dy name
    puts $report [format "%8.2f %8.2f %8.2f  %s" $distance $dx $dy $name]
  }

  # slice bounds
  set bounds [dict create]
  foreach entry $placed {
    lassign $entry group site_x site_y
    if {![string match slice* $group]} continue
    if {[dict exists $bounds $group]} {
      lassign [dict get $bounds $group] left bottom right top
      dict set bounds $group [list [expr {min($left, $site_x)}] [expr {min($bottom, $site_y)}] \
        [expr {max($right, $site_x)}] [expr {max($top, $site_y)}]]
    } else {
      dict set bounds $group [list $site_x $site_y $site_x $site_y]
    }
  }
  set outside [dict create]
  set strays {}
  foreach entry $placed {
    lassign $entry group site_x site_y x y name
    if {![dict exists $bounds $group]} continue
    lassign [dict get $bounds $group] left bottom right top
    if {$x < $left - $x_limit || $x > $right + $x_limit || $y < $bottom - $row_limit || $y > $top + $row_limit} {
      dict incr outside $group
      lappend strays [list $group $x $y $name]
    }
  }
  puts $report ""
  puts $report "slice bounds (um), the box of the sites widened by 20 um and two rows"
  puts $report [format "%-10s %9s %9s %9s %9s %8s" group left bottom right top outside]
  foreach group [lsort -dictionary [dict keys $bounds]] {
    lassign [dict get $bounds $group] left bottom right top
    set count [expr {[dict exists $outside $group] ? [dict get $outside $group] : 0}]
    puts $report [format "%-10s %9.2f %9.2f %9.2f %9.2f %8d" $group [expr {$left - $x_limit}] \
      [expr {$bottom - $row_limit}] [expr {$right + $x_limit}] [expr {$top + $row_limit}] $count]
  }
  foreach stray [lrange $strays 0 19] {
    lassign $stray group x y name
    puts $report [format "  %s at (%.2f, %.2f): %s" $group $x $y $name]
  }
  if {$missing ne {}} {
    puts $report ""
    puts $report "not in the design: [llength $missing] registers, first [lrange $missing 0 4]"
  }
  close $report
  return [dict create registers $all held $all_held percent $percent \
    outside [llength $strays] slices [dict size $bounds] missing [llength $missing]]
}
