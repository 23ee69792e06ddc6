foreach name {TECH_LEF CELL_LEF MACRO_LEF DEF SITES REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  register displacement: $name is not set"
    exit 1
  }
}
if {![file readable $::env(SITES)] || [file size $::env(SITES)] == 0} {
  puts "FAIL  register displacement: no assigned sites in $::env(SITES)"
  exit 1
}

if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEF) {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  puts "FAIL  register displacement: cannot read the design: $message"
  exit 1
}

source [file join [file dirname [info script]] .. flow register_displacement.tcl]
file mkdir [file dirname $::env(REPORT)]
if {[catch {register_displacement [ord::get_db_block] $::env(SITES) $::env(REPORT)} result]} {
  puts "FAIL  register displacement: cannot measure: $result"
  exit 1
}

# verdict
set problems {}
if {[dict get $result missing]} {
  lappend problems "[dict get $result missing] of the registers in the sites file are not in the design"
}
if {[dict get $result percent] < 95.0} {
  lappend problems "below 95%"
}
if {[dict get $result slices] == 0} {
  lappend problems "no slice registers in the sites file"
} elseif {[dict get $result outside]} {
  lappend problems "[dict get $result outside] slice registers outside their bounds"
}
set line [format "%s  register displacement: %d of %d (%.2f%%) within two rows and 20 um, %d slice registers out of bounds, %s" \
  [expr {$problems eq {} ? "PASS" : "FAIL"}] [dict get $result held] [dict get $result registers] \
  [dict get $result percent] [dict get $result outside] [file tail $::env(DEF)]]
if {$problems ne {}} {
  append line "; [join $problems {; }]"
}
set report [open $::env(REPORT) a+]
puts $report "\n$line"
seek $report 0
puts -nonewline [read $report]
close $report
exit [expr {$problems ne {}}]
