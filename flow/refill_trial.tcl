# Trial of the metal-only procedure on a copy of the filled, routed block
#
# A metal-only change strips the Metal1 to Metal5 fill, connects the spare cells, routes the
# touched nets again, and then fills Metal1 to Metal5 with the fill stage (flow/metal_fill.tcl with
# FILL_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5"). TopMetal1 fill stays as it is. This script
# makes the first three steps: one spare inverter of a group near the die centre takes its input
# off the group's tie net and onto the output net of the nearest logic gate, so that the router
# must change real wires. The released layout does not carry the change.
#
# Inputs (environment):
#   TRIAL_IN   filled, routed database            $build/11_metal_fill.odb
#   TRIAL_OUT  routed database after the change, without Metal1 to Metal5 fill
source flow/libraries.tcl
set trial_in $build/11_metal_fill.odb
if {[info exists ::env(TRIAL_IN)]} {
  set trial_in $::env(TRIAL_IN)
}
set trial_out $::env(TRIAL_OUT)
open_routed_stage $trial_in
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]

# Metal1 to Metal5 fill leaves; TopMetal1 fill stays
set stripped [dict create]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    dict incr stripped $layer
    odb::dbFill_destroy $fill
  }
}
set kept [llength [$block getFills]]
puts "refill trial: fill stripped: [join [lmap {layer count} $stripped {list $layer $count}] {, }]; $kept fill shapes kept"
if {[dict size $stripped] != 5 || $kept == 0} {
  error "refill trial: expected fill on Metal1 to Metal5 to strip and TopMetal1 fill to keep"
}

# the free spare inverter of the group nearest the die centre, of every spare group
# An inverter is free while its input is on a tie-low net and its output is open.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spare ""
set best 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_inv_1"} continue
  set tie_net [[$inst findITerm A] getNet]
  if {$tie_net eq "NULL" || [[$inst findITerm Y] getNet] ne "NULL"} continue
  set tied 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      set tied 1
    }
  }
  if {!$tied} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$spare eq "" || $distance < $best} {
    set spare $inst
    set best $distance
  }
}
if {$spare eq ""} {
  error "refill trial: no free spare inverter"
}
lassign [$spare getLocation] spare_x spare_y

# the logic net: the output of the nearest logic gate that is no spare, no register, no clock
# cell and no filler, on a signal net with room for one more load under the fanout limit of 8
set logic_net ""
set best 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name] || [$master isBlock] || [$master isFiller]} continue
  set cell [$master getName]
  if {![regexp {^sg13g2_(nand|nor|and|or|a21|o21|xor|xnor|inv|buf|mux)} $cell]} continue
  if {[string match *clk* $name] || [string match *clk* $cell]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getITerms]] > 6 || [llength [$net getBTerms]] > 0} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$logic_net eq "" || $distance < $best} {
      set logic_net $net
      set driver $name
      set best $distance
    }
  }
}
if {$logic_net eq ""} {
  error "refill trial: no logic net near [$spare getName]"
}

global_route -start_incremental
set input [$spare findITerm A]
set tie_net [$input getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$input connect $logic_net
foreach net [list $logic_net $tie_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts [format "refill trial: %s/A moved from %s to %s (driven by %s, %.1f um away)" [$spare getName] \
  [$tie_net getName] [$logic_net getName] $driver [ord::dbu_to_microns $best]]

detailed_route -output_drc [file rootname $trial_out]_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
write_db $trial_out
