source flow/libraries.tcl
read_db $build/3_scan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set site_width [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc row_y {index} {
  global core_bottom row_height
  return [expr {$core_bottom + $index * $row_height}]
}

proc row_index {y} {
  global core_bottom row_height
  return [expr {($y - $core_bottom) / $row_height}]
}

set placed {}
proc place_register {inst x row group} {
  global core_left site_width row_orient placed
  set x [expr {$core_left + (($x - $core_left + $site_width / 2) / $site_width) * $site_width}]
  set y [row_y $row]
  if {![dict exists $row_orient $y]} {
    error "no row at [ord::dbu_to_microns $y] um for [plain_name $inst]"
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend placed [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $group]
}

proc register_bits {inst} {
  regexp {^(.*?)(\$_.*)?$} [plain_name $inst] -> name
  regexp {^(.*?)((\[[0-9]+\])*)$} $name -> base indices
  return [list $base [regexp -all -inline {[0-9]+} $indices]]
}

set flop_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    set flop_width [expr {max($flop_width, [[$inst getMaster] getWidth])}]
  }
}
set column_pitch [expr {2 * $flop_width}]

# macro lookup
proc find_macro {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp $pattern [plain_name $inst]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

for {set bank 0} {$bank < 10} {incr bank} {
  set macro($bank) [find_macro "^g_lane\\\[$bank\\\]\[./\]u_symbol_bank\[./\]"]
}
set macro(weight) [find_macro {^u_weight_bank[./]}]
set macro(context) [find_macro {^u_threshold_unit[./]}]

# rows next to the data outputs
# Pins face south in R0 and north in MX. Rows are counted away from the macro, after the one
# row that the keep-out leaves free.
proc first_row {inst} {
  global row_height core_bottom
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    return [expr {([$box yMin] - $row_height - $core_bottom) / $row_height - 1}]
  }
  return [expr {([$box yMax] + $row_height - $core_bottom + $row_height - 1) / $row_height}]
}

proc away {inst} {
  return [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
}

proc channel_rows {inst} {
  global block row_height
  set box [$inst getBBox]
  set gap {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "BLOCK" || $other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
    if {[away $inst] < 0 && [$other_box yMax] <= [$box yMin]} {
      set distance [expr {[$box yMin] - [$other_box yMax]}]
    } elseif {[away $inst] > 0 && [$other_box yMin] >= [$box yMax]} {
      set distance [expr {[$other_box yMin] - [$box yMax]}]
    } else {
      continue
    }
    if {$gap eq {} || $distance < $gap} {
      set gap $distance
    }
  }
  return [expr {$gap / $row_height}]
}

# A bank with no macro across its own channel takes the shallowest channel of its tier, as the
# lane regions of global placement do.
proc tier_channel_rows {inst} {
  global block
  set rows [channel_rows $inst]
  set box [$inst getBBox]
  set edge_y [expr {[away $inst] > 0 ? [$box yMax] : [$box yMin]}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "BLOCK" || [$other getOrient] ne [$inst getOrient]} continue
    set other_box [$other getBBox]
    set other_y [expr {[away $other] > 0 ? [$other_box yMax] : [$other_box yMin]}]
    if {$other_y == $edge_y} {
      set rows [expr {min($rows, [channel_rows $other])}]
    }
  }
  return $rows
}

# capture flops
# Each data output drives exactly one register with no logic between, so the register is
# found by the net rather than by name. Alternate bits go to the two rows. A capture flop
# drives its lane's operand select, which gathers bits from along the whole macro edge, so it
# takes the double-drive flop: with the single one these nets missed setup by 0.3 ns.
set capture_master [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set flop_width [expr {max($flop_width, [$capture_master getWidth])}]

proc place_capture {inst group} {
  global flop_width capture_master
  set row [first_row $inst]
  set step [away $inst]
  set sinks {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_DOUT\[[0-9]+\]$} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [[[$sink getInst] getMaster] findMTerm SCD] ne "NULL"} {
        set box [$iterm getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [$sink getInst]]
      }
    }
  }
  if {$sinks eq {}} {
    error "no capture registers on [plain_name $inst]"
  }
  set sinks [lsort -integer -index 0 $sinks]
  set row_end [dict create 0 -1 1 -1]
  set count 0
  foreach sink $sinks {
    lassign $sink pin_x register
    $register swapMaster $capture_master
    set lane [expr {$count % 2}]
    set x [expr {max($pin_x - $flop_width / 2, [dict get $row_end $lane])}]
    place_register $register $x [expr {$row + $lane * $step}] $group
    dict set row_end $lane [expr {$x + $flop_width}]
    incr count
  }
  return $count
}

set count 0
foreach name [array names macro] {
  incr count [place_capture $macro($name) capture]
}
puts "capture registers: $count"

# lane pipeline columns
# Each register starts a column of its own, bit 0 nearest the bank, in data-flow order from
# the weight input to the soft values. The columns fill half of the channel.
set lane_stages {weight product accumulator soft slot1}

