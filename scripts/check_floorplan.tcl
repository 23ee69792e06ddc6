read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_scan_register {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]

# outline and utilization
set die_ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($die_ratio - 1.6) <= 0.05}] \
  "die [um [$die dx]] x [um [$die dy]] um, ratio [format %.3f $die_ratio] (1.6)"

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - 63.0) <= 5.0}] \
  [format "%.1f%% of the core (63 +/- 5): cells %.3f mm2, macros %.3f mm2, core %.3f mm2" \
    $utilization [expr {$cell_area / 1e12}] [expr {$macro_area / 1e12}] [expr {$core_area / 1e12}]]

# macro tiers
set wide_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set narrow_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set lookup [dict create weight [list $wide_sram {^u_weight_bank[./]}] \
  context [list $narrow_sram {^u_threshold_unit[./]}]]
for {set bank 0} {$bank < 10} {incr bank} {
  dict set lookup sym$bank [list $wide_sram "^g_lane\\\[$bank\\\]\[./\]u_symbol_bank\[./\]"]
}
set missing {}
dict for {name query} $lookup {
  lassign $query master pattern
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 1} {
    set macro($name) [lindex $found 0]
  } else {
    lappend missing $name
  }
}
result macros_found [expr {$missing eq {}}] "12 macros by master and bank name, missing: [join $missing]"
if {$missing ne {}} {
  puts "[expr {$failures}] checks failed"
  exit 1
}

set tiers {
  north_outer R0 {sym0 sym1 sym2}
  north_inner MX {sym3 sym4 sym5}
  south_inner R0 {sym8 sym9}
  south_inner MX {context}
  south_outer MX {weight sym6 sym7}
}
set wrong {}
foreach {tier orient names} $tiers {
  foreach name $names {
    if {[$macro($name) getOrient] ne $orient} {
      lappend wrong "$name [$macro($name) getOrient] (not $orient)"
    }
  }
}
result macro_orientation [expr {$wrong eq {}}] "each tier faces its channel: [expr {$wrong eq {} ? "all as planned" : [join $wrong ", "]}]"

proc box_of {name} {
  global macro
  return [$macro($name) getBBox]
}
set problems {}
set north_top [expr {[$core yMax] - [[box_of sym0] yMax]}]
if {$north_top < 0 || $north_top >= $row_height} {
  lappend problems "north outer tier [um $north_top] um below the core edge"
}
set south_bottom [expr {[[box_of weight] yMin] - [$core yMin]}]
if {$south_bottom != 0} {
  lappend problems "south outer tier [um $south_bottom] um above the core edge"
}
set north_channel [expr {[[box_of sym0] yMin] - [[box_of sym3] yMax]}]
if {abs($north_channel - [ord::microns_to_dbu 130]) > $row_height} {
  lappend problems "north channel [um $north_channel] um (130)"
}
set south_channel [expr {[[box_of sym8] yMin] - [[box_of weight] yMax]}]
if {abs($south_channel - [ord::microns_to_dbu 110]) > $row_height} {
  lappend problems "south channel [um $south_channel] um (110)"
}
foreach {tier orient names} {north_outer - {sym0 sym1 sym2} north_inner - {sym3 sym4 sym5}
    south_inner - {sym8 sym9 context} south_outer - {weight sym6 sym7}} {
  set first [box_of [lindex $names 0]]
  set start [expr {[$first xMin] - [$core xMin]}]
  if {abs($start - [ord::microns_to_dbu 240]) > [ord::microns_to_dbu 10]} {
    lappend problems "$tier starts [um $start] um from the west core edge (240)"
  }
  set previous {}
  foreach name $names {
    set box [box_of $name]
    if {[$box yMin] != [$first yMin]} {
      lappend problems "$name out of line in $tier"
    }
    if {$name eq "context"} {
      if {[$core xMax] - [$box xMax] >= 480} {
        lappend problems "context bank [um [expr {[$core xMax] - [$box xMax]}]] um short of the east core edge"
      }
    } elseif {$previous ne {}} {
      set gap [expr {[$box xMin] - [$previous xMax]}]
      if {$gap < [ord::microns_to_dbu 39.5] || $gap > [ord::microns_to_dbu 45]} {
        lappend problems "gap of [um $gap] um before $name (40)"
      }
    }
    set previous $box
  }
}
foreach name [array names macro] {
  set box [box_of $name]
  if {[$box xMin] % 480 || [$box yMin] % 420} {
    lappend problems "$name off the 0.48 x 0.42 um track grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  if {[$macro($name) getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name not fixed"
  }
}
result macro_tiers [expr {$problems eq {}}] \
  "tier rows, channels, 240 um west strip, 40 um gaps, context bank at the east edge, track grid: [expr {$problems eq {} ? "as planned" : [join $problems ", "]}]"

