# Fill stage, first step: the nets that the fill must keep its distance from
set ::clock_tree_built 1
source flow/corners.tcl

set out $::env(FILL_NETS)
file mkdir [file dirname $out]

# Parasitics as sign-off reads them
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
source flow/extracted.tcl
read_extraction [file rootname $out] 0
report_scenes prefill

# Margins of the fill's wider clearance, derived in the specification
set setup_below $::env(FILL_SETUP_BELOW)
set slew_above $::env(FILL_SLEW_ABOVE)

# Clock nets, from the tree that the database holds
set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set nets [$net getName] clock
  }
}
set clocks [dict size $nets]

# Nets on setup paths with little slack, in every mode at the slow corner
set critical 0
foreach mode $modes {
  foreach path [find_timing_paths -path_delay max -scenes ${mode}_slow -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $setup_below] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set name [get_full_name $net]
      if {![dict exists $nets $name]} {
        dict set nets $name setup
        incr critical
      }
    }
  }
}
set by_setup $critical

# Nets whose transition at the slow corner lies near the limit, found as the
# violators of a limit lowered by that margin
foreach mode $modes {
  set_mode $mode
  set_max_transition $slew_above [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -scenes ${mode}_slow}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
      dict set nets $name slew
      incr critical
    }
  }
}

set channel [open $out w]
puts $channel "# kind\tnet"
foreach name [lsort [dict keys $nets]] {
  puts $channel "[dict get $nets $name]\t$name"
}
close $channel
utl::info FLW 920 [format "%d clock nets, %d nets with setup slack under %.2f ns, %d with transition over %.2f ns" \
  $clocks $by_setup $setup_below [expr {$critical - $by_setup}] $slew_above]
