# sites and groups
# Global placement sources this script with spare_step set to sites, on a first placement of
# the logic, and it writes the groups' sites. The timing-driven placement then keeps them free
# as placement blockages and sources it again with spare_step set to coverage, which adds sites
# where that placement left cells out of reach; those become blockages too and the placement
# goes on, so that no logic is displaced when the groups are put in them here.
if {![info exists spare_step]} {
  set spare_step place
  source flow/libraries.tcl
  read_db $build/6_stitch.odb
  if {!$::env(SPARES)} {
    puts "spare groups: none (SPARES=0)"
    write_db $build/6_spares.odb
    exit
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]

# group contents
set gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4}
set flop sg13g2_sdfrbpq_1
set tie_fanout 8

# tiles
# Columns are about 150 um wide. Rows follow the floorplan: the SRAM tiers and the bands between
# them are cut apart at the macro edges, and a band taller than a tile is cut into rows of equal
# height, so a channel is one row of tiles. A tile gets a group for every 1,400 cells (1,300 on
# the four-slice core), rounded, at the centroids of equal parts of its cells, and a tile with
# fewer than half that is left to the coverage pass below. Ports count as cells, because their
# buffers are added later at the pins. Most groups come from the coverage pass, and with 800
# cells a group the coverage rounds on the timing-driven placement took the block over 2% of
# its cells.
set tile_pitch [ord::microns_to_dbu 150]
set cells_per_group [dict get {2 1400 4 1300} $::env(NUM_SLICES)]
set columns [expr {max(1, round(double([$core dx]) / $tile_pitch))}]
set tile_width [expr {double([$core dx]) / $columns}]

set edges [list [$core yMin] [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
set row_bottoms {}
set bottom {}
foreach edge [lsort -integer -unique $edges] {
  if {$bottom eq {}} {
    set bottom $edge
    continue
  }
  # a sliver joins a neighbouring band
  if {$edge - $bottom < $tile_pitch / 4} continue
  set band_rows [expr {max(1, round(double($edge - $bottom) / $tile_pitch))}]
  for {set index 0} {$index < $band_rows} {incr index} {
    lappend row_bottoms [expr {$bottom + ($edge - $bottom) * $index / $band_rows}]
  }
  set bottom $edge
}
set rows [llength $row_bottoms]

proc column_of {x} {
  global core columns tile_width
  return [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
}

proc row_of {y} {
  global row_bottoms
  for {set row [expr {[llength $row_bottoms] - 1}]} {$row > 0} {incr row -1} {
    if {$y >= [lindex $row_bottoms $row]} break
  }
  return $row
}

proc tile_of {x y} {
  return "[column_of $x],[row_of $y]"
}

set tiles [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend tiles [tile_of $x $y] [list $x $y]
  incr logic_cells
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  dict lappend tiles [tile_of $x $y] [list $x $y]
}

# Dense tiles are cut at the median along their longer spread, so each part holds about the
# same number of cells.
proc split_points {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# footprint
# The cells of a group stand in two rows of at most 25 um: the flop with the tie cell of its
# inputs, then the gates with theirs. Each tie cell drives at most the Liberty fanout limit.
set gate_inputs 0
foreach gate $gates {
  foreach mterm [[$db findMaster $gate] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr gate_inputs
    }
  }
}
set members [list [list [string range $flop 7 end] $flop] [list tielo_0 sg13g2_tielo]]
foreach gate $gates {
  lappend members [list [string range $gate 7 end] $gate]
}
for {set index 1} {$index <= int(ceil(double($gate_inputs) / $tie_fanout))} {incr index} {
  lappend members [list tielo_$index sg13g2_tielo]
}

set slots {}
set x 0
set row 0
set group_width 0
set row_limit [ord::microns_to_dbu 25]
foreach member $members {
  lassign $member name master
  set width [[$db findMaster $master] getWidth]
  if {$x + $width > $row_limit} {
    set x 0
    incr row
  }
  lappend slots [list $name $master $x $row]
  incr x $width
  set group_width [expr {max($group_width, $x)}]
}
set group_height [expr {($row + 1) * $row_height}]

# keep-out
# A group stays 20 um clear of a macro's ends and six rows clear of its long edges, which keeps
# it out of the halo, the capture rows and the row of SRAM hold cells beyond them.
set keep_x [ord::microns_to_dbu 20]
set keep_y [expr {6 * $row_height}]
set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $keep_x}] [expr {[$box yMin] - $keep_y}] \
    [expr {[$box xMax] + $keep_x}] [expr {[$box yMax] + $keep_y}]]
}

