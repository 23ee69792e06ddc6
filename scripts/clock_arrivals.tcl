# clock arrival at every register of clk_core, midway between early and late, with the class of
# its paths: port or macro paths (the registers that the port skew bound holds), or none
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_def $::env(ARRIVAL_DEF)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)
report_worst_slack -max

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}

# registers on port and macro paths
# Scan, test mode, resets and clocks are left out: every register has a path from them.
set quiet_ports {clk_core clk_ring scan_en scan_mode rst_core_n rst_ring_n}
set classes [dict create]
proc mark {path_ends side class} {
  global classes
  foreach path_end $path_ends {
    set pin [get_property $path_end $side]
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $classes $cell]} {
      dict set classes $cell $class
    }
  }
}
foreach port [get_ports *] {
  if {[get_full_name $port] in $quiet_ports} continue
  if {[get_property $port direction] eq "input"} {
    mark [find_timing_paths -from $port -group_path_count 20000 -endpoint_path_count 1] endpoint port
  } else {
    mark [find_timing_paths -to $port -group_path_count 20000 -endpoint_path_count 1] startpoint port
  }
}
foreach sram $srams {
  set cell [get_cells $sram]
  mark [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] \
    -group_path_count 20000 -endpoint_path_count 1] endpoint macro
  mark [find_timing_paths -to [get_pins -of_objects $cell -filter "direction == input"] \
    -group_path_count 20000 -endpoint_path_count 1] startpoint macro
}

set out [open $::env(ARRIVAL_OUT) w]
puts $out "register\tx_um\ty_um\tarrival_ns\tclass\tclock_net"
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [string match spare_* $name] || [string match *gcp* [get_property $cell ref_name]]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} continue
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_full_name $clock}] clk_core] < 0} continue
  set clock_net [get_full_name [get_nets -of_objects $pin]]
  lassign [$inst getLocation] x y
  set class [expr {[dict exists $classes $name] ? [dict get $classes $name] : "none"}]
  puts $out [format "%s\t%.1f\t%.1f\t%.4f\t%s\t%s" $name [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [expr {($late + $early) / 2}] $class $clock_net]
}
close $out
