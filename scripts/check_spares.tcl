# Spare-cell clusters of a placed or routed layout: contents, ties, clock
# gate and reach. Sourced by check_floorplan.tcl, or run alone on DEF.

set standalone [expr {![info exists block]}]
if {$standalone} {
  foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set misses 0
  proc result {target pass figure} {
    global misses
    if {!$pass} {
      incr misses
    }
    puts [format "%-4s  %-22s %s" [expr {$pass ? "ok" : "MISS"}] $target $figure]
  }
  proc um {value} {
    return [expr {double($value) / $::units}]
  }
  proc area {inst} {
    set master [$inst getMaster]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Cluster contents and reach as the flow sets them
set spare_cells ""
set spare_reach ""
foreach script $::env(FLOW_SCRIPTS) {
  set file [open $script]
  set text [read $file]
  close $file
  if {[regexp {\nset spare_cells (\{.*?\n\})} $text -> body]} {
    set spare_cells [lindex $body 0]
  }
  regexp {\nset spare_reach ([0-9.]+)} $text -> spare_reach
}
if {$spare_cells eq "" || $spare_reach eq ""} {
  error "no spare_cells or spare_reach found in $::env(FLOW_SCRIPTS)"
}

# The net behind a pin, back through buffers and pairs of inverters that
# repair added
proc source_net {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inverted ? "NULL" : $net}]
}
proc port_of {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Clusters by name
set clusters [dict create]
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> cluster kind]} {
    dict set clusters $cluster $kind $inst
    set spare_area [expr {$spare_area + [area $inst]}]
    incr spare_count
  }
}

