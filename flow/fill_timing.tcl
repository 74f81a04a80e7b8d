# Extracted timing of a routed DEF, with or without fill, at the slow and fast corners

set modes {func shift capture}
set report $::env(REPORT)
set prefix [file rootname $report]
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set inputs [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF) $::env(DEF) $rules]]
foreach mode $modes {
  lappend inputs $::env([string toupper $mode]_SDC)
}
foreach file $inputs {
  if {![file readable $file]} {
    utl::error FLW 1101 "cannot read $file"
  }
}

# Kit views and the layout
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
source flow/rc.tcl

# Fill and ground shapes as read
set ground_shapes 0
foreach swire [[$block findNet VSS] getSWires] {
  incr ground_shapes [llength [$swire getWires]]
}
set fill_shapes [llength [$block getFills]]
utl::info FLW 1102 "$::env(DEF): $fill_shapes fill shapes, $ground_shapes shapes of VSS"

# Parasitics
# One extraction with the kit's rules, read 12% higher at the slow corner and
# 12% lower at the fast one, as sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $prefix.spef
set nominal [open $prefix.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open ${prefix}_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
}
unset text

# Nets with a load and no parasitics. Only the unused SRAM outputs may go without.
proc unannotated_nets {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set count 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $name]} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ ""} $name]]
    if {[llength $pin] != 1} {
      utl::error FLW 1104 "unread line of the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      utl::warn FLW 1105 "no parasitics for the net of $name"
      incr count
    }
  }
  return $count
}

# Worst slack of a scene over every path group
proc worst_path_slack {scene delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 1106 "no $delay path in $scene"
  }
  return $worst
}

# Constraints and timing, one mode and corner at a time
# Sign-off times each mode and corner in a session of its own, and OpenROAD
# times only the scene that it was given last, so each scene is made, read
# and timed before the next. The constraints place the port budgets at the
# registers' mean clock arrival, which they measure as they are read, so the
# parasitics come first. Their helper refuses a second input delay with a
# reference pin on a port, which the next mode's own clocks would be, so its
# list starts empty for each scene. A constraint that names nothing would
# leave paths untimed, so it stops the run.
set ::clock_tree_built 1
set setup [dict create]
set hold [dict create]
set endpoints {}
set pins [dict create]
foreach mode $modes {
  set file $::env([string toupper $mode]_SDC)
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    set_mode $scene
    define_scene $scene -mode $scene -liberty $::env([string toupper $corner]_LIBS)
    read_spef -corner $scene ${prefix}_$corner.spef
    if {[info exists ::clock_arrival::referenced]} {
      set ::clock_arrival::referenced {}
    }
    utl::teeStringBegin
    read_sdc -mode $scene $file
    foreach line [split [utl::teeStringEnd] "\n"] {
      if {[regexp {not found|does nothing|matches nothing} $line]} {
        utl::error FLW 1103 "$file names an object that does not exist: $line"
      }
    }
    set_mode $scene
    if {$mode eq "func" && $corner eq "slow"} {
      set unannotated [unannotated_nets]
    }

    if {$corner eq "fast"} {
      dict set hold $mode [worst_path_slack $scene min]
      continue
    }
    dict set setup $mode [worst_path_slack $scene max]

    # Every setup endpoint, for the comparison before and after fill
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
    dict for {name slack} $slacks {
      lappend endpoints [list $mode $name $slack]
    }

    # Transition
    # As in sign-off's slew check, every pin is held to the lower of its
    # Liberty limit and the constraints' set_max_transition, clock nets
    # included. The core-net figure is the worst slew among the pins held to
    # the constraints' limit, which leaves out the SRAM inputs with their own
    # lower Liberty limit.
    # OpenROAD runs the body in a scope of its own, so the command is built here.
    with_output_to_variable text [list report_check_types -max_slew -max_count 200 -scenes $scene -digits 4]
    set read 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
        continue
      }
      incr read
      if {![dict exists $pins $pin] || $slack < [lindex [dict get $pins $pin] 2]} {
        dict set pins $pin [list $limit $slew $slack $scene]
      }
    }
    if {$read == 0} {
      utl::error FLW 1107 "no slew check read in $scene: [string range $text 0 300]"
    }
  }
}

file delete $prefix.spef ${prefix}_slow.spef ${prefix}_fast.spef

# Setup endpoints and slew rows, worst first
set endpoints [lsort -real -index 2 $endpoints]
set channel [open ${prefix}_setup.tsv w]
puts $channel "# mode\tendpoint\tslack_ns"
foreach row $endpoints {
  puts $channel [format "%s\t%s\t%.4f" {*}$row]
}
close $channel
set rows [lsort -real -index 3 [lmap {pin values} $pins {list $pin {*}$values}]]
set core [lsearch -all -inline -real -exact -index 1 $rows $::max_transition]
if {[llength $core] == 0} {
  utl::error FLW 1108 "no pin held to the constraints' $::max_transition ns among the worst [llength $rows]"
}
set core [lsort -real -decreasing -index 2 $core]
set channel [open ${prefix}_slew.tsv w]
puts $channel "# pin\tslew_ns\tscene"
foreach row $core {
  lassign $row pin limit slew slack scene
  puts $channel [format "%s\t%.4f\t%s" $pin $slew $scene]
}
close $channel

# Report
set channel [open $report w]
puts $channel "# Extracted timing of $::env(DEF)"
puts $channel "# Setup at the slow corner and hold at the fast corner, worst of every path group in each mode."
puts $channel "# Transition at the slow corner in every mode, every pin against the lower of its Liberty limit and"
puts $channel "# the constraints' $::max_transition ns, clock nets included; the core-net figure counts the pins held"
puts $channel "# to $::max_transition ns, which leaves out the SRAM inputs (their own Liberty limit)."
puts $channel "def\t$::env(DEF)"
puts $channel "fill_shapes\t$fill_shapes"
puts $channel "ground_shapes\t$ground_shapes"
puts $channel "unannotated_nets\t$unannotated"
foreach mode $modes {
  puts $channel [format "setup\t%s\t%.4f" $mode [dict get $setup $mode]]
}
foreach mode $modes {
  puts $channel [format "hold\t%s\t%.4f" $mode [dict get $hold $mode]]
}
lassign [lindex $core 0] pin limit slew slack scene
puts $channel [format "transition\t%.4f\t%s\t%s" $slew $pin $scene]
lassign [lindex $rows 0] pin limit slew slack scene
puts $channel [format "slew_slack\t%.4f\t%s\t%s" $slack $pin $scene]
foreach row [lrange $endpoints 0 9] {
  lassign $row mode name slack
  puts $channel [format "endpoint\t%s\t%s\t%.4f" $mode $name $slack]
}
foreach row [lrange $core 0 9] {
  lassign $row pin limit slew slack scene
  puts $channel [format "pin\t%s\t%.4f\t%s" $pin $slew $scene]
}
close $channel
utl::info FLW 1109 "timing of $::env(DEF) written to $report"
