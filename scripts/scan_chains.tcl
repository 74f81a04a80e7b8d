# Scan chain lengths and the places of the spare flip-flops in them, written
# as plusargs for the shift bench

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_walk.tcl]

set plusargs [open $::env(PLUSARGS) w]
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [walk_chain $block $chain] elements end inverted
  set length 0
  set spares {}
  foreach element $elements {
    if {![latch $element]} {
      if {[string match spare_* [$element getName]]} {
        lappend spares $length
      }
      incr length
    }
  }
  if {$end ne "scan_out\[$chain\]" || $inverted % 2} {
    error "chain $chain ends at $end after $length flip-flops, with $inverted inverted links"
  }
  puts $plusargs "+length$chain=$length"

  # Places of the spare flip-flops, counted from scan_in
  puts $plusargs "+spares$chain=[llength $spares]"
  for {set index 0} {$index < [llength $spares]} {incr index} {
    puts $plusargs "+spare${chain}_$index=[lindex $spares $index]"
  }
}
close $plusargs
