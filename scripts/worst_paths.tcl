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