proc blocked {x y} {
  global zones core group_width group_height
  if {$x < [$core xMin] || $y < [$core yMin] || $x + $group_width > [$core xMax] ||
      $y + $group_height > [$core yMax]} {
    return 1
  }
  foreach zone $zones {
    lassign $zone left bottom right top
    if {$x + $group_width > $left && $x < $right && $y + $group_height > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

proc snap {x y} {
  global core site_width row_height group_width group_height
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $group_width - $site_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $group_height - $row_height)}]
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  return [list $x $y]
}

# A group that lands on a keep-out is moved to the nearest free side of the zones in its way.
proc free_spot {x y} {
  global zones group_width group_height site_width row_height
  lassign [snap [expr {$x - $group_width / 2}] [expr {$y - $group_height / 2}]] x y
  if {![blocked $x $y]} {
    return [list $x $y]
  }
  set best {}
  foreach zone $zones {
    lassign $zone left bottom right top
    foreach candidate [list [list [expr {$left - $group_width - $site_width}] $y] \
        [list [expr {$right + $site_width}] $y] [list $x [expr {$bottom - $group_height - $row_height}]] \
        [list $x [expr {$top + $row_height}]]] {
      lassign [snap {*}$candidate] spot_x spot_y
      if {[blocked $spot_x $spot_y]} continue
      set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $spot_x $spot_y]
      }
    }
  }
  return [lrange $best 1 2]
}

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# group cells and ties
# Every input is tied low, the flop's clock, scan enable and reset with it, so the flop is held
# in reset and its output is known. The flop is left free of dont_touch, because the tree
# builder stops on a dont_touch register.
proc place_group {group x y} {
  global block db slots flop tie_fanout row_orient row_height
  set ties {}
  set held {}
  set flop_inputs {}
  set gate_inputs {}
  foreach slot $slots {
    lassign $slot name master offset row
    set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_$name"]
    set inst_y [expr {$y + $row * $row_height}]
    if {[dict exists $row_orient $inst_y]} {
      $inst setOrient [dict get $row_orient $inst_y]
    }
    $inst setLocation [expr {$x + $offset}] $inst_y
    $inst setPlacementStatus PLACED
    if {$master eq "sg13g2_tielo"} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
      if {$master eq $flop} {
        lappend flop_inputs $iterm
      } else {
        lappend gate_inputs $iterm
      }
    }
    if {$master ne $flop} {
      lappend held $inst
    }
  }

  set loads [list $flop_inputs]
  for {set index 0} {$index < [llength $gate_inputs]} {incr index $tie_fanout} {
    lappend loads [lrange $gate_inputs $index [expr {$index + $tie_fanout - 1}]]
  }
  set index 0
  foreach tie $ties inputs $loads {
    set net [odb::dbNet_create $block "spare_${group}_low_$index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm $inputs {
      $iterm connect $net
    }
    lappend held $tie
    $net setDoNotTouch 1
    incr index
  }

  # The database refuses to connect a dont_touch cell, so it is set once the group is wired.
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# centroid of points
proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# groups at the reserved sites
if {$spare_step eq "place"} {
  set group 0
  set site_file [open $build/spare_sites_placed.txt]
  gets $site_file header
  lassign $header -> tile_groups skipped
  while {[gets $site_file line] >= 0} {
    lassign $line number x y
    place_group $number $x $y
    incr group
  }
  close $site_file

  # the sites were kept free by placement blockages
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  global_connect

  # summary
  set spares 0
  set ties 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr spares
      if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
        incr ties
      }
    }
  }
  set report [open $reports/6_spares.rpt w]
  puts $report [format "tiles: %d columns of %.1f um, %d rows, %d tiles with cells" $columns \
    [expr {$tile_width / [$block getDbUnitsPerMicron]}] $rows [dict size $tiles]]
  puts $report "row bottoms (um): [lmap bottom $row_bottoms {format %.2f [ord::dbu_to_microns $bottom]}]"
  puts $report "groups: $group, $tile_groups at tile centroids and [expr {$group - $tile_groups}] for coverage, $skipped left out for want of a free spot"
  puts $report [format "spare cells: %d (%d tie cells), %.2f%% of %d cells" $spares $ties \
    [expr {100.0 * $spares / ($logic_cells + $spares)}] [expr {$logic_cells + $spares}]]
  close $report
  puts "spare groups: $group, spare cells: $spares"

  write_db $build/6_spares.odb
  exit
}

