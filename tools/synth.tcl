set build $env(BUILD)
set reports $env(REPORTS)
file mkdir $build $reports
set_thread_count $env(THREADS)

# libraries: the cells come first, since they set the units
read_liberty {*}$env(LIB_SLOW)
read_lef $env(TECH_LEF) $env(CELL_LEF) {*}$env(MACRO_LEF)
flow_source $env(PLATFORM_DIR)/setRC.tcl

# cells left to later steps or never wanted in logic
# scan flops come from the scan swap and delay cells from hold repair. The clock gate is
# instantiated by its wrapper alone, and sg13g2_dfrbp_2 is barred by the kit's platform.
set_dont_use {
    sg13g2_lgcp_* sg13g2_sdf* sg13g2_dfrbp_2
    sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# design
read_rtl -top $env(DESIGN) -define HSDPCCH_NUM_SLICES=$env(NUM_SLICES) {*}$env(RTL)

# every unit keeps its own module, so that equal pipeline registers of the lanes and slices
# stay apart and each cell can be counted by unit.
set_keep_hierarchy {
    hsdpcch_finger_writer hsdpcch_weight_writer hsdpcch_combine_scheduler
    hsdpcch_symbol_bank hsdpcch_weight_bank hsdpcch_combiner_lane
    hsdpcch_soft_hub hsdpcch_decoder_slice hsdpcch_threshold_unit hsdpcch_result_output
    hsdpcch_config_ring hsdpcch_config_live hsdpcch_sram_bist
}

# registers as written, for the equivalence check and the register placement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

synthesize -effort high -stages $build/synth_stages
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cell_usage.txt
write_register_record -flat $build/synth_registers.tsv
write_netlist $build/1_synth_hier.v
write_netlist -flat -paths $build/1_synth.v

# cells by unit
# names in the flat netlist begin with the path of their unit: g_lane[3].u_combiner_lane, u_soft_hub.
foreach cell [get_lib_cells *] {
    set cell_area([get_name $cell]) [get_property $cell area]
}
set netlist [open $build/1_synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+((?:sg13g2|RM_IHPSG13)_\w+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
    set parts [split $name .]
    set unit top
    if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
        set unit [join [lrange $parts 0 1] .]
    } elseif {[string match u_* [lindex $parts 0]] && [llength $parts] > 1} {
        set unit [lindex $parts 0]
    }
    foreach counter {cells flops area macros} {
        if {![info exists ${counter}($unit)]} { set ${counter}($unit) 0 }
    }
    if {[string match RM_* $master]} {
        incr macros($unit)
        continue
    }
    incr cells($unit)
    if {[regexp {^sg13g2_s?df} $master]} { incr flops($unit) }
    set area($unit) [expr {$area($unit) + $cell_area($master)}]
}
close $netlist

set report [open $reports/synth_cells.txt w]
set row "%-30s %8s %8s %12s %7s"
puts $report [format $row unit cells flops "area (um2)" macros]
foreach counter {cells flops area macros} { set total($counter) 0 }
foreach unit [lsort -dictionary [array names cells]] {
    puts $report [format $row $unit $cells($unit) $flops($unit) [format %.0f $area($unit)] $macros($unit)]
    foreach counter {cells flops area macros} {
        set total($counter) [expr {$total($counter) + [set ${counter}($unit)]}]
    }
    regsub {^(g_\w+)\[\d+\]} $unit {\1[*]} kind
    if {![info exists kind_cells($kind)]} { set kind_cells($kind) 0 }
    incr kind_cells($kind) $cells($unit)
}
puts $report [format $row total $total(cells) $total(flops) [format %.0f $total(area)] $total(macros)]
puts $report ""
puts $report [format "%-30s %8s" "unit kind" cells]
foreach kind [lsort -dictionary [array names kind_cells]] {
    puts $report [format "%-30s %8d" $kind $kind_cells($kind)]
}
close $report
