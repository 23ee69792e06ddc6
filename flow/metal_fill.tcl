# Metal fill of the routed block: Metal1 to Metal5 and TopMetal1, drawn into the database
#
# The fill goes into the database as fill shapes, so that the DEF, the GDS, extraction and the
# metal-only procedure all see the same shapes. Its widths and spaces come from
# flow/metal_fill_rules.tcl, which names the kit's rule of each value. The fill keeps out of the
# pin margins (it is drawn inside the core only) on every layer but those of margin_layers, out of
# the SRAM macros and a band round them
# on every layer but Metal5 (see over_macro_layers), and out of a wider band beside the nets of the paths with the
# least setup slack, on their own layer and the layers above and below, since those paths would
# otherwise lose their margin to the fill's capacitance.
#
# The stage runs twice. The first round keeps the band beside the nets of the paths under
# critical_slack before fill. Its layout is then timed with the fill as ground (the pessimistic
# case for setup, flow/fill_keepout_nets.tcl), and the second round, which the flow keeps, adds
# the band beside the nets of every path that came out under the slack named there.
#
# Inputs (environment, each with a default for the flow):
#   FILL_IN      routed database with fill cells          $build/11_fill.odb
#   FILL_SPEF    extracted parasitics of that database    $build/11_fill (adds _slow.spef)
#   FILL_OUT     database with the metal fill             $build/11_metal_fill.odb
#   FILL_LAYERS  layers to fill                           all layers of the rules file
#   FILL_RULES   rules file                               flow/metal_fill_rules.tcl
#   FILL_NETS    more nets to keep the band beside        none (the first round)
# A metal-only change strips the fill of Metal1 to Metal5 and refills them with
# FILL_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5": fill of the other layers is kept as it is.
#
# The stage fails if a layer that it fills gets no shape, or if any fill lies above TopMetal1: the
# top layer belongs to the chip, which fills it over the block.
source flow/libraries.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
source [setting FILL_RULES flow/metal_fill_rules.tcl]
set fill_in [setting FILL_IN $build/11_fill.odb]
set fill_spef [setting FILL_SPEF $build/11_fill]
set fill_out [setting FILL_OUT $build/11_metal_fill.odb]
set fill_layers [setting FILL_LAYERS [dict keys $fill_rules]]
set fill_nets [setting FILL_NETS ""]

# keep-outs
# Fill is left out within macro_keepout of an SRAM's outline. Beside the routed wires of every net
# on a setup path of less than critical_slack ns at the slow corner before fill, and of every net
# in FILL_NETS, the fill keeps critical_keepout um away on the wire's layer and the fill layers
# next above and below it, in place of the rules file's space to metal.
# critical_slack is the setup target of 0.25 ns plus what the first round cost the worst path
# without a band in release 1.3, timed with its fill as ground: 0.080 ns on the block and
# 0.292 ns on the four-slice derivative.
set macro_keepout 2.0
set critical_slack [expr {0.25 + [dict get {2 0.08 4 0.29} $::env(NUM_SLICES)]}]
set critical_keepout 2.0
# The layers of margin_layers are filled in the pin margins as well, from outline_space inside the
# die's edge, and keep pin_keepout away from every pin shape on the pin's layer. On the block none
# is: each layer meets its global bound with the fill inside the core (Metal3, the closest, at
# 35.25% on L29). On the four-slice derivative Metal3 is: with the fill inside the core its
# Metal3 ends at 34.28% (D19, scripts/layer_density.py), under the 35% of M3.j, and its pin
# margins (1.7% of the die) are free of Metal3 but for the pins.
set margin_layers [dict get {2 {} 4 {Metal3}} $::env(NUM_SLICES)]
set outline_space 1.0
set pin_keepout 2.0

