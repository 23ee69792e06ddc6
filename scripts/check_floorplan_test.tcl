read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_def $::env(DEF)

set folder $::env(BUILD)/check_floorplan_test
file mkdir $folder
set block [ord::get_db_block]

# spare flop in a chain
# The first spare flop is spliced into a chain ahead of a register, and the chain check must name
# it. This copy keeps every cell, so it is written before the others drop them.
set spare {}
set register {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    if {$spare eq {}} {
      set spare $inst
    }
  } elseif {$register eq {} && [[$inst findITerm SCD] getNet] ne "NULL"} {
    set register $inst
  }
}
if {$spare eq {} || $register eq {}} {
  puts "FAIL  no spare flop or no chained register in $::env(DEF)"
  exit 1
}
set chain_net [[$register findITerm SCD] getNet]
set spliced [odb::dbNet_create $block spliced_scan]
[$register findITerm SCD] disconnect
[$register findITerm SCD] connect $spliced
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $chain_net
[$spare findITerm Q] connect $spliced
write_def $folder/spare_in_chain.def

# small inputs
# Cells and their nets are dropped, leaving outline, rows, grid, pins and macros. The bad copy differs
# only in one macro turned by 180 degrees, so its pins face away from the channel.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getBTerms] eq {}} {
    odb::dbNet_destroy $net
  }
}
write_def $folder/floorplan.def

set turned {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[1\\?\][./]u_symbol_bank} [$inst getName]]} {
    set turned $inst
  }
}
set box [$turned getBBox]
set corner [list [$box xMin] [$box yMin]]
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setLocation {*}$corner
$turned setPlacementStatus FIRM
write_def $folder/turned_macro.def

# checks on both
proc failures {def} {
  set ::env(DEF) $def
  set status [catch {exec -ignorestderr openroad -no_init -exit scripts/check_floorplan.tcl} output]
  set names {}
  foreach line [split $output \n] {
    if {[regexp {^FAIL\s+(\w+):} $line -> name]} {
      lappend names $name
    }
  }
  return [list $status $names]
}

lassign [failures $folder/floorplan.def] good_status good
lassign [failures $folder/turned_macro.def] bad_status bad
set ::env(DEF) $folder/spare_in_chain.def
set spare_status [catch {exec -ignorestderr openroad -no_init -exit scripts/check_floorplan.tcl} spare_output]
set spare_named [regexp -line {^FAIL\s+scan_chains:.*spare flops in a chain: [^ ]*spare_} $spare_output]
puts "spare flop in a chain: exit $spare_status, [expr {$spare_named ? "named" : "not named"}]"
set added [lmap name $bad {expr {$name in $good ? [continue] : $name}}]
set lost [lmap name $good {expr {$name in $bad ? [continue] : $name}}]
puts "without cells: failed [join $good {, }]"
puts "one macro turned: failed [join $bad {, }]"
# The turned macro also moves its array supply band off the straps, so macro_straps may fail too.
set allowed {macro_orientation macro_straps}
set unexpected [lmap name $added {expr {$name in $allowed ? [continue] : $name}}]
if {$bad_status != 0 && "macro_orientation" in $added && $unexpected eq {} && $lost eq {}
    && $spare_status != 0 && $spare_named} {
  puts "pass  the check fails on the turned macro and on a spare flop in a chain"
  exit 0
}
puts "FAIL  turned macro: added [join $added {, }], lost [join $lost {, }], exit $bad_status;\
  spare flop in a chain: exit $spare_status, [expr {$spare_named ? "named" : "not named"}]"
exit 1
