# laypnr's trace of the wiring by metal (check_wiring) prints each open as "Open NET LAYER (X, Y)",
# beside dead ends, rings and joints, and lists every fault only with -verbose. The nets with an
# open go into the flow's report, unrouted where the database holds no wire for the net and
# partly routed where it holds some.
with_output_to_variable listing {check_wiring -verbose}

set opens [dict create]
foreach line [split $listing \n] {
  if {[regexp {^Open (\S+) } $line -> name]} {
    dict set opens $name 1
  }
}

set block [ord::get_db_block]
set file [open $wiring_report w]
puts $file "nets with an open: [dict size $opens]"
foreach name [lsort [dict keys $opens]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set kind "open"
  } elseif {[$net getWire] eq "NULL"} {
    set kind "unrouted"
  } else {
    set kind "partly routed"
  }
  puts $file "$name $kind"
}
close $file
puts "nets with an open: [dict size $opens]"