open_routed_stage $fill_in
read_spef -corner slow ${fill_spef}_slow.spef
read_spef -corner fast ${fill_spef}_fast.spef
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# rules, checked against the kit's
foreach layer $fill_layers {
  if {![dict exists $fill_rules $layer]} {
    error "metal fill: $layer is not in the rules file"
  }
}
dict for {layer rule} $fill_rules {
  dict with rule {
    foreach shape $shapes {
      lassign $shape width height
      foreach side [list $width $height] {
        if {$side < $min_width || $side > $max_width} {
          error "metal fill: $layer shape $width x $height outside the widths $min_width to $max_width"
        }
      }
    }
    if {$space_to_fill < $min_space || $space_to_metal < $min_space_to_metal} {
      error "metal fill: $layer spaces $space_to_fill and $space_to_metal below $min_space and $min_space_to_metal"
    }
    # density of the largest shape's pattern over open ground, against the window bound
    lassign [lindex $shapes 0] width height
    set pattern [expr {$width * $height / (($width + $space_to_fill) * ($height + $space_to_fill))}]
    if {$pattern > $window_max} {
      error "metal fill: $layer pattern density [format %.3f $pattern] over the bound $window_max"
    }
  }
}

# the fill tool's rules file, written from the project's
proc write_fill_json {path key} {
  global fill_layers fill_rules
  set entries {}
  foreach layer $fill_layers {
    dict with fill_rules $layer {
      set list [set $key]
      set widths [join [lmap shape $list {format %.3f [lindex $shape 0]}] ", "]
      set heights [join [lmap shape $list {format %.3f [lindex $shape 1]}] ", "]
      lappend entries [format {    "%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
      "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %.3f, "space_to_non_fill": %.3f}}} \
        $layer $number $layer $widths $heights $space_to_fill $space_to_metal]
    }
  }
  set json [open $path w]
  puts $json "{\n  \"layers\": {"
  puts $json [join $entries ",\n"]
  puts $json "  }\n}"
  close $json
}
set rules_json [file rootname $fill_out].json
write_fill_json $rules_json shapes

# strip the fill of the layers to be filled; fill of other layers stays
set kept 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in $fill_layers} {
    odb::dbFill_destroy $fill
  } else {
    incr kept
  }
}
puts "metal fill: $kept fill shapes of other layers kept"

# nets of the paths under critical_slack, at the slow corner before fill
set critical_nets [dict create]
set paths [find_timing_paths -path_delay max -scenes slow -slack_max $critical_slack \
  -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set critical_nets [get_full_name $net] 1
    }
  }
}
puts "metal fill: [llength $paths] setup endpoints under $critical_slack ns, [dict size $critical_nets] nets on their paths"
if {$fill_nets ne ""} {
  set stream [open $fill_nets]
  set added 0
  foreach name [split [string trim [read $stream]] \n] {
    if {$name eq "" || [string match #* $name]} continue
    if {![dict exists $critical_nets $name]} {
      dict set critical_nets $name 1
      incr added
    }
  }
  close $stream
  puts "metal fill: $added more nets from $fill_nets"
}

# keep-out boxes, bucketed by layer and by a grid of 20 um
set grid [um 20.0]
set keepout_boxes [dict create]
set macro_layers [dict create]
proc add_keepout {layer x0 y0 x1 y1} {
  global grid keepout_boxes
  for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
    for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
      dict lappend keepout_boxes "$layer,$gx,$gy" [list $x0 $y0 $x1 $y1]
    }
  }
}
# a macro keeps fill out of its outline and a band round it on every fill layer but those of
# over_macro_layers, and always on each layer that it draws (its pins and obstructions)
# The SRAMs draw Metal1 to Metal4 only. Metal5 fill runs over them, since without it Metal5 stays
# under its global minimum: the 12 SRAMs cover 21.5% of the die, and of the 34.2% of the die that
# Metal5 fill covers on the block, 12.5% lies over them, so the layer would end near 33% against
# the 35% of rule M5.j. TopMetal1 stays above 25% (TM1.c) with its fill kept off the SRAMs.
set over_macro_layers {Metal5}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set drawn [dict create]
  foreach obstruction [$master getObstructions] {
    dict set drawn [[$obstruction getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        dict set drawn [[$geometry getTechLayer] getName] 1
      }
    }
  }
  set box [$inst getBBox]
  set margin [um $macro_keepout]
  foreach layer $fill_layers {
    if {$layer in $over_macro_layers && ![dict exists $drawn $layer]} continue
    add_keepout $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    dict set macro_layers $layer 1
  }
}
set wires 0
set margin [um $critical_keepout]
set stack [dict keys $fill_rules]
set missing 0
foreach name [dict keys $critical_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  if {[$net getWire] eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set at [lsearch -exact $stack [[$shape getTechLayer] getName]]
    if {$at < 0} continue
    foreach layer [lrange $stack [expr {max(0, $at - 1)}] [expr {$at + 1}]] {
      if {$layer ni $fill_layers} continue
      add_keepout $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]
    }
    incr wires
  }
}
if {$missing > 0} {
  error "metal fill: $missing nets named for the band are not in the database"
}
puts "metal fill: keep-outs round $macros macros on [join [dict keys $macro_layers] {, }], and round $wires wire segments of critical nets"
set pins 0
set margin [um $pin_keepout]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $margin_layers} continue
      add_keepout $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      incr pins
    }
  }
}
if {[llength $margin_layers] > 0} {
  puts "metal fill: [join $margin_layers {, }] filled in the pin margins too, with keep-outs round $pins pin shapes"
}