set incomplete {}
set tie_faults {}
set gate_faults {}
set tie_fanout 8
set tie_levels {}
foreach {kind cell} $spare_cells {
  foreach {pin level} [lindex $cell 1] {
    dict incr tie_levels $level
  }
}
dict for {cluster cells} $clusters {
  # Contents: the logic cells of the table, and tie cells of each level at
  # eight pins a tie
  foreach {kind cell} $spare_cells {
    if {![dict exists $cells $kind] || [[[dict get $cells $kind] getMaster] getName] ne [lindex $cell 0]} {
      lappend incomplete spare_${cluster}_$kind
    }
  }
  set ties 0
  foreach {level master} {high sg13g2_tiehi low sg13g2_tielo} {
    set want [expr {([dict get $tie_levels $level] + $tie_fanout - 1) / $tie_fanout}]
    for {set tie 0} {$tie < $want} {incr tie} {
      set kind [string map {sg13g2_ {}} $master]_$tie
      if {![dict exists $cells $kind] || [[[dict get $cells $kind] getMaster] getName] ne $master} {
        lappend incomplete spare_${cluster}_$kind
      }
    }
    incr ties $want
  }
  if {[dict size $cells] != [llength $spare_cells] / 2 + $ties} {
    lappend incomplete "spare_$cluster ([dict size $cells] cells)"
  }

  # Ties: every tied input on a tie cell of its own cluster at its level,
  # no tie net reaching outside the cluster or more than eight pins
  set tie_nets [dict create]
  foreach {kind cell} $spare_cells {
    if {![dict exists $cells $kind]} {
      continue
    }
    foreach {pin level} [lindex $cell 1] {
      set net [[[dict get $cells $kind] findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      set master [expr {$level eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master
          || ![string match spare_${cluster}_* [[$driver getInst] getName]]} {
        lappend tie_faults spare_${cluster}_$kind/$pin
      } else {
        dict set tie_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $tie_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
        lappend tie_faults "$name reaches [[$iterm getInst] getName]"
      }
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $tie_fanout} {
      lappend tie_faults "$name drives $loads pins, over $tie_fanout"
    }
  }

  # Gate on clk, test_mode and scan_en; flip-flops behind it and on scan_en
  if {![dict exists $cells gate]} {
    continue
  }
  set gate [dict get $cells gate]
  set gated [[$gate findITerm GCLK] getNet]
  foreach {pin port} {CLK clk GATE test_mode SCE scan_en} {
    set found [port_of [source_net [$gate findITerm $pin]]]
    if {$found ne $port} {
      lappend gate_faults "spare_${cluster}_gate/$pin from [expr {$found eq "" ? "logic" : $found}]"
    }
  }
  foreach kind {dff_0 dff_1} {
    if {![dict exists $cells $kind]} {
      continue
    }
    set flop [dict get $cells $kind]
    if {[source_net [$flop findITerm CLK]] ne $gated} {
      lappend gate_faults "spare_${cluster}_$kind/CLK not behind its gate"
    }
    if {[port_of [source_net [$flop findITerm SCE]]] ne "scan_en"} {
      lappend gate_faults "spare_${cluster}_$kind/SCE not on scan_en"
    }
    set reset [source_net [$flop findITerm RESET_B]]
    if {$reset eq "NULL" || [$reset getFirstOutput] eq "NULL"
        || [string match sg13g2_tie* [[[[$reset getFirstOutput] getInst] getMaster] getName]]} {
      lappend gate_faults "spare_${cluster}_$kind/RESET_B not on a reset tree"
    }
  }
}

set cluster_count [dict size $clusters]
result "spare clusters" [expr {$cluster_count > 0 && [llength $incomplete] == 0}] \
  [format "%d clusters, %d cells, %.0f um2%s" $cluster_count $spare_count $spare_area \
    [expr {[llength $incomplete] ? ", not as the flow builds them: [lrange $incomplete 0 4]" : ""}]]
result "spare ties" [expr {$cluster_count > 0 && [llength $tie_faults] == 0}] \
  [expr {[llength $tie_faults] ? "[llength $tie_faults] faults: [lrange $tie_faults 0 4]" \
                               : "each tied input on a tie cell of its cluster, at most $tie_fanout pins a tie"}]
result "spare gates" [expr {$cluster_count > 0 && [llength $gate_faults] == 0}] \
  [expr {[llength $gate_faults] ? "[llength $gate_faults] faults: [lrange $gate_faults 0 4]" \
                                : "clk, test_mode and scan_en at every gate, its two flip-flops behind it, on scan_en and a reset tree"}]

# Reach: every other standard cell from the centre of the nearest cluster.
# Cells in the gaps between macros (the SRAM clock root at the crossing of
# the gaps) are left out and counted.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows_west [tcl::mathfunc::min Inf {*}[lmap box $macro_boxes {lindex $box 0}]]
set rows_east [tcl::mathfunc::max -Inf {*}[lmap box $macro_boxes {lindex $box 2}]]
set channels {}
set floor -Inf
foreach span [lsort -unique -integer -index 0 [lmap box $macro_boxes {list [lindex $box 1] [lindex $box 3]}]] {
  lassign $span bottom top
  if {$floor > -Inf && [um [expr {$bottom - $floor}]] >= 60.0} {
    lappend channels [list $floor $bottom]
  }
  set floor [expr {max($floor, $top)}]
}
proc in_gap {x y} {
  global rows_west rows_east macro_boxes channels
  if {$x < $rows_west || $x > $rows_east} {
    return 0
  }
  set low [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
  set high [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
  if {$y < $low || $y > $high} {
    return 0
  }
  foreach channel $channels {
    if {$y > [lindex $channel 0] && $y < [lindex $channel 1]} {
      return 0
    }
  }
  return 1
}
set centres {}
dict for {cluster cells} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  dict for {kind inst} $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [list [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}]]
}
set farthest 0.0
set far_cell none
set in_gaps {}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $inst]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[in_gap $x $y]} {
    lappend in_gaps [$inst getName]
    continue
  }
  set nearest Inf
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_cell [$inst getName]
  }
}
set farthest [um $farthest]
result "spare reach" [expr {$cluster_count > 0 && $farthest <= $spare_reach}] \
  [format "farthest cell %.1f um from a cluster (%s), limit %.1f um, %d cells in the gaps between macros left out" \
    $farthest $far_cell $spare_reach [llength $in_gaps]]
puts [format "      %-22s %d cells without spares, %d with them; spares %.2f%% of %.0f um2 of other cells" \
  "spare share" $cells [expr {$cells + $spare_count}] [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}] $cell_area]

if {$standalone} {
  if {$misses > 0} {
    puts "check_spares: $misses targets missed"
    exit 1
  }
  puts "check_spares: all targets met"
}