proc place_lane {bank} {
  global block macro lane_stages column_pitch
  set inst $macro($bank)
  set step [away $inst]
  set first [expr {[first_row $inst] + 3 * $step}]
  set depth [expr {[tier_channel_rows $inst] / 2 - 4}]
  set prefix "g_lane\[$bank\]"
  set registers [dict create]
  foreach cell [$block getInsts] {
    set name [plain_name $cell]
    if {[string first $prefix $name] != 0 || [[$cell getMaster] findMTerm SCD] eq "NULL"} continue
    if {![regexp {u_combiner_lane[./](.*)$} $name]} continue
    lassign [register_bits $cell] base bits
    if {$bits eq {}} continue
    set leaf [lindex [split $base ./] end]
    set rank -1
    foreach stage $lane_stages {
      if {[string match *$stage* $leaf]} {
        set rank [lsearch $lane_stages $stage]
        break
      }
    }
    if {$rank < 0} continue
    dict lappend registers [list $rank $base] [list [lindex $bits end] $cell]
  }
  if {[dict size $registers] == 0} {
    error "no pipeline registers in lane $bank"
  }
  set columns {}
  foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $registers]]] {
    set column {}
    foreach bit [lsort -integer -index 0 [dict get $registers $key]] {
      if {[llength $column] == $depth} {
        lappend columns $column
        set column {}
      }
      lappend column [lindex $bit 1]
    }
    lappend columns $column
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [llength $columns] * $column_pitch / 2}]
  set count 0
  foreach column $columns {
    set row $first
    foreach cell $column {
      place_register $cell $x $row lane$bank
      incr row $step
      incr count
    }
    incr x $column_pitch
  }
  return $count
}

set count 0
for {set bank 0} {$bank < 10} {incr bank} {
  incr count [place_lane $bank]
}
puts "lane registers: $count"

# fht columns
# In every stage block element e sits at column e mod 4 and at element row bit-reversed
# (e / 4), so partners 1 and 2 apart are neighbouring columns and partners 16 apart (the last
# stage) neighbouring element rows. Blocks follow stage order west to east inside the slice.
set slices [dict create]
foreach cell [$block getInsts] {
  set name [plain_name $cell]
  if {![regexp {^g_slice\[([0-9]+)\][./].*fht_stage([0-9]+)} $name -> slice stage]} continue
  if {[[$cell getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [register_bits $cell] base bits
  dict lappend slices $slice [list $stage $bits $cell]
}
if {[dict size $slices] == 0} {
  error "no fht stage registers found"
}

# centre band
# The slices share the band between the inner tiers, half of them west of the hub and half
# east, with the west strip and the threshold unit's east end left free.
set band_bottom 0
set band_top [$core yMax]
foreach name {3 4 5} {
  set band_top [expr {min($band_top, [[$macro($name) getBBox] yMin])}]
}
foreach name {8 9 context} {
  set band_bottom [expr {max($band_bottom, [[$macro($name) getBBox] yMax])}]
}
set west_strip [ord::microns_to_dbu 240]
set east_strip [ord::microns_to_dbu 300]
set hub_width [ord::microns_to_dbu 160]
set slice_count [dict size $slices]
set slice_width [expr {($core_right - $core_left - $west_strip - $east_strip - $hub_width) / $slice_count}]

proc place_slice {slice entries x0} {
  global slice_width site_width flop_width band_bottom band_top
  set stages [lsort -unique -integer [lmap entry $entries {lindex $entry 0}]]
  set stage_width [dict create]
  foreach entry $entries {
    lassign $entry stage bits
    set bit_count [expr {[llength $bits] == 2 ? [lindex $bits 1] + 1 : ([lindex $bits 0] + 32) / 32}]
    if {![dict exists $stage_width $stage] || [dict get $stage_width $stage] < $bit_count} {
      dict set stage_width $stage $bit_count
    }
  }
  set width [tcl::mathfunc::max {*}[dict values $stage_width]]
  set pitch [expr {($slice_width / ([llength $stages] * 4)) / $site_width * $site_width}]
  if {$pitch < $flop_width} {
    error "slice $slice is too narrow for [llength $stages] fht stages"
  }
  set element_rows [expr {$width + 2}]
  set first_row [expr {[row_index [expr {($band_bottom + $band_top) / 2}]] - 4 * $element_rows}]
  foreach entry $entries {
    lassign $entry stage bits cell
    if {[llength $bits] == 2} {
      lassign $bits element bit
    } else {
      set element [expr {[lindex $bits 0] / [dict get $stage_width $stage]}]
      set bit [expr {[lindex $bits 0] % [dict get $stage_width $stage]}]
    }
    set high [expr {$element >> 2}]
    set reversed [expr {(($high & 1) << 2) | ($high & 2) | (($high >> 2) & 1)}]
    set column [expr {[lsearch $stages $stage] * 4 + ($element & 3)}]
    set x [expr {$x0 + $column * $pitch + ($pitch - $flop_width) / 2}]
    place_register $cell $x [expr {$first_row + $reversed * $element_rows + $bit}] slice$slice
  }
  return [llength $entries]
}

set count 0
set x [expr {$core_left + $west_strip}]
set index 0
foreach slice [lsort -integer [dict keys $slices]] {
  if {$index == ($slice_count + 1) / 2} {
    incr x $hub_width
  }
  incr count [place_slice $slice [dict get $slices $slice] $x]
  incr x $slice_width
  incr index
}
puts "fht registers: $count"

# assigned sites
set sites [open $build/register_sites.txt w]
foreach entry $placed {
  puts $sites [join $entry " "]
}
close $sites

write_db $build/4_regplace.odb
