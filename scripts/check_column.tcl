# Floorplan and scan targets of a placed or routed layout whose macros stand in one column

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

# Column
# Each bank's parity-0 macro (half[0]) stands in R0 directly above its
# channel and its parity-1 macro (half[1]) in MX directly below it, all
# eight at one x. Banks meet back to back across a supply gap.
set column [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $::env(SRAM)
      || ![regexp {bank[^0-9/.]*\[?([0-3])\]?.*half[^0-9/.]*\[?([01])\]?} $name -> bank parity]} {
    result macros 0 "$name is no bank SRAM"
    continue
  }
  if {[dict exists $column $bank,$parity]} {
    result macros 0 "bank $bank has two macros of parity $parity"
    continue
  }
  dict set column $bank,$parity $inst
}

set core [$block getCoreArea]
set xs [lsort -unique -integer [lmap macro $macros {[$macro getBBox] xMin}]]
set column_west [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]]
set column_east [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
set column_south [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
set column_north [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]
set inside [expr {$column_west >= [$core xMin] && $column_east <= [$core xMax]
                  && $column_south >= [$core yMin] && $column_north <= [$core yMax]}]
result column [expr {[dict size $column] == 8 && [llength $macros] == 8 && [llength $xs] == 1 && $inside}] \
  [format "%d macros, %d bank SRAMs, at x %s um, x %.2f-%.2f, y %.2f-%.2f, inside the core %d" \
    [llength $macros] [dict size $column] [join [lmap x $xs {format %.2f [um $x]}] ", "] \
    [um $column_west] [um $column_east] [um $column_south] [um $column_north] $inside]

# From north to south the macros must come in pairs of one bank, parity 0
# first. The space inside a pair is the bank's channel, the space between
# pairs a supply gap.
set order [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $macros]
set channels {}
set supply_gaps {}
set paired [expr {[dict size $column] == 8 && [llength $macros] == 8}]
if {$paired} {
  for {set index 0} {$index < 8} {incr index 2} {
    set upper [lindex $order $index]
    set lower [lindex $order [expr {$index + 1}]]
    regexp {bank[^0-9/.]*\[?([0-3])\]?} [$upper getName] -> bank
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    set pass [expr {$upper eq [dict get $column $bank,0] && $lower eq [dict get $column $bank,1]
                    && [$upper getOrient] eq "R0" && [$lower getOrient] eq "MX" && $channel > 0}]
    result "bank $bank" $pass [format "%s %s above, %s %s below, channel y %.2f-%.2f um" \
      [expr {$upper eq [dict get $column $bank,0] ? "half\[0\]" : [$upper getName]}] [$upper getOrient] \
      [expr {$lower eq [dict get $column $bank,1] ? "half\[1\]" : [$lower getName]}] [$lower getOrient] \
      [um [$lower_box yMax]] [um [$upper_box yMin]]]
    lappend channels $channel
    if {$index > 0} {
      set above [[lindex $order [expr {$index - 1}]] getBBox]
      lappend supply_gaps [list [$upper_box yMax] [$above yMin]]
    }
  }
}

# Channels of at least 100 um, all of one height
set channel_floor 100.0
if {[llength $channels] == 4} {
  set narrowest [tcl::mathfunc::min {*}$channels]
  set widest [tcl::mathfunc::max {*}$channels]
  result channels [expr {$narrowest >= $channel_floor && $widest - $narrowest < 0.01}] \
    [format "%s um, floor %.0f um, equal" [join [lmap channel $channels {format %.2f $channel}] ", "] $channel_floor]
} else {
  result channels 0 "no column of four banks to measure"
}

# Supply gaps between the banks, each under a placement blockage so that
# no logic is walled in there
set blocked 0
set heights {}
foreach gap $supply_gaps {
  lassign $gap low high
  lappend heights [format %.2f [um [expr {$high - $low}]]]
  if {$high <= $low} {
    continue
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $column_west && [$box xMax] >= $column_east && [$box yMin] <= $low && [$box yMax] >= $high} {
      incr blocked
      break
    }
  }
}
result "supply gaps" [expr {[llength $supply_gaps] == 3 && $blocked == 3}] \
  "[join $heights {, }] um, $blocked of [llength $supply_gaps] under a placement blockage"

# Starting utilization
# The floorplan stage holds the synthesized cells with their scan flip-flops
# and the macros, before placement adds buffers. A netlist too small for the
# column takes the column's height instead, at a lower utilization and with
# the channels at their floor.
set floorplan_db [odb::dbDatabase_create]
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
  odb::read_lef $floorplan_db $lef
}
set floorplan [[odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)] getBlock]
set cell_area 0.0
foreach inst [$floorplan getInsts] {
  if {![[$inst getMaster] isFiller]} {
    set cell_area [expr {$cell_area + [area $inst]}]
  }
}
set floorplan_core [$floorplan getCoreArea]
set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set column_rule [expr {[llength $channels] == 4 && [tcl::mathfunc::max {*}$channels] < $channel_floor + $row_height}]
result utilization [expr {abs($utilization - 52.0) <= 1.0 || ($column_rule && $utilization < 52.0)}] \
  [format "%.2f%% (%.0f um2 of %.0f um2 core), target 52 +- 1%s" $utilization $cell_area $core_area \
    [expr {$column_rule ? ", or less with the channels at their floor" : ""}]]

# Outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
result "aspect ratio" [expr {abs($aspect - 1.4) <= 0.014}] \
  [format "%.3f (core %.2f um east-west by %.2f um north-south), target 1.4 +- 1%%" $aspect $core_width $core_height]

# Strips
# The floorplan splits the width beside the column by the strips' cell area
# and logs the east share that it derived.
set west_strip [um [expr {$column_west - [$core xMin]}]]
set east_strip [um [expr {[$core xMax] - $column_east}]]
set share [expr {$east_strip / ($west_strip + $east_strip)}]
set target $::env(STRIP_SHARE)
result strips [expr {abs($share - $target) <= 0.03}] \
  [format "west %.2f um, east %.2f um, east share %.3f, target %.3f +- 0.03" $west_strip $east_strip $share $target]

# Flow settings
# The keep-out around the macros and the routing layers are read from the
# layout scripts, so a changed setting shows here as well as in the layout.
set halo_x ""
set routing {}
foreach script $::env(FLOW_SCRIPTS) {
  set file [open $script]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cut_rows\s} $line]} {
      if {![regexp {\-halo_width_x\s+([0-9.]+)\s+-halo_width_y\s+([0-9.]+)} $line -> halo_x halo_y]} {
        error "$script: cannot read the halo from: $line"
      }
    }
    if {[regexp {^\s*(set_routing_layers|detailed_route|global_route)\s} $line -> command]} {
      set options [regexp -all -inline {\-(signal|clock|top_routing_layer|max_routing_layer)\s+(\S+)} $line]
      if {$command eq "set_routing_layers" && [llength $options] == 0} {
        error "$script: cannot read the layers from: $line"
      }
      foreach {match option range} $options {
        lappend routing "[file tail $script] $option" [lindex [split $range -] end]
      }
    }
  }
}
if {$halo_x eq "" || [llength $routing] == 0} {
  error "no cut_rows halo or no routing layers found in $::env(FLOW_SCRIPTS)"
}
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach {where layer} $routing {
  set level [[$tech findLayer $layer] getRoutingLevel]
  result "routing layers" [expr {$level > 0 && $level <= $top_level}] "$where up to $layer, limit Metal5"
}

