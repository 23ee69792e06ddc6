source flow/libraries.tcl
set trial_out $::env(TRIAL_OUT)
set record [file join [file dirname $trial_out] change.txt]
open_routed_stage $build/11_metal_fill.odb
read_extracted 11_fill
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]

# functional mode, as sign-off times it
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# strip Metal1 to Metal5 fill
set stripped 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    odb::dbFill_destroy $fill
    incr stripped
  }
}
set kept [llength [$block getFills]]
puts "spare trial: $stripped fill shapes of Metal1 to Metal5 stripped, $kept kept"
if {$stripped == 0 || $kept == 0} {
  error "spare trial: expected fill on Metal1 to Metal5 to strip and TopMetal1 fill to keep"
}

# worst scheduler path
# The path with the least setup slack at slow that ends in the combine scheduler is taken. The
# spare goes on the path's last net, in front of the register, where a metal-only logic fix
# usually lands. The search names the unit's register inputs, so that no count of worst endpoints
# can leave the unit out on a larger level.
set unit u_combine_scheduler
set unit_pins {}
foreach pin [all_registers -data_pins] {
  if {[string match $unit.* [get_full_name $pin]]} {
    lappend unit_pins $pin
  }
}
if {$unit_pins eq {}} {
  error "spare trial: no register inputs in $unit"
}
set chosen [lindex [find_timing_paths -path_delay max -scenes slow -path_group clk_core -to $unit_pins \
  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
if {$chosen eq ""} {
  error "spare trial: no setup path of clk_core ends in $unit"
}
set endpoint [get_full_name [get_property $chosen endpoint]]
set startpoint [get_full_name [get_property $chosen startpoint]]
set slack [get_property $chosen slack]
set slash [string last / $endpoint]
set sink_inst [$block findInst [string range $endpoint 0 [expr {$slash - 1}]]]
set sink [$sink_inst findITerm [string range $endpoint [expr {$slash + 1}] end]]
set logic_net [$sink getNet]
set driver ""
foreach iterm [$logic_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
lassign [$sink getAvgXY] found sink_x sink_y
puts [format "spare trial: worst path into %s %s to %s, %.3f ns at slow; net %s from %s" \
  $unit $startpoint $endpoint $slack [$logic_net getName] $driver]

# free spare buffer nearest the sink, of every spare group
# A buffer is free while its input is on a tie-low net and its output is open. The smaller of a
# group's two buffers is used: it loads the logic net's driver least, and it drives only the
# short wire to the sink. TRIAL_GROUP keeps the search to one group, TRIAL_SPARE to one buffer.
set named ""
if {[info exists ::env(TRIAL_SPARE)]} {
  set named $::env(TRIAL_SPARE)
}
set named_group ""
if {[info exists ::env(TRIAL_GROUP)]} {
  set named_group $::env(TRIAL_GROUP)
}
set spare ""
set best 0
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
  set group [string range $name 0 end-[string length _buf_1]]
  if {$named ne "" && $name ne $named} continue
  if {$named_group ne "" && $group ne $named_group} continue
  set input [$inst findITerm A]
  set tie_net [$input getNet]
  if {$tie_net eq "NULL" || [[$inst findITerm X] getNet] ne "NULL"} continue
  set tied 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      set tied 1
    }
  }
  if {!$tied} continue
  lassign [$input getAvgXY] found x y
  set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
  dict set groups $group 1
  if {$spare eq "" || $distance < $best} {
    set spare $inst
    set spare_group $group
    set best $distance
  }
}
if {$spare eq ""} {
  error "spare trial: no free spare buffer [string trim "$named $named_group"]"
}
set spare_choice "nearest free buffer"
if {$named ne ""} {
  set spare_choice "named in TRIAL_SPARE"
} elseif {$named_group ne ""} {
  set spare_choice "nearest free buffer of the group in TRIAL_GROUP"
}
puts [format "spare trial: %s of group %s, the %s, %.1f um from the sink; groups searched: %d" \
  [$spare getName] $spare_group $spare_choice [ord::dbu_to_microns $best] [dict size $groups]]
set spare_name [$spare getName]
set wire_before [ord::dbu_to_microns [[$logic_net getWire] getLength]]

# buffer in series before the sink
global_route -start_incremental
set input [$spare findITerm A]
set tie_net [$input getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$sink disconnect
$input disconnect
$input connect $logic_net
set spare_net [odb::dbNet_create $block ${spare_name}_out]
[$spare findITerm X] connect $spare_net
$sink connect $spare_net

# The old wires of both nets still reach the pins that moved, so they go and both are routed again.
foreach net [list $logic_net $tie_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts [format "spare trial: %s/A moved from %s to %s, %s/X drives %s on new net %s, %.1f um from the sink" \
  $spare_name [$tie_net getName] [$logic_net getName] $spare_name $endpoint [$spare_net getName] \
  [ord::dbu_to_microns $best]]

detailed_route -output_drc [file rootname $trial_out]_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5

# figures of the change
set wire_logic [ord::dbu_to_microns [[$logic_net getWire] getLength]]
set wire_spare [ord::dbu_to_microns [[$spare_net getWire] getLength]]
puts [format "spare trial: routed wire of %s %.1f um (%.1f um before), of %s %.1f um" \
  [$logic_net getName] $wire_logic $wire_before [$spare_net getName] $wire_spare]
set stream [open $record w]
foreach {key value} [list endpoint $endpoint startpoint $startpoint flow_slack_ns [format %.4f $slack] \
    unit $unit logic_net [$logic_net getName] driver $driver spare $spare_name spare_group $spare_group \
    spare_cell [[$spare getMaster] getName] spare_choice $spare_choice spare_groups [dict size $groups] \
    tie_net [$tie_net getName] spare_net [$spare_net getName] \
    sink_distance_um [format %.2f [ord::dbu_to_microns $best]] logic_wire_before_um [format %.2f $wire_before] \
    logic_wire_um [format %.2f $wire_logic] spare_wire_um [format %.2f $wire_spare]] {
  puts $stream "$key\t$value"
}
close $stream

write_db $trial_out
