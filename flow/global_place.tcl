source flow/libraries.tcl
read_kit_liberty
read_db $build/4_regplace.odb
read_sdc $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PNR_HOOKS)/wire_estimates.tcl
set_routing_layers -signal Metal2-Metal5

set block [ord::get_db_block]
set core_box [$block getCoreArea]

# registers held at their sites
# The placer would move PLACED cells, so the pipeline registers are fixed while the logic is
# spread around them and released for legalization.
set registers {}
set sites [open $build/register_sites.txt]
while {[gets $sites line] >= 0} {
  set inst [$block findInst [lindex $line 0]]
  $inst setPlacementStatus FIRM
  lappend registers $inst
}
close $sites

# lane regions
# A lane and its bank's port logic stay in the channel that the bank's data outputs face, so
# that no part of the finger select and products is placed across a tier from the capture flops
# and wired round the macros. Facing banks share one channel and so one region.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

proc channel_box {inst} {
  global macros
  set box [$inst getBBox]
  set up [expr {[$inst getOrient] eq "MX"}]
  set edge [expr {$up ? [$box yMax] : [$box yMin]}]
  set facing {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
    set near [expr {$up ? [$other_box yMin] : [$other_box yMax]}]
    if {($up && $near < $edge) || (!$up && $near > $edge)} continue
    if {$facing eq {} || abs($near - $edge) < abs($facing - $edge)} {
      set facing $near
    }
  }
  return [list [$box xMin] [expr {min($edge, $facing)}] [$box xMax] [expr {max($edge, $facing)}]]
}

# A bank with no macro across its own channel (lane 7 of the wide four-slice core, whose tier
# ends with the context bank at the core's east edge) would face the far tier across the band.
# Its channel is as deep as the shallowest one of its tier.
proc tier_channel_box {inst} {
  global macros
  set box [channel_box $inst]
  set depth [expr {[lindex $box 3] - [lindex $box 1]}]
  set edge_y [expr {[$inst getOrient] eq "MX" ? [[$inst getBBox] yMax] : [[$inst getBBox] yMin]}]
  foreach other $macros {
    if {[$other getOrient] ne [$inst getOrient]} continue
    set other_y [expr {[$other getOrient] eq "MX" ? [[$other getBBox] yMax] : [[$other getBBox] yMin]}]
    if {$other_y != $edge_y} continue
    set other_box [channel_box $other]
    set depth [expr {min($depth, [lindex $other_box 3] - [lindex $other_box 1])}]
  }
  if {[$inst getOrient] eq "MX"} {
    return [list [lindex $box 0] $edge_y [lindex $box 2] [expr {$edge_y + $depth}]]
  }
  return [list [lindex $box 0] [expr {$edge_y - $depth}] [lindex $box 2] $edge_y]
}

set channel [dict create]
foreach inst $macros {
  set name [plain_name $inst]
  if {[regexp {^(g_lane\[[0-9]+\])\.u_symbol_bank\.} $name -> unit] || [regexp {^(u_weight_bank)\.} $name -> unit]} {
    dict set channel $unit [tier_channel_box $inst]
  }
}

set regions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  if {![regexp {^(g_lane\[[0-9]+\]|u_weight_bank)\.} [plain_name $inst] -> unit]} continue
  set box [dict get $channel $unit]
  if {![dict exists $regions $box]} {
    set region [odb::dbRegion_create $block "channel_[dict size $regions]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    dict set regions $box $region
  }
  [dict get $regions $box] addInst $inst
}
puts "lane regions: [dict size $regions]"

