# Clock insertion delay, skew and the early SRAM clock of the routed design at one corner

set corner $::env(CORNER)
set def $::env(DEF)
set spef $::env(SPEF)
foreach file [concat $::env(LIBS) [list $def $spef $::env(SDC)]] {
  if {![file readable $file]} {
    error "clock_report: cannot read $file"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# A clock port that still drives registers or macros has no tree yet.
foreach port {clk sc_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master findMTerm Q] ne "NULL"} {
      error "clock_report: $port has no clock tree, its port drives [[$iterm getInst] getName]"
    }
  }
}

# Extracted parasitics
# Only a net without loads may lack them (the unused A_DOUT pins and the
# unused B_DOUT bits). Any other gap means that the SPEF was extracted from
# another layout.
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set gaps 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {\\ ""} $name]]
  if {[llength $pin] != 1} {
    error "clock_report: cannot read the annotation report line: $line"
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 0} {
    puts "clock_report: no parasitics in $spef for the net of $name"
    incr gaps
  }
}
if {$gaps > 0} {
  error "clock_report: $spef does not cover $gaps loaded nets of $def"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Rising clock at a pin, midway between the early and late arrival as the
# port budgets count it. The derates are symmetric, so this is the arrival
# without them.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e3} {
    error "clock_report: no rising clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

puts "clock_report: $corner corner, func mode, propagated clocks"
puts "  layout      $def"
puts "  parasitics  $spef"
puts "  constraints $::env(SDC)"

# Insertion delay and skew
# Taken at the clock pins of flip-flops and latches. The SRAMs are left out,
# because their branch is early on purpose.
# A skew limit is optional: the timing of every mode already reads each
# register's own arrival.
set skew_limit ""
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
set misses 0
set register_clock {}
set clock_sinks {}
puts ""
puts [format "%-8s %6s %8s %8s %8s %8s %8s" clock sinks "min ns" "mean ns" "max ns" "skew ns" "limit ns"]
# The spare flip-flops' gate is held shut by test_mode in func, so they take
# no clock here and are left out.
set spares_shut 0
foreach clock [all_clocks] {
  set arrivals {}
  set sink_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::env(SRAM)} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {[string match spare_* [get_full_name $cell]] && (![string is double -strict $late] || abs($late) > 1e3)} {
      incr spares_shut
      continue
    }
    dict set register_clock [get_full_name $cell] $pin
    lappend arrivals [arrival $pin]
    lappend sink_pins $pin
  }
  if {[llength $arrivals] == 0} {
    error "clock_report: [get_name $clock] reaches no register"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set verdict ok
  set limit_text [format "%8s" -]
  if {$skew_limit ne ""} {
    set limit_text [format "%8.3f" $skew_limit]
    if {$skew > $skew_limit} {
      set verdict MISS
      incr misses
    }
  }
  puts [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f %s  %s" [get_name $clock] [llength $arrivals] \
    $earliest [mean $arrivals] $latest $skew $limit_text $verdict]
  dict set clock_sinks [get_name $clock] $sink_pins
}
if {$spares_shut > 0} {
  puts "$spares_shut spare flip-flops behind their shut gate left out"
}

# Gated and free branches
# The tree builder balances the branches behind clock gates against the
# free ones only coarsely, so the registers behind a gate and the others
# are given apart.
proc clock_gate_above {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net != "NULL" && [set driver [$net getFirstOutput]] != "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] != "NULL"} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

puts ""
puts [format "%-8s %-6s %6s %8s %8s %8s" clock branch sinks "min ns" "mean ns" "max ns"]
dict for {name pins} $clock_sinks {
  set branches [dict create gated {} free {}]
  foreach pin $pins {
    dict lappend branches [expr {[clock_gate_above $pin] ? "gated" : "free"}] [arrival $pin]
  }
  dict for {branch arrivals} $branches {
    if {[llength $arrivals] > 0} {
      puts [format "%-8s %-6s %6d %8.3f %8.3f %8.3f" $name $branch [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
}

# Early SRAM clock
# Each clock pin is set against the registers that capture the read data of
# its port (the register ends of the cones from its DOUT pins) and against
# the registers that launch the address, data, mask and enables of its port
# (the register starts of the cones into those pins).
proc register_clock_pins {pins} {
  global register_clock
  set found {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock $cell]} {
      dict set found $cell [dict get $register_clock $cell]
    }
  }
  dict values $found
}

proc advance_figures {clock_arrival registers} {
  if {[llength $registers] == 0} {
    return [list 0]
  }
  set advances [lmap pin $registers {expr {[arrival $pin] - $clock_arrival}}]
  list [llength $advances] [tcl::mathfunc::min {*}$advances] [mean $advances] [tcl::mathfunc::max {*}$advances]
}

proc advance_columns {figures} {
  if {[lindex $figures 0] == 0} {
    return [format "%4d %6s %6s %6s" 0 - - -]
  }
  format "%4d %6.3f %6.3f %6.3f" {*}$figures
}

set low [expr {$::env(SRAM_ADVANCE) - $::env(SRAM_ADVANCE_BAND)}]
set high [expr {$::env(SRAM_ADVANCE) + $::env(SRAM_ADVANCE_BAND)}]
set macros [get_cells -filter "ref_name == $::env(SRAM)"]
if {[llength $macros] == 0} {
  error "clock_report: no $::env(SRAM) in $def"
}
puts ""
puts [format "SRAM clock ahead of the registers around it in ns, mean over the registers within %.3f to %.3f ns" $low $high]
puts "(capture registers take the port's DOUT, launch registers drive its ADDR, DIN, BM and enables)"
puts [format "%-40s %7s | %-25s | %-25s" "" "" "capture registers" "launch registers"]
puts [format "%-40s %7s | %4s %6s %6s %6s | %4s %6s %6s %6s" "clock pin" arrival count min mean max count min mean max]
set clock_arrivals {}
foreach macro $macros {
  set pins {}
  foreach pin [get_pins -of_objects $macro] {
    dict lappend pins [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""] $pin
  }
  # A single-port macro has port A alone.
  foreach port {A B} {
    if {![dict exists $pins ${port}_CLK]} {
      continue
    }
    set clock_pin [dict get $pins ${port}_CLK]
    set name [get_full_name $clock_pin]
    if {[llength [get_nets -quiet -of_objects $clock_pin]] == 0} {
      error "clock_report: $name is not connected"
    }
    set clock_arrival [arrival $clock_pin]
    lappend clock_arrivals $clock_arrival

    set capture [register_clock_pins [get_fanout -from [dict get $pins ${port}_DOUT] -endpoints_only -flat]]
    set inputs {}
    foreach function {ADDR DIN BM MEN WEN REN} {
      lappend inputs {*}[dict get $pins ${port}_$function]
    }
    set launch [register_clock_pins [get_fanin -to $inputs -startpoints_only -flat]]
    if {[llength $capture] + [llength $launch] == 0} {
      error "clock_report: no register around $name"
    }

    set verdict ok
    set capture_figures [advance_figures $clock_arrival $capture]
    set launch_figures [advance_figures $clock_arrival $launch]
    foreach figures [list $capture_figures $launch_figures] {
      if {[lindex $figures 0] > 0 && ([lindex $figures 2] < $low || [lindex $figures 2] > $high)} {
        set verdict MISS
      }
    }
    if {$verdict ne "ok"} {
      incr misses
    }
    puts [format "%-40s %7.3f | %s | %s  %s" $name $clock_arrival \
      [advance_columns $capture_figures] [advance_columns $launch_figures] $verdict]
  }
}
set earliest [tcl::mathfunc::min {*}$clock_arrivals]
set latest [tcl::mathfunc::max {*}$clock_arrivals]
puts [format "%d SRAM clock pins at %.3f to %.3f ns, spread %.3f ns" [llength $clock_arrivals] \
  $earliest $latest [expr {$latest - $earliest}]]

puts ""
if {$misses > 0} {
  puts "clock_report: $corner corner, $misses figures outside their bounds"
  exit 1
}
puts "clock_report: $corner corner, every figure within its bounds"