# keep-out
# No cell may come within 10 um of a macro end or within one row of its long edges.
set keep_x [ord::microns_to_dbu 10]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach name [array names macro] {
    set zone [box_of $name]
    if {[$box xMax] > [$zone xMin] - $keep_x && [$box xMin] < [$zone xMax] + $keep_x &&
        [$box yMax] > [$zone yMin] - $row_height + 1 && [$box yMin] < [$zone yMax] + $row_height - 1} {
      lappend intruders "[plain_name $inst] at $name"
    }
  }
}
set overlaps {}
set names [lsort [array names macro]]
foreach first $names {
  foreach second $names {
    if {$first >= $second} continue
    set a [box_of $first]
    set b [box_of $second]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      lappend overlaps "$first/$second"
    }
  }
}
result keep_out [expr {$intruders eq {} && $overlaps eq {}}] \
  "[llength $intruders] cells inside a keep-out [lrange $intruders 0 4], macro overlaps: [join $overlaps]"

# pin sides
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set third [expr {[$die dy] / 6}]
set west_strip [[box_of weight] xMin]
set south_outer [lsort -integer -index 0 [lmap name {weight sym6 sym7} {list [[box_of $name] xMin] [[box_of $name] xMax]}]]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_gap {}
for {set index 1} {$index < [llength $south_outer]} {incr index} {
  set low [lindex $south_outer [expr {$index - 1}] 1]
  set high [lindex $south_outer $index 0]
  set distance [expr {abs(($low + $high) / 2 - $die_middle_x)}]
  if {$clock_gap eq {} || $distance < [lindex $clock_gap 2]} {
    set clock_gap [list $low $high $distance]
  }
}
set misplaced {}
set layers {Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  if {$layer ni $layers} {
    lappend misplaced "$name on $layer"
  }
  if {[regexp {^(fin|wgt)_} $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && abs($y - $die_middle_y) <= $third}]
  } elseif {[regexp {^res_} $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && abs($y - $die_middle_y) <= $third}]
  } elseif {$name eq "clk_core"} {
    set ok [expr {[$box yMin] == [$die yMin] && $x > [lindex $clock_gap 0] && $x < [lindex $clock_gap 1]}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && $x < $west_strip}]
  }
  if {!$ok} {
    lappend misplaced "$name at ([um $x], [um $y])"
  }
}
result pin_sides [expr {$misplaced eq {}}] \
  "west fin/wgt, east res, south ring/reset/scan/bist in the west strip, clk_core in the middle gap, Metal2-Metal5: [expr {$misplaced eq {} ? "all" : [lrange $misplaced 0 9]}]"

# macro straps
# Every macro needs VDD straps in both supply bands (VDD! low, VDDARRAY! high in R0) and a
# strap pitch of at most 70 um.
set bad_straps {}
foreach name [array names macro] {
  set inst $macro($name)
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set array_band [list [expr {[$box yMin] + [ord::microns_to_dbu 45.465]}] [$box yMax]]
    set logic_band [list [$box yMin] [expr {[$box yMin] + [ord::microns_to_dbu 38.825]}]]
  } else {
    set array_band [list [$box yMin] [expr {[$box yMax] - [ord::microns_to_dbu 45.465]}]]
    set logic_band [list [expr {[$box yMax] - [ord::microns_to_dbu 38.825]}] [$box yMax]]
  }
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
        if {[$shape xMin] > [$box xMin] + [$box getDX] / 4 || [$shape xMax] < [$box xMax] - [$box getDX] / 4} continue
        if {[$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
        lappend straps [expr {([$shape yMin] + [$shape yMax]) / 2}]
      }
    }
    set straps [lsort -integer $straps]
    if {[llength $straps] < 2} {
      lappend bad_straps "$name $net has [llength $straps] Metal5 straps"
      continue
    }
    for {set index 1} {$index < [llength $straps]} {incr index} {
      if {[lindex $straps $index] - [lindex $straps [expr {$index - 1}]] > [ord::microns_to_dbu 70]} {
        lappend bad_straps "$name $net pitch over 70 um"
      }
    }
    if {$net eq "VDD"} {
      foreach band [list $array_band $logic_band] label {VDDARRAY! VDD!} {
        set inside 0
        foreach strap $straps {
          if {$strap > [lindex $band 0] && $strap < [lindex $band 1]} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend bad_straps "$name has no VDD strap on $label"
        }
      }
    }
  }
}
result macro_straps [expr {$bad_straps eq {}}] \
  "Metal5 pairs across every macro, at most 70 um apart, VDD in both supply bands: [expr {$bad_straps eq {} ? "all" : [lrange $bad_straps 0 5]}]"

