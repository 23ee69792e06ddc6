source flow/libraries.tcl
read_kit_liberty
read_db $build/6_spares.odb
read_sdc $::env(SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PNR_HOOKS)/wire_estimates.tcl
set_routing_layers -signal Metal2-Metal5

# repair on placement wires
# Crosstalk cures are left off: no limit asks for them, and on a block this size they add
# thousands of buffers on resets and block inputs.
set_signoff_parts -noise_cures 0

# port buffers
# Every signal port gets its own buffer, so that the block's ports see one known cell. Clock
# ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Routed wires with their coupling read up to 1 ns slower than the placement estimate on the
# combiner lanes' finger select, so setup is repaired here with 0.4 ns in hand.
estimate_parasitics -placement
repair_design -max_wire_length 600
repair_timing -setup -setup_margin 0.4
write_db $build/7_1_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# register displacement
source flow/register_displacement.tcl
set displacement [register_displacement [ord::get_db_block] $build/register_sites.txt $reports/displacement.rpt]
puts [format "registers within two rows and 20 um: %d of %d (%.2f%%)" [dict get $displacement held] \
  [dict get $displacement registers] [dict get $displacement percent]]

write_db $build/7_dplace.odb
write_def $build/7_dplace.def