# sites at the tile centroids
set group 0
set skipped 0
set centres [dict create]
set sites {}
set added_sites {}

proc add_group {x y} {
  global group skipped zones centres group_width group_height
  set spot [free_spot $x $y]
  if {$spot eq {}} {
    incr skipped
    return {}
  }
  lassign $spot spot_x spot_y
  lappend ::sites [list $spot_x $spot_y [expr {$spot_x + $group_width}] [expr {$spot_y + $group_height}]]
  lappend ::added_sites [list $spot_x $spot_y [expr {$spot_x + $group_width}] [expr {$spot_y + $group_height}]]
  lappend zones [list $spot_x $spot_y [expr {$spot_x + $group_width}] [expr {$spot_y + $group_height}]]
  set centre_x [expr {$spot_x + $group_width / 2}]
  set centre_y [expr {$spot_y + $group_height / 2}]
  dict lappend centres [tile_of $centre_x $centre_y] [list $centre_x $centre_y]
  incr group
  return [list $centre_x $centre_y]
}

if {$spare_step eq "sites"} {
  foreach key [lsort -dictionary [dict keys $tiles]] {
    set points [dict get $tiles $key]
    set parts [expr {round(double([llength $points]) / $cells_per_group)}]
    if {$parts == 0} continue
    foreach part [split_points $points $parts] {
      add_group {*}[centroid $part]
    }
  }
  set tile_groups $group
} else {
  # sites of the first placement and of earlier coverage rounds
  set site_file [open $build/[expr {$coverage_round == 1 ? "spare_sites.txt" : "spare_sites_placed.txt"}]]
  gets $site_file header
  lassign $header -> tile_groups skipped
  while {[gets $site_file line] >= 0} {
    lassign $line number left bottom right top
    lappend sites [list $left $bottom $right $top]
    lappend zones [list $left $bottom $right $top]
    set centre_x [expr {($left + $right) / 2}]
    set centre_y [expr {($bottom + $top) / 2}]
    dict lappend centres [tile_of $centre_x $centre_y] [list $centre_x $centre_y]
    incr group
  }
  close $site_file
}

