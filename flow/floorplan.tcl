source flow/libraries.tcl
read_kit_lefs
read_kit_liberty
read_verilog $build/1_synth.v
link_design hsdpcch

# outline of each level, fixed at its freeze
# The two-slice RTL places as 2.003 mm2 of cells and 1.074 mm2 of macros, so 63% utilization
# asks for a core of 4.884 mm2, which at 1.6:1 is 2,795.4 x 1,747.2 um: 5,823 sites by 462 rows.
# The four-slice outline is derived the same way in the plan's four-slice floorplan section.
set outlines {
  2 {2795.4 1746.36}
  4 {3243.3 2026.08}
}
if {![dict exists $outlines $::env(NUM_SLICES)]} {
  error "no outline for $::env(NUM_SLICES) slices"
}
lassign [dict get $outlines $::env(NUM_SLICES)] core_width core_height
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

set core_width [expr {floor($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set die_right [expr {$core_right + $margin_x}]
set die_top [expr {$core_top + $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks
# Every signal layer follows the cells' pin grid, 0.48 um in x and 0.42 um in y, in both
# directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# macro lookup
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc find_macro {master pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set wide_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set narrow_sram RM_IHPSG13_1P_256x32_c2_bm_bist
for {set bank 0} {$bank < 10} {incr bank} {
  set macro(sym$bank) [find_macro $wide_sram "^g_lane\\\[$bank\\\]\[./\]u_symbol_bank\[./\]"]
}
set macro(weight) [find_macro $wide_sram {^u_weight_bank[./]}]
set macro(context) [find_macro $narrow_sram {^u_threshold_unit[./]}]

# macro tiers
# Macros sit on the 0.48 x 0.42 um track grid, with the pin edge of each tier on a row boundary
# or less than one track short of it, so the rows next to the data outputs are whole.
set macro_height 118.78
set west_strip 240.0
set macro_gap 40.0
# The channels hold the lanes, two capture rows per macro and the SRAM hold cells. At 120 and
# 100 um the routed repair's hold cells found no room near the pins and were legalized up to
# 150 um away, so each channel has 10 um more, taken from the band.
set north_channel 130.0
set south_channel 110.0

set north_outer_y [expr {$core_bottom + floor(($core_height - $macro_height) / $row_height) * $row_height}]
set north_inner_y [expr {$north_outer_y - ceil($north_channel / $row_height) * $row_height - $macro_height}]
set south_outer_y $core_bottom
set south_inner_y [expr {$core_bottom + ceil(($macro_height + $south_channel) / $row_height) * $row_height}]

set tiers [list \
  $north_outer_y {sym0 R0 sym1 R0 sym2 R0} \
  $north_inner_y {sym3 MX sym4 MX sym5 MX} \
  $south_inner_y {sym8 R0 sym9 R0 context MX} \
  $south_outer_y {weight MX sym6 MX sym7 MX}]

# The context bank stands at the east end of its tier, beside the threshold unit and the
# result output, which sit at the east end of the band.
foreach {y row} $tiers {
  set x [expr {$core_left + $west_strip}]
  set y [expr {floor($y / 0.42 + 1e-6) * 0.42}]
  foreach {name orient} $row {
    set inst $macro($name)
    if {$name eq "context"} {
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      set x [expr {floor(($core_right - $width) / $site_width) * $site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {ceil(($x + $width + $macro_gap) / $site_width) * $site_width}]
  }
}

# macro keep-out
# One free row under the data outputs leaves room for pin access, and 10 um at the ends keeps
# cells out of the corners.
cut_rows -halo_width_x 10.0 -halo_width_y 3.78 -row_min_width 20.0

# pins
proc ports_of {bases} {
  global block
  set ordered {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^$base\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {$bits eq {}} {
      error "no port $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

proc place_pin_row {ports layer start step axis edge} {
  set position $start
  foreach port $ports {
    if {$axis eq "y"} {
      set location [list $edge $position]
    } else {
      set location [list $position $edge]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set middle_y [expr {($core_bottom + $core_top) / 2.0}]
set edge_pitch [expr {4 * 0.42}]

set west_ports [ports_of {fin_valid fin_ready fin_user fin_finger fin_symbol fin_last fin_i fin_q
  wgt_valid wgt_ready wgt_addr wgt_data}]
set west_start [expr {$middle_y + [llength $west_ports] * $edge_pitch / 2.0}]
place_pin_row $west_ports Metal3 $west_start -$edge_pitch y 0

set east_ports [ports_of {res_valid res_ready res_data}]
set east_start [expr {$middle_y + [llength $east_ports] * $edge_pitch / 2.0}]
place_pin_row $east_ports Metal3 $east_start -$edge_pitch y $die_right

set south_ports [ports_of {rst_core_n rst_ring_n clk_ring ring_data_in ring_shift ring_update
  ring_data_out scan_mode scan_en scan_in scan_out bist_start bist_done bist_fail}]
place_pin_row $south_ports Metal2 [expr {$core_left + 20.0}] [expr {8 * 0.48}] x 0

# clock entry
# clk_core comes up through the gap of the south tiers nearest the die centre, so the tree
# starts in the centre band.
set die_middle_x [expr {$die_right / 2.0}]
set clock_x {}
foreach name {weight sym6} {
  set right_edge [ord::dbu_to_microns [[$macro($name) getBBox] xMax]]
  set gap_middle [expr {$right_edge + $macro_gap / 2.0}]
  if {$clock_x eq {} || abs($gap_middle - $die_middle_x) < abs($clock_x - $die_middle_x)} {
    set clock_x $gap_middle
  }
}
place_pin -pin_name clk_core -layer Metal4 -location [list $clock_x 0] -force_to_die_boundary

source flow/pdn.tcl

write_db $build/2_floorplan.odb