# fill inside the core, or inside the die less outline_space where a layer fills the pin margins:
# the shapes that this draws in the margins on the other layers are taken out below
set core [$block getCoreArea]
set die [$block getDieArea]
if {[llength $margin_layers] > 0} {
  set inset [um $outline_space]
  set area [list [expr {[$die xMin] + $inset}] [expr {[$die yMin] + $inset}] \
    [expr {[$die xMax] - $inset}] [expr {[$die yMax] - $inset}]]
} else {
  set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
density_fill -rules $rules_json -area [lmap value $area {ord::dbu_to_microns $value}]

proc in_keepout {layer x0 y0 x1 y1} {
  global grid keepout_boxes
  for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
    for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
      if {![dict exists $keepout_boxes "$layer,$gx,$gy"]} continue
      foreach box [dict get $keepout_boxes "$layer,$gx,$gy"] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          return 1
        }
      }
    }
  }
  return 0
}

set removed [dict create]
set counts [dict create]
set areas [dict create]
foreach layer [dict keys $fill_rules] {
  dict set removed $layer 0
  dict set counts $layer 0
  dict set areas $layer 0.0
}
set chip_fill 0
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set outside 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {[[$fill getTechLayer] getRoutingLevel] > $top_level} {
    incr chip_fill
    continue
  }
  set rect [$fill getRect]
  set x0 [$rect xMin]; set y0 [$rect yMin]; set x1 [$rect xMax]; set y1 [$rect yMax]
  set in_core [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}]
  if {$layer in $fill_layers && ([in_keepout $layer $x0 $y0 $x1 $y1] || (!$in_core && $layer ni $margin_layers))} {
    dict incr removed $layer
    odb::dbFill_destroy $fill
    continue
  }
  if {$layer in $margin_layers} {
    lassign $area ax0 ay0 ax1 ay1
    set in_area [expr {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1}]
  } else {
    set in_area $in_core
  }
  if {!$in_area} {
    incr outside
  }
  dict incr counts $layer
  dict set areas $layer [expr {[dict get $areas $layer] + ($x1 - $x0) * double($y1 - $y0)}]
}

# report, and the stage's own checks
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
puts [format "%-10s %10s %10s %9s" layer shapes removed "fill %"]
set empty {}
foreach layer [dict keys $fill_rules] {
  puts [format "%-10s %10d %10d %9.2f" $layer [dict get $counts $layer] [dict get $removed $layer] \
    [expr {100.0 * [dict get $areas $layer] / $die_area}]]
  if {$layer in $fill_layers && [dict get $counts $layer] == 0} {
    lappend empty $layer
  }
}
if {$chip_fill > 0} {
  error "metal fill: $chip_fill fill shapes above TopMetal1, on the chip's layer"
}
if {[llength $empty] > 0} {
  error "metal fill: no fill drawn on [join $empty {, }]"
}
if {$outside > 0} {
  error "metal fill: $outside fill shapes outside the core, or outside the die less outline_space on a layer of margin_layers"
}

# the table of the stage's figures, beside the database
set table [open [file rootname $fill_out].rpt w]
puts $table "metal fill of $fill_in: [join $fill_layers {, }]"
puts $table "removed: shapes drawn and taken out again inside a keep-out or a pin margin; fill %: of the die area"
puts $table [format "%-10s %10s %10s %9s" layer shapes removed "fill %"]
foreach layer [dict keys $fill_rules] {
  puts $table [format "%-10s %10d %10d %9.2f" $layer [dict get $counts $layer] [dict get $removed $layer] \
    [expr {100.0 * [dict get $areas $layer] / $die_area}]]
}
close $table

write_db $fill_out
write_def [file rootname $fill_out].def
