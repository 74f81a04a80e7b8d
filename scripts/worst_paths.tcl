# Worst setup endpoints of the clk group at the slow corner, by unit
source flow/setup.tcl
source flow/checks.tcl

estimate_parasitics -placement

set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 40}]
set paths [find_timing_paths -path_delay max -path_group clk -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
puts [format "%-58s %-58s %6s %8s" startpoint endpoint depth slack]
foreach path $paths {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] == "output"} {
      incr depth
    }
  }
  puts [format "%-58s %-58s %6d %8.3f" \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $depth [get_property $path slack]]
}

# Worst slack of each unit's endpoints
set units [dict create]
foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 20000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  regsub {\..*$} $name {} unit
  regsub {\[[0-9]+\]$} $unit {} unit
  set slack [get_property $path slack]
  if {![dict exists $units $unit] || $slack < [dict get $units $unit]} {
    dict set units $unit $slack
  }
}
foreach unit [lsort [dict keys $units]] {
  puts [format "unit %-20s %8.3f" $unit [dict get $units $unit]]
}

# SRAM read paths, from the macros' data outputs, and paths into their inputs
set outputs {}
set inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || [[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] > 1} {
      lappend outputs $pin
    } elseif {[$iterm isInputSignal] && ![regexp {_CLK$} [[$iterm getMTerm] getName]]} {
      lappend inputs $pin
    }
  }
}
set read [lindex [find_timing_paths -path_delay max -from $outputs] 0]
set write [lindex [find_timing_paths -path_delay max -to $inputs] 0]
puts [format "sram read  %8.3f  %s to %s" [get_property $read slack] \
  [get_full_name [get_property $read startpoint]] [get_full_name [get_property $read endpoint]]]
puts [format "sram input %8.3f  %s to %s" [get_property $write slack] \
  [get_full_name [get_property $write startpoint]] [get_full_name [get_property $write endpoint]]]