# hub region
# The hub feeds every slice, so its cells stay in the centre band between the middle slices, in
# the gap that the register placement leaves for it. Without the region some hub gates went
# north of the inner tier, and the global routes of their nets ran round the macros.
set band_bottom [$core_box yMin]
set band_top [$core_box yMax]
foreach inst $macros {
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[regexp {^g_lane\[[345]\]\.} $name]} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } elseif {[regexp {^(g_lane\[[89]\]|u_threshold_unit)\.} $name]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set slice_width [expr {([$core_box xMax] - [$core_box xMin] - [ord::microns_to_dbu 700]) / $::env(NUM_SLICES)}]
set hub_left [expr {[$core_box xMin] + [ord::microns_to_dbu 240] + $::env(NUM_SLICES) / 2 * $slice_width}]
# The region is the 160 um gap, 500 um tall at the middle of the band, which the hub fills to
# about a third; cells of no region stay out of it.
set hub_middle [expr {($band_bottom + $band_top) / 2}]
set hub_half [ord::microns_to_dbu 250]
set hub_region [odb::dbRegion_create $block hub]
$hub_region setRegionType INCLUSIVE
odb::dbBox_create $hub_region $hub_left [expr {$hub_middle - $hub_half}] \
  [expr {$hub_left + [ord::microns_to_dbu 160]}] [expr {$hub_middle + $hub_half}]
set hub_cells 0
foreach inst [$block getInsts] {
  if {[string match {u_soft_hub.*} [plain_name $inst]]} {
    $hub_region addInst $inst
    incr hub_cells
  }
}
dict set regions hub $hub_region
puts "hub region: $hub_cells cells"

# The scan enable tree is built by location after placement, so repair leaves scan_en alone
# and its paths do not steer the placer.
set scan_enable [[$block findBTerm scan_en] getNet]
set_dont_touch [$scan_enable getName]
set_false_path -from [get_ports scan_en]

# spare sites
# A first placement gives the cells around which the spare groups' sites are chosen
# (flow/spares.tcl). The placement that is kept sees those sites as placement blockages.
if {[info exists place_pass] && $place_pass eq "sites" && !$::env(SPARES)} {
  set site_file [open $build/spare_sites.txt w]
  puts $site_file "groups 0 0"
  close $site_file
  exit
}
if {![info exists place_pass] && $::env(SPARES)} {
  set site_file [open $build/spare_sites.txt]
  gets $site_file header
  set reserved 0
  while {[gets $site_file line] >= 0} {
    odb::dbBlockage_create $block {*}[lrange $line 1 4]
    incr reserved
  }
  close $site_file
  puts "spare sites reserved: $reserved"
}

# Timing-driven placement keeps none of its trial buffers, since they would join no region.
global_placement -timing_driven -routability_driven -density 0.68 -keep_resize_below_overflow 0

if {[info exists place_pass] && $place_pass eq "sites"} {
  set spare_step sites
  source flow/spares.tcl
  exit
}

# spare coverage on the timing-driven placement
# Cells that this placement moved out of every group's reach get sites of their own, which
# become blockages, and the placement goes on from where it stands. On the derivative the sites
# of the first placement left a scheduler cell 142 um from the nearest group.
if {$::env(SPARES)} {
  set spare_step coverage
  for {set coverage_round 1} {$coverage_round <= 6} {incr coverage_round} {
    source flow/spares.tcl
    puts "coverage round $coverage_round: [llength $added_sites] sites added"
    if {$added_sites eq {}} break
    foreach site $added_sites {
      odb::dbBlockage_create $block {*}$site
    }
    global_placement -incremental -timing_driven -routability_driven -density 0.68 -keep_resize_below_overflow 0
  }
} else {
  set site_file [open $build/spare_sites_placed.txt w]
  puts $site_file "groups 0 0"
  close $site_file
}

# live-copy registers read by the scheduler alone
# The drop mask and the job attributes are loaded from the ring, on paths with over 2 ns to
# spare, and read by the scheduler's pick and attribute lookup, its worst paths. Placed with the
# rest of the live copy, they stood up to 800 um from the scheduler, so each one moves to the
# centroid of its loads before legalization.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_config_live\.cfg_(drop|mode|type)\[} [plain_name $inst]]} continue
  set net [[$inst findITerm Q] getNet]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} continue
  set box [$inst getBBox]
  $inst setLocation [expr {$sum_x / $loads - [$box getDX] / 2}] [expr {$sum_y / $loads - [$box getDY] / 2}]
  incr moved
}
puts "live-copy registers moved to their loads: $moved"

# The regions only steer global placement. Repair buffers on lane nets belong to no region,
# and legalization would push them out of the channels.
dict for {box region} $regions {
  odb::dbRegion_destroy $region
}

unset_dont_touch [$scan_enable getName]

foreach inst $registers {
  $inst setPlacementStatus PLACED
}

write_db $build/5_gplace.odb
