source flow/libraries.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner eq "slow"} {
  read_kit_liberty
} else {
  foreach lib $::env(LIB_FAST) {
    read_liberty $lib
  }
}
read_db $build/11_final.odb
define_scene $corner -liberty [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
set ::clock_tree_built 1
set ::timing_view 1
read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set_propagated_clock [all_clocks]

# gate inputs one at a time
# The hook has the router time the inputs of a gate that carry one signal one at a time, as the
# chip's timer does. By default it lets them switch together, which read the early paths of
# ring_shift through the ring's enable muxes about 0.06 ns faster than the netlist at slow, and
# left the view's hold arc that much too tight.
source $::env(PNR_HOOKS)/timing_view.tcl

# constraints of the mode
if {$corner eq "slow"} {
  write_sdc -no_timestamp $build/hsdpcch_$mode.sdc
}
if {$mode eq "func"} {
  read_spef $build/final_$corner.spef

  # timing view of one corner
  # Each corner is written in a session of its own, because with both loaded the fast view takes
  # the slow clock-to-output delays.
  write_timing_model -scene $corner -library_name hsdpcch_$corner -cell_name hsdpcch $build/hsdpcch_$corner.lib

  # corner and derate of the view
  # The writer takes its nominal conditions from the last library read, an SRAM model whose fast
  # corner is at -55 C, so the header is set to the standard cells' corner and the comment names
  # the conditions of both kinds of arc. The writer times the paths behind the setup and hold
  # arcs with the constraints' OCV derate and leaves it out of the delay arcs, as the hand-off
  # check's comparison with the netlist shows, and the comment says so.
  set libraries [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
  set conditions {}
  foreach lib [list [lindex $libraries 0] [lindex $libraries end]] {
    set file [open $lib]
    set text [read $file 20000]
    close $file
    regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage
    regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
    lappend conditions $voltage $temperature
  }
  lassign $conditions cell_voltage cell_temperature sram_voltage sram_temperature
  set file [open $build/hsdpcch_$corner.lib]
  set view [read $file]
  close $file
  regsub {nom_temperature : [-0-9.]+;} $view "nom_temperature : $cell_temperature;" view
  regsub {nom_voltage : [-0-9.]+;} $view "nom_voltage : $cell_voltage;" view
  set comment "$corner corner: standard cells at $cell_voltage V and $cell_temperature C,\
    SRAM arcs at $sram_voltage V and $sram_temperature C,\
    setup and hold arcs with the block's OCV derate, delay arcs without"
  regsub {comment : "";} $view "comment : \"$comment\";" view
  set file [open $build/hsdpcch_$corner.lib w]
  puts -nonewline $file $view
  close $file

  # mean clock arrival at the registers
  # The port budgets count from it, and the view carries only the earliest and latest arrival,
  # so the top needs this figure to place its own launch and capture edges.
  set latency [open $build/hsdpcch_${corner}_latency.txt w]
  foreach clock {clk_core clk_ring} {
    puts $latency [format "%s %.4f" $clock [mean_clock_arrival $clock]]
  }
  close $latency
}