# groups beside the scheduler
# A metal-only fix on the combine scheduler's worst paths can take a spare only from a group
# within about 35 um of the endpoint. Placement reads nearly all of its endpoints under
# 0.35 ns with ideal clocks, so its worst 20 on the timing-driven placement get up to three groups
# of their own, at the centroids of their registers, split along the longer spread until each
# register is within 35 um of its group.
if {$spare_step eq "coverage" && $coverage_round == 1} {
  estimate_parasitics -placement
  set ranked {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set cell [get_cells -of_objects $pin]
    if {$cell eq "" || ![string match u_combine_scheduler.* [get_full_name $cell]]} continue
    if {[get_property $pin lib_pin_name] eq "RESET_B"} continue
    set box [[$block findInst [get_full_name $cell]] getBBox]
    lappend ranked [list [get_property $path_end slack] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set endpoints [lmap entry [lrange [lsort -real -index 0 $ranked] 0 19] {lrange $entry 1 2}]
  set near_limit [ord::microns_to_dbu 35]
  set scheduler_groups 0
  if {$endpoints ne {}} {
    for {set parts 1} {$parts < 3} {incr parts} {
      set far 0
      foreach cluster [split_points $endpoints $parts] {
        lassign [centroid $cluster] centre_x centre_y
        foreach point $cluster {
          if {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y) > $near_limit} {
            incr far
          }
        }
      }
      if {$far == 0} break
    }
    foreach cluster [split_points $endpoints $parts] {
      set before $group
      add_group {*}[centroid $cluster]
      incr scheduler_groups [expr {$group - $before}]
    }
  }
  puts "scheduler endpoints: [llength $endpoints], groups beside them: $scheduler_groups"
}

# coverage
# A cell farther than 120 um from every group gets a group at the centroid of the uncovered
# cells around it. This serves sparse tiles and the edges of tiles, where the port buffers will
# stand. Cells that global placement left over a macro are passed over, since legalization
# moves them out. On the timing-driven placement the reach is 117 um, because legalization and
# repair still move cells by a few micrometres: at 120 um two cells of the block ended 121.8 um
# from their group.
set reach [ord::microns_to_dbu [expr {$spare_step eq "sites" ? 120 : 117}]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc covered {x y} {
  global centres reach
  for {set column [column_of [expr {$x - $reach}]]} {$column <= [column_of [expr {$x + $reach}]]} {incr column} {
    for {set row [row_of [expr {$y - $reach}]]} {$row <= [row_of [expr {$y + $reach}]]} {incr row} {
      if {![dict exists $centres "$column,$row"]} continue
      foreach centre [dict get $centres "$column,$row"] {
        if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

proc over_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# Points of a 50 um grid off the macros count as well, so that the cells that repair and the
# clock tree add later in empty places are covered too. A point counts only with cells within
# one square of the grid around its own on the block, since groups for the empty margins of the
# core took it over 2% of its cells, and within two squares on the four-slice core, where one
# square left clock and repair buffers of the west strip up to 145 um from a group (run D15).
set candidates [concat {*}[dict values $tiles]]
set grid [ord::microns_to_dbu 50]
set squares [dict get {2 1 4 2} $::env(NUM_SLICES)]
set offsets {}
for {set offset -$squares} {$offset <= $squares} {incr offset} {
  lappend offsets $offset
}
set occupied [dict create]
foreach point $candidates {
  dict set occupied "[expr {([lindex $point 0] - [$core xMin]) / $grid}],[expr {([lindex $point 1] - [$core yMin]) / $grid}]" 1
}
for {set x [expr {[$core xMin] + $grid / 2}]} {$x < [$core xMax]} {incr x $grid} {
  for {set y [expr {[$core yMin] + $grid / 2}]} {$y < [$core yMax]} {incr y $grid} {
    set column [expr {($x - [$core xMin]) / $grid}]
    set row [expr {($y - [$core yMin]) / $grid}]
    set near 0
    foreach dx $offsets {
      foreach dy $offsets {
        if {[dict exists $occupied "[expr {$column + $dx}],[expr {$row + $dy}]"]} {
          set near 1
        }
      }
    }
    if {$near} {
      lappend candidates [list $x $y]
    }
  }
}
set uncovered {}
set out_of_reach {}
foreach point $candidates {
  if {![over_macro {*}$point] && ![covered {*}$point]} {
    lappend uncovered $point
  }
}
while {$uncovered ne {}} {
  lassign [lindex $uncovered 0] x y
  set near {}
  set rest {}
  foreach point $uncovered {
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
      lappend near $point
    } else {
      lappend rest $point
    }
  }
  # Beside a macro the nearest free spot can lie beyond reach of the cell that asked for it.
  # On the timing-driven placement such a group is not added, since it would cover nothing
  # that asked, and the cell is listed.
  set spot [free_spot {*}[centroid $near]]
  if {$spare_step eq "coverage" && ($spot eq {} ||
      hypot([lindex $spot 0] + $group_width / 2 - $x, [lindex $spot 1] + $group_height / 2 - $y) > $reach)} {
    lappend out_of_reach [list $x $y]
  } else {
    add_group {*}[centroid $near]
  }
  set uncovered [lmap point $rest {expr {[covered {*}$point] ? [continue] : $point}}]
}
foreach point $out_of_reach {
  puts [format "out of reach of any free spot: %.1f %.1f" [ord::dbu_to_microns [lindex $point 0]] \
    [ord::dbu_to_microns [lindex $point 1]]]
}

set site_file [open $build/[expr {$spare_step eq "sites" ? "spare_sites.txt" : "spare_sites_placed.txt"}] w]
puts $site_file "groups $tile_groups $skipped"
set number 0
foreach site $sites {
  puts $site_file "$number [join $site { }]"
  incr number
}
close $site_file
puts "spare sites: $group, $tile_groups at tile centroids, [llength $added_sites] added on this placement, $skipped left out"
puts [format "spare cells to come: %d, %.2f%% of the cells" [expr {$group * [llength $slots]}] \
  [expr {100.0 * $group * [llength $slots] / ($logic_cells + $group * [llength $slots])}]]