# Keep-outs: no row and no cell within the halo of a macro
set halo_dx [expr {round($halo_x * $units)}]
set halo_dy [expr {round($halo_y * $units)}]
proc overlaps {box llx lly urx ury} {
  expr {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]}
}
set in_halo 0
foreach macro $macros {
  set box [$macro getBBox]
  set llx [expr {[$box xMin] - $halo_dx}]
  set lly [expr {[$box yMin] - $halo_dy}]
  set urx [expr {[$box xMax] + $halo_dx}]
  set ury [expr {[$box yMax] + $halo_dy}]
  foreach row [$block getRows] {
    incr in_halo [overlaps [$row getBBox] $llx $lly $urx $ury]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      incr in_halo [overlaps [$inst getBBox] $llx $lly $urx $ury]
    }
  }
}
result "macro halo" [expr {$in_halo == 0}] \
  [format "%d rows or cells within %.1f um (x) and %.1f um (y) of a macro" $in_halo $halo_x $halo_y]

# Pin sides
# Candidates on the west edge, survivors on the east edge, every other
# signal on the south edge and never below the column
set die [$block getDieArea]
set counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side "west edge"
  } elseif {[$box xMax] == [$die xMax]} {
    set side "east edge"
  } elseif {[$box yMin] == [$die yMin]} {
    set side "south edge"
    if {[$box xMin] < $column_east && $column_west < [$box xMax]} {
      set side "south edge below the column"
    }
  } elseif {[$box yMax] == [$die yMax]} {
    set side "north edge"
  } else {
    set side "inside the die"
  }
  if {[string match cand_* $name]} {
    set group cand_*
    set wanted "west edge"
  } elseif {[string match surv_* $name]} {
    set group surv_*
    set wanted "east edge"
  } else {
    set group "south pins"
    set wanted "south edge"
  }
  dict incr counts [list $group $side $wanted]
}
foreach {key count} $counts {
  lassign $key group side wanted
  result "pins $group" [expr {$side eq $wanted}] "$count on the $side, wanted the $wanted"
}

# Scan chains
source [file join [file dirname [info script]] scan_walk.tcl]

set scan_flops 0
set spare_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_flop $inst]} {
    incr scan_flops
    incr spare_flops [string match spare_* [$inst getName]]
  } elseif {![$master isBlock] && [has_pin $master CLK] && [has_pin $master Q]} {
    incr plain_flops
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [walk_chain $block $chain] elements end inverted

  # Domain changes and their lockup latches
  set flops {}
  set changes 0
  set locked 0
  set previous ""
  set between {}
  foreach element $elements {
    if {[latch $element]} {
      lappend between $element
      continue
    }
    lappend flops $element
    if {$previous ne "" && [domain $previous] ne [domain $element]} {
      incr changes
      foreach lockup $between {
        if {[domain $lockup] eq [domain $previous]} {
          incr locked
          break
        }
      }
    }
    set previous $element
    set between {}
  }
  set length [llength $flops]
  lappend lengths $length
  incr chained $length
  set last [expr {$length > 0 ? [[lindex $flops end] getName] : "no flip-flop"}]
  set last_first [expr {$length > 0 && [first_stage [lindex $flops end]]}]
  set pass [expr {$end eq "scan_out\[$chain\]" && $locked == $changes && !$last_first && $length > 0 && !$inverted}]
  result "chain $chain" $pass [format "%d flip-flops, %d clock changes, %d lockup latches, %d inverted links, %s to %s%s" \
    $length $changes $locked $inverted $last $end [expr {$last_first ? ", a synchronizer's first stage" : ""}]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
result "chain balance" [expr {$spread <= 2.0}] [format "%d to %d, %.2f%%, limit 2%%" $shortest $longest $spread]
result "full scan" [expr {$chained == $scan_flops && $plain_flops == 0}] \
  "$chained of $scan_flops scan flip-flops in chains ($spare_flops spares), $plain_flops flip-flops without scan"

# Spare cells
source [file join [file dirname [info script]] check_spares.tcl]

if {$misses > 0} {
  puts "check_column: $misses targets missed"
  exit 1
}
puts "check_column: all targets met"