# routing layers
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4}
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          if {[[$via getTopLayer] getName] eq "TopMetal2"} {
            lappend high "[$net getName] via to TopMetal2"
          }
        } elseif {[[$shape getTechLayer] getName] eq "TopMetal2"} {
          lappend high "[$net getName] on TopMetal2"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] ne "END_DECODE"} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] ni $signal_layers} {
      lappend high "[$net getName] on [$layer getName]"
      break
    }
  }
}
set settings {}
foreach script [glob -nocomplain flow/*.tcl] {
  set text [open $script]
  set number 0
  while {[gets $text line] >= 0} {
    incr number
    if {[string match "#*" [string trim $line]]} continue
    if {[regexp {TopMetal2} $line]} {
      lappend settings "$script:$number names TopMetal2"
    }
    if {[regexp {set_routing_layers.*-signal\s+\S+-(\S+)} $line -> top] && $top ne "Metal5"} {
      lappend settings "$script:$number routes signals up to $top"
    }
  }
  close $text
}
result routing_layers [expr {$high eq {} && $settings eq {}}] \
  "signals on Metal1-Metal5, nothing on TopMetal2: [expr {$high eq {} && $settings eq {} ? "so" : [lrange [concat $high $settings] 0 5]}]"

# scan chains
# Clocks are traced from their ports through buffers, inverters and clock gates. Each chain is
# traced from scan_in through SCD and Q, across buffers that repair may add.
proc clock_registers {port} {
  global block
  set registers [dict create]
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_scan_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict set registers [$inst getId] 1
        }
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Repair may put inverter pairs into a chain, so the trace also passes inverters and keeps
# count of them: a register or port reached through an odd number is marked inverted.
proc next_links {net} {
  set links {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {$pending ne {}} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      lappend links [list port [$bterm getName] $inverted]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_register $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend links [list register $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)_} $master]} {
        set flip [string match sg13g2_inv_* $master]
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
  }
  return $links
}

set ring [clock_registers clk_ring]
set core_clock [clock_registers clk_core]

# Spare flops (spare_*) are held in reset with their clock tied and belong to no chain.
set total 0
set spares {}
foreach inst [$block getInsts] {
  if {![is_scan_register $inst]} continue
  if {[string match spare_* [plain_name $inst]]} {
    lappend spares $inst
  } else {
    incr total
  }
}
set problems {}
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend problems "no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains [dict create]
  set last {}
  set ended 0
  while {1} {
    set links [lsearch -all -inline -index 0 [next_links $net] register]
    set ports [lsearch -all -inline -index 0 [next_links $net] port]
    set out [lsearch -exact -index 1 $ports "scan_out\[$chain\]"]
    if {$out >= 0} {
      set ended 1
      if {[lindex $ports $out 2]} {
        lappend problems "chain $chain inverts before scan_out"
      }
      if {$links ne {}} {
        lappend problems "chain $chain continues past scan_out"
      }
      break
    }
    if {[llength $links] != 1} {
      lappend problems "chain $chain splits or stops after $length registers"
      break
    }
    set inst [lindex $links 0 1]
    if {[lindex $links 0 2]} {
      lappend problems "chain $chain inverts before [plain_name $inst]"
    }
    if {[dict exists $visited [$inst getId]]} {
      lappend problems "chain $chain reuses [plain_name $inst]"
      break
    }
    dict set visited [$inst getId] $chain
    incr length
    set last $inst
    if {[dict exists $ring [$inst getId]]} {
      dict set domains clk_ring 1
    } elseif {[dict exists $core_clock [$inst getId]]} {
      dict set domains clk_core 1
    } else {
      dict set domains none 1
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {[dict size $domains] > 1} {
    lappend problems "chain $chain mixes [join [dict keys $domains] /]"
  }
  if {$last ne {} && [regexp {_meta(\[|\$|$)} [plain_name $last]]} {
    lappend problems "chain $chain ends on [plain_name $last]"
  }
  if {!$ended} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths "$chain:[join [dict keys $domains] /]:$length"
}
set chained_spares [lmap inst $spares {expr {[dict exists $visited [$inst getId]] ? [plain_name $inst] : [continue]}}]
if {$chained_spares ne {}} {
  lappend problems "spare flops in a chain: [lrange $chained_spares 0 4]"
}
set chained [expr {[dict size $visited] - [llength $chained_spares]}]
if {$chained != $total} {
  lappend problems "[expr {$total - $chained}] of $total scan registers in no chain"
}
result scan_chains [expr {$problems eq {}}] \
  "eight chains, clk_ring apart from clk_core ([join $lengths " "]): [expr {$problems eq {} ? "complete" : [lrange $problems 0 5]}],\
  [llength $spares] spare flops, [llength $chained_spares] of them chained"

puts "$failures checks failed"
exit [expr {$failures > 0}]
